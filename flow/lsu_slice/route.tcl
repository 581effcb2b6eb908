source flow/common/session.tcl
read_corners
read_db build/lsu_slice/6_groute.odb
set ::clock_tree_built 1
read_constraints flow/lsu_slice/lsu_slice.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

# DETAILED ROUTE
# The router takes its layers, M2 to M5 for signals and M4 and M5 for clocks, from the platform's
# global route settings. From its fifteenth iteration on it works on the stubborn tiles of about
# twenty violations at nearly an hour an iteration, so it is stopped after fourteen (iterations
# 0 to 13, since the last iteration given is run) with the violations that are left.
detailed_route \
  -output_drc build/lsu_slice/reports/6_route_drc.rpt \
  -output_maze build/lsu_slice/reports/6_route_maze.log \
  -droute_end_iter 13 \
  -verbose 1
check_antennas -report_file build/lsu_slice/reports/6_route_antennas.rpt

# FIGURES
set violations [detailed_route_num_drvs]
utl::info FLW 50 "detailed route left $violations violations"
report_design_area

write_db build/lsu_slice/6_route.odb
