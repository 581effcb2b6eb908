source flow/common/session.tcl
read_corners
read_db build/lsu_slice/6_route.odb
set ::clock_tree_built 1
read_constraints flow/lsu_slice/lsu_slice.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# EXTRACTED PARASITICS
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/lsu_slice/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

# PLACEMENT BEFORE THE REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Slew first, then setup at SS and hold at FF with the RVT delay cells, as in the earlier stages.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
detailed_placement -max_displacement {50 10}

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that both routers take it again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 95 "[dict size $changed] nets of changed cells routed again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file build/lsu_slice/reports/6_eco_congestion.rpt

# FILLERS AND DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
detailed_route \
  -output_drc build/lsu_slice/reports/6_eco_drc.rpt \
  -droute_end_iter 13 \
  -verbose 1

# FIGURES
set violations [detailed_route_num_drvs]
utl::info FLW 96 "the repair left $violations router violations"
write_db build/lsu_slice/6_eco.odb
