# Row block clock tree
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow fast typical}
read_lef -library $router_lef
foreach corner {slow fast typical} {
  read_liberty -corner $corner $router_liberty($corner)
}
read_db $build/place.odb
read_constraints $func_sdc

set top_routing_layer M7
set routing_adjustment 0.25
source flow/common/layers.tcl
set_dont_use $dont_use

# Estimate clock wires as the trunk is routed
# The trunk routes along the spine band on M4 at the default width (see its rule below). Estimated on M6 (11.9
# ohm/um, the resistance of the double-width M4 of the seventh pass), its segments would read faster than they
# route. The ECO round trims each router's delay chain on the extracted wires in any case.
set_wire_rc -clock -layer M4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the router views and find the routers
source flow/noc_row/clock_report.tcl

# Take the router clock pins off the clock net
# The tree builder would put the routers on a macro tree of its own. They get the spine trunk instead.
set clock_net [[$block findBTerm clk] getNet]
foreach router $routers {
  set pin [$router findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "cts: [$router getName]/clk is not on the clk net"
  }
  $pin disconnect
}

# Take the spine's clock sinks off the clock net, router by router
# The spine stages along the row are clocked from the trunk under their own router, so the register tree of
# clk covers the top region alone. A sink belongs to the router whose step holds it.
set row_start [expr {[[[lindex $routers 0] getBBox] xMin] / double($dbu)}]
set row_step [expr {([[[lindex $routers 1] getBBox] xMin] - [[[lindex $routers 0] getBBox] xMin]) / double($dbu)}]
array set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$x < $row_start - 1.0} continue
  set column [expr {min(7, max(0, int(floor(($x - $row_start + 4.0) / $row_step))))}]
  lappend spine_sinks($column) $iterm
  $iterm disconnect
}
set spine_count 0
foreach column [array names spine_sinks] {
  incr spine_count [llength $spine_sinks($column)]
}
puts "cts: $spine_count spine clock sinks under [array size spine_sinks] routers"

# Build the register trees of clk in the top region and of pclk
set tree_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_vt -buf_list $tree_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Run the trunk from a buffer at x to the router columns first to last
# The trunk is a binary tree over the router clk pins with a BUFx24 every router step, so every pin is the same
# sequence of segments from the centre and adjacent pins match at every corner. A leaf buffer under each
# router's clk pin drives the pin alone, and a second buffer beside it roots that router's spine sinks. On the
# sixth pass the trunk had a BUFx12 every half step (833 ps to the router pins at SS) and no rule of its own, and
# after routing its 65 um segments read 8 to 16 fF from their neighbours, which clocked routers 0 to 3 up to 56 ps
# late. The trunk now has half the stages, and its nets a rule of double spacing.
set trunk_y 3.24
set trunk_size 24
set router_pin_x {}
foreach router $routers {
  lappend router_pin_x [expr {[[[$router findITerm clk] getBBox] xCenter] / double($dbu)}]
}
set router_step [expr {[lindex $router_pin_x 1] - [lindex $router_pin_x 0]}]
set segment $router_step
proc grow_trunk {net x first last} {
  global routers router_pin_x segment trunk_y trunk_size
  if {$first == $last} {
    set pin [[lindex $routers $first] findITerm clk]
    set leaf [add_clock_buffer clock_trunk_leaf_$first $net $x $trunk_y]
    $pin connect $leaf
    global spine_sinks spine_nets
    if {[info exists spine_sinks($first)]} {
      set spine [add_clock_buffer clock_spine_$first $net $x $trunk_y]
      foreach iterm $spine_sinks($first) {
        $iterm connect $spine
      }
      set spine_nets($first) $spine
    }
    return
  }
  set middle [expr {($first + $last - 1) / 2}]
  foreach {low high} [list $first $middle [expr {$middle + 1}] $last] {
    set target [expr {([lindex $router_pin_x $low] + [lindex $router_pin_x $high]) / 2}]
    set steps [expr {round(abs($target - $x) / $segment)}]
    set direction [expr {$target > $x ? 1 : -1}]
    set branch $net
    set stop [expr {$low == $high ? $steps - 1 : $steps}]
    for {set step 1} {$step <= $stop} {incr step} {
      set branch [add_clock_buffer clock_trunk_${low}_${high}_$step $branch \
        [expr {$x + $direction * $step * $segment}] $trunk_y $trunk_size]
    }
    grow_trunk $branch $target $low $high
  }
}

# Run the trunk root from the clk pin to the centre of the row in equal segments
set root_x [expr {[[[$block findBTerm clk] getBBox] xCenter] / double($dbu)}]
set centre [expr {([lindex $router_pin_x 0] + [lindex $router_pin_x end]) / 2}]
set root_steps [expr {int(ceil(($centre - $root_x) / $segment))}]
set trunk $clock_net
# Start the root with a buffer at the pin, so that the chip's clock drives no long wire of the block
for {set step 0} {$step <= $root_steps} {incr step} {
  set trunk [add_clock_buffer clock_trunk_root_$step $trunk \
    [expr {$root_x + ($centre - $root_x) * $step / $root_steps}] $trunk_y $trunk_size]
}
grow_trunk $trunk $centre 0 7

# Give the trunk's branches a rule of double spacing at the default width
# The spacing keeps neighbours away, so that the routed delay of each segment depends less on what is routed
# beside it. The seventh pass doubled the width too: the kit's deck forbids widths that are even multiples of the
# minimum (M4.W.3 and M5.W.3 at 23 and 20 places), and the sign-off router check held each neighbour to the
# spacing that the LEF gives a wire of that width, where the detailed router had held it only to the rule's
# doubled minimum (553 to 557 M4 spacings). The default width meets both.
# The root, from the clk pin to the centre, is common to every router and to the row's registers, so it keeps
# the default rule: with the rule on it too, the bottom band beside the row logic's east edge overflowed at
# global route and its detailed route left about 80 violations there.
set tech [ord::get_db_tech]
set trunk_widths {}
set trunk_spacings {}
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set spacing [expr {[$tech_layer getSpacing] / double($dbu)}]
  lappend trunk_widths $layer $width
  lappend trunk_spacings $layer [expr {2 * $spacing}]
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_trunk_[0-9]+_[0-9]+_[0-9]+$} [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "cts: clock_trunk rule on [llength $trunk_nets] trunk nets"
set trunk_buffers 0
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    incr trunk_buffers
  }
}
puts "cts: trunk of $trunk_buffers buffers, [format %.1f $segment] um segments, from x [format %.1f $root_x] to the centre at [format %.1f $centre]"

# Cluster the sinks of a spine clock net under buffers of their own
# Sinks are taken west to east in groups of up to 16, each group under a buffer at its centre.
proc cluster_sinks {net prefix size} {
  global block dbu
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {int(ceil([llength $sinks] / 16.0))}]
  set per_group [expr {int(ceil([llength $sinks] / double(max(1, $groups))))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    if {![llength $members]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]) / $dbu}]
    set output [add_clock_buffer ${prefix}_$group $net $x $y $size]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return $groups
}

# Build a small tree under each spine root, and under each clock gate that it feeds
set spine_clusters 0
foreach column [lsort [array names spine_nets]] {
  foreach iterm [$spine_nets($column) getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        incr spine_clusters [cluster_sinks $gated clock_spine_${column}_gate[$inst getId] 8]
      }
    }
  }
  incr spine_clusters [cluster_sinks $spine_nets($column) clock_spine_${column}_cluster 8]
}
puts "cts: $spine_clusters spine clock clusters"

# Hang the register tree on the trunk beside router 0
# Fed from the clk pin, the row's registers needed a chain of small buffers as long as the trunk (about 370 ps at
# SS), which scales apart from the trunk's large buffers and long wires, so the routers sat 32 ps early at SS and
# 37 ps late at FF. Fed from the net of router 0's leaf, the registers share the trunk's delay at every corner,
# and a chain makes up only the difference between the router's own insertion and the register tree's.
set leaf_zero [$block findInst clock_trunk_leaf_0]
set tap_net [[$leaf_zero findITerm A] getNet]
set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] || [string match clock_trunk_* [[$iterm getInst] getName]]} continue
  lappend register_loads $iterm
}
if {![llength $register_loads]} {
  error "cts: the clk net has no register tree"
}
lassign [$leaf_zero getLocation] tap_x tap_y
set register_net [add_clock_buffer clock_register_tap $tap_net [expr {$tap_x / double($dbu)}] $trunk_y]
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_net
}
puts "cts: register tree of [llength $register_loads] roots hung on the trunk beside router 0"

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Add delay ahead of the register tree or the router leaves until the router registers meet the row's own
# Small buffers are added in a chain: behind the register tap when the routers are late, and ahead of each
# router's leaf buffer when they are early. Each round measures the delay of one stage and adds what is
# missing, and the rounds stop once the offset is under half a stage.
proc add_delay_stages {side count} {
  global block register_net routers
  if {$side eq "trunk"} {
    for {set index 0} {$index < [llength $routers]} {incr index} {
      delay_input [$block findInst clock_trunk_leaf_$index] $count
    }
    return
  }
  set loads [lmap iterm [$register_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set index 0
  while {[$block findInst clock_delay_registers_$index] ne "NULL"} {
    incr index
  }
  lassign [[$block findInst clock_register_tap] getLocation] x y
  set net $register_net
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [add_clock_buffer clock_delay_registers_[expr {$index + $stage}] $net \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] 2]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set register_net $net
}
# Centre the offset between the corners
# The trunk and the register tree scale differently from corner to corner, so the offset that is nulled is the
# midpoint of the three corners' offsets.
proc centred_offset {} {
  set offsets [lmap corner {slow fast typical} {router_offset $corner}]
  return [expr {([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2}]
}
# Measure each spine group against its own router's registers at a corner (ps)
proc spine_offsets {corner} {
  global routers row_start row_step insertion spine_nets
  set arrivals [router_pin_arrivals $corner]
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$x < $row_start - 1.0} continue
    set column [expr {min(7, max(0, int(floor(($x - $row_start + 4.0) / $row_step))))}]
    dict lappend sums $column [expr {[dict get $corners $corner] * 1e12}]
  }
  set offsets {}
  dict for {column values} $sums {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set offsets $column [expr {[lindex $arrivals $column] + $insertion($corner) - $mean}]
  }
  return $offsets
}

# Balance the router registers against the row's own, and each spine group against its router
# The spine registers count in the row's mean, and the router leaves hold the spine roots' nets, so the two
# balances move each other. They alternate until neither adds a stage.
proc balance_routers {} {
  global stage_delay
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set offset [centred_offset]
    puts [format "cts: round %d, router registers %+.1f ps from the row's mean, centred over the corners" $round $offset]
    if {abs($offset) > 1500.0} {
      error "cts: the router registers are [format %.0f $offset] ps from the row's mean, beyond what a delay chain should mend"
    }
    set count [expr {int(round(abs($offset) / $stage_delay))}]
    if {$count == 0} break
    add_delay_stages [expr {$offset > 0 ? "registers" : "trunk"}] $count
    incr added $count
    detailed_placement
    estimate_parasitics -placement
    set change [expr {abs([centred_offset] - $offset)}]
    set stage_delay [expr {max(5.0, $change / $count)}]
  }
  return $added
}

# Delay each spine group until it meets its own router's registers
# The offsets are centred over the corners like the routers', with a stage delay measured on the first round.
proc balance_spine {} {
  global spine_stage block
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set per_corner [lmap corner {slow fast typical} {spine_offsets $corner}]
    set added 0
    set before {}
    foreach column [dict keys [lindex $per_corner 0]] {
      set values [lmap offsets $per_corner {dict get $offsets $column}]
      set centred [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
      dict set before $column $centred
      puts [format "cts: round %d, spine %d registers %+.1f ps before their router's" $round $column $centred]
      set count [expr {int(round($centred / $spine_stage))}]
      if {$count > 0} {
        delay_input [$block findInst clock_spine_$column] $count
        incr added $count
      }
    }
    if {!$added} break
    incr total $added
    detailed_placement
    estimate_parasitics -placement
    set after [spine_offsets slow]
    foreach column [dict keys $before] {
      set count [expr {int(round([dict get $before $column] / $spine_stage))}]
      if {$count > 0} {
        set spine_stage [expr {max(5.0, ([dict get $before $column] - [dict get $after $column]) / $count)}]
        break
      }
    }
  }
  return $total
}

detailed_placement
estimate_parasitics -placement
set stage_delay 15.0
set spine_stage 15.0
for {set pass 0} {$pass < 4} {incr pass} {
  set added [balance_routers]
  incr added [balance_spine]
  puts "cts: balance pass $pass added $added stages"
  if {!$added} break
}

# Report the clock arrivals at each corner
write_clock_report $report_dir/clock.rpt "Row block clock arrivals after the tree, placement parasitics (ps)"

# Time the ports from the built tree
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_worst_slack -min -digits 1

# Repair slew and setup in the functional mode, then hold with the test controls free
# Shift paths run at the scan mode's 100 MHz, so they are repaired for hold alone. Each chain link runs straight
# from QN to SI between flops that can sit on different clock branches, so hold repair is given the kit's delay
# cells as well to keep the buffer count down.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_design
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2 -max_buffer_percent 40
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build/cts.odb
puts "cts: wrote $build/cts.odb"
