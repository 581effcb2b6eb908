source flow/common/session.tcl
read_corners
read_db build/pessac_lsu/6_eco.odb
source $::env(SET_RC_TCL)

# CHECKS
global_connect
check_supplies
check_placement -verbose
# An unrouted net is reported and the stage goes on, so that a routed database with violations
# still reaches GDS and sign-off, which fails on every open.
if {![design_is_routed -verbose]} {
  utl::warn FLW 93 "the top has unrouted nets"
}

# DATABASE, DEF AND NETLIST
# The DEF is written beside ORFS's results, where the GDS merge finds the LEFs. Both are
# written before extraction.
write_db build/pessac_lsu/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/pessac_lsu/6_final.v

# EXTRACTION
# The slices' own parasitics stay inside their timing views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/pessac_lsu/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/pessac_lsu/6_final.spef
}

# The SDC is read on the extracted parasitics, as sign-off reads it.
set ::clock_tree_built 1
read_constraints flow/pessac_lsu/pessac_lsu.sdc
foreach name [array names ::clock_arrival::chosen] {
  utl::info FLW 110 "port budgets count from [lindex [split $name ,] 1] ([lindex [split $name ,] 0])"
}

# TIMING
set reports build/pessac_lsu/reports
file mkdir $reports
check_constrained
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area

# FIGURES
set cell_area 0
set hold_area 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr buffers
  }
}
utl::info FLW 94 [format "hold buffers: %d, %.1f um2, %.1f%% of %.0f um2 of cells" \
  $buffers $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
utl::info FLW 95 [format "extracted: WNS %.1f ps, TNS %.0f ps at SS; hold %.1f ps at FF, %.1f ps at SS" \
  [expr {min(0, [sta::worst_slack -corner slow -max])}] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]]

# PICTURE
save_image -width 590 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  -display_option {Misc/Instances/names false} \
  -display_option {Blockages/Placement false} \
  runs/pessac_lsu_route.png
