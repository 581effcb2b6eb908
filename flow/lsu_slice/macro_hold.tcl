# A delay cell is a weak driver. Where the repair leaves a hold cell of a macro input at the
# driver's end of the net, it drives the whole wire to the macro: in slice_route_sd5_n an HB4
# 26 um from the write data pin of data SRAM 3 took 190 ps, and the write data missed the SRAM's
# setup by 42 ps. Every chain of hold cells that ends on a macro input is moved beside that pin,
# so that the logic before it drives the long wire.
proc move_macro_hold_cells {} {
  set block [ord::get_db_block]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach pin [$macro getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      lassign [$pin getAvgXY] found x y
      set net [$pin getNet]
      while {[llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
          break
        }
        set cell [$driver getInst]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr moved
        set net [[$cell findITerm A] getNet]
      }
    }
  }
  utl::info FLW 64 "$moved hold cells of macro inputs moved beside their pins"
}
