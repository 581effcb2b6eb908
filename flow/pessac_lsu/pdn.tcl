source flow/common/session.tcl
read_db build/pessac_lsu/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# DIE GRID
# M8 and M9 carry the supply over the whole die. M7 and M6 step it down to the slices' M5 pins
# and to the spine's own M5 straps, which feed the M1 and M2 rails.
define_pdn_grid -name die -voltage_domains CORE
add_pdn_stripe -grid die -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid die -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid die -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid die -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid die -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid die -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid die -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 10.8
add_pdn_connect -grid die -layers {M1 M2}
add_pdn_connect -grid die -layers {M2 M5}
add_pdn_connect -grid die -layers {M5 M6}
# Cut pitches keep the stacked vias of wide straps at the deck's cut spacing.
add_pdn_connect -grid die -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid die -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid die -layers {M8 M9} -cut_pitch 0.114

# SLICE PINS
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lsu_slice
add_pdn_connect -grid slices -layers {M5 M6}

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
