# Row block ECO, second round: balance the router clocks and mend hold and slew by threshold swaps
# The first round trims the routers' delay chains on the routed row's extraction and then reroutes the whole
# block, which moves the trunk's delays again. This session measures the rerouted row on its own extraction and
# changes no wire: it swaps cells for their RVT twins (slower) or SLVT twins (faster), which have the same
# footprint and pins as the LVT cells, so the extraction stays valid.
# - Trunk buffers whose routers all stand on one side of the row's mean, then each router's leaf buffer and delay
#   chain, are swapped one at a time while the routers' registers come closer to BALANCE_TARGET ps from the row's
#   registers (at their latest corner), until they stand within BALANCE_TOLERANCE ps of it or a swap does not help.
# - Hold misses (with the test controls free, scan_en and the resets timed as in eco.tcl) get RVT launch flops and
#   data path cells, where the functional setup slack through the cell leaves SETUP_GUARD ps for the swap.
# - Slew misses get an SLVT driver.
# What is left is reported, and signoff judges it.
# In the second round's workspace it reads eco_stacked.odb and route.spef, and writes eco_routed.odb.
set ::eco_db build/noc_row/eco_stacked.odb
source flow/noc_row/eco_session.tcl
read_parasitics $build/route.spef

# The routers' registers are set BALANCE_TARGET ps from the row's at their latest corner: slightly ahead, since the
# row's inputs into the routers are timed from the row's mean register arrival through one input buffer, and a
# router clocked after the mean misses their hold (the base row's last misses: -1.1 ps at FF into router 7 with
# the offsets centred over the corners on 0, and -1.3 ps with them centred on -2.5 ps, where routers 4 to 7 stood
# +0.9 to +4.3 ps from the row's mean at FF). With -1 ps at the latest corner, the flow read +1.5 ps of hold at FF
# and signoff's extraction -2.6 ps, on row inputs into router 6 (ninth pass), so the target keeps 4 ps more.
set target -5.0
set tolerance 0.5
set setup_guard 25.0
set hold_margin 3.0
foreach {name variable} {BALANCE_TARGET target BALANCE_TOLERANCE tolerance SETUP_GUARD setup_guard \
    HOLD_MARGIN hold_margin} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# Time scan_en and the resets for hold as the scan SDC does (see eco.tcl)
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]

# Read the twins' physical views
# read_db replaces the libraries that the session read before it, so the RVT and SLVT LEFs are read again here,
# and the database written at the end holds them.
foreach vt $vt_flavors file $cell_lefs {
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] eq "NULL"} {
    read_lef -library $file
  }
}
foreach vt {R SL} {
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] eq "NULL"} {
    error "eco_balance: the $vt cells are not in the database"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/noc_row/clock_report.tcl
set summary {}
proc note {text} {
  global summary
  puts "eco_balance: $text"
  lappend summary $text
}

# The twin of a cell in another flavour, or nothing for a cell that has none
proc twin {inst vt} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    return ""
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$vt] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_$vt
}
proc flavour {inst} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    return ""
  }
  return $vt
}
# Swap a cell's master in the database, which the timing graph follows
proc swap {inst vt} {
  $inst swapMaster [[ord::get_db] findMaster [twin $inst $vt]]
}
proc unswap {inst master_name} {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# The database instance of a timing pin, or NULL for a port
proc pin_instance {pin} {
  set sta_inst [$pin instance]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    return NULL
  }
  return [sta::sta_to_db_inst $sta_inst]
}

# Router offsets from the row's mean register arrival, for each corner
proc router_offsets {} {
  global insertion
  return [lmap corner {slow fast typical} {
    set mean [mean_clock_arrival clk $corner]
    set correction $insertion($corner)
    lmap arrival [router_pin_arrivals $corner] {expr {$arrival + $correction - $mean}}
  }]
}
# A router's latest offset over the corners, less the target
# The swaps move the corners apart (an SLVT stage gains more at SS than at FF), and a router input's hold is
# decided at the corner where the router is latest, FF on the eighth pass's base row, so the latest corner is
# balanced; the setup of paths into the routers then has the earlier corners' room.
proc centred {offsets index} {
  global target
  set values [lmap corner_offsets $offsets {lindex $corner_offsets $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - $target}]
}
proc spread {offsets} {
  set values [lmap index [lsearch -all [lindex $offsets 0] *] {expr {abs([centred $offsets $index])}}]
  return [list [tcl::mathop::+ {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc leaf_cells {index} {
  global block
  set leaf [$block findInst clock_trunk_leaf_$index]
  if {$leaf eq "NULL"} {
    error "eco_balance: clock_trunk_leaf_$index not found"
  }
  set cells [list $leaf]
  set net [[$leaf findITerm A] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_trunk_leaf_${index}_delay_* [[$driver getInst] getName]]} break
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}

# Worst hold slack with the test controls free, and worst setup slack with them held (ps)
proc hold_slack {} {
  test_controls free
  set slack [sta::worst_slack -min]
  test_controls held
  return $slack
}

write_clock_report $report_dir/balance_before.rpt "Row block clock arrivals before the second round's swaps (ps)"
set start_setup [sta::worst_slack -max]
set start_hold [hold_slack]
set start_slew [sta::max_slew_violation_count]
note [format "before: setup %.1f ps, hold %.1f ps (test controls free), %d slew misses" $start_setup $start_hold \
  $start_slew]

# The routers that a trunk buffer clocks, through other trunk buffers
# A trunk buffer near the routers may also clock row registers (the event spine's stages beside them), which then
# move with the routers, and the row's mean is measured again after each swap.
proc downstream_routers {inst} {
  global routers
  set found {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      set net [[$cell findITerm Y] getNet]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set sink [$term getInst]
        set index [lsearch -exact $routers $sink]
        if {$index >= 0} {
          lappend found $index
        } elseif {[string match clock_trunk_* [$sink getName]]} {
          lappend next $sink
        }
      }
    }
    set front $next
  }
  return [lsort -integer -unique $found]
}

# Balance the routers
# First the trunk buffers whose routers all stand on the same side of the row's mean, the buffers that clock more
# routers first; then each router's own leaf buffer and delay chain, one stage at a time.
set offsets [router_offsets]
set start_offsets $offsets
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_trunk_* $name] || [string match clock_trunk_leaf_* $name]
      || [string match clock_trunk_root_* $name]} continue
  set group [downstream_routers $inst]
  if {[llength $group]} {
    lappend groups [list [llength $group] $name $group]
  }
}
foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $groups]] {
  lassign $entry size name group
  set inst [$block findInst $name]
  set values [lmap index $group {centred $offsets $index}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$low > $tolerance} {
    set vt SL
  } elseif {$high < -$tolerance} {
    set vt R
  } else {
    continue
  }
  if {[flavour $inst] ne "L" || [twin $inst $vt] eq ""} continue
  set old [[$inst getMaster] getName]
  swap $inst $vt
  set trial [router_offsets]
  # The swap may also move the row's mean, so it is judged on all routers: their summed and their worst offset
  lassign [spread $offsets] sum_before worst_before
  lassign [spread $trial] sum_after worst_after
  if {$sum_after < $sum_before && $worst_after <= $worst_before} {
    set offsets $trial
    note [format "trunk buffer %s to %s for routers %s: offsets summed %.1f to %.1f ps, worst %.1f to %.1f ps" \
      $name $vt [join $group ,] $sum_before $sum_after $worst_before $worst_after]
  } else {
    unswap $inst $old
  }
}
for {set index 0} {$index < [llength $routers]} {incr index} {
  set offset [centred $offsets $index]
  set before [centred $start_offsets $index]
  set vt [expr {$offset > 0 ? "SL" : "R"}]
  set swaps 0
  foreach inst [leaf_cells $index] {
    if {abs($offset) <= $tolerance} break
    if {[flavour $inst] ne "L" || [twin $inst $vt] eq ""} continue
    set old [[$inst getMaster] getName]
    swap $inst $vt
    set trial [router_offsets]
    set moved [centred $trial $index]
    if {abs($moved) < abs($offset)} {
      set offset $moved
      set offsets $trial
      incr swaps
    } else {
      unswap $inst $old
      break
    }
  }
  set values [lmap corner_offsets $offsets {format %+.1f [lindex $corner_offsets $index]}]
  note [format "router %d registers %+.1f ps from the target, %+.1f ps (%s from the row's mean at SS/FF/TT) after %d %s swaps" \
    $index $before $offset [join $values /] $swaps $vt]
}
write_clock_report $report_dir/balance_after.rpt "Row block clock arrivals after the second round's swaps (ps)"

# Mend hold by slower launch and data path cells
# Candidates come from the paths that miss with the test controls free; each is swapped to RVT only where the
# functional setup slack through its outputs (test controls held) leaves the guard.
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  test_controls free
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1]
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # Skip the capture cell, whose input is the path's end
      if {[get_full_name $pin] eq [get_full_name [get_property $path endpoint]]} continue
      set inst [pin_instance $pin]
      if {$inst eq "NULL" || [string match clock_* [$inst getName]] || [dict exists $swapped [$inst getName]]} continue
      if {[flavour $inst] ne "L" || [twin $inst R] eq ""} continue
      dict set candidates [$inst getName] [list $inst [$pin instance]]
    }
  }
  test_controls held
  if {![dict size $candidates]} {
    note "hold round $round: [llength $paths] paths within $hold_margin ps, no cell left to swap"
    break
  }
  set accepted 0
  dict for {name entry} $candidates {
    lassign $entry inst sta_inst
    set outputs {}
    foreach pin [get_pins -of_objects $sta_inst] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    if {![llength $outputs]} continue
    set setup_paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1]
    if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < $setup_guard} continue
    swap $inst R
    dict set swapped $name 1
    incr accepted
  }
  note [format "hold round %d: %d paths within %.1f ps, %d of %d cells swapped to RVT, hold now %.1f ps" $round \
    [llength $paths] $hold_margin $accepted [dict size $candidates] [hold_slack]]
  if {!$accepted} break
}

# Mend slew by stronger drivers
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
set drivers {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst NULL
  foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} break
  }
  if {$inst eq "NULL"} {
    error "eco_balance: no instance for the slew pin $pin_name"
  }
  set term [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set driver [[$term getNet] getFirstOutput]
  if {$driver ne "NULL" && [flavour [$driver getInst]] ne "SL" && [twin [$driver getInst] SL] ne ""} {
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
}
dict for {name inst} $drivers {
  swap $inst SL
}
note [format "slew: %d drivers swapped to SLVT, %d slew misses left" [dict size $drivers] \
  [sta::max_slew_violation_count]]

set end_setup [sta::worst_slack -max]
set end_hold [hold_slack]
set counts {}
foreach vt {L R SL} {
  set count 0
  foreach inst [$block getInsts] {
    if {[flavour $inst] eq $vt} {
      incr count
    }
  }
  lappend counts "$count $vt"
}
note [format "after: setup %.1f ps, hold %.1f ps (test controls free), %d slew misses; cells %s" $end_setup \
  $end_hold [sta::max_slew_violation_count] [join $counts ", "]]

set channel [open $report_dir/balance.rpt w]
puts $channel "Second ECO round: threshold swaps on the rerouted row, estimated on its extraction (flow/noc_row/eco_balance.tcl)"
foreach line $summary {
  puts $channel $line
}
close $channel
write_db $build/eco_routed.odb
puts "eco_balance: wrote $build/eco_routed.odb"
