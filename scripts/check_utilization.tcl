# Router utilization check
source scripts/check_common.tcl

run_check utilization {
  # Pick the router database
  # The final database is the default. With ROUTER_STAGE=latest the latest stage present is taken instead.
  set source [setting ROUTER_LAYOUT ""]
  if {$source eq ""} {
    set source build/router/final.odb
    if {[setting ROUTER_STAGE final] eq "latest"} {
      foreach stage {final route global_route cts place} {
        if {[file exists build/router/$stage.odb]} {
          set source build/router/$stage.odb
          break
        }
      }
    }
  }
  set block [read_layout utilization $source]

  # Measure the core
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  if {$core_area <= 0} {
    verdict utilization 0 "$source has no core area (no rows)"
  }

  # Sum cells, taps and macros
  # Fill and decap cells (LEF class CORE SPACER) are left out, as in the placement figures.
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set counts [dict create cells 0 taps 0 macros 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
      set kind taps
    } elseif {$type eq "CORE_SPACER"} {
      continue
    } elseif {[string match CORE* $type]} {
      set kind cells
    } else {
      lappend unknown "[$inst getName] ($type)"
      continue
    }
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  if {[llength $unknown]} {
    verdict utilization 0 "[llength $unknown] instances of an unexpected class, first: [lindex $unknown 0]"
  }
  if {[dict get $counts cells] == 0} {
    verdict utilization 0 "$source holds [dict get $counts cells] cells and [dict get $counts macros] macros"
  }

  # Report and judge
  set used 0.0
  foreach kind {cells taps macros} {
    puts [format "utilization: %-6s %6d instances %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    set used [expr {$used + [dict get $areas $kind]}]
  }
  set percent [expr {100.0 * $used / $core_area}]
  set limit [setting UTILIZATION_LIMIT_PCT 48.0]
  puts [format "utilization: core %.1f um2, used %.1f um2" $core_area $used]
  verdict utilization [expr {$percent <= $limit}] \
    [format "router %.2f%% on %s (base target about 44%%, limit %.0f%%)" $percent $source $limit]
}
