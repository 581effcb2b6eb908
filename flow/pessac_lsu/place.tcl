source flow/common/session.tcl
read_corners
read_db build/pessac_lsu/3_pdn.odb
read_constraints flow/pessac_lsu/pessac_lsu.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ROW AT THE DIE EDGE
# The legalizer indexes rows by their coordinates. The floorplan leaves no row at y = 0, so it
# maps the south slices one row too high and finds them on the cells of the first spine row. A
# single site under u_slice2 supplies that coordinate and takes no cell.
set first_row [lindex [$block getRows] 0]
odb::dbRow_create $block edge_probe [$first_row getSite] 0 0 [$first_row getOrient] HORIZONTAL 1 \
  [[$first_row getSite] getWidth]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavour under the same name, as in the
# slice, because swapMaster refuses a master with more pins. The two reset synchronizers keep
# their DFFASRHQN, which reaches the chain through the mux in its wrapper.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 40 "$name has no scan twin"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 41 "$swapped flops replaced by scan flops"

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 42 "[llength $plain] flops have no scan input, first [lindex $plain 0]"
}
global_connect

# Synthesis bars the scan flops, and repair may size them from here on.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# EDGE REGISTERS
# The register behind every issue, return and line-port pin, with the few gates between them,
# is drawn into a band at its edge of the spine, so that the port budget covers only the pin
# wire and the long way to a slice falls on a register-to-register path. The cones are found
# from the ports. An input is followed through repeaters to its registers, and an input with any
# other load is left to the placer. An output is followed back through gates to registers, over
# nets of a small fanout, and a cone larger than the limit is left to the placer as well.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc input_cone {net} {
  set cone {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return {}
    } elseif {[is_register $inst]} {
      lappend cone $inst
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set rest [input_cone [[$inst findITerm Y] getNet]]
      if {[llength $rest] == 0} {
        return {}
      }
      lappend cone $inst {*}$rest
    } else {
      return {}
    }
  }
  return $cone
}

proc output_cone {net limit} {
  set cone {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0 && [llength $cone] > 0} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getITerms]] > 16} {
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    # A reset synchronizer stays with its own pin.
    if {[[$inst getMaster] isBlock] || [string match DFFASR* [[$inst getMaster] getName]] || $inst in $cone} {
      continue
    }
    lappend cone $inst
    if {[llength $cone] > $limit} {
      return {}
    }
    if {[is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}

# At 40% the two wider bands left the rest of the spine at exactly the placer's target density,
# and global placement diverged (run top_place_rtl5_d), so the bands stay at 55%.
set edge_band_density 0.55
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {(6 * $dbu / $row_height) * $row_height}]
set edge_slices(west) {0 2}
set edge_slices(east) {1 3}
set spine_bottom [[[$block findInst u_slice2] getBBox] yMax]
set spine_top [[[$block findInst u_slice0] getBBox] yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die [$block getDieArea]
# Each input port's buffer joins the band after placement, and the tree stage makes most of them
# HB4 delay cells. Without room for them the west band went from 56% at global placement to 70%
# after the tree, and the first global route overflowed there by 16 gcells (top_route_n), so the
# band is sized for one HB4 an input.
set delay_master [$db findMaster HB4xp67_ASAP7_75t_R]
set delay_area [expr {[$delay_master getWidth] * double([$delay_master getHeight])}]
foreach {edge prefixes} {west {iss_ ret_} east {line_}} {
  set members {}
  set ports 0
  set delay_cells 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string range $name 0 [string first _ $name]] ni $prefixes || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set cone [input_cone [$bterm getNet]]
      if {[llength $cone] > 0} {
        incr delay_cells
      }
    } else {
      set cone [output_cone [$bterm getNet] 24]
    }
    if {[llength $cone] > 0} {
      incr ports
    }
    lappend members {*}$cone
  }
  set members [lsort -unique $members]
  set area [expr {$delay_cells * $delay_area}]
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  # The band spans the whole stretch of the edge, since the pins do. A band that stopped 6 um
  # short of each slice drew the cones of the outermost pins to its ends, and their wires ran
  # along the edge into the corners, where the first global route overflowed (19 gcells of
  # the north-west corner on the placement of top_place_rtl11_c, 48 after the tree in
  # top_route_j). The slice port registers whose slice pins stand over the band's corners join
  # it, so that they stay beside their pins as well.
  set y1 $spine_bottom
  set y2 $spine_top
  set width [expr {int(ceil($area / $edge_band_density / ($y2 - $y1) / $site_width)) * $site_width}]
  set corner {}
  foreach slice $edge_slices($edge) {
    set slice_inst [$block findInst u_slice$slice]
    foreach iterm [$slice_inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      if {($edge eq "west" && $pin_x >= [$die xMin] + $width) ||
          ($edge eq "east" && $pin_x <= [$die xMax] - $width)} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[regexp "^u_port$slice\[./\]" [$inst getName]] && $inst ni $members} {
          lappend corner $inst
        }
      }
    }
  }
  set corner [lsort -unique $corner]
  set corner_area 0
  foreach inst $corner {
    set master [$inst getMaster]
    set corner_area [expr {$corner_area + [$master getWidth] * double([$master getHeight])}]
  }
  lappend members {*}$corner
  set area [expr {$area + $corner_area}]
  set width [expr {int(ceil($area / $edge_band_density / ($y2 - $y1) / $site_width)) * $site_width}]
  if {$edge eq "west"} {
    set x1 [$die xMin]
    set x2 [expr {$x1 + $width}]
  } else {
    set x2 [$die xMax]
    set x1 [expr {$x2 - $width}]
  }
  dict set edge_x1 $edge $x1
  dict set edge_x2 $edge $x2
  set region [odb::dbRegion_create $block ${edge}_edge]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region ${edge}_edge]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 54 [format "%s edge band %.2f um wide holds %d cells of %d ports and %d slice port cells, %.0f um2 with room for %d delay cells" \
    $edge [expr {$width / double($dbu)}] [llength $members] $ports [llength $corner] [expr {$area / $dbu / $dbu}] $delay_cells]
}

# PORT REGISTER REGIONS
# The spine registers that launch into a slice or capture from it are drawn into a band along
# that slice's spine edge, so that the boundary paths stay short and hang from its tap. The
# placer fences a region off from all other cells, so the band is kept to 6 um, which the port
# cells of a slice fill to about half. The band stops at the edge band of its side, whose corner
# already holds the registers of the slice pins there.
foreach slice {0 1 2 3} {
  set box [[$block findInst u_slice$slice] getBBox]
  if {[$box yMin] > 0} {
    set y1 [expr {[$box yMin] - $band_height}]
    set y2 [$box yMin]
  } else {
    set y1 [$box yMax]
    set y2 [expr {[$box yMax] + $band_height}]
  }
  set x1 [expr {max([$box xMin], [dict get $edge_x2 west])}]
  set x2 [expr {min([$box xMax], [dict get $edge_x1 east])}]
  set region [odb::dbRegion_create $block port$slice]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region port$slice]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_port$slice\[./\]" [$inst getName]] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 43 "no instance under u_port$slice"
  }
  utl::info FLW 44 [format "port%d holds %d cells from %.2f to %.2f um" $slice $members \
    [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
}


# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The legalizer rejects a region that ends inside the rows, so the regions steer global
# placement only and are removed before repair.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# PIN-TO-PIN SELECT
# iss_ready is a select by iss_store and iss_size, and the two issue budgets leave that path
# 170 ps of the cycle. Its other inputs come from a cone too large for the edge band, so the
# placer puts the select beside them, 60 um into the spine. The cells that lie on both the
# fan-out of iss_store or iss_size and the fan-in of iss_ready are moved beside the pins, and
# the legalizer spreads them there. Without the iss_size selects, placement repair ended at
# -162 ps on iss_ready (run top_place_t18).
proc port_cone {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set cone {}
  set seen {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock] || [is_register $inst]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cone $inst
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $cone
}

set select_ports {iss_store}
foreach bterm [$block getBTerms] {
  if {[string match {iss_size*} [$bterm getName]]} {
    lappend select_ports [$bterm getName]
  }
}
set select_cells {}
set behind [port_cone iss_ready]
foreach port_name $select_ports {
  foreach inst [port_cone $port_name] {
    if {$inst in $behind && $inst ni $select_cells} {
      lappend select_cells $inst
    }
  }
}
if {[llength $select_cells] == 0} {
  utl::error FLW 55 "no cell lies between iss_store or iss_size and iss_ready"
}

# The buffers of the cone only carried its nets into the spine, so they are taken out before
# the select moves.
set gates {}
set removed 0
foreach inst $select_cells {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
set select_cells $gates

set pin_ys {}
foreach port {iss_store iss_ready} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set select_x [expr {[$die xMin] + 2 * $dbu}]
set select_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2}]
foreach inst $select_cells {
  $inst setLocation $select_x $select_y
}
utl::info FLW 56 [format "%d select cells moved beside iss_store, iss_size and iss_ready at (%.2f, %.2f) um, %d buffers removed" \
  [llength $select_cells] [expr {$select_x / double($dbu)}] [expr {$select_y / double($dbu)}] $removed]

# Synthesis lets the select's nets feed other loads as well, up to 74 um into the spine. Those
# loads get a buffer of their own beside the select, which then drives their wire instead of
# the select.
set select_names [lmap inst $select_cells {$inst getName}]
set select_nets [lmap port_name $select_ports {[$block findBTerm $port_name] getNet}]
foreach inst $select_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend select_nets [$iterm getNet]
    }
  }
}
set split 0
foreach net $select_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $select_names} {
      continue
    }
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $loads] == 0} {
    continue
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] -load_pins $loads \
    -location [list [expr {$select_x / double($dbu)}] [expr {$select_y / double($dbu)}]] \
    -buffer_name select_split_$split -net_name select_split_net_$split
  incr split
}
utl::info FLW 57 "$split select nets give their other loads a buffer of their own beside the select"

# SCAN ENABLE TREE
# The timing-driven placer buffers the 13,500 loads of scan_en as one chain of about 70 buffers,
# which arrives 4.5 ns after the port. That chain is removed, and the loads are grouped by
# location into a three-level tree instead: one buffer for each 5 um square of loads, one for
# each 40 x 20 um field of those, and the port drives the fields.
# The chain is taken apart in the database, because remove_buffers stripped every buffer of the
# design when given the chain.
set scan_enable [[$block findBTerm scan_en] getNet]
set chain {}
set sinks {}
set nets [list $scan_enable]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $chain {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_enable
}
set removed [llength $chain]
utl::info FLW 52 "$removed placer buffers removed from scan_en"
estimate_parasitics -placement

proc buffer_by_area {net_name width height cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    dict lappend groups "[expr {$x / int($width * $dbu)}] [expr {$y / int($height * $dbu)}]" [list $pin $x $y]
  }
  set count 0
  dict for {key loads} $groups {
    if {[llength $loads] < 2} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]) / $dbu}]
    # The net takes a name apart from its buffer's, because Verilator refuses an instance and a
    # net of one name, and insert_buffer appends the same number to both.
    insert_buffer -buffer_cell $cell -net $net_name -load_pins [lmap load $loads {lindex $load 0}] \
      -location [list $x $y] -buffer_name ${name}_$count -net_name ${name}_net_$count
    incr count
  }
  return $count
}

set scan_enable_net [[[$block findBTerm scan_en] getNet] getName]
set leaves [buffer_by_area $scan_enable_net 5 5 BUFx4f_ASAP7_75t_R scan_en_leaf]
set fields [buffer_by_area $scan_enable_net 40 20 BUFx12f_ASAP7_75t_R scan_en_field]
utl::info FLW 53 "scan_en drives $fields field buffers over $leaves leaf buffers"

# SCAN CHAINS
# Chains 16 to 19 take the clk flops of the spine in four bands from west to east, and chain 20
# takes the pclk flops. Each chain runs out along the south half of its band, away from its pins
# in the south channel, and back along the north half, column by column in alternating
# directions. Chains 16 and 20 start behind their reset synchronizer, whose second flop is fed
# from the chain's scan input by the wrapper.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set source [[$driver getInst] findITerm CLK]
        if {$source eq "NULL"} {
          set source [[$driver getInst] findITerm A]
        }
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

proc serpentine {flops toward_west} {
  set column [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups {}
  foreach flop $flops {
    dict lappend groups [expr {[lindex $flop 1] / $column}] $flop
  }
  set order {}
  set sense -increasing
  foreach group [lsort -integer [expr {$toward_west ? "-decreasing" : "-increasing"}] [dict keys $groups]] {
    lappend order {*}[lsort -integer $sense -index 2 [dict get $groups $group]]
    set sense [expr {$sense eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 45 "[$inst getName] is clocked from '$port', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

set pin_x [[[lindex [[$block findBTerm "scan_out\[16\]"] getBPins] 0] getBBox] xMin]
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set length [expr {int(ceil([llength $clk_flops] / 4.0))}]
for {set c 0} {$c < 4} {incr c} {
  dict set chains [expr {16 + $c}] [lrange $clk_flops [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
}
dict set chains 20 [dict get $domains pclk]
set sync_outputs {}
foreach inst [$block getInsts] {
  foreach {chain pattern} {16 {^u_core_reset\.rst_n_out} 20 {^u_apb_reset\.rst_n_out}} {
    if {[regexp $pattern [$inst getName]] && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
      dict set sync_outputs $chain [[$inst findITerm QN] getNet]
    }
  }
}
if {[dict size $sync_outputs] != 2} {
  utl::error FLW 47 "the second flops of both reset synchronizers were not found"
}

dict for {chain flops} $chains {
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set xs [lmap flop $flops {lindex $flop 1}]
  set toward_west [expr {[tcl::mathfunc::max {*}$xs] < $pin_x}]
  set south {}
  set north {}
  foreach flop $flops {
    if {[lindex $flop 2] < $middle} {
      lappend south $flop
    } else {
      lappend north $flop
    }
  }
  set order [concat [serpentine $south $toward_west] [serpentine $north [expr {!$toward_west}]]]

  if {[dict exists $sync_outputs $chain]} {
    set previous [dict get $sync_outputs $chain]
  } else {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  connect_scan_out $scan_out $previous
  utl::info FLW 46 "scan chain $chain holds [llength $order] flops"
}

write_db build/pessac_lsu/4_1_global_place.odb
