source flow/common/session.tcl
read_corners
read_db build/lsu_slice/5_cts.odb
set ::clock_tree_built 1
read_constraints flow/lsu_slice/lsu_slice.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layers {M4 M5}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# GLOBAL ROUTE
# A few gcells stay one track over below data SRAM 2, where the read data of all four banks
# meet (16 in slice_route_sd5_l). More congestion passes did not clear such gcells, so the
# global routes are kept as they are and left to the detailed router, which sees the real
# tracks and has cleared them.
file mkdir build/lsu_slice/reports
pin_access
global_route -verbose -congestion_iterations 3 -allow_congestion \
  -congestion_report_file build/lsu_slice/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Hold repair takes the same delay cells as after the tree. The margins cover what extraction
# added to the global-route figures of the first routed slice: about 28 ps of setup, 1 ps of
# hold and up to 60 ps of slew on long nets. A 114 um net of a BUFx2 reached 327 ps routed in
# slice_route_sd5_n, against 320, so slew keeps a margin of 35%. Hold repair keeps 25 ps of
# the setup margin, for the same reason as after the tree.
repair_design -slew_margin 35
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin 8 -setup_margin 25 -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
source flow/lsu_slice/macro_hold.tcl
move_macro_hold_cells
global_route -start_incremental
detailed_placement -max_displacement {500 200}
source flow/lsu_slice/clock_sinks.tcl
move_far_clock_sinks 25
global_route -end_incremental -allow_congestion \
  -congestion_report_file build/lsu_slice/reports/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# FILLERS
# Fillers and decaps go in before the detailed router, which then keeps its wires clear of their
# M1 shapes.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# The database is kept before the detailed router, which then starts from it.
write_db build/lsu_slice/6_groute.odb
