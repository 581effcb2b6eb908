source flow/common/session.tcl
read_corners
read_db build/pessac_lsu/5_1_htree.odb
read_constraints flow/pessac_lsu/pessac_lsu.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_net [$block findNet clk_spine]

# CLOCK WIRES
# The leaf trees are routed on M2 to M5, and the platform's clock wire of 51 ohm/um would make
# the builder buffer them for a wire three times as resistive.
set_wire_rc -clock -layers {M4 M5}

# PARASITICS
source flow/pessac_lsu/tree_parasitics.tcl
proc update_parasitics {} {
  estimate_with_tree placement
}

# PORT REGISTERS
# The registers that launch into a slice or capture from it sit in the port module of that slice,
# together with the clock gates of their wide buses. They move from the spine root to the tap of
# their slice.
set groups {}
foreach slice {0 1 2 3} {
  set tap_net [$block findNet clk_tap$slice]
  set moved 0
  foreach iterm [$spine_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp "^u_port$slice\[./\]" [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $tap_net
      incr moved
    }
  }
  if {$moved == 0} {
    utl::error FLW 70 "no clock sink under u_port$slice"
  }
  utl::info FLW 71 "clk_tap$slice takes $moved clock pins of u_port$slice"
  dict set groups clk_tap$slice $tap_net
}
dict set groups clk_spine $spine_net

# MACRO CLOCK PINS
# The builder would balance the slices and the tag SRAMs on a macro tree of its own. Their clock
# pins are taken off before the trees are built and joined again afterwards.
set slice_pins {}
set sram_pins {}
dict for {name net} $groups {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq "lsu_slice"} {
      dict set slice_pins $name $iterm
    } else {
      lappend sram_pins $iterm
    }
    $iterm disconnect
  }
}
utl::info FLW 72 "[dict size $slice_pins] slice and [llength $sram_pins] SRAM clock pins taken off the tree"

# CHANNEL REGISTERS
# The reset synchronizer and the APB core's clk registers stand in the south channel near their
# pins, about 100 um from the spine's tree, and at its leaves they ended 50 to 70 ps after its
# mean (546 to 566 ps at SS after the tree of run top_place_rtl11_a). Every clk register outside
# the spine band therefore gets a tree of its own below one buffer, which the balance hangs from
# the spine's chain like a clock gate. Clock gates there stay branches of their own.
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lsu_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set channel_pins {}
foreach iterm [$spine_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"
      || ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$y < $south_top || $y > $north_bottom} {
    lappend channel_pins $iterm
  }
}
if {[llength $channel_pins] > 0} {
  set sum_x 0
  set sum_y 0
  foreach iterm $channel_pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set channel_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_channel]
  $channel_buffer setLocation [expr {$sum_x / [llength $channel_pins]}] [expr {$sum_y / [llength $channel_pins]}]
  $channel_buffer setPlacementStatus PLACED
  set channel_net [odb::dbNet_create $block clk_channel]
  $channel_net setSigType CLOCK
  [$channel_buffer findITerm A] connect $spine_net
  [$channel_buffer findITerm Y] connect $channel_net
  foreach iterm $channel_pins {
    $iterm disconnect
    $iterm connect $channel_net
  }
}
utl::info FLW 109 [format "%d clk registers outside the spine band (y below %.2f or above %.2f um) on a tree of their own" \
  [llength $channel_pins] [expr {$south_top / 1000.0}] [expr {$north_bottom / 1000.0}]]

# TREES
# Only the nets below the H-tree are built. A net behind a clock gate gets a tree only if it is
# listed, so every gated net of both clocks is named.
set clock_nets [list [$block findNet pclk] {*}[dict values $groups]]
if {[llength $channel_pins] > 0} {
  lappend clock_nets $channel_net
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
clock_tree_synthesis \
  -clk_nets [lmap net $clock_nets {$net getName}] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none

dict for {name iterm} $slice_pins {
  $iterm connect [dict get $groups $name]
}
# Each tag SRAM gets a clock buffer of its own beside its pin, because one chain stage that drives
# four 25 fF pins across the channel is slowed by a hundred picoseconds.
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach iterm $sram_pins {
  set name "[[$iterm getInst] getName]_clk"
  regsub -all {[^A-Za-z0-9]+} $name _ name
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_$name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$buffer findITerm A] connect $spine_net
}
detailed_placement -max_displacement {50 10}
set_propagated_clock [all_clocks]
update_parasitics

# SLICE LATENCY
# The slice's timing view gives the clock tree path from its clk pin to its registers, the least
# and the greatest, at each corner.
proc slice_latency {corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *lsu_slice_*.lib $file]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set figures {}
    foreach kind {min max} {
      set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 73 "$file gives no ${kind}_clock_tree_path for clk"
      }
      lappend figures $value
    }
    return $figures
  }
  utl::error FLW 74 "no lsu_slice timing view among the $corner libraries"
}
set slow_latency [slice_latency slow]
set fast_latency [slice_latency fast]
foreach slice {0 1 2 3} {
  utl::info FLW 85 [format "htree_tap%d input at %.1f ps at SS" $slice [get_property [get_pins htree_tap$slice/A] arrival_max_rise]]
}
utl::info FLW 75 [format "slice clock tree path %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
  {*}$slow_latency {*}$fast_latency]

proc arrival {pin {corner slow}} {
  if {$corner eq "slow"} {
    return [get_property [get_pins $pin] arrival_max_rise]
  }
  get_property [get_pins $pin] arrival_min_rise
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 76 "[$net getName] has no driver"
}

proc is_register_clock {iterm} {
  expr {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

# Walks a clock net down through buffers, and through clock gates unless told to stop at them.
# Returns the register clock pins, the macro clock pins and the clock gate inputs met.
proc sinks_below {net {through_gates 1}} {
  set registers {}
  set gates {}
  set nets [list $net]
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
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend gates $iterm
        if {$through_gates} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[is_register_clock $iterm] || [[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}

proc registers_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [lindex [sinks_below [[$inst findITerm Y] getNet]] 0]
  }
  if {[string match ICG* $master]} {
    return [lindex [sinks_below [[$inst findITerm GCLK] getNet]] 0]
  }
  return [list $iterm]
}

proc mean_arrival {iterms {corner slow}} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival [iterm_name $iterm] $corner]}]
  }
  expr {$sum / [llength $iterms]}
}


proc move_branch {iterm net} {
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

# BALANCE
# Every group ends at the middle of the slice's clock tree path past the slice pins, which makes
# the flat skew least. A tap group counts from its own slice pin and the spine from the mean of
# the four. The tag SRAM clock pins end 30 ps ahead of that, which covers their 50 ps hold on the
# registers that write them.
# Each group gets a chain of buffers at the root of its net. Every branch of the group (the root
# of the builder's tree, each clock gate and each SRAM pin) is moved to the chain node whose
# arrival, plus the delay of the branch, lands nearest its target. Two further passes correct the
# branch delay by what the pass before measured, and the best pass is kept.
set slice_middle [expr {([lindex $slow_latency 0] + [lindex $slow_latency 1]) / 2}]
set sram_lead 30.0
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set targets {}
set spine_target 0.0
dict for {name iterm} $slice_pins {
  set target [expr {[arrival [iterm_name $iterm]] + $slice_middle}]
  dict set targets $name $target
  set spine_target [expr {$spine_target + $target / [dict size $slice_pins]}]
}
dict set targets clk_spine $spine_target

set chains {}
set gate_drivers 0
dict for {name net} $groups {
  set gates [lindex [sinks_below $net 0] 1]
  foreach iterm $gates {
    move_branch $iterm $net
  }
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "lsu_slice"} {
      continue
    }
    if {[llength [registers_below $iterm]] > 0} {
      lappend branches $iterm
      continue
    }
    # The builder's tree for the clock gates is empty once they have moved, and is removed.
    set buffers [list [$iterm getInst]]
    for {set index 0} {$index < [llength $buffers]} {incr index} {
      set output [[[lindex $buffers $index] findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach load [$output getITerms] {
        if {![$load isOutputSignal]} {
          lappend buffers [$load getInst]
        }
      }
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
    utl::info FLW 86 "$name: [llength $buffers] buffers of an empty tree removed"
  }

  lassign [[[driver $net] getInst] getLocation] x y

  # Each branch gets a driver of its own beside the chain, which drives the branch's wire. Chain
  # nodes that drove the wires to far clock gates themselves carried up to 59 fF, took 100 ps a
  # stage and moved with every branch that was attached to them.
  set wrapped {}
  foreach iterm $branches {
    set index [llength $wrapped]
    set buffer [odb::dbInst_create $block $branch_master ${name}_branch$index]
    $buffer setLocation [expr {$x + ($index + 2) * 2 * [$branch_master getWidth]}] \
      [expr {$y + 2 * [$branch_master getHeight]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_branch_node$index]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    lappend wrapped [$buffer findITerm A]

    # A clock gate more than 20 um from the chain gets a second driver beside its pin. The
    # line-in gate at the east edge took its clock at a slew of 170 ps over 20 fF of wire, which
    # raised its enable setup time to 98 ps, and its enable from line_in_valid missed by 17 ps
    # (probe top_groute_n_probe).
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found gate_x gate_y
      if {abs($gate_x - $x) + abs($gate_y - $y) > 20 * [$block getDbUnitsPerMicron]} {
        set gate_buffer [odb::dbInst_create $block $branch_master ${name}_gate$index]
        $gate_buffer setLocation $gate_x $gate_y
        $gate_buffer setPlacementStatus PLACED
        set gate_net [odb::dbNet_create $block ${name}_gate_node$index]
        $gate_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $gate_net
        [$gate_buffer findITerm Y] connect $gate_net
        [$gate_buffer findITerm A] connect $output
        incr gate_drivers
      }
    }
  }
  set branches $wrapped

  set length [expr {$name eq "clk_spine" ? 24 : 16}]
  set nodes [list $net]
  for {set stage 0} {$stage < $length} {incr stage} {
    set buffer [odb::dbInst_create $block $chain_master ${name}_delay$stage]
    $buffer setLocation [expr {$x + ($stage + 2) * 2 * [$chain_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_node$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $nodes end]
    [$buffer findITerm Y] connect $output
    lappend nodes $output
  }
  dict set chains $name [list $nodes $branches]
  utl::info FLW 77 "$name: [llength $branches] branches, [llength $gates] of them clock gates"
}
utl::info FLW 115 "$gate_drivers clock gates far from their chain get a driver beside their pin"
detailed_placement -max_displacement {50 10}
update_parasitics

# INPUT CAPTURE GATES
# The issue data and line-in data registers take their D straight from the ports, through the
# port buffers only. Their hold against the port's zero minimum delay is short by the OCV of the
# whole insertion, which took two delay cells an input in the edge bands. Their clock gates end
# 25 ps ahead of the spine target, inside the 50 ps that the port registers may stand from the
# mean arrival, and the paths that they launch into the spine gain the same. Extraction and the
# early and late split of sign-off widened a lead of 30 ps to 51.7 ps (run top_signoff_t19).
set input_lead 25.0

# The chain's nodes stand about 47 ps apart once their branches load them, so an input gate lands
# either about 50 ps or about 5 ps ahead of the spine. The later node takes away the lead that
# the input hold relies on: hold repair then put 2,504 delay cells after the tree instead of
# 1,512, mostly at the west issue data pins, and global route overflowed there (run
# top_groute_t21). An input gate therefore never takes a node that lands it more than 5 ps after
# its target.
set input_late_limit 5.0

proc too_late {iterm arrival target} {
  global input_gates input_late_limit
  expr {$iterm in $input_gates && $arrival > $target + $input_late_limit}
}

proc from_port {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set source [driver $net]
    set inst [$source getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc captures_inputs {iterm} {
  set inst [$iterm getInst]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
  }
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  set registers [registers_below $iterm]
  set inputs 0
  foreach register $registers {
    set data [[$register getInst] findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL" && [from_port [$data getNet]]} {
      incr inputs
    }
  }
  expr {2 * $inputs > [llength $registers]}
}

set input_gates {}
dict for {name chain} $chains {
  foreach iterm [lindex $chain 1] {
    if {[captures_inputs $iterm]} {
      lappend input_gates $iterm
      utl::info FLW 87 "[iterm_name $iterm] captures inputs and leads by $input_lead ps"
    }
  }
}
if {[llength $input_gates] == 0} {
  utl::error FLW 88 "no clock gate of input registers found"
}

proc branch_target {name iterm} {
  global targets sram_lead input_lead input_gates
  set target [dict get $targets $name]
  if {[[[[lindex [registers_below $iterm] 0] getInst] getMaster] isBlock]} {
    set target [expr {$target - $sram_lead}]
  } elseif {$iterm in $input_gates} {
    set target [expr {$target - $input_lead}]
  }
  return $target
}

set delays {}
dict for {name chain} $chains {
  lassign $chain nodes branches
  foreach iterm $branches {
    dict set delays $iterm [expr {[mean_arrival [registers_below $iterm]] - [arrival [iterm_name $iterm]]}]
  }
}
set best {}
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {name chain} $chains {
    lassign $chain nodes branches
    set node_arrivals [lmap node $nodes {arrival [iterm_name [driver $node]]}]
    foreach iterm $branches {
      set wanted [expr {[branch_target $name $iterm] - [dict get $delays $iterm]}]
      set choice 0
      for {set index 1} {$index < [llength $nodes]} {incr index} {
        if {abs([lindex $node_arrivals $index] - $wanted) < abs([lindex $node_arrivals $choice] - $wanted)} {
          set choice $index
        }
      }
      while {$choice > 0 && [too_late $iterm [expr {[lindex $node_arrivals $choice] + [dict get $delays $iterm]}] \
                               [branch_target $name $iterm]]} {
        incr choice -1
      }
      move_branch $iterm [lindex $nodes $choice]
    }
  }
  update_parasitics
  dict for {name chain} $chains {
    lassign $chain nodes branches
    foreach iterm $branches {
      set arrival [mean_arrival [registers_below $iterm]]
      set error [expr {abs($arrival - [branch_target $name $iterm])}]
      if {[too_late $iterm $arrival [branch_target $name $iterm]]} {
        set error [expr {$error + 1000.0}]
      }
      utl::info FLW 116 [format "pass %d: %s at %.1f ps, target %.1f ps" $pass [iterm_name $iterm] $arrival \
        [branch_target $name $iterm]]
      if {![dict exists $best $iterm] || $error < [lindex [dict get $best $iterm] 1]} {
        dict set best $iterm [list [$iterm getNet] $error]
      }
      dict set delays $iterm [expr {$arrival - [arrival [iterm_name [driver [$iterm getNet]]]]}]
    }
  }
}
dict for {iterm choice} $best {
  move_branch $iterm [lindex $choice 0]
}

# Chain buffers past the last node in use are removed.
set removed 0
dict for {name chain} $chains {
  lassign $chain nodes branches
  for {set index [expr {[llength $nodes] - 1}]} {$index > 0} {incr index -1} {
    set node [lindex $nodes $index]
    if {[llength [$node getITerms]] > 1} {
      break
    }
    set buffer [[lindex [$node getITerms] 0] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $node
    incr removed
  }
}
utl::info FLW 78 "$removed chain buffers past the last branch removed"
detailed_placement -max_displacement {50 10}
check_placement -verbose
update_parasitics

# PORT BUDGETS
# The port delays count from the register nearest the mean clock arrival, which the SDC picks
# when it is read. It is read once the tree is final and estimated, as sign-off reads it after
# the parasitics. Read before the balance, it picked a register that then stood 10 ps or more
# from the mean at FF, and every stage after it timed the inputs against a register of its own.
set ::clock_tree_built 1
read_constraints flow/pessac_lsu/pessac_lsu.sdc
foreach name [array names ::clock_arrival::chosen] {
  utl::info FLW 110 "port budgets count from [lindex [split $name ,] 1] ([lindex [split $name ,] 0])"
}

# PORT BUFFERS AS DELAY CELLS
# An input that goes straight to a register is launched at the mean arrival and captured on a
# late clock at FF, so hold repair put one delay cell beside nearly every port buffer of the issue
# and line-in data (1,024 east and 944 west in run top_route_f), and the edge bands filled up.
# Where the input has setup slack to spare, the port buffer itself becomes the smallest delay cell
# that meets hold, so the delay costs no cell of its own. It is sized for 15 ps of hold on
# placement parasitics. Sized for 5 ps, the west issue data inputs fell to -4.8 ps of hold slack
# on global routes (run top_groute_t21), and the second repair round of global route, with its
# own 5 ps margin, put a hold cell beside most of them until the west edge band overflowed.
set port_hold_margin 15
set delay_masters [lmap size {1 2 3 4} {[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R}]
set port_delays 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set output [get_pins [$buffer getName]/Y]
  if {[get_property $output slack_min] >= $port_hold_margin || [get_property $output slack_max] < 200} {
    continue
  }
  foreach master $delay_masters {
    $buffer swapMaster $master
    if {[get_property $output slack_min] >= $port_hold_margin} {
      break
    }
  }
  incr port_delays
}
utl::info FLW 107 "$port_delays port buffers made delay cells"
update_parasitics

# TIMING REPAIR
# Setup is repaired first, then hold at FF with the RVT delay cells, as in the slice.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
detailed_placement -max_displacement {50 10}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
update_parasitics

# REPORTS
check_constrained
set reports build/pessac_lsu/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $reports/5_cts_hold.rpt
report_clock_latency > $reports/5_cts_latency.rpt

# CLOCK FIGURES
# Every register on clk is counted flat. The slice registers are counted from each slice
# clk pin through the least and the greatest clock tree path of the slice view.
foreach {corner latency} [list slow $slow_latency fast $fast_latency] {
  set arrivals {}
  set named {}
  dict for {name net} $groups {
    foreach iterm [lindex [sinks_below $net] 0] {
      if {[is_register_clock $iterm]} {
        set register_arrival [arrival [iterm_name $iterm] $corner]
        lappend arrivals $register_arrival
        lappend named [list $register_arrival $iterm]
      }
    }
  }

  # The earliest and latest registers and their branches, which set the skew.
  set named [lsort -real -index 0 $named]
  foreach entry [concat [lrange $named 0 4] [lrange $named end-4 end]] {
    lassign $entry register_arrival iterm
    set branch [iterm_name [driver [$iterm getNet]]]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set source [[driver $net] getInst]
      if {[string match ICG* [[$source getMaster] getName]] || [string match clk_*_branch* [$source getName]]} {
        set branch [$source getName]
        break
      }
      set input [$source findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    utl::info FLW 108 [format "%s: %s at %.1f ps below %s" $corner [iterm_name $iterm] $register_arrival $branch]
  }
  set spine_registers [llength $arrivals]
  set spine_insertion [tcl::mathfunc::max {*}$arrivals]
  set spine_skew [expr {$spine_insertion - [tcl::mathfunc::min {*}$arrivals]}]
  dict for {name iterm} $slice_pins {
    set pin_arrival [arrival [iterm_name $iterm] $corner]
    foreach value $latency {
      lappend arrivals [expr {$pin_arrival + $value}]
    }
    utl::info FLW 79 [format "%s: %s at %.1f ps at %s" $name [iterm_name $iterm] $pin_arrival $corner]
  }
  set insertion [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
  utl::info FLW 80 [format "clock at %s: insertion %.1f ps, skew %.1f ps over %d spine registers and the four slices (spine alone %.1f and %.1f ps)" \
    $corner $insertion $skew $spine_registers $spine_insertion $spine_skew]
}
dict for {name net} $groups {
  set registers [lindex [sinks_below $net] 0]
  utl::info FLW 81 [format "%s: %d sinks, mean %.1f ps at SS against %.1f, %.1f ps at FF" $name \
    [llength $registers] [mean_arrival $registers] [dict get $targets $name] [mean_arrival $registers fast]]
}
foreach iterm $input_gates {
  set registers [registers_below $iterm]
  utl::info FLW 89 [format "%s: %d registers, mean %.1f ps at SS, %.1f ps at FF" [iterm_name $iterm] \
    [llength $registers] [mean_arrival $registers] [mean_arrival $registers fast]]
}
foreach iterm $sram_pins {
  utl::info FLW 82 [format "%s at %.1f ps at SS" [iterm_name $iterm] [arrival [iterm_name $iterm]]]
}

set cell_area 0
set hold_area 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_buffers
  }
}
utl::info FLW 83 [format "hold buffers: %d, %.1f um2, %.1f%% of %.0f um2 of cells" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
utl::info FLW 84 [format "after the tree: WNS %.1f ps, TNS %.0f ps at SS; hold %.1f ps at FF" \
  [expr {min(0, [sta::worst_slack -corner slow -max])}] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

write_db build/pessac_lsu/5_cts.odb
