source flow/common/session.tcl

# LIBRARIES AND DESIGN
read_corners
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_verilog build/pessac_lsu/1_synth.v
link_design pessac_lsu
read_constraints flow/pessac_lsu/pessac_lsu.sdc
source $::env(SET_RC_TCL)
check_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Returns the first origin from nominal on, in steps of grid, at which every signal pin of master
# lies on a track of this level in the given orientation. A mirrored copy puts a pin at the far
# side of the outline, so the origin must carry the pins' own track residue.
proc on_track_origin {master orient axis nominal grid} {
  set block [ord::get_db_block]
  if {$axis eq "x"} {
    set size [$master getWidth]
    set mirrored [expr {$orient in {MY R180}}]
  } else {
    set size [$master getHeight]
    set mirrored [expr {$orient in {MX R180}}]
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        if {$vertical != ($axis eq "x")} {
          continue
        }
        if {$vertical} {
          lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend pins [list $centre $origin $step]
      }
    }
  }
  set pins [lsort -unique $pins]

  set start [expr {(($nominal + $grid - 1) / $grid) * $grid}]
  for {set candidate $start} {$candidate < $start + 200 * $grid} {incr candidate $grid} {
    set fits 1
    foreach pin $pins {
      lassign $pin centre origin step
      set position [expr {$mirrored ? $candidate + $size - $centre : $candidate + $centre}]
      if {($position - $origin) % $step != 0} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $candidate
    }
  }
  utl::error FLW 20 "no on-track origin for [$master getName] in $orient near [microns $nominal] um on $axis"
}

# OUTLINE
# A first floorplan of the nominal size gives the track grid that the slice origins are fitted to.
set slice_master [$db findMaster lsu_slice]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set channel_width [expr {10 * $dbu}]
# The spine height is derived in the plan from the placed cell area and the pins of the side edges.
set spine_height [expr {100 * $dbu}]
set nominal_die [list 0 0 \
  [microns [expr {2 * $slice_width + $channel_width}]] \
  [microns [expr {2 * $slice_height + $spine_height}]]]
initialize_floorplan -die_area $nominal_die -core_area $nominal_die -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# The west column and south row sit at 0. The east column and the north row take the first site
# or row step at or past their nominal origin at which both of their orientations are on track.
set east_x [on_track_origin $slice_master MY x [expr {$slice_width + $channel_width}] $site_width]
set north_y [on_track_origin $slice_master R0 y [expr {$slice_height + $spine_height}] $row_height]
foreach {orient axis nominal grid wanted} [list \
  R180 x [expr {$slice_width + $channel_width}] $site_width $east_x \
  MY y [expr {$slice_height + $spine_height}] $row_height $north_y \
  R0 x 0 $site_width 0 \
  MX x 0 $site_width 0 \
  MX y 0 $row_height 0 \
  R180 y 0 $row_height 0] {
  if {[on_track_origin $slice_master $orient $axis $nominal $grid] != $wanted} {
    utl::error FLW 21 "a slice in $orient needs another $axis origin than [microns $wanted] um"
  }
}

set die_width [expr {$east_x + $slice_width}]
set die_height [expr {$north_y + $slice_height}]
if {$die_width % $site_width != 0 || $die_height % $row_height != 0} {
  utl::error FLW 22 "die [microns $die_width] x [microns $die_height] um is off the site grid"
}
set die [list 0 0 [microns $die_width] [microns $die_height]]
initialize_floorplan -die_area $die -core_area $die -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
utl::info FLW 23 "die $die um, east column at [microns $east_x] um, north row at [microns $north_y] um"

# SLICES
foreach {name orient x y} [list \
  u_slice0 R0   0       $north_y \
  u_slice1 MY   $east_x $north_y \
  u_slice2 MX   0       0 \
  u_slice3 R180 $east_x 0] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lsu_slice"} {
    utl::error FLW 24 "no lsu_slice instance $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
if {[llength [get_cells -filter "ref_name == lsu_slice" *]] != 4} {
  utl::error FLW 25 "the netlist holds other lsu_slice instances than the four placed"
}

set spine_bottom $slice_height
set spine_top $north_y
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
utl::info FLW 26 "spine from [microns $spine_bottom] to [microns $spine_top] um, channel from [microns $slice_width] to [microns $east_x] um"

# ROW CUTS
# Removes every row over a box and keeps the parts beside it, so that rows end at its edges.
proc cut_rows_at {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $x) / $spacing}]
    set east_x [expr {(($x2 + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

foreach inst [get_cells -filter "ref_name == lsu_slice" *] {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  cut_rows_at [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Only the channels reach the lower and upper die edges. Their outermost rows would carry a rail
# half outside the die, beyond the reach of the grid's vias, so they are removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_height} {
    odb::dbRow_destroy $row
  }
}

# The spine rows that abut a slice carry their outer rail on the slice edge, where the die grid's
# M5 straps end. That rail got vias only in the channel (7 against 172 on the next rail) and read
# up to 36% of static drop, so those two rows are removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $spine_bottom || [$box yMax] == $spine_top} {
    odb::dbRow_destroy $row
  }
}

# KEEP-OUT
# The monitor box is widened outward to the site and row grid, so that whole rows end at its edges.
set keepout_x [expr {round(0.3 * $die_width)}]
set keepout_half [expr {5 * $dbu}]
set keepout_x1 [expr {(($keepout_x - $keepout_half) / $site_width) * $site_width}]
set keepout_x2 [expr {(($keepout_x + $keepout_half + $site_width - 1) / $site_width) * $site_width}]
set keepout_y1 [expr {(($spine_centre - $keepout_half) / $row_height) * $row_height}]
set keepout_y2 [expr {(($spine_centre + $keepout_half + $row_height - 1) / $row_height) * $row_height}]
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
for {set level 1} {$level <= 7} {incr level} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$level] \
    $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
# The rows just below and above the box are cut as well, because their rails on its edges would
# reach into it, and the grid leaves them out there.
cut_rows_at $keepout_x1 [expr {$keepout_y1 - $row_height}] $keepout_x2 [expr {$keepout_y2 + $row_height}]
utl::info FLW 27 "keep-out from ([microns $keepout_x1], [microns $keepout_y1]) to ([microns $keepout_x2], [microns $keepout_y2]) um"

# TAG SRAMS
# The four tag SRAMs stand in two stacked pairs on either side of a 10 um logic channel at the die
# centre, above the trunk of the clock tree. Their pins are on the left edge, so the west pair is
# mirrored to face the channel. Ways are taken in name order, west pair first.
set tag_master [$db findMaster fakeram7_64x28]
set tag_width [$tag_master getWidth]
set tag_height [$tag_master getHeight]
set tag_channel [expr {10 * $dbu}]
set tag_gap [expr {2 * $dbu}]
set tag_halo_x [expr {20 * $site_width}]
set tag_halo_y [expr {2 * $row_height}]
set tag_west [expr {$die_width / 2 - $tag_channel / 2 - $tag_width}]
set tag_east [expr {$die_width / 2 + $tag_channel / 2}]
set tag_low [expr {$spine_centre - $tag_gap / 2 - $tag_height}]
set tag_high [expr {$spine_centre + $tag_gap / 2}]

set tag_names {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tag_master} {
    lappend tag_names [$inst getName]
  }
}
set tag_names [lsort -dictionary $tag_names]
if {[llength $tag_names] != 4} {
  utl::error FLW 28 "expected four tag SRAMs, found [llength $tag_names]"
}
foreach name $tag_names {orient x y} [list \
  MY $tag_west $tag_high \
  MY $tag_west $tag_low \
  R0 $tag_east $tag_high \
  R0 $tag_east $tag_low] {
  set inst [$block findInst $name]
  set x [on_track_origin $tag_master $orient x $x $site_width]
  # The pins are on M4, whose grid meets the rows only every 2.16 um, so the lower pair searches
  # from one such step below its place to keep the gap open.
  if {$y < $spine_centre} {
    set y [expr {$y - 8 * $row_height}]
  }
  set y [on_track_origin $tag_master $orient y $y $row_height]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  cut_rows_at [expr {[$box xMin] - $tag_halo_x}] [expr {[$box yMin] - $tag_halo_y}] \
    [expr {[$box xMax] + $tag_halo_x}] [expr {[$box yMax] + $tag_halo_y}]
  utl::info FLW 29 "$name in $orient at ([microns [$box xMin]], [microns [$box yMin]]) um"
}

# TAPS
# The rows are already cut around every macro and the keep-out, so tapcell gets no halo of its
# own, whose default of 2 um would take a tenth of the spine.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0

# PINS
# Issue and return enter on the west edge and the line port on the east edge. Over a slice the
# top can only reach a pin on M6 and must drop every such wire on M7 into the spine, so the
# pins fill the spine's stretch of each edge first, and only the rest go beside the slices on M6,
# nearest the spine first. Where the stretch has more M4 and M6 tracks than pins, the pins are
# spread evenly over all of it, because on every track near the centre line the gcells at the
# edge overflowed with the pin wires and their port buffers (run top_route_h). The narrow controls and
# the lane offsets take the middle of the stretch. The data quarters of the north slices fill
# outward to the north and those of the south slices to the south, outputs before inputs,
# because an output register has the shorter budget. APB, test, the resets and pclk leave on M5
# in the channel between the south slices, and clk on M7 under the trunk.
proc bus_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Tracks of a horizontal layer at least half a pitch inside low and high, as {position layer}
# pairs.
proc edge_slots {layer_name low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count step
  set first [expr {($low + $step / 2 - $origin + $step - 1) / $step}]
  set last [expr {($high - $step / 2 - $origin) / $step}]
  set slots {}
  for {set track $first} {$track <= $last} {incr track} {
    lappend slots [list [expr {$origin + $track * $step}] $layer_name]
  }
  return $slots
}

proc place_pin_at {name edge slot} {
  set die [[ord::get_db_block] getDieArea]
  lassign $slot position layer_name
  set x [expr {$edge eq "left" ? [$die xMin] : [$die xMax]}]
  place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
    -location [list [microns $x] [microns $position]]
}

# Fills the slots of an edge outward from the spine centre line: controls first, alternating
# north and south, then each row's data in the spine and beyond it beside the slice.
proc place_side_pins {edge controls north_data south_data} {
  global spine_bottom spine_top spine_centre die_height
  set spine_slots [lsort -integer -index 0 [concat \
    [edge_slots M4 $spine_bottom $spine_top] [edge_slots M6 $spine_bottom $spine_top]]]
  set upward {}
  set downward {}
  foreach slot $spine_slots {
    if {[lindex $slot 0] >= $spine_centre} {
      lappend upward $slot
    } else {
      lappend downward $slot
    }
  }
  set downward [lreverse $downward]
  lappend upward {*}[edge_slots M6 $spine_top $die_height]
  lappend downward {*}[lreverse [edge_slots M6 0 $spine_bottom]]

  set north [concat [lrange $controls 0 [expr {[llength $controls] / 2 - 1}]] $north_data]
  set south [concat [lrange $controls [expr {[llength $controls] / 2}] end] $south_data]
  foreach names [list $north $south] slots [list $upward $downward] direction {north south} {
    if {[llength $names] > [llength $slots]} {
      utl::error FLW 30 "[llength $names] pins do not fit on the [llength $slots] tracks of the $edge edge toward the $direction"
    }
    set in_spine 0
    foreach slot $slots {
      if {[lindex $slot 0] > $spine_top || [lindex $slot 0] < $spine_bottom} {
        break
      }
      incr in_spine
    }
    if {[llength $names] <= $in_spine} {
      set step [expr {double($in_spine) / [llength $names]}]
      set slots [lmap index [lsearch -all $names *] {lindex $slots [expr {int($index * $step)}]}]
    }
    foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
      place_pin_at $name $edge $slot
    }
    set beside 0
    foreach slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
      if {[lindex $slot 0] > $spine_top || [lindex $slot 0] < $spine_bottom} {
        incr beside
      }
    }
    utl::info FLW 32 "$edge edge toward the $direction: [llength $names] pins, $beside of them beside the slice"
  }
}

proc place_south_pins {names layer_name low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set first [expr {($low - $origin + $step - 1) / $step + 1}]
  set last [expr {($high - $origin) / $step - 1}]
  set tracks [expr {$last - $first + 1}]
  set pins [llength $names]
  if {$pins > $tracks} {
    utl::error FLW 33 "$pins pins do not fit on $tracks $layer_name tracks of the south edge"
  }
  set spacing [expr {double($tracks - 1) / max(1, $pins - 1)}]
  if {$pins == 1} {
    set first [expr {($first + $last) / 2}]
  }
  set index 0
  foreach name $names {
    set position [expr {$origin + ($first + int(round($index * $spacing))) * $step}]
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
      -location [list [microns $position] [microns [[$block getDieArea] yMin]]]
    incr index
  }
}

# place_pin reports every pin that it moves onto the die edge.
suppress_message PPL 70

set west_controls [port_names {iss_valid iss_ready iss_store iss_size* iss_tag* iss_mask* iss_base* iss_offset* ret_valid ret_ready ret_tag* ret_beat* ret_last}]
set east_controls [port_names {line_out_valid line_out_write line_out_id* line_out_addr* line_out_credit line_in_valid line_in_id* line_in_credit}]
set south_pins [port_names {apb_* pclk presetn rst_n test_mode scan_*}]

place_side_pins left $west_controls \
  [concat [bus_bits ret_data 0 511] [bus_bits iss_data 0 511]] \
  [concat [bus_bits ret_data 512 1023] [bus_bits iss_data 512 1023]]
place_side_pins right $east_controls \
  [concat [bus_bits line_out_data 0 511] [bus_bits line_in_data 0 511]] \
  [concat [bus_bits line_out_data 512 1023] [bus_bits line_in_data 512 1023]]

# The die grid's M7 strap pairs (two 0.544 um straps 0.128 um apart, at a 2.7 um pitch from 2.7
# um, in the power grid stage) cover 43% of M7. A pair that comes within 0.2 um of clk keeps the
# trunk from rising from the pin (FLW-0066 in the tree stage of the grid of commit cae9617), so
# clk takes the middle of the free gap between two pairs that lies nearest the channel's middle.
set channel_middle [expr {($slice_width + $east_x) / 2}]
set pair_width [expr {round((2 * 0.544 + 0.128) * $dbu)}]
set strap_pitch [expr {round(2.7 * $dbu)}]
set strap_offset [expr {round(2.7 * $dbu)}]
set gap_centre_offset [expr {$strap_offset + $pair_width + ($strap_pitch - $pair_width) / 2}]
set gap [expr {round(double($channel_middle - $gap_centre_offset) / $strap_pitch)}]
set gap_low [expr {$strap_offset + $gap * $strap_pitch + $pair_width}]
set gap_high [expr {$strap_offset + ($gap + 1) * $strap_pitch}]
if {$gap_low < $slice_width || $gap_high > $east_x} {
  utl::error FLW 34 "the M7 gap for clk from [microns $gap_low] to [microns $gap_high] um leaves the channel"
}
place_south_pins clk M7 $gap_low $gap_high
place_south_pins $south_pins M5 $slice_width $east_x

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 31 "[llength $unplaced] ports have no pin, first [lindex $unplaced 0]"
}

# CHECK AND SAVE
check_macros
report_design_area
write_db build/pessac_lsu/2_floorplan.odb
