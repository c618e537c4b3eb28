# OpenROAD session setup
source flow/common/platform.tcl

set_thread_count $::env(THREADS)
puts "session: [info script] with $::env(THREADS) threads, flavours $vt_flavors"

# Read the libraries of the named corners
# Cell Liberty comes first, so that the session works in ps and fF.
proc read_libraries {corners} {
  global liberty macro_liberty tech_lef cell_lefs macro_lefs
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $liberty($corner) {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $macro_liberty
  }
  read_lef -tech $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef -library $file
  }
}

# Fail on SDC lines that name nothing
# OpenSTA only warns when an object is not found, so the read is captured and searched for those warnings.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $file failed: $message"
  }
  set misses [regexp -all -inline -line {^.*STA-[0-9]+.*not found.*$} $log]
  if {[llength $misses]} {
    error "constraints: $file names [llength $misses] objects that do not exist"
  }
  puts "constraints: read $file"
}
