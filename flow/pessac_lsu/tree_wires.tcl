# DRAWN TREE WIRES
# The drawn nets are kept as one path per segment and one per via. Extraction orders a net's wires
# into long paths, and write_def and the detailed router then take the layer after a second via on
# a path from the layer that the path began on: the M5 riser under the west arm buffer came out on
# M6, and the net was open at sign-off. The list of paths is saved with the tree, and the wires are
# written again from it after every step that orders or removes them.

proc encode_tree_wire {net items {bterm ""}} {
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    if {[lindex $item 0] eq "segment"} {
      lassign $item kind layer_name x1 y1 x2 y2 extension
      $encoder newPath [$tech findLayer $layer_name] FIXED
      $encoder addPoint $x1 $y1 $extension
      if {$bterm ne "" && $x1 == [lindex $bterm 1] && $y1 == [lindex $bterm 2]} {
        $encoder addBTerm [[ord::get_db_block] findBTerm [lindex $bterm 0]]
      }
      $encoder addPoint $x2 $y2 $extension
    } else {
      lassign $item kind name x y pin
      set via [$tech findVia $name]
      $encoder newPath [$via getBottomLayer] FIXED
      $encoder addPoint $x $y
      if {$pin ne ""} {
        set split [string last / $pin]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
        $encoder addITerm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      }
      $encoder addTechVia $via
    }
  }
  $encoder end
  $net setWireType FIXED
}

proc save_tree_wires {file_name wires} {
  set file [open $file_name w]
  dict for {name wire} $wires {
    puts $file [list $name {*}$wire]
  }
  close $file
}

# Writes every saved net again and returns the names of those that had lost their wires.
proc redraw_tree_wires {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name]
  set lost {}
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line name bterm items
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 104 "drawn tree net $name of $file_name is not in the design"
    }
    if {[$net getWire] eq "NULL"} {
      lappend lost $name
    }
    encode_tree_wire $net $items $bterm
    incr count
  }
  close $file
  if {$count == 0} {
    utl::error FLW 105 "$file_name holds no drawn tree net"
  }
  return $lost
}
