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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/lsu_slice/6_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/lsu_slice/6_route.spef
}
report_worst_slack -max
report_worst_slack -min

# PLACEMENT AND CONNECTIONS BEFORE THE REPAIR
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 98 "[$net getName] has no driver"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# FAR CLOCK SINKS
# A register clock pin far from its leaf buffer sees the slew of the whole leaf wire. It moves to
# the nearest leaf buffer of the same tree, whose name ends in the same gated clock.
set far_limit [expr {30 * $dbu}]
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
    dict lappend leaves $tree $net
  }
}
set moved_sinks {}
dict for {tree nets} $leaves {
  foreach net $nets {
    lassign [[[driver_of $net] getInst] getLocation] x0 y0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) <= $far_limit} {
        continue
      }
      set nearest $net
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      foreach other $nets {
        lassign [[[driver_of $other] getInst] getLocation] x1 y1
        if {abs($x - $x1) + abs($y - $y1) < $distance} {
          set nearest $other
          set distance [expr {abs($x - $x1) + abs($y - $y1)}]
        }
      }
      if {$nearest ne $net} {
        lappend moved_sinks [list $iterm $net $nearest]
      }
    }
  }
}
foreach move $moved_sinks {
  lassign $move iterm old new
  $iterm disconnect
  $iterm connect $new
  utl::info FLW 97 "[[$iterm getInst] getName]/CLK moves from [$old getName] to [$new getName]"
}

# REPAIR
# Slew first, then setup at SS and hold at FF with the RVT delay cells, as in the earlier stages.
# The resizer estimates the nets it works on from placement, which read up to 60 ps of slew less
# than the extracted wires of long nets, so slew is repaired with a margin.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]

# LEGALIZATION
# Only new and resized cells move. Every other placed cell is locked, so that the wires of
# untouched nets stay valid. The cells that move keep a free site on each side.
set padded {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend padded $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
foreach inst $padded {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement -max_displacement {50 10}
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# A net loses its wires when its pins changed or one of its cells was replaced or moved.
set changed_cells 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
utl::info FLW 99 "$changed_cells cells new, resized or moved, [llength $locked] locked"

# WIRES ENDING IN A PIN ON A GCELL LINE
# The database splits a wire where a router tile ended. A piece that starts on a gcell line
# inside a pin of its own net makes the router count that pin in the tile beyond the line, where
# the pin may have no access point (DRT-1231 on pair_word[212]/SI in two runs). Such nets are
# routed again.
set gcells [$block getGCellGrid]
set grid_x {}
set grid_y {}
foreach x [$gcells getGridX] {
  dict set grid_x $x 1
}
foreach y [$gcells getGridY] {
  dict set grid_y $y 1
}

proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [[$inst getTransform] getOffset] x_offset y_offset
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set corners {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
          R0 {lappend corners $x $y}
          MX {lappend corners $x [expr {-$y}]}
          MY {lappend corners [expr {-$x}] $y}
          R180 {lappend corners [expr {-$x}] [expr {-$y}]}
          default {utl::error FLW 104 "[$inst getName] has orientation [$inst getOrient]"}
        }
      }
      lassign $corners x0 y0 x1 y1
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {min($x0, $x1) + $x_offset}] [expr {min($y0, $y1) + $y_offset}] \
        [expr {max($x0, $x1) + $x_offset}] [expr {max($y0, $y1) + $y_offset}]]
    }
  }
  return $boxes
}

set decoder [odb::dbWireDecoder]
set split_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set points {}
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
          $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[dict exists $grid_x $x] || [dict exists $grid_y $y]} {
        lappend points [list [[$decoder getLayer] getName] $x $y]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {$points eq ""} {
      break
    }
    set bbox [$iterm getBBox]
    foreach point $points {
      lassign $point layer x y
      if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} {
        continue
      }
      foreach box [pin_boxes $iterm] {
        lassign $box pin_layer x0 y0 x1 y1
        if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set changed [$net getName] $net
          dict set split_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
        }
      }
    }
  }
}
utl::info FLW 105 "[dict size $split_pins] pins under a wire split on a gcell line"

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 95 "[dict size $changed] nets routed again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file build/lsu_slice/reports/6_eco_congestion.rpt

# FILLERS
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
write_db build/lsu_slice/6_eco_placed.odb
