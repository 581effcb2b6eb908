source flow/common/session.tcl
read_db build/lsu_slice/4_place.odb
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE ESTIMATE
# The placed slice must route globally without overflow, or the run stops here.
file mkdir build/lsu_slice/reports
global_route -verbose -congestion_report_file build/lsu_slice/reports/4_place_congestion.rpt
