# Router placement checks
source flow/common/session.tcl
read_libraries {slow}

set database $::env(CHECK_DATABASE)
set constraints $::env(CHECK_CONSTRAINTS)
read_db $database
puts "checks: $database with $constraints"

set failures 0
proc fail {message} {
  global failures
  puts "checks: FAIL $message"
  incr failures
}

# Read the constraints, failing on any name that matches nothing
if {[catch {read_constraints $constraints} message]} {
  fail $message
}

# Check that every endpoint is constrained and every register clocked
utl::teeStringBegin
check_setup -verbose
report_checks -unconstrained -path_delay max -format end -group_path_count 1 -digits 1
set setup_log [utl::teeStringEnd]
set setup_warnings [regexp -all -inline -line {^Warning:.*$} $setup_log]
foreach warning $setup_warnings {
  fail "check_setup: $warning"
}
if {[regexp {unconstrained} $setup_log]} {
  fail "report_checks finds unconstrained paths"
}
puts "checks: constraints done"

# Check each SRAM's orientation, place in the core, grid and overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no SRAM found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is placed [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height ||
      [$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name at [$box xMin] [$box yMin] is off the site grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Legalize a copy of the placement around the SRAMs and check it
# Global placement leaves cells overlapping, so the check runs on a legalized copy that is not written.
if {[catch {detailed_placement} message]} {
  fail "detailed_placement: $message"
} elseif {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
puts "checks: placement done"

# Check that every supply pin is on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$unconnected < 10} {
        fail "[$inst getName]/[[$term getMTerm] getName] is not on $wanted"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on their nets"
}

# Check the grid of each supply net
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}
puts "checks: supply done"

if {$failures} {
  error "checks: $failures failed on $database"
}
puts "checks: all passed on $database"
