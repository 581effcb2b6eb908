source flow/common/session.tcl
read_corners
read_db build/lsu_slice/6_route.odb
set ::clock_tree_built 1
read_constraints flow/lsu_slice/lsu_slice.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

# NETS OF THE ROUTER'S LAST VIOLATIONS
# The detailed router stops after a fixed number of iterations (route.tcl) and may leave a few
# violations. Every signal net named in its report loses its wires and is routed again, with the
# rest of the routing in place. A line of the report that cannot be read stops the stage.
set block [ord::get_db_block]
set report [open build/lsu_slice/reports/6_route_drc.rpt]
set nets {}
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: } $line] || [regexp {^\s*bbox = } $line]} {
    continue
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    utl::error FLW 140 "unread line of the router's report: $line"
  }
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 141 "the router's report names $name, which is not a net"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
}
close $report
utl::info FLW 142 "[dict size $nets] nets in the router's violations: [join [dict keys $nets] {, }]"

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
          default {utl::error FLW 144 "[$inst getName] has orientation [$inst getOrient]"}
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
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} {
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
          dict set nets [$net getName] $net
          dict set split_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
        }
      }
    }
  }
}
utl::info FLW 145 "[dict size $split_pins] pins under a wire split on a gcell line"

# ROUTING AGAIN
if {[dict size $nets] > 0} {
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc build/lsu_slice/reports/6_repair_drc.rpt \
    -droute_end_iter 13 \
    -verbose 1
  utl::info FLW 143 "routing again left [detailed_route_num_drvs] violations"
}
write_db build/lsu_slice/6_repair.odb
