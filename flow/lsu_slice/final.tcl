source flow/common/session.tcl
read_corners
read_db build/lsu_slice/6_vt.odb
set ::clock_tree_built 1
read_constraints flow/lsu_slice/lsu_slice.sdc
source $::env(SET_RC_TCL)

# CHECKS
global_connect
check_supplies
check_placement -verbose
if {![design_is_routed -verbose]} {
  utl::error FLW 60 "the slice has unrouted nets"
}

# DATABASE, DEF AND NETLIST
# The DEF is written beside ORFS's results, because the GDS merge finds its LEFs from there. Both
# are written before extraction, which drops the router's patches.
write_db build/lsu_slice/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/lsu_slice/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/lsu_slice/6_final.spef
read_spef build/lsu_slice/6_final.spef

# TIMING
file mkdir build/lsu_slice/reports
check_constrained
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > build/lsu_slice/reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > build/lsu_slice/reports/6_final_hold.rpt
report_clock_skew > build/lsu_slice/reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > build/lsu_slice/reports/6_final_electrical.rpt
report_design_area

# FIGURES
set registers [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set arrivals {}
foreach pin $registers {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set insertion [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
utl::info FLW 61 [format "extracted: insertion %.1f ps, skew %.1f ps at SS" $insertion $skew]

# Fillers, decaps and taps are left out of the cell area, as sign-off counts it.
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
utl::info FLW 63 [format "hold buffers: %d, %.1f um2, %.1f%% of %.0f um2 of cells" \
  $buffers $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
utl::info FLW 62 [format "extracted: WNS %.1f ps, TNS %.0f ps at SS; hold %.1f ps at FF, %.1f ps at SS" \
  [expr {min(0, [sta::worst_slack -corner slow -max])}] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]]

# PICTURE
# Supply nets, fillers, names and blockages are hidden, so that cells, macros and signal wires
# stay visible.
save_image -width 590 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  -display_option {Misc/Instances/names false} \
  -display_option {Blockages/Placement false} \
  runs/lsu_slice_route.png
