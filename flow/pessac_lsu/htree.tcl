source flow/common/session.tcl
read_corners
read_db build/pessac_lsu/4_place.odb
read_constraints flow/pessac_lsu/pessac_lsu.sdc
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set clock_net [$block findNet clk]
foreach iterm [$clock_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    utl::error FLW 60 "clk already drives [[$iterm getInst] getName], so the top already has a tree"
  }
}

# FLOORPLAN FIGURES
set north_west [[$block findInst u_slice0] getBBox]
set south_west [[$block findInst u_slice2] getBBox]
set south_east [[$block findInst u_slice3] getBBox]
set spine_bottom [$south_west yMax]
set spine_top [$north_west yMin]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set channel_centre [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set keepouts [$block getBlockages]
if {[llength $keepouts] != 1} {
  utl::error FLW 61 "expected one placement blockage for the keep-out, found [llength $keepouts]"
}
set keepout [[lindex $keepouts 0] getBBox]

set port_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$port_pin xMin] + [$port_pin xMax]) / 2}]
set port_y [expr {([$port_pin yMin] + [$port_pin yMax]) / 2}]
set slice_pin [[[$block findInst u_slice2] findITerm clk] getBBox]
set slice_pin_x [expr {([$slice_pin xMin] + [$slice_pin xMax]) / 2}]

# BLOCKED SHAPES
# Tree wires keep clear of the supply straps, the keep-out and of each other. Wide straps need more
# than the minimum spacing, so every test grows the wire by three spacings.
set tree_layers {M5 M6 M7}
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $tree_layers} {
        dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in $tree_layers} {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc wire_box {layer_name track low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list [expr {$low - $half}] [expr {$track - $half}] [expr {$high + $half}] [expr {$track + $half}]]
  }
  return [list [expr {$track - $half}] [expr {$low - $half}] [expr {$track + $half}] [expr {$high + $half}]]
}

proc is_clear {layer_name box} {
  global blocked
  set margin [expr {3 * [[[ord::get_db_tech] findLayer $layer_name] getSpacing]}]
  lassign $box x1 y1 x2 y2
  if {![dict exists $blocked $layer_name]} {
    return 1
  }
  foreach shape [dict get $blocked $layer_name] {
    lassign $shape sx1 sy1 sx2 sy2
    if {$x1 - $margin < $sx2 && $sx1 < $x2 + $margin && $y1 - $margin < $sy2 && $sy1 < $y2 + $margin} {
      return 0
    }
  }
  return 1
}

# A net's own wires are reserved against the nets drawn after it, once it is finished.
set pending {}

proc reserve {layer_name track low high} {
  global pending
  if {$low > $high} {
    lassign [list $low $high] high low
  }
  lappend pending [list $layer_name [wire_box $layer_name $track $low $high]]
}

set wire_lengths {}

proc finish_net {net} {
  global blocked pending wire_lengths
  foreach item $pending {
    lassign $item layer_name box
    dict lappend blocked $layer_name $box
    lassign $box x1 y1 x2 y2
    set sides [lsort -integer [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]]
    dict incr wire_lengths "[$net getName] $layer_name" [expr {[lindex $sides 1] - [lindex $sides 0]}]
  }
  set pending {}
}

proc track_pattern {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lrange [$grid getGridPatternY 0] 0 2]
  }
  return [lrange [$grid getGridPatternX 0] 0 2]
}

# Returns the track of the layer nearest target, searched in the given sense, on which a wire is
# clear over every span of the list.
proc free_track {layer_name target spans {sense both}} {
  lassign [track_pattern $layer_name] origin count step
  set first [expr {$origin + round(double($target - $origin) / $step) * $step}]
  for {set i 0} {$i < 500} {incr i} {
    switch $sense {
      both { set offsets [lsort -unique [list $i [expr {-$i}]]] }
      up { set offsets [list $i] }
      down { set offsets [list [expr {-$i}]] }
    }
    foreach offset $offsets {
      set track [expr {$first + $offset * $step}]
      set clear 1
      foreach span $spans {
        lassign [lsort -integer $span] low high
        if {![is_clear $layer_name [wire_box $layer_name $track $low $high]]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $track
      }
    }
  }
  utl::error FLW 62 "no free $layer_name track near [microns $target] um"
}

# TRACKS OF THE TREE
# Both arms run on one M6 track next to the spine centre line, from the slice clock-pin column to
# the channel. The west arm steps north over the keep-out 2 um clear of it on every side, and the
# east arm takes the same step at the mirror position, so both arms have the same length.
set mirror [expr {2 * $channel_centre}]
set drop_west [free_track M7 $slice_pin_x [list [list $spine_bottom $spine_top]]]
set drop_east [free_track M7 [expr {$mirror - $drop_west}] [list [list $spine_bottom $spine_top]]]
set arm_end_west [expr {$channel_centre - 2 * $dbu}]
set arm_end_east [expr {$mirror - $arm_end_west}]
set clearance [expr {2 * $dbu}]
set step_west [list [expr {[$keepout xMin] - $clearance}] [expr {[$keepout xMax] + $clearance}]]
set step_east [lmap x [lreverse $step_west] {expr {$mirror - $x}}]
set arm_y [free_track M6 $spine_centre [list \
  [list $drop_west [lindex $step_west 0]] [list [lindex $step_west 1] $arm_end_west] \
  [list $arm_end_east [lindex $step_east 0]] [list [lindex $step_east 1] $drop_east]]]
set step_y [free_track M6 [expr {[$keepout yMax] + $clearance}] [list $step_west $step_east] up]
set step_west [list \
  [free_track M7 [lindex $step_west 0] [list [list $arm_y $step_y]] down] \
  [free_track M7 [lindex $step_west 1] [list [list $arm_y $step_y]] up]]
set step_east [list \
  [free_track M7 [expr {$mirror - [lindex $step_west 1]}] [list [list $arm_y $step_y]]] \
  [free_track M7 [expr {$mirror - [lindex $step_west 0]}] [list [list $arm_y $step_y]]]]
utl::info FLW 63 [format "arms on M6 at y = %s um, drops on M7 at x = %s and %s um, step to y = %s um over x = %s to %s and %s to %s um" \
  [microns $arm_y] [microns $drop_west] [microns $drop_east] [microns $step_y] \
  [microns [lindex $step_west 0]] [microns [lindex $step_west 1]] [microns [lindex $step_east 0]] [microns [lindex $step_east 1]]]

# BUFFERS
# Each buffer is put on the site nearest its point that holds no fixed cell and where its pins can
# rise on M5 between the straps, and fixed there. The placed cells under it are legalized away
# afterwards.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set buffer_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend buffer_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Returns the x of the tallest M1 shape of a pin and its low and high y.
proc pin_bar {iterm} {
  set box [[$iterm getInst] getBBox]
  set mirrored [expr {[[$iterm getInst] getOrient] eq "MX"}]
  set best {}
  set best_height 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      set height [expr {[$shape yMax] - [$shape yMin]}]
      if {$height > $best_height} {
        set best_height $height
        set best $shape
      }
    }
  }
  set x [expr {[$box xMin] + ([$best xMin] + [$best xMax]) / 2}]
  if {$mirrored} {
    return [list $x [expr {[$box yMax] - [$best yMax]}] [expr {[$box yMax] - [$best yMin]}]]
  }
  return [list $x [expr {[$box yMin] + [$best yMin]}] [expr {[$box yMin] + [$best yMax]}]]
}

proc place_buffer {name x y} {
  global block buffer_master buffer_boxes row_height site_width
  set width [$buffer_master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    lappend rows [list [expr {abs([$box yMin] + $row_height / 2 - $y)}] $row]
  }
  foreach candidate [lsort -real -index 0 $rows] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    if {[lindex $candidate 0] > 20 * $row_height} {
      break
    }
    for {set i 0} {$i < 200} {incr i} {
      foreach offset [lsort -unique [list $i [expr {-$i}]]] {
        set origin [expr {[$box xMin] + (($x - [$box xMin]) / $site_width + $offset) * $site_width}]
        if {$origin < [$box xMin] || $origin + $width > [$box xMax]} {
          continue
        }
        set cell [list $origin [$box yMin] [expr {$origin + $width}] [$box yMax]]
        set free 1
        foreach other $buffer_boxes {
          lassign $other ox1 oy1 ox2 oy2
          if {[lindex $cell 0] < $ox2 && $ox1 < [lindex $cell 2] && [lindex $cell 1] < $oy2 && $oy1 < [lindex $cell 3]} {
            set free 0
          }
        }
        if {!$free} {
          continue
        }
        set inst [odb::dbInst_create $block $buffer_master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $origin [$box yMin]
        set risers_clear 1
        foreach pin {A Y} {
          lassign [pin_bar [$inst findITerm $pin]] pin_x low high
          if {![is_clear M5 [wire_box M5 $pin_x [expr {$low - 2000}] [expr {$high + 2000}]]]} {
            set risers_clear 0
          }
        }
        if {$risers_clear} {
          $inst setPlacementStatus FIRM
          lappend buffer_boxes $cell
          return $inst
        }
        odb::dbInst_destroy $inst
      }
    }
  }
  utl::error FLW 64 "no site for $name near ([microns $x], [microns $y]) um"
}

# The three root buffers stand in the channel between the tag SRAMs, next to the trunk. The taps
# stand in the spine row next to each slice clock pin.
set west_arm [place_buffer htree_arm_west [expr {$trunk_x - 2 * $dbu}] $arm_y]
set east_arm [place_buffer htree_arm_east [expr {$trunk_x + $dbu / 2}] $arm_y]
set spine_root [place_buffer htree_spine [expr {$trunk_x + 2 * $dbu}] $arm_y]
set taps {}
foreach {slice drop edge} [list \
  0 $drop_west [expr {$spine_top - 2 * $row_height}] \
  1 $drop_east [expr {$spine_top - 2 * $row_height}] \
  2 $drop_west [expr {$spine_bottom + 2 * $row_height}] \
  3 $drop_east [expr {$spine_bottom + 2 * $row_height}]] {
  dict set taps $slice [place_buffer htree_tap$slice $drop $edge]
}

# NETS AND SINKS
# Every sink of clk moves to the spine root, and each slice clock pin to its tap. The registers
# in front of each slice move to its tap in the clock tree stage.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set spine_net [clock_net clk_spine]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $spine_net
}
[$spine_root findITerm Y] connect $spine_net
foreach inst [list $west_arm $east_arm $spine_root] {
  [$inst findITerm A] connect $clock_net
}
set arm_nets {}
foreach {side inst} [list west $west_arm east $east_arm] {
  set net [clock_net clk_arm_$side]
  [$inst findITerm Y] connect $net
  dict set arm_nets $side $net
}
dict for {slice tap} $taps {
  set side [expr {$slice % 2 ? "east" : "west"}]
  [$tap findITerm A] connect [dict get $arm_nets $side]
  set tap_net [clock_net clk_tap$slice]
  [$tap findITerm Y] connect $tap_net
  set slice_clock [[$block findInst u_slice$slice] findITerm clk]
  $slice_clock disconnect
  $slice_clock connect $tap_net
}

# LEGALIZATION
# The buffers stay fixed, so that no later step moves a tree wire off its pins.
detailed_placement -max_displacement {20 5}
check_placement -verbose
global_connect

# WIRES
# The tree is drawn as fixed wiring, which the detailed router keeps as it is and which extraction
# reads like any routed net. A pin is reached by a via stack up to M5 and an M5 riser to the M6
# track of the wire above it.
# The detailed router reads the layer after a via from the layer that its path began on, so that a
# path that turns down again comes out on the wrong layer. Every segment and every via is
# therefore a path of its own, and the wires are left unordered, as the router writes them. Each via gets a
# patch in the preferred direction on both of its layers, which meets the minimum area and keeps
# every shape a rectangle.
set patch_lengths {M1 0 M2 54 M3 54 M4 100 M5 100 M6 80 M7 80}
set via_extension 27
set paths {}

proc add_segment {layer_name x1 y1 x2 y2 {extension 27}} {
  global paths
  lappend paths [list segment $layer_name $x1 $y1 $x2 $y2 $extension]
}

proc add_via {name x y {iterm ""}} {
  global paths tech patch_lengths
  set via [$tech findVia $name]
  lappend paths [list via $name $x $y $iterm]
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    set half [expr {[dict get $patch_lengths [$layer getName]] / 2}]
    if {$half == 0} {
      continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      add_segment [$layer getName] [expr {$x - $half}] $y [expr {$x + $half}] $y 0
    } else {
      add_segment [$layer getName] $x [expr {$y - $half}] $x [expr {$y + $half}] 0
    }
  }
}

# Each net is encoded from its list of paths, which is also kept for the later stages.
source flow/pessac_lsu/tree_wires.tcl
set drawn_wires {}

proc write_wire {net {bterm ""}} {
  global paths drawn_wires
  set items [lmap path $paths {
    if {[lindex $path 0] eq "via" && [lindex $path 4] ne ""} {
      lreplace $path 4 4 "[[[lindex $path 4] getInst] getName]/[[[lindex $path 4] getMTerm] getName]"
    } else {
      set path
    }
  }]
  if {$bterm ne ""} {
    set bterm [lreplace $bterm 0 0 [[lindex $bterm 0] getName]]
  }
  encode_tree_wire $net $items $bterm
  dict set drawn_wires [$net getName] [list $bterm $items]
  set paths {}
}

# Climbs from a cell pin to M6 at the given height, or comes down to the pin from there.
proc join_pin {iterm track} {
  lassign [pin_bar $iterm] x low high
  set y [expr {($low + $high) / 2}]
  add_via VIA12 $x $y $iterm
  foreach name {VIA23 VIA34 VIA45} {
    add_via $name $x $y
  }
  if {$track != $y} {
    add_segment M5 $x $y $x $track
  }
  reserve M5 $x $y $track
  add_via VIA56 $x $track
}

# Draws the path through a list of corners on M6 (west or east) and M7 (north or south), with a
# via at every corner.
proc route_through {points} {
  set previous_layer ""
  lassign [lindex $points 0] px py
  foreach point [lrange $points 1 end] {
    lassign $point x y
    if {$px != $x && $py != $y} {
      utl::error FLW 65 "tree segment from ($px, $py) to ($x, $y) is not straight"
    }
    if {$py == $y} {
      set layer_name M6
      set track $y
      set low [expr {min($px, $x)}]
      set high [expr {max($px, $x)}]
    } else {
      set layer_name M7
      set track $x
      set low [expr {min($py, $y)}]
      set high [expr {max($py, $y)}]
    }
    if {![is_clear $layer_name [wire_box $layer_name $track $low $high]]} {
      utl::error FLW 66 "tree segment on $layer_name from ($px, $py) to ($x, $y) meets another shape"
    }
    if {$previous_layer ne "" && $previous_layer ne $layer_name} {
      add_via VIA67 $px $py
    }
    add_segment $layer_name $px $py $x $y
    reserve $layer_name $track $low $high
    set previous_layer $layer_name
    lassign $point px py
  }
}

proc pin_x {iterm} {
  return [lindex [pin_bar $iterm] 0]
}

# The hop from a drop to a tap input runs on the free M6 track nearest the pin.
proc hop_track {iterm drop} {
  lassign [pin_bar $iterm] x low high
  return [free_track M6 [expr {($low + $high) / 2}] [list [list $x $drop]]]
}

# Each arm runs from the north tap down its drop to the south tap, and from the arm end around
# the step to its root buffer.
foreach {side north south drop root steps} [list \
  west [dict get $taps 0] [dict get $taps 2] $drop_west $west_arm $step_west \
  east [dict get $taps 1] [dict get $taps 3] $drop_east $east_arm [lreverse $step_east]] {
  set north_input [$north findITerm A]
  set south_input [$south findITerm A]
  set north_hop [hop_track $north_input $drop]
  set south_hop [hop_track $south_input $drop]
  set root_output [$root findITerm Y]
  lassign $steps near far

  join_pin $north_input $north_hop
  route_through [list [list [pin_x $north_input] $north_hop] [list $drop $north_hop] [list $drop $arm_y] \
    [list $drop $south_hop] [list [pin_x $south_input] $south_hop]]
  join_pin $south_input $south_hop
  add_via VIA67 $drop $arm_y
  route_through [list \
    [list $drop $arm_y] [list $near $arm_y] [list $near $step_y] \
    [list $far $step_y] [list $far $arm_y] [list [pin_x $root_output] $arm_y]]
  join_pin $root_output $arm_y
  set net [dict get $arm_nets $side]
  write_wire $net
  finish_net $net
}

# The trunk runs from the clk pin up the channel to the three root buffers.
set west_input [$west_arm findITerm A]
set east_input [$east_arm findITerm A]
set spine_input [$spine_root findITerm A]
set root_track [free_track M6 [lindex [pin_bar $west_input] 1] [list [list [pin_x $west_input] [pin_x $spine_input]]]]
foreach iterm [list $west_input $east_input $spine_input] {
  join_pin $iterm $root_track
}
route_through [list [list [pin_x $west_input] $root_track] [list $trunk_x $root_track] \
  [list [pin_x $east_input] $root_track] [list [pin_x $spine_input] $root_track]]
route_through [list [list $trunk_x $port_y] [list $trunk_x $root_track]]
add_via VIA67 $trunk_x $root_track
write_wire $clock_net [list [$block findBTerm clk] $trunk_x $port_y]
finish_net $clock_net

set tree_nets [list $clock_net {*}[dict values $arm_nets]]
set tree_buffers [list $west_arm $east_arm $spine_root {*}[dict values $taps]]
foreach net $tree_nets {
  $net setWireType FIXED
  $net setDoNotTouch 1
}
foreach inst $tree_buffers {
  $inst setDoNotTouch 1
}

# TAP ARRIVALS
# The drawn nets are extracted. No other net has wiring yet, so the arrivals at the tap inputs rest
# on extracted parasitics, while the tap outputs still drive unbuffered loads. Only the clocks are
# propagated, because the port budgets would be timed through the unbuffered sinks.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/pessac_lsu/5_1_htree.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/pessac_lsu/5_1_htree.spef
}
set_propagated_clock [all_clocks]
# A pin property read before the first timing update crashes the timer, so timing is updated first.
report_worst_slack -max

set lines {}
lappend lines "Tap arrivals of clk on the drawn H-tree, at the tap buffer inputs, from extracted wiring."
lappend lines "Written by 'make top-htree' (flow/pessac_lsu/htree.tcl). Late arrivals at SS, early at FF, in ps."
lappend lines ""
lappend lines [format "%-10s %-8s %10s %10s %10s %10s" tap slice "x (um)" "y (um)" SS FF]
set slow {}
set fast {}
dict for {slice tap} $taps {
  set pin [get_pins [$tap getName]/A]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  lappend slow $late
  lappend fast $early
  lassign [pin_bar [$tap findITerm A]] x low high
  lappend lines [format "%-10s %-8s %10s %10s %10.1f %10.1f" [$tap getName] u_slice$slice \
    [microns $x] [microns [expr {($low + $high) / 2}]] $late $early]
}
set slow_spread [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}]
set fast_spread [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]
lappend lines [format "%-10s %-8s %10s %10s %10.1f %10.1f" spread "" "" "" $slow_spread $fast_spread]
lappend lines ""
lappend lines [format "%-14s %10s %10s %10s" net "M5 (um)" "M6 (um)" "M7 (um)"]
foreach net $tree_nets {
  set name [$net getName]
  set lengths {}
  foreach layer_name {M5 M6 M7} {
    dict incr wire_lengths "$name $layer_name" 0
    lappend lengths [microns [dict get $wire_lengths "$name $layer_name"]]
  }
  lappend lines [format "%-14s %10s %10s %10s" $name {*}$lengths]
}
set report [open runs/pessac_lsu_taps.rpt w]
puts $report [join $lines \n]
close $report
utl::info FLW 67 [format "tap spread %.1f ps at SS and %.1f ps at FF" $slow_spread $fast_spread]
if {$slow_spread > 20 || $fast_spread > 20} {
  utl::error FLW 68 "tap arrivals spread over more than the specification's 20 ps"
}

# Extraction has ordered the drawn wires into long paths, so they are written again as drawn.
save_tree_wires build/pessac_lsu/5_1_htree_wires.tcl $drawn_wires
redraw_tree_wires build/pessac_lsu/5_1_htree_wires.tcl

write_db build/pessac_lsu/5_1_htree.odb
