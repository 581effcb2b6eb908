source flow/common/session.tcl
read_db build/pessac_lsu/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# DIE GRID
# M8 and M9 carry the supply over the whole die. M7 and M6 step it down to the slices' M5 pins
# and to the spine's own M5 straps, which feed the M1 and M2 rails. M7 carries almost no signal,
# so its straps cover 43% of it, at a quarter of the M6 pitch. Each strap is 0.544 um wide,
# within the deck's 640 nm maximum width of M7 (rule M7.W.2).
define_pdn_grid -name die -voltage_domains CORE
add_pdn_stripe -grid die -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid die -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid die -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid die -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid die -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 2.7
add_pdn_stripe -grid die -layer M8 -width 2.0 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid die -layer M9 -width 2.0 -spacing 0.8 -pitch 21.6 -offset 10.8
add_pdn_connect -grid die -layers {M1 M2}
add_pdn_connect -grid die -layers {M2 M5}
add_pdn_connect -grid die -layers {M5 M6}
# Cut pitches keep the stacked vias of wide straps at the deck's cut spacing.
add_pdn_connect -grid die -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid die -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid die -layers {M8 M9} -cut_pitch 0.114

# SLICE PINS
# The drop check puts a slice's power at the middle of each of its M5 pins, and those pins are
# 0.12 um wide, so the top's M6 straps over a slice are laid out from its middle. The VDD strap
# crosses every pin at that point and the VSS strap 0.67 um from it, and each repeats every
# 10.8 um. With the die grid's M6 at 10.8 um from the die origin, the nearest crossing stood
# 1.24 um from the middle, and the slices read 5.5 to 6.8% of drop in a probe of the placed top.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lsu_slice
add_pdn_stripe -grid slices -layer M6 -width 0.576 -spacing 0.096 -pitch 10.8 -offset 3.648
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# TAG SRAM PINS
# A tag SRAM is lower than the M6 pitch of the die grid, so it gets M6 straps of its own, which
# reach the die grid's M7 straps.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid tags -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supplies

write_db build/pessac_lsu/3_pdn.odb
