source flow/common/session.tcl
read_corners
read_db build/pessac_lsu/5_cts.odb
set ::clock_tree_built 1
read_constraints flow/pessac_lsu/pessac_lsu.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layers {M4 M5}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# H-TREE
# The drawn tree nets keep their fixed wiring. The global router takes existing wires as the
# routes of those nets, and the detailed router keeps fixed wires as they are.
set block [ord::get_db_block]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED" && [$net getWire] ne "NULL"} {
    lappend tree_nets [$net getName]
  }
}
if {[llength $tree_nets] == 0} {
  utl::error FLW 90 "no drawn tree net found in the clock tree database"
}
utl::info FLW 91 "[llength $tree_nets] drawn tree nets kept: $tree_nets"

# GLOBAL ROUTE
# Each extra congestion iteration takes about three minutes on the top and the overflow does not
# clear, so five are run and the rest is left to the detailed router.
file mkdir build/pessac_lsu/reports
pin_access
global_route -verbose -congestion_iterations 5 -allow_congestion \
  -congestion_report_file build/pessac_lsu/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Hold takes the RVT delay cells and the same margin as after the tree.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
global_route -start_incremental
detailed_placement -max_displacement {500 200}
global_route -end_incremental -allow_congestion \
  -congestion_report_file build/pessac_lsu/reports/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The drawn tree must come through the repair with its wires. In run top_route_d the west arm
# lost its wiring here, and the detailed router, which leaves fixed nets alone, never routed it.
foreach name $tree_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 103 "the drawn tree net $name lost its wires in the repair"
  }
}

# FILLERS
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# The database is kept before the detailed router, which then starts from it.
write_db build/pessac_lsu/6_groute.odb
