# Shared procedures of the layout checks

source flow/common/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# End the check with its one verdict line
proc verdict {check passed detail} {
  if {$passed} {
    puts "PASS $check: $detail"
    exit 0
  }
  puts "FAIL $check: $detail"
  exit 1
}

# End one session of a check whose verdict is given by its driver
proc session_done {check detail} {
  puts "$check: done, $detail"
  exit 0
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Read a database, or a DEF or a netlist of top on the kit's LEFs and any LEFs named in extra_lefs
proc read_layout {check source {extra_lefs {}} {top ""}} {
  global tech_lef lef_dir macro_lefs
  if {![file readable $source]} {
    verdict $check 0 "cannot read $source"
  }
  puts "$check: reading $source"
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_lef -tech $tech_lef
    foreach flavor {L R SL} {
      read_lef -library $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach lef [concat $macro_lefs $extra_lefs] {
      if {![file readable $lef]} {
        verdict $check 0 "cannot read $lef"
      }
      read_lef -library $lef
    }
    if {[file extension $source] eq ".v"} {
      read_verilog $source
      link_design $top
    } else {
      read_def $source
    }
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    verdict $check 0 "$source holds no block"
  }
  return $block
}

# Run a check body, turning any Tcl error into a failure
proc run_check {check body} {
  if {[catch {uplevel #0 $body} message]} {
    verdict $check 0 "stopped: $message"
  }
}
