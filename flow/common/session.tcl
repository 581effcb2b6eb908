# LIBRARIES
# Every corner reads the same typical SRAM views. OpenSTA keeps one library of a name, so the
# second corner takes the copy that the first one read.
proc read_corners {{corners {}}} {
  if {$corners eq ""} {
    set corners $::env(CORNERS)
  }
  source $::env(PLATFORM_TCL)
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so the warnings are caught and made fatal.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
  if {$unmatched > 0} {
    utl::error FLW 1 "$sdc names $unmatched objects that do not exist."
  }
}

# CHECKS
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    utl::error FLW 2 "check_setup reports unconstrained or unclocked logic."
  }
}

proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 3 "$unconnected supply pins are not on a supply net of their kind."
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name leaves the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set tracks [[$block findTrackGrid $layer] getGridY]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set tracks [[$block findTrackGrid $layer] getGridX]
      }
      if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
        puts "macro $name has pin [[$iterm getMTerm] getName] off the [$layer getName] tracks"
        incr faults
        break
      }
    }
    foreach other $macros {
      if {$other eq $macro || [string compare [$other getName] $name] < 0} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 4 "$faults macro placement faults."
  }
}

# SCAN OUTPUTS
# The RTL ties each scan output low, through a tie cell and the buffer that synthesis puts on an
# assigned port. Once the chain takes the port, that cone is removed with its nets, because the
# netlist writer would otherwise keep the old net under the port's name with a second driver.
proc connect_scan_out {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    if {![$driver isOutputSignal]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
      utl::error FLW 5 "[$bterm getName] was driven by [$inst getName] ($master), which is not a tie or a buffer"
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $input
  }
  $bterm connect $net
}
