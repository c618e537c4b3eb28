# Scan flop swap

# Replace every DFFHQN with its scan twin
# SDFH has the DFFHQN pins plus SE and SI, and odb's swapMaster refuses masters with other pin counts, so each
# flop is created again under its own name with its D, CLK and QN connections.
set plain_flop DFFHQNx1_ASAP7_75t_$primary_vt
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$primary_vt]
set swap_block [ord::get_db_block]
set swapped 0
foreach inst [$swap_block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} continue
  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $swap_block $scan_flop $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

# Check that no other flop type is left
foreach inst [$swap_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    error "scan: [$inst getName] is a $master without a scan twin"
  }
}
puts "scan: swapped $swapped flops to [$scan_flop getName]"
