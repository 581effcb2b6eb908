source flow/common/session.tcl
source flow/common/vt_swap.tcl
read_corners
read_db build/lsu_slice/6_repair.odb
set vt_swap::spef build/lsu_slice/6_route.spef
vt_swap::read_parasitics
set ::clock_tree_built 1
read_constraints flow/lsu_slice/lsu_slice.sdc

# THRESHOLD-VOLTAGE SWAP
# Setup at SS and slew are repaired on the routed slice's extracted parasitics by moving cells to
# SLVT, which keeps every wire (see flow/common/vt_swap.tcl). A cell with less than 20 ps of hold
# slack at FF keeps its flavour. The setup margin of 10 ps covers the difference between this
# extraction and sign-off's.
vt_swap::report_figures "before the swap"
vt_swap::repair_slew 20
vt_swap::repair_setup 10 20 8
vt_swap::repair_slew 20
vt_swap::report_figures "after the swap"
foreach {name change} $vt_swap::swapped {
  puts "swapped $name: [join $change { to }]"
}
write_db build/lsu_slice/6_vt.odb
