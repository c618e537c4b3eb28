# Shared setup of the timing checks

# Offer every threshold flavour, since repair may use any of them
set ::env(VT_FLAVORS) "L R SL"
source scripts/check_common.tcl

set corner_roles {SS slow FF fast TT typical}

# Read one corner's cell and SRAM Liberty
# Each SEQ file is read from a build copy without the ICG cells' when conditions, because OpenSTA passes no clock
# edge through an ICG whose ENA or SE is held at 1 and would leave the registers behind it untimed.
proc read_corner_liberty {check corner} {
  global liberty macro_liberty corner_roles
  if {![dict exists $corner_roles $corner]} {
    verdict $check 0 "unknown corner $corner (SS, FF or TT)"
  }
  set role [dict get $corner_roles $corner]
  file mkdir build/checks/liberty
  foreach file $liberty($role) {
    if {![file readable $file]} {
      verdict $check 0 "cannot read $file"
    }
    if {[string match *_SEQ_* [file tail $file]]} {
      set copy build/checks/liberty/[file tail $file]
      if {![file exists $copy]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
        set temporary $copy.[pid]
        set channel [open $temporary w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $temporary $copy
      }
      set file $copy
    }
    read_liberty $file
  }
  read_liberty $macro_liberty
  return $role
}

# Read a SPEF, for the whole design or for one instance
proc read_parasitics {check spef {path ""}} {
  if {![file readable $spef]} {
    verdict $check 0 "cannot read $spef"
  }
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$divider ne ""} {
    sta::set_path_divider $divider
  }
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}

# Read constraints, failing on any name that matches nothing
# The tree is built, so the SDC's at_mean_arrival sees propagated clocks.
proc read_checked_sdc {check file} {
  if {![file readable $file]} {
    verdict $check 0 "cannot read $file"
  }
  set ::clock_tree_built 1
  set log [file join build checks [file tail $file].[pid].log]
  sta::redirect_file_begin $log
  set failed [catch {read_sdc $file} message]
  sta::redirect_file_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  file delete $log
  puts -nonewline $text
  if {$failed} {
    verdict $check 0 "$file failed: $message"
  }
  set misses [regexp -all -inline -line {^.*STA-[0-9]+.*not found.*$} $text]
  if {[llength $misses]} {
    verdict $check 0 "$file names [llength $misses] objects that do not exist, first: [lindex $misses 0]"
  }
  set_propagated_clock [all_clocks]
}

# Silence the kit's known Liberty warnings and the unused flavours' missing LEF masters
proc quiet_messages {} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
    suppress_message ORD 2056
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
