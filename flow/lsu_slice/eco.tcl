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

# PLACEMENT BEFORE THE REPAIR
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
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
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
  foreach net [list $old $new] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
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

# New and resized cells keep a site free on each side, so that the pins of the untouched cells
# beside them keep their access points. Without it the router stopped twice on the same scan
# input beside a new hold cell (DRT-1231).
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend padded $inst
  }
}
foreach inst $padded {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement -max_displacement {50 10}
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that both routers take it again.
# So does every net on the cells beside them, within a micron in the row and one row up or down,
# because a pin whose neighbour has changed can lose every access point that its old wire used
# (DRT-1231 in the first run of this stage).
set bucket [expr {2 * $dbu}]
set grid {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $bucket}]} {$column <= [$box xMax] / $bucket} {incr column} {
    dict lappend grid $column $inst
  }
}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  dict set changed_cells $name $inst
}
set margin_x $dbu
set margin_y [expr {$dbu * 3 / 10}]
set touched $changed_cells
dict for {name inst} $changed_cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin_x}]
  set x1 [expr {[$box xMax] + $margin_x}]
  set y0 [expr {[$box yMin] - $margin_y}]
  set y1 [expr {[$box yMax] + $margin_y}]
  for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
    if {![dict exists $grid $column]} {
      continue
    }
    foreach other [dict get $grid $column] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
        dict set touched [$other getName] $other
      }
    }
  }
}
set changed {}
dict for {name inst} $touched {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
utl::info FLW 99 "[dict size $changed_cells] cells changed, [expr {[dict size $touched] - [dict size $changed_cells]}] beside them"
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
write_db build/lsu_slice/6_eco_placed.odb

# A pin that still finds no access point stops the router with DRT-1231. Its net loses its
# wires and the router starts again, at most four times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc build/lsu_slice/reports/6_eco_drc.rpt \
      -droute_end_iter 13 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
    utl::error FLW 100 "detailed route stopped: $message"
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    regsub -all {\\} $pin_name {} pin_name
    set iterm [$block findITerm $pin_name]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 101 "no net found on $pin_name after DRT-1231"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 102 "[$net getName] on $pin_name routed again after DRT-1231"
}

# FIGURES
set violations [detailed_route_num_drvs]
utl::info FLW 96 "the repair left $violations router violations"
write_db build/lsu_slice/6_eco.odb
