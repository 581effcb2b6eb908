source flow/common/session.tcl
read_corners
set db_file build/pessac_lsu/4_place.odb
if {[info exists ::env(FUNCTIONAL_DB)]} {
  set db_file $::env(FUNCTIONAL_DB)
}
read_db $db_file
read_constraints flow/pessac_lsu/pessac_lsu.sdc
source $::env(SET_RC_TCL)

# SCAN ENABLE
# The flow times scan_en as a free input, and its tree to 13,500 scan flops is a placement item
# of its own. It is set aside here, in this session only, so that the figures show the
# functional paths.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# TOTALS
set reports build/pessac_lsu/reports
file mkdir $reports
set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]
utl::info FLW 60 [format "functional setup at SS: WNS %.1f ps, TNS %.0f ps, %d violating endpoints" \
  [expr {min(0, $wns)}] $tns [llength $paths]]

# FAMILIES
# Endpoints are grouped by start and end with their bit indices removed, and each group is
# listed with its worst slack and its size.
proc family_name {pin} {
  set name [get_full_name $pin]
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z0-9_]+_} $name {} name
  regsub {/(QN?|CLK|D|SE|SI)$} $name {} name
  return $name
}

set worst {}
set count {}
foreach path $paths {
  set family "[family_name [get_property $path startpoint]] -> [family_name [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $worst $family]} {
    dict set worst $family $slack
    dict set count $family 0
  }
  dict incr count $family
}
set lines {}
dict for {family slack} $worst {
  lappend lines [list $slack [dict get $count $family] $family]
}
set file [open $reports/4_place_functional.rpt w]
puts $file [format "functional setup at SS: WNS %.1f ps, TNS %.0f ps, %d violating endpoints" \
  [expr {min(0, $wns)}] $tns [llength $paths]]
foreach line [lsort -real -index 0 $lines] {
  lassign $line slack members family
  puts $file [format "%8.1f %5d %s" $slack $members $family]
}
close $file

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> \
  $reports/4_place_functional.rpt
