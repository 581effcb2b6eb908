source flow/common/session.tcl
read_db build/lsu_slice/3_pdn.odb

# SCAN FLOPS
# Each DFFHQN is replaced by the SDFH of the same drive and flavour, under the same name, by odb,
# since scan_replace fails on this platform and swapMaster refuses a master with more pins. SE
# joins scan_en now, and SI waits for the stitching after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "$name has no scan twin"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 21 "$swapped flops replaced by scan flops"

# Any flop or latch left now would be off the chains.
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    puts "[$inst getName] ($name) has no scan input"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 22 "$plain flops are left without scan"
}

global_connect
check_supplies

write_db build/lsu_slice/3_scan.odb
