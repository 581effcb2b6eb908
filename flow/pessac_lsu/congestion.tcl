source flow/common/session.tcl
read_db build/pessac_lsu/4_place.odb
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE ESTIMATE
# The router is allowed to finish with overflow so that the congestion report is written. Its
# extra overflow iterations are cut to 5, because on this placement they ran for half an hour
# without ending. The total overflow is read from its final table, and any overflow stops the run.
file mkdir build/pessac_lsu/reports
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file build/pessac_lsu/reports/4_place_congestion.rpt
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
  utl::error FLW 60 "the global router printed no total overflow"
}
utl::info FLW 61 "global route overflow after placement: $overflow"
if {$overflow > 0} {
  utl::error FLW 62 "$overflow global routing overflows, see build/pessac_lsu/reports/4_place_congestion.rpt"
}
