source flow/common/session.tcl
read_corners
read_db build/lsu_slice/6_eco_placed.odb
set ::clock_tree_built 1
read_constraints flow/lsu_slice/lsu_slice.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

# DETAILED ROUTE
# The nets without wires are routed, and the rest are kept unless a violation needs them.
detailed_route \
  -output_drc build/lsu_slice/reports/6_eco_drc.rpt \
  -droute_end_iter 13 \
  -verbose 1

# FIGURES
set violations [detailed_route_num_drvs]
utl::info FLW 96 "the repair left $violations router violations"
write_db build/lsu_slice/6_eco.odb
