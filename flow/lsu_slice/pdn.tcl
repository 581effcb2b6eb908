source flow/common/session.tcl
read_db build/lsu_slice/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the slice's supply pins, which the top reaches from its M6 straps. The rails
# climb to M5 through via stacks. M3 straps are left out, because pdngen joins parallel M3 and M5
# straps with an M4 bar along the whole strap, which would cut every M4 track.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300

# TRANSPOSE BANK STRAPS
# A bank is 8.36 um wide, so the 5.4 um pitch crosses its M4 bars once or twice, and static drop
# read 1.14% at bank 1 with one via a bar. Extra pairs at half the pitch, wherever a pair fits
# over the bars, give each bar two or three vias a net and halve the drop.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / 1000.0}]
set extra_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set bars_west [expr {[$box xMin] / 1000.0 + 0.096}]
  set bars_east [expr {[$box xMax] / 1000.0 - 0.096}]
  set step [expr {int(ceil(($bars_west + 0.060 - $core_x - 0.300) / 2.700))}]
  for {} {$core_x + 0.300 + $step * 2.700 + 0.252 <= $bars_east} {incr step} {
    if {$step % 2 == 1} {
      add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 \
        -offset [expr {0.300 + $step * 2.700}] -number_of_straps 1
      lappend extra_pairs [list [expr {$core_x + 0.300 + $step * 2.700}] [$box yMin]]
    }
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are M4 bars across each macro, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The extra pairs serve the bank bars only. pdngen also drops a via stack from each of them to
# every rail below its bank, which cuts the M3 and M4 tracks of the logic under the bank's column,
# beside the channels where the data SRAMs' read data leave; with them, global route overflowed
# by 19 there and the router left shorts across data SRAM 2 (run slice_route_sd5_i). Every via of
# an extra pair below the lower edge of its bank is removed with the M3 and M4 pads of its stack,
# so that the grid under the banks is the one of the 5.4 um pitch again. The straps stay whole,
# since they are the slice's supply pins.
set removed 0
foreach netname {VDD VSS} {
  foreach swire [[$block findNet $netname] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] via_x via_y
      } elseif {[[$sbox getTechLayer] getName] in {M3 M4}} {
        set via_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set via_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      } else {
        continue
      }
      foreach pair $extra_pairs {
        lassign $pair pair_x bank_bottom
        set left [expr {round(($pair_x - 0.300) * 1000)}]
        set right [expr {round(($pair_x + 0.250) * 1000)}]
        if {$via_x >= $left && $via_x <= $right && $via_y < $bank_bottom} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
if {$removed == 0} {
  utl::error FLW 115 "no via of the [llength $extra_pairs] extra bank pairs lies below its bank"
}
utl::info FLW 116 "$removed vias and pads of [llength $extra_pairs] extra bank pairs removed below the banks"
check_supplies

write_db build/lsu_slice/3_pdn.odb
