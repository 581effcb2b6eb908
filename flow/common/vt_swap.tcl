# THRESHOLD-VOLTAGE SWAP ON A ROUTED DATABASE
# The kit's RVT, LVT and SLVT flavours of a cell have the same outline and the same pin shapes in
# their LEF views, so a cell can take another flavour on a routed database without a wire being
# moved: only the GDS merge changes, which takes each cell's layout by name. The procedures below
# repair setup at SS and slew on the extracted parasitics by moving cells to SLVT, taking no cell
# whose hold slack at FF is within a guard, and hold at FF by moving cells one step slower,
# taking no cell whose setup slack at SS is within a guard. Clock-network cells are left alone,
# so that the tree keeps its balance.

namespace eval vt_swap {
  variable swapped {}
  variable faster {}
  variable spef {}
}

# A swap disconnects and connects the cell's pins in OpenSTA, which drops the parasitics of its
# nets, so the extracted parasitics are read again after each round.
proc vt_swap::read_parasitics {} {
  variable spef
  if {$spef eq ""} {
    utl::error FLW 137 "vt_swap::spef names no parasitics file"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc vt_swap::flavour {master_name} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# A cell that takes part in the clock network: a clock buffer, inverter or gate, or any cell
# whose output drives a clock pin. The tree's cells carry the names that the tree stages give.
proc vt_swap::is_clock_cell {inst} {
  set name [$inst getName]
  if {[regexp {^(clkbuf|clkload|clk_|delaybuf|htree|cts_|split)} $name] || [regexp {ICG} [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[regexp {^(clk|clknet_|pclk)} [$net getName]]} {
      return 1
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [[$sink getMTerm] getName] in {CLK clk}} {
        return 1
      }
    }
  }
  return 0
}

# The worst hold slack at FF over the pins of a cell, given as an OpenSTA instance.
proc vt_swap::hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst hold slack at FF over the output pins of a cell: the paths that a faster driver
# shortens.
proc vt_swap::output_hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst setup slack at SS over the pins of a cell, given as an OpenSTA instance.
proc vt_swap::setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Flavours from the fastest: SLVT, LVT, RVT. A faster cell takes SLVT, and a slower one the next
# flavour down.
proc vt_swap::swap {inst direction} {
  variable swapped
  set parts [flavour [[$inst getMaster] getName]]
  if {$parts eq ""} {
    return 0
  }
  set order {SL L R}
  set index [lsearch -exact $order [lindex $parts 1]]
  set index [expr {$direction eq "faster" ? 0 : $index + 1}]
  if {$index > 2 || [lindex $order $index] eq [lindex $parts 1]} {
    return 0
  }
  set target [[ord::get_db] findMaster "[lindex $parts 0]_ASAP7_75t_[lindex $order $index]"]
  if {$target eq "NULL"} {
    return 0
  }
  set old [$inst getMaster]
  if {[$target getWidth] != [$old getWidth] || [$target getHeight] != [$old getHeight]} {
    utl::error FLW 130 "[$target getName] and [$old getName] differ in outline"
  }
  set name [$inst getName]
  set first [$old getName]
  if {[dict exists $swapped $name]} {
    set first [lindex [dict get $swapped $name] 0]
  }
  dict set swapped $name [list $first [$target getName]]
  if {$direction eq "faster"} {
    variable faster
    dict set faster $name 1
  }
  $inst swapMaster $target
  return 1
}

# The cells on the data paths of path ends, as OpenSTA instances, read before any other query,
# because a later search or a swap frees the paths that find_timing_paths returned.
proc vt_swap::path_cells {ends} {
  set cells {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $cells]
}

# Cells on the data paths of every endpoint with setup slack at SS below the margin move to SLVT,
# round by round, until no endpoint is below the margin or a round finds nothing to swap.
proc vt_swap::repair_setup {margin hold_guard rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {[llength $ends] == 0} {
      utl::info FLW 131 "setup: no endpoint below the margin of $margin ps after [expr {$round - 1}] rounds"
      return
    }
    set worst [get_property [lindex $ends 0] slack]
    set endpoints [llength $ends]
    set cells [path_cells $ends]
    unset ends
    set count 0
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [is_clock_cell $inst]} {
        continue
      }
      if {[hold_slack $cell] < $hold_guard} {
        continue
      }
      incr count [swap $inst faster]
    }
    read_parasitics
    utl::info FLW 132 [format "setup round %d: %d endpoints below the margin, worst %.1f ps, %d cells to SLVT" \
      $round $endpoints $worst $count]
    if {$count == 0} {
      return
    }
  }
}

# Cells on the data paths of every endpoint with hold slack at FF below the margin move one step
# slower (SLVT to LVT, LVT to RVT), round by round, if their setup slack at SS is at least the
# guard.
proc vt_swap::repair_hold {margin setup_guard rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {[llength $ends] == 0} {
      utl::info FLW 138 "hold: no endpoint below the margin of $margin ps after [expr {$round - 1}] rounds"
      return
    }
    set worst [get_property [lindex $ends 0] slack]
    set endpoints [llength $ends]
    set cells [path_cells $ends]
    unset ends
    set count 0
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [is_clock_cell $inst]} {
        continue
      }
      if {[setup_slack $cell] < $setup_guard} {
        continue
      }
      incr count [swap $inst slower]
    }
    read_parasitics
    utl::info FLW 139 [format "hold round %d: %d endpoints below the margin, worst %.1f ps, %d cells one step slower" \
      $round $endpoints $worst $count]
    if {$count == 0} {
      return
    }
  }
}

# The driver of every net with a pin over the slew limit at SS moves to SLVT, unless the hold
# slack at FF of the paths through its output is within the guard. Its own input pins may then
# meet another hold time, which the revert pass below checks. The violators are read from
# OpenSTA's own report, and a line of it that cannot be read stops the stage.
proc vt_swap::repair_slew {hold_guard} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  report_check_types -max_slew -violators -corner slow -no_line_splits
  set report [utl::teeStringEnd]
  set count 0
  set pins 0
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin|-+)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      utl::error FLW 133 "unread line of the slew report: $line"
    }
    incr pins
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {[llength $pin] != 1} {
      utl::error FLW 134 "no pin or port $pin_name"
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "slew: $pin_name has [llength $drivers] cell drivers and keeps its flavour"
      continue
    }
    set driver_cell [get_cells -of_objects [lindex $drivers 0]]
    set driver_inst [sta::sta_to_db_inst $driver_cell]
    if {[[$driver_inst getMaster] isBlock] || [is_clock_cell $driver_inst] || [output_hold_slack $driver_cell] < $hold_guard} {
      puts "slew: [$driver_inst getName] ([[$driver_inst getMaster] getName]) keeps its flavour"
      continue
    }
    incr count [swap $driver_inst faster]
  }
  read_parasitics
  utl::info FLW 135 "slew: $pins pins over the limit at SS, $count drivers to SLVT"
  return $count
}

# A cell made faster by this stage that lies on a path with hold slack at FF below the floor
# takes its first master again, round by round.
proc vt_swap::revert_hold {floor rounds} {
  variable swapped
  variable faster
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $floor -sort_by_slack]
    if {[llength $ends] == 0} {
      utl::info FLW 146 "revert: no endpoint below the hold floor of $floor ps after [expr {$round - 1}] rounds"
      return
    }
    set endpoints [llength $ends]
    set cells [path_cells $ends]
    unset ends
    set count 0
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {![dict exists $faster $name]} {
        continue
      }
      set first [[ord::get_db] findMaster [lindex [dict get $swapped $name] 0]]
      $inst swapMaster $first
      dict unset swapped $name
      dict unset faster $name
      incr count
    }
    read_parasitics
    utl::info FLW 147 "revert round $round: $endpoints endpoints below the hold floor, $count cells back to their first master"
    if {$count == 0} {
      return
    }
  }
}

# FIGURES
proc vt_swap::report_figures {stage} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set parts [flavour [[$inst getMaster] getName]]
    if {$parts eq "" || [regexp {^(FILLER|DECAP|TAPCELL)} [lindex $parts 0]]} {
      continue
    }
    incr cells
    if {[lindex $parts 1] eq "SL"} {
      incr slvt
    }
  }
  utl::info FLW 136 [format "%s: WNS %.1f ps, TNS %.0f ps at SS; hold %.1f ps at FF; %d slew violations at SS; SLVT %d of %d cells (%.2f%%)" \
    $stage [expr {min(0, [sta::worst_slack -corner slow -max])}] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count] $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
