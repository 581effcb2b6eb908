source flow/common/session.tcl
read_corners
read_db build/lsu_slice/4_place.odb
read_constraints flow/lsu_slice/lsu_slice.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 at about
# 20 ohm/um, so the builder is given the wire of those layers.
set_wire_rc -clock -layers {M4 M5}

# SRAM CLOCK PINS
# The builder would put the twelve macro clock pins on a macro tree of their own, balanced to the
# registers. They are taken off clk here and joined to the register tree after it is built.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
utl::info FLW 40 "[llength $sram_pins] SRAM clock pins taken off clk"

# TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set ::clock_tree_built 1
source flow/lsu_slice/clock_sinks.tcl
move_far_clock_sinks 25
read_constraints flow/lsu_slice/lsu_slice.sdc
estimate_parasitics -placement
report_worst_slack -max

proc clock_arrival {pin {corner slow}} {
  if {$corner eq "slow"} {
    return [get_property [get_pins $pin] arrival_max_rise]
  }
  get_property [get_pins $pin] arrival_min_rise
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival [iterm_name $iterm] $corner]}]
  }
  expr {$sum / [llength $iterms]}
}

# UNGATED REGISTERS
# The registers on the ungated tree are found by walking it from clk through buffers. Every other
# register sits behind a clock gate.
set ungated {}
set tree_nets {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ungated $iterm
    } elseif {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}
set gated {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    if {[lsearch -exact $ungated $iterm] < 0} {
      lappend gated $iterm
    }
  }
}

# UNGATED BRANCH BALANCE
# The builder delays the ungated registers with a chain of buffers to meet the gated ones. Buffers
# of that chain are bypassed from the clk end while that narrows the worse of the two corners'
# gaps between the mean arrivals of both groups.
set gaps {}
foreach corner {slow fast} {
  lappend gaps [expr {[mean_arrival $ungated $corner] - [mean_arrival $gated $corner]}]
}
set chain {}
set iterm [lindex $ungated 0]
while {1} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  set output [$driver getNet]
  if {[llength [$output getITerms]] == 2 && [string match BUF* [[$inst getMaster] getName]]} {
    set load [lindex [lsearch -all -inline -not [$output getITerms] $driver] 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set input [$inst findITerm A]
      set delays {}
      foreach corner {slow fast} {
        lappend delays [expr {[clock_arrival [iterm_name $driver] $corner] - [clock_arrival [iterm_name $input] $corner]}]
      }
      set chain [linsert $chain 0 [list $inst $delays]]
    }
  }
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    break
  }
}
set bypassed {}
foreach link $chain {
  lassign $link inst delays
  set now [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  set next [lmap gap $gaps delay $delays {expr {$gap - $delay}}]
  if {[tcl::mathfunc::max {*}[lmap gap $next {expr {abs($gap)}}]] >= $now} {
    break
  }
  set gaps $next
  lappend bypassed $inst
}
foreach inst $bypassed {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$output_net getITerms] [$inst findITerm Y]]
  foreach load $loads {
    $load disconnect
    $load connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
estimate_parasitics -placement
foreach corner {slow fast} {
  utl::info FLW 46 [format "%s: ungated registers %.1f ps, gated %.1f ps, %d chain buffers bypassed" \
    $corner [mean_arrival $ungated $corner] [mean_arrival $gated $corner] [llength $bypassed]]
}

# CLOCK GATE BALANCE
# The builder hangs each clock gate from a leaf of the ungated tree as if it were a register, so
# the registers behind a gate arrive later than the ungated ones by the gate and its own subtree,
# and by how much depends on the leaf that the gate landed on. On the placement of
# slice_route_sd5_k the staging dword gates' registers arrived at 326 to 356 ps against 301 ps
# for the ungated ones, and the tree's skew was 90 ps. Each gate whose registers miss the
# ungated mean by more than 10 ps at SS is moved to the net of the ungated tree, within 25 um of
# it, whose arrival plus the gate's own delay to its registers lands nearest that mean. Two
# further passes correct that delay by what the pass before measured, and each gate keeps its
# best net.
proc gate_registers {inst} {
  set registers {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $registers
}

set gate_target [mean_arrival $ungated slow]
set tree_sources {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend tree_sources [list $net [clock_arrival [iterm_name $driver]] $x $y]
  }
}

set gate_branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [gate_registers $inst]
  if {[llength $registers] == 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [mean_arrival $registers slow]
  if {abs($arrival - $gate_target) <= 10.0} {
    continue
  }
  lappend gate_branches [list $inst $registers \
    [expr {$arrival - [clock_arrival [iterm_name $clock_pin]]}] $arrival]
}
utl::info FLW 49 [format "%d clock gates miss the ungated mean of %.1f ps by more than 10 ps" \
  [llength $gate_branches] $gate_target]

proc gate_source {inst delay} {
  global tree_sources gate_target
  lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
  set near {}
  foreach source $tree_sources {
    if {abs([lindex $source 2] - $gate_x) + abs([lindex $source 3] - $gate_y) <= 25000} {
      lappend near $source
    }
  }
  if {[llength $near] == 0} {
    set near $tree_sources
  }
  set best ""
  set best_cost 1e9
  foreach source $near {
    lassign $source net arrival x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    set cost [expr {abs($arrival + $delay - $gate_target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $source
    }
  }
  return $best
}

proc join_gate {inst net} {
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne $net} {
    $clock_pin disconnect
    $clock_pin connect $net
  }
}

set best_gate_sources {}
foreach branch $gate_branches {
  lassign $branch inst registers delay arrival
  dict set best_gate_sources $inst [list [[$inst findITerm CLK] getNet] [expr {abs($arrival - $gate_target)}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set sources {}
  foreach branch $gate_branches {
    lassign $branch inst registers delay
    set source [gate_source $inst $delay]
    join_gate $inst [lindex $source 0]
    lappend sources $source
  }
  estimate_parasitics -placement
  set corrected {}
  foreach branch $gate_branches source $sources {
    lassign $branch inst registers delay
    set arrival [mean_arrival $registers slow]
    set error [expr {abs($arrival - $gate_target)}]
    if {$error < [lindex [dict get $best_gate_sources $inst] 1]} {
      dict set best_gate_sources $inst [list [lindex $source 0] $error]
    }
    lappend corrected [list $inst $registers [expr {$arrival - [lindex $source 1]}]]
  }
  set gate_branches $corrected
}
set worst 0.0
dict for {inst choice} $best_gate_sources {
  join_gate $inst [lindex $choice 0]
  set worst [expr {max($worst, [lindex $choice 1])}]
}
estimate_parasitics -placement
utl::info FLW 51 [format "clock gates rebalanced: worst gap %.1f ps; ungated %.1f ps, gated %.1f ps at SS" \
  $worst [mean_arrival $ungated slow] [mean_arrival $gated slow]]

# REGISTER LATENCY
set registers [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set arrivals {}
foreach pin $registers {
  lappend arrivals [clock_arrival [get_full_name $pin]]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# SRAM BRANCHES
# Each macro takes its clock 30 ps ahead of the mean register arrival at SS, which covers its
# 50 ps hold on the registers that write it and gives its read paths the same 30 ps. The clock
# pins of a macro pair face one channel near the outer edge, and neither the channel nor the
# pocket under the shorter macro has rows, so every clock pin gets a buffer of its own at the
# channel's mouth, because a 25 fF macro pin at the end of 30 um of wire would break the clock
# slew limit if two shared a driver. The buffer input joins the ungated net of
# the tree whose arrival, plus the branch delay, lands nearest the target. Two further passes
# correct the branch delay by what the pass before measured.
set lead 30.0
set target [expr {$register_mean - $lead}]
set candidates {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
  if {$net ne $clock_net} {
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net [clock_arrival $pin] $x $y]
  }
}

set channels {}
set previous_x -1e9
foreach iterm [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $sram_pins] {
  set x [lindex [$iterm getAvgXY] 1]
  if {$x - $previous_x > 15000} {
    lappend channels {}
  }
  lset channels end [concat [lindex $channels end] [list $iterm]]
  set previous_x $x
}

set branch_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set branch_delay 50.0
set branches {}
foreach pins $channels {
  set pocket_y 0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    if {[$box yMin] > $pocket_y} {
      set pocket_x [$box xMin]
      set pocket_y [$box yMin]
    }
  }
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    regsub -all {[^A-Za-z0-9]+} $name _ name
    set buffer [odb::dbInst_create $block $branch_buffer "clkbuf_sram_$name"]
    $buffer setLocation [expr {$pocket_x - 2000}] [expr {$pocket_y - 3000}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_$name"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend branches [list $buffer [list $iterm] $branch_delay]
  }
}
detailed_placement -max_displacement {500 200}

# A source is taken only from drivers within 20 um across of the branch buffer, so that no branch
# net runs along the macro row past a neighbouring macro. A net that did (delaynet_9_clk, from
# x = 54 um to the pockets at 27, 64 and 101 um) left router shorts across data SRAM 2, whose
# obstruction covers M4. Farther drivers are used only when none is that near.
set source_reach 20000

proc nearest_source {buffer delay} {
  global candidates target source_reach
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  set near {}
  foreach candidate $candidates {
    if {abs([lindex $candidate 2] - $buffer_x) <= $source_reach} {
      lappend near $candidate
    }
  }
  if {[llength $near] == 0} {
    set near $candidates
  }
  set best ""
  set best_cost 1e9
  foreach candidate $near {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
    set cost [expr {abs($arrival + $delay - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

proc join_branch {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

proc branch_arrival {pins} {
  set arrivals {}
  foreach iterm $pins {
    lappend arrivals [clock_arrival [iterm_name $iterm]]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set best_sources {}
for {set pass 0} {$pass < 3} {incr pass} {
  set sources {}
  foreach branch $branches {
    lassign $branch buffer pins delay
    set source [nearest_source $buffer $delay]
    join_branch $buffer [lindex $source 0]
    lappend sources $source
  }
  estimate_parasitics -placement
  set corrected {}
  foreach branch $branches source $sources {
    lassign $branch buffer pins delay
    lassign $source net source_arrival
    set arrival [branch_arrival $pins]
    set error [expr {abs($arrival - $target)}]
    if {![dict exists $best_sources $buffer] || $error < [lindex [dict get $best_sources $buffer] 1]} {
      dict set best_sources $buffer [list $net $error]
    }
    lappend corrected [list $buffer $pins [expr {$arrival - $source_arrival}]]
  }
  set branches $corrected
}
foreach branch $branches {
  lassign $branch buffer pins
  join_branch $buffer [lindex [dict get $best_sources $buffer] 0]
}
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch buffer pins
  utl::info FLW 41 [format "%s from %s, %.1f ps at the macro against %.1f ps" [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] [branch_arrival $pins] $target]
}

# CHANNEL DRIVERS
# Each macro pair faces one channel, and horizontal layers cannot cross the macro row, so a net
# that has macro pins in two channels must leave one channel downward, run below the row and
# climb the other. The placement's buffers of the shared address and write-address nets drive
# two or more channels each, and global route then took the short way across the data SRAM
# between them on M4, which the macro covers (bank write addresses across data SRAM 1 on the
# placements of slice_route_sd5_j and slice_route_sd5_k, 29 gcells of no capacity for one net;
# router shorts across data SRAM 2 in slice_route_sd5_i). Such a net therefore gets one buffer for
# each channel, at the channel's mouth below the macro row, which drives that channel's pins, so
# that only the buffers' inputs remain on the net and it stays below the row.
proc macro_channel {inst} {
  if {[regexp {g_sram\\?\[([0-9])\\?\]} [$inst getName] -> index] ||
      [regexp {g_bank\\?\[([0-9])\\?\]} [$inst getName] -> index]} {
    return $index
  }
  utl::error FLW 52 "macro [$inst getName] belongs to no channel"
}

set mouths {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set channel [macro_channel $inst]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict set mouths $channel west [$box xMax]
    dict set mouths $channel bottom [$box yMin]
  } else {
    dict set mouths $channel east [$box xMin]
  }
}
set channel_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set split_nets 0
set channel_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend pins [macro_channel [$iterm getInst]] $iterm
    }
  }
  if {[dict size $pins] < 2} {
    continue
  }
  incr split_nets
  dict for {channel iterms} $pins {
    set name [string map {[ _ ] _ . _ / _ \\ {}} "[$net getName]_$channel"]
    set buffer [odb::dbInst_create $block $channel_buffer "chanbuf_$name"]
    set x [expr {([dict get $mouths $channel west] + [dict get $mouths $channel east]) / 2}]
    set y [expr {[dict get $mouths $channel bottom] - 3000}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "channet_$name"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    incr channel_buffers
  }
}
global_connect
detailed_placement -max_displacement {500 200}
utl::info FLW 53 "$split_nets nets with macro pins in two or more channels get $channel_buffers channel buffers"

# SCAN CHAIN ORDER
# The chains were stitched by position before the tree existed. On slice_route_sd5_l every one
# of the 2,918 hold cells on a scan input sat between two flops on different clock nets, and
# none between two flops of one net, whose common path reaches the leaf. Each chain therefore
# keeps its flops and its ports, and the flops of each clock net become consecutive. The nets
# follow the mean position of their flops along the placed chain, and the flops of one net keep
# their placed order.
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set scan_flops {}
set heads {}
set next {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
foreach inst $scan_flops {
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source ne "NULL" && [string match SDFH* [[$source getMaster] getName]]} {
    dict set next [$source getName] $inst
  } else {
    lappend heads $inst
  }
}
if {[llength $heads] != 4} {
  utl::error FLW 54 "[llength $heads] scan chain heads found, 4 expected"
}
set linked 0
foreach head $heads {
  set chain [list $head]
  while {[dict exists $next [[lindex $chain end] getName]]} {
    lappend chain [dict get $next [[lindex $chain end] getName]]
  }
  incr linked [llength $chain]

  set tail_input NULL
  foreach iterm [[[[lindex $chain end] findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          set tail_input $iterm
        }
      }
    }
  }
  if {$tail_input eq "NULL"} {
    utl::error FLW 55 "the chain of [$head getName] reaches no scan_out port buffer"
  }

  set groups {}
  set index 0
  foreach inst $chain {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {clock members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $clock]
  }
  set order {}
  foreach group [lsort -real -index 0 [lsort -index 1 $ranked]] {
    foreach member [dict get $groups [lindex $group 1]] {
      lappend order [lindex $member 1]
    }
  }

  set previous [[$head findITerm SI] getNet]
  foreach inst $chain {
    [$inst findITerm SI] disconnect
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail_input disconnect
  $tail_input connect $previous
  utl::info FLW 56 [format "scan chain of %s: %d flops on %d clock nets" \
    [$head getName] [llength $order] [dict size $groups]]
}
if {$linked != [llength $scan_flops]} {
  utl::error FLW 57 "$linked of [llength $scan_flops] scan flops lie on a chain"
}
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in one pass each. The hold
# margin covers the few picoseconds by which flat timing at the top reads worse than the block.
# Hold repair may use the RVT delay cells, which give about twice the delay of a BUFx2 for less
# area, so that the scan chains and registered inputs fit the hold buffer budget. Hold repair
# keeps the setup margin of the setup pass: a hold cell on an input path that also ends at a
# setup-critical register must not take the slack that extraction later removes (the sign-off
# of slice_route_sd5_o failed setup by 7.4 ps through two hold cells on op_plane[0]).
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -setup_margin 10 -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
source flow/lsu_slice/macro_hold.tcl
move_macro_hold_cells

# LEGALIZATION
detailed_placement -max_displacement {500 200}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
check_constrained
file mkdir build/lsu_slice/reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > build/lsu_slice/reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > build/lsu_slice/reports/5_cts_hold.rpt
report_clock_skew > build/lsu_slice/reports/5_cts_skew.rpt
report_clock_latency > build/lsu_slice/reports/5_cts_latency.rpt

# FIGURES
set arrivals {}
foreach pin $registers {
  lappend arrivals [clock_arrival [get_full_name $pin]]
}
set insertion [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach iterm $sram_pins {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  utl::info FLW 42 [format "%s leads the mean register by %.1f ps" $pin \
    [expr {$register_mean - [clock_arrival $pin]}]]
}

set cell_area 0
set hold_area 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr buffers
  }
}
utl::info FLW 43 [format "clock at SS: insertion %.1f ps, skew %.1f ps over %d registers" \
  $insertion $skew [llength $registers]]
utl::info FLW 44 [format "hold buffers: %d, %.1f um2, %.1f%% of %.0f um2 of cells" \
  $buffers $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
utl::info FLW 45 [format "after the tree: WNS %.1f ps, TNS %.0f ps at SS; hold %.1f ps at FF" \
  [expr {min(0, [sta::worst_slack -corner slow -max])}] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

write_db build/lsu_slice/5_cts.odb
