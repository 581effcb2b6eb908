source flow/common/session.tcl
read_corners
read_db build/pessac_lsu/6_vt.odb
# The threshold-voltage swap moved no wire, so the parasitics extracted from the routed top
# stand for its database. Nothing is extracted in this session, because extraction drops the
# router's patches from the database in memory.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/pessac_lsu/6_route.spef
}
set ::clock_tree_built 1
read_constraints flow/pessac_lsu/pessac_lsu.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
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
  utl::error FLW 150 "[$net getName] has no driver"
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

# REPAIR ON THE EXTRACTED PARASITICS
# Slew and hold misses that no flavour of their cells mends: drivers over the slew limit get a
# buffer or a larger size, and hold misses at FF a delay cell, with the RVT delay cells as in the
# earlier stages. The resizer estimates the nets that it changes from placement. The drawn
# H-tree keeps its fixed wires.
# ECO_REPAIR names the repairs: "slew hold" (the default) or "hold" alone, for the few hold
# misses that sign-off reads. Sign-off read hold at FF 1.1 ps below this extraction on the swapped
# top, so hold alone takes a margin of 5 ps: with none (run top_eco_t19b) the final stage read
# +0.4 ps.
set repairs {slew hold}
if {[info exists ::env(ECO_REPAIR)]} {
  set repairs $::env(ECO_REPAIR)
}
remove_fillers
global_route -start_incremental
if {"slew" in $repairs} {
  repair_design -slew_margin 10
}
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
if {$repairs eq "hold"} {
  repair_timing -hold -hold_margin 5 -setup_margin 10 -verbose
} else {
  repair_timing -hold -hold_margin 3 -setup_margin 10 -verbose
}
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
utl::info FLW 151 "$changed_cells cells new, resized or moved, [llength $locked] locked"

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
          default {utl::error FLW 152 "[$inst getName] has orientation [$inst getOrient]"}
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
utl::info FLW 153 "[dict size $split_pins] pins under a wire split on a gcell line"

# NETS OF THE ROUTER'S LAST VIOLATIONS
# The detailed router of the routing stage stops after a fixed number of iterations and may leave
# a few violations. Every signal net named in its report is routed again too. A line of the
# report that cannot be read stops the stage.
set report [open build/pessac_lsu/reports/6_route_drc.rpt]
set violation_nets {}
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: } $line] || [regexp {^\s*bbox = } $line]} {
    continue
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    utl::error FLW 157 "unread line of the router's report: $line"
  }
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 158 "the router's report names $name, which is not a net"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set violation_nets $name 1
      dict set changed $name $net
    }
  }
}
close $report
utl::info FLW 159 "[dict size $violation_nets] nets in the routing stage's violations: [join [dict keys $violation_nets] {, }]"

dict for {name net} $changed {
  if {[$net getWireType] eq "FIXED"} {
    utl::error FLW 154 "the repair changed the drawn tree net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 155 "[dict size $changed] nets routed again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file build/pessac_lsu/reports/6_eco_congestion.rpt

# FILLERS
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# DETAILED ROUTE
detailed_route \
  -output_drc build/pessac_lsu/reports/6_eco_drc.rpt \
  -droute_end_iter 19 \
  -verbose 1
check_antennas -report_file build/pessac_lsu/reports/6_eco_antennas.rpt
utl::info FLW 156 "the repair left [detailed_route_num_drvs] router violations"
write_db build/pessac_lsu/6_eco.odb
