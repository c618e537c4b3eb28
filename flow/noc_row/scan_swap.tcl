# Scan flop replacement
# Sourced by floorplan.tcl on the linked netlist, before the top region is sized.

# Replace every plain flop by the scan flop of the same footprint family
# Both cells capture D on the rising edge and drive only QN, so the function is kept. The asynchronous reset
# flops of the reset synchronizers and the reset spine have no scan twin in the kit and stay as they are.
# SE joins scan_en now, and SI stays open until the chains are stitched after global placement.
set scan_block [ord::get_db_block]
set plain_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$primary_vt]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$primary_vt]
if {$plain_master eq "NULL" || $scan_master eq "NULL"} {
  error "scan: DFFHQNx1 or SDFHx1 is missing from the cell library"
}
set scan_enable [$scan_block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the netlist has no scan_en net"
}

set swapped 0
foreach inst [$scan_block getInsts] {
  if {[$inst getMaster] ne $plain_master} continue
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $scan_block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Count what is left unscanned
set unscanned 0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] &&
      ![string match ICG* [$master getName]]} {
    incr unscanned
  }
}
puts "scan: replaced $swapped flops by [$scan_master getName], $unscanned asynchronous reset flops stay unscanned"
