source flow/common/session.tcl
source flow/common/vt_swap.tcl
read_corners
read_db build/pessac_lsu/6_route.odb
set vt_swap::spef build/pessac_lsu/6_route.spef
vt_swap::read_parasitics

# The SDC is read on the extracted parasitics, as sign-off reads it, because the port budgets
# count from the tree's arrivals.
set ::clock_tree_built 1
read_constraints flow/pessac_lsu/pessac_lsu.sdc

# THRESHOLD-VOLTAGE SWAP
# Slew and setup at SS, then hold at FF, are repaired on the routed top's extracted parasitics by
# moving cells between flavours, which keeps every wire (see flow/common/vt_swap.tcl). A cell with
# less than 20 ps of hold slack at FF is not made faster on a setup path, nor a slew driver with
# less than 10 ps through its output, and one with less than 30 ps of setup slack at SS is not
# made slower. A cell made faster that then lies on a path with negative hold slack takes its
# first master again, and setup is repaired once more behind that. The margins of 10 ps (setup)
# and 5 ps (hold) cover the difference between this extraction and sign-off's. Each setup round
# takes only the worst path of each failing endpoint, so the next one may then fail: twelve
# rounds are given.
vt_swap::report_figures "before the swap"
vt_swap::repair_slew 10
vt_swap::repair_setup 10 20 12
vt_swap::repair_hold 5 30 4
vt_swap::repair_slew 10
vt_swap::revert_hold 0 3
vt_swap::repair_setup 10 20 4
vt_swap::report_figures "after the swap"
foreach {name change} $vt_swap::swapped {
  puts "swapped $name: [join $change { to }]"
}
write_db build/pessac_lsu/6_vt.odb
