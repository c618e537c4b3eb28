# Hand-off constraints and netlist
set level $::env(LEVEL)
set mode $::env(MODE)
set work $::env(HANDOFF_WORK)
if {$level ni {router noc_row}} {
  error "constraints: LEVEL must be router or noc_row, not $level"
}
if {$mode ni {func scan}} {
  error "constraints: MODE must be func or scan, not $mode"
}
if {$level eq "noc_row"} {
  source flow/noc_row/config.tcl
  # The row's second ECO round swaps some cells for their RVT and SLVT twins, so all three flavours are read
  set ::env(VT_FLAVORS) {L R SL}
  source flow/common/platform.tcl
}
source flow/common/session.tcl
file mkdir $work

# Read every corner, with the routers' views at the row
set corners {slow typical fast}
read_libraries $corners
if {$level eq "noc_row"} {
  read_lef -library $router_lef
  foreach corner $corners {
    read_liberty -corner $corner $router_liberty($corner)
  }
}
set build build/$level
read_db $build/final.odb
puts "constraints: $level $mode mode from $build/final.odb"

# Read the extracted parasitics of each corner
# The router flow writes one SPEF a corner and the row flow one for all three, from the same extraction rules.
foreach corner $corners {
  if {$level eq "router"} {
    set spef $build/final_$corner.spef
  } else {
    set spef $build/final.spef
  }
  read_spef -corner $corner $spef
}

# Resolve the port budgets on the built tree
# The SDC takes its reference register from the propagated clocks, so the written SDC names the register
# nearest the mean arrival at every corner and no longer sources the sign-off's Tcl.
set ::clock_tree_built 1
read_constraints constraints/${level}_$mode.sdc
write_sdc -no_timestamp -digits 3 $work/${level}_$mode.sdc
puts "constraints: wrote $work/${level}_$mode.sdc"

# Write the netlist once
if {$mode eq "func"} {
  write_verilog $work/$level.v
  puts "constraints: wrote $work/$level.v"
}
