read_db build/lsu_slice/6_eco_placed.odb
source $::env(FASTROUTE_TCL)

# PIN ACCESS
# Every standard-cell pin on a signal net needs an access point before the router starts, since a
# pin without one stops it with DRT-1231 an hour or more later. The check has a session of its
# own, so that the router's session reads the placed database exactly as the repair wrote it.
pin_access
set no_access 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      incr no_access
      if {$no_access <= 50} {
        puts "no access point: [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
      }
    }
  }
}
if {$no_access > 0} {
  utl::error FLW 100 "$no_access standard-cell pins have no access point"
}
utl::info FLW 106 "every standard-cell pin on a signal net has an access point"
