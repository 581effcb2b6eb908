source flow/common/session.tcl
read_corners
read_db build/pessac_lsu/4_1_global_place.odb
read_constraints flow/pessac_lsu/pessac_lsu.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# TIE CELLS
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  repair_tie_fanout -separation 0 [lindex [get_lib_pins */$cell/$port] 0]
}

# PORT BUFFERS AND DESIGN RULES
# The side pins take 86% of the M4 and M6 tracks at the edge, so everything else that runs
# across the first gcells must use M2. The output port buffers stood at their pins, and each one's
# input came from its register deeper in the band on M2: after the tree, global route overflowed
# by 130 gcells within 10 um of the west edge, and by 2 with those buffers removed (probes on the
# placement of top_place_l). The outputs of the side edges are therefore driven by their registers'
# logic, over the pin's own track, except iss_ready, whose buffer is sized below.
buffer_ports
set removed_buffers 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getName] eq "iss_ready" ||
      ([$box xMin] > [$die xMin] && [$box xMax] < [$die xMax])} {
    continue
  }
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || [llength [$port_net getITerms]] != 1 ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  if {[llength [$input_net getBTerms]] > 0} {
    continue
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm [$input_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $input_net
  incr removed_buffers
}
utl::info FLW 39 "$removed_buffers output port buffers of the side edges removed"

# The input port buffers stood at their pins as well, and their outputs left on M2 across the
# same gcells: the first global route after the tree overflowed by 22 gcells within 5.2 um of
# the west edge (top_route_m), and by none in a probe without them. Each one is moved to the
# middle of its loads, so that the pin's wire crosses the edge on the pin's own track and only
# the buffer's short output runs on M2. The buffer stays, because the tree stage makes it the
# hold delay of its input.
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL" ||
      ([$box xMin] > [$die xMin] && [$box xMax] < [$die xMax])} {
    continue
  }
  if {[llength [$port_net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $buffer} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  $buffer setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  incr moved_buffers
}
utl::info FLW 112 "$moved_buffers input port buffers of the side edges moved to their loads"

# SLICE SCAN OUTPUTS
# The slice drives each scan_out pin through a BUFx2, and the top's wire to the port on the
# south edge is 170 to 270 um long. With the placer's repeaters far from the pin, that BUFx2
# drove 19 fF at a slew of 155 ps, and u_slice0/scan_out[0] reached its port 52 ps late at the
# first global route after the tree (probe top_groute_n_probe). Each of these pins gets a
# BUFx16f beside it on the spine side, so that the slice drives only that input, and repair
# buffers the wire from there.
set pin_buffer_master [$db findMaster BUFx16f_ASAP7_75t_R]
set pin_buffers 0
foreach slice {0 1 2 3} {
  set slice_inst [$block findInst u_slice$slice]
  set north [expr {[[$slice_inst getBBox] yMin] > 0}]
  foreach iterm [$slice_inst getITerms] {
    set net [$iterm getNet]
    if {![string match scan_out* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$north ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]
    set name "u_slice${slice}_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
    set buffer [odb::dbInst_create $block $pin_buffer_master "scanbuf_$name"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "scannet_$name"]
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $output
    }
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr pin_buffers
  }
}
global_connect
utl::info FLW 113 "$pin_buffers slice scan outputs buffered at their pins"

estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Setup is repaired on the placement with ideal clocks, as it is again after the tree, so that
# the placed figures show what the netlist can reach and not the placer's first sizing.
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# OUTPUT BUFFER OF iss_ready
# The constraints load every output with 10 fF, which the port buffer drives in 60 ps. The one
# of iss_ready is made stronger and stands at its pin, since its path has no other slack.
set ready_bterm [$block findBTerm iss_ready]
set ready_buffer NULL
foreach iterm [[$ready_bterm getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set ready_buffer [$iterm getInst]
  }
}
if {$ready_buffer eq "NULL" || ![string match BUF* [[$ready_buffer getMaster] getName]]} {
  utl::error FLW 58 "iss_ready is not driven by a port buffer"
}
$ready_buffer swapMaster [$db findMaster BUFx6f_ASAP7_75t_R]
set box [[lindex [$ready_bterm getBPins] 0] getBBox]
$ready_buffer setLocation [$die xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
utl::info FLW 59 "[$ready_buffer getName] drives iss_ready as BUFx6f at its pin"

# LEGALIZATION
# A buffer that the timing-driven placer drops on a net into a channel must leave the whole
# channel, which is deeper than the default vertical reach.
detailed_placement -max_displacement {100 100}
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  write_db build/pessac_lsu/4_place_illegal.odb
  utl::error FLW 51 "placement is not legal, see 4_place_illegal.odb: $message"
}
check_macros
global_connect
check_supplies

# TIMING AT SS AND FF
# Clocks are still ideal. The derates and the uncertainty come from the constraints.
estimate_parasitics -placement
check_constrained
set reports build/pessac_lsu/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/4_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/4_place_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
report_design_area

# FIGURES
# The spine band lies between the slice rows, and the channels between the slice columns.
set spine_bottom [[[$block findInst u_slice2] getBBox] yMax]
set spine_top [[[$block findInst u_slice0] getBBox] yMin]
set regions {spine {0 0} channels {0 0}}
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top ? "spine" : "channels"}]
  dict set regions $region [list [expr {[lindex [dict get $regions $region] 0] + [$box area] / 1e6}] 0]
}
set cells 0
set cell_area 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  lassign [$inst getLocation] x y
  set region [expr {$y >= $spine_bottom && $y < $spine_top ? "spine" : "channels"}]
  lassign [dict get $regions $region] free used
  dict set regions $region [list $free [expr {$used + $area}]]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
dict for {region figures} $regions {
  lassign $figures free used
  utl::info FLW 48 [format "%s: %.0f um2 of cells on %.0f um2 of rows, utilization %.1f%%" \
    $region $used $free [expr {100.0 * $used / $free}]]
}
set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns [sta::worst_slack -corner fast -min]
utl::info FLW 49 [format "placed: %d cells, %.0f um2 of cells, SLVT %.1f%%" \
  $cells $cell_area [expr {100.0 * $slvt / $cells}]]
utl::info FLW 50 [format "placed at SS: WNS %.1f ps, TNS %.0f ps; hold at FF with ideal clocks %.1f ps" \
  [expr {min(0, $setup_wns)}] $setup_tns $hold_wns]

write_db build/pessac_lsu/4_place.odb
