source flow/common/session.tcl
read_corners
read_db build/lsu_slice/1_synth.odb
read_constraints flow/lsu_slice/lsu_slice.sdc
source $::env(SET_RC_TCL)
check_constrained

# OUTLINE
# The width is 86 steps of 1.728 um and the height 11 steps of 8.64 um, the least common multiples
# of the site or row and the M4, M5 and M6 pitches. A mirrored copy then lands on the top's M5
# tracks at any origin 24 nm above a multiple of 48 nm, which the top's placement finds. Cells,
# taps and macros fill 54% of the core.
set die_width 148.608
set die_height 95.040
set core_x 0.540
set core_y 1.080
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $::env(MAKE_TRACKS)

# MACROS
# Data SRAM j and transpose bank j form pair j, west to east. The data SRAM is mirrored so that
# both macros of a pair face one channel with their pins, and neighbouring pairs abut back to back.
# Each macro's lower edge sits on the M4 grid, which puts its pins on M4 tracks.
set block [ord::get_db_block]
set data_srams {}
set tpose_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend data_srams [$inst getName] }
    fakeregfile_64x64 { lappend tpose_banks [$inst getName] }
  }
}
set data_srams [lsort -dictionary $data_srams]
set tpose_banks [lsort -dictionary $tpose_banks]
if {[llength $data_srams] != 4 || [llength $tpose_banks] != 4} {
  utl::error FLW 10 "expected four data SRAMs and four transpose banks, found $data_srams $tpose_banks"
}

set core [$block getCoreArea]
set core_top [expr {[$core yMax] / 1000.0}]
set core_width [expr {[$core dx] / 1000.0}]
set data_width 16.720
set tpose_width 8.360
set pair_width [expr {$core_width / 4}]
set channel [expr {$pair_width - $data_width - $tpose_width}]
set data_y [expr {floor(($core_top - 42.000) / 0.048) * 0.048}]
set tpose_y [expr {floor(($core_top - 28.000) / 0.048) * 0.048}]

for {set j 0} {$j < 4} {incr j} {
  set data_x [expr {$core_x + $j * $pair_width}]
  set tpose_x [expr {$data_x + $data_width + $channel}]
  place_macro -macro_name [lindex $data_srams $j] -location [list $data_x $data_y] -orientation MY
  place_macro -macro_name [lindex $tpose_banks $j] -location [list $tpose_x $tpose_y] -orientation R0
}
check_macros

# HALOS AND CHANNELS
# Horizontal layers cannot cross the macro row, so each channel is a dead end that only its own
# pin nets should use. The rows therefore stop half a channel short of the macro sides and 2 um
# short of their lower edges, which leaves the channels to routing. The same halos are blocked
# for the global placer, which does not read the row cuts.
set halo_x [expr {$channel / 2}]
set halo_y 2.0
foreach name [concat $data_srams $tpose_banks] {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {max($core_x, [$box xMin] / 1000.0 - $halo_x)}] [expr {[$box yMin] / 1000.0 - $halo_y}] \
    [expr {min($die_width - $core_x, [$box xMax] / 1000.0 + $halo_x)}] $core_top]
}

# POCKETS
# The rows under each transpose bank form a pocket that opens only to the south, between two
# macros that horizontal layers cannot cross. Left to the global placer, it fills with the write
# select of the transpose banks, whose inputs come from all four data SRAMs, and those nets then
# overflow over the macros. A soft blockage kept the placer out, but the repair buffers of the
# later stages still went in, among them the drivers of write addresses shared by two banks. Their
# nets then crossed the data SRAM beside the pocket on M4: the first global route overflowed on
# 60 gcells of no capacity over data SRAMs 1 and 2, and the router left shorts across data SRAM
# 2 (runs slice_route_sd5_i and slice_route_sd5_j). The pockets are therefore closed to every
# stage: blocked for the global placer here and left without rows below.
for {set j 0} {$j < 4} {incr j} {
  set box [[$block findInst [lindex $tpose_banks $j]] getBBox]
  lappend pockets [list \
    [expr {[$box xMin] / 1000.0 - $halo_x}] [expr {$data_y - $halo_y}] \
    [expr {min($die_width - $core_x, [$box xMax] / 1000.0 + $halo_x)}] [expr {[$box yMin] / 1000.0}]]
  create_blockage -region [lindex $pockets end]
}

# PINS
# Every pin is on M5 along the south edge, which faces the spine. clk takes the track nearest the
# middle, 12 nm east of it. Each macro pair has a column of the four data buses below it, and the
# controls sit beside clk. Pins are spread evenly, at least two tracks apart.
set pitch 0.048
set offset 0.012
set middle [expr {round(($die_width / 2 - $offset) / $pitch)}]
set last [expr {round(($die_width - $offset) / $pitch)}]
set margin 42

proc bus_bits {bus first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$bus\[$i\]"
  }
  return $bits
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set west {}
set east {}
foreach j {0 1} {
  foreach bus {st_data ld_data ev_data fill_data} {
    lappend west {*}[bus_bits $bus [expr {64 * $j}] 64]
  }
}
lappend west {*}[ports_of {st_valid st_set* st_beat* st_size* op_*}]
lappend east {*}[ports_of {rd_* fill_valid fill_entry* rst_n test_mode scan_en scan_in* scan_out*}]
foreach j {2 3} {
  foreach bus {st_data ld_data ev_data fill_data} {
    lappend east {*}[bus_bits $bus [expr {64 * $j}] 64]
  }
}

proc place_row {names first_track last_track} {
  global pitch offset
  set count [llength $names]
  set step [expr {double($last_track - $first_track) / ($count - 1)}]
  if {$step < 2} {
    utl::error FLW 11 "$count pins do not fit between tracks $first_track and $last_track"
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$offset + $pitch * ($first_track + round($i * $step))}]
    place_pin -pin_name [lindex $names $i] -layer M5 -location [list $x 0.120] \
      -pin_size {0.024 0.240} -force_to_die_boundary
  }
}

place_row $west $margin [expr {$middle - 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {$offset + $pitch * $middle}] 0.120] \
  -pin_size {0.024 0.240} -force_to_die_boundary
place_row $east [expr {$middle + 2}] [expr {$last - $margin}]

set placed [expr {[llength $west] + [llength $east] + 1}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 12 "$placed pins placed for $ports ports"
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set pocket_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach pocket $pockets {
    lassign [lmap value $pocket {expr {round($value * 1000)}}] x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      odb::dbRow_destroy $row
      incr pocket_rows
      break
    }
  }
}
if {$pocket_rows == 0} {
  utl::error FLW 13 "no row lies in the pockets under the transpose banks"
}
utl::info FLW 14 "$pocket_rows rows removed from the pockets under the transpose banks"
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

write_db build/lsu_slice/2_floorplan.odb
