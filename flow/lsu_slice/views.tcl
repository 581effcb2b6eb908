source flow/common/session.tcl
file mkdir build/lsu_slice/views
set view $::env(VIEW)

# The top can start its tree before the slice is routed, from views of the global-routed slice
# with estimated parasitics. The routed views replace them before the top's final stage.
set early [expr {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "groute"}]
set database build/lsu_slice/6_final.odb
if {$early} {
  set database build/lsu_slice/6_groute.odb
}

if {$view eq "lef"} {
  # ABSTRACT
  # Every layer that the slice uses is blocked whole, and the pins stay where the floorplan put them.
  read_db $database
  write_abstract_lef -bloat_occupied_layers build/lsu_slice/views/lsu_slice.lef
} else {
  # TIMING MODEL
  # One corner per session, so that each view keeps its own clock-to-output times.
  read_corners $view
  read_db $database
  set ::timing_model 1
  set ::clock_tree_built 1
  read_constraints flow/lsu_slice/lsu_slice.sdc
  if {$early} {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layers {M4 M5}
    estimate_parasitics -placement
  } else {
    read_spef build/lsu_slice/6_final.spef
  }
  write_timing_model -library_name lsu_slice_$view -scene $view build/lsu_slice/views/lsu_slice_$view.lib
}
