# SLVT share check of each level's database
source scripts/check_common.tcl

# Count one block's standard cells by flavour
# Taps, fill and decap are physical cells and are not counted. A hardened router is not a cell of the row.
proc count_flavors {check block source} {
  set flavors [dict create L 0 R 0 SL 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      lappend unknown "[$inst getName] ([$master getName])"
      continue
    }
    dict incr flavors $flavor
  }
  if {[llength $unknown]} {
    verdict $check 0 "[llength $unknown] cells of no known flavour in $source, first: [lindex $unknown 0]"
  }
  if {[tcl::mathop::+ {*}[dict values $flavors]] == 0} {
    verdict $check 0 "$source holds no standard cells"
  }
  return $flavors
}

run_check slvt {
  # Read each level
  # SLVT_LAYOUTS pairs each level with its database; a DEF (test cases) can only be the single entry.
  set layouts [setting SLVT_LAYOUTS "router build/router/final.odb noc_row build/noc_row/final.odb"]
  set limit [setting SLVT_LIMIT_PCT 35.0]
  set faults {}
  set figures {}
  foreach {level source} $layouts {
    if {[file extension $source] eq ".odb"} {
      if {![file readable $source]} {
        verdict slvt 0 "cannot read $source"
      }
      puts "slvt: reading $source"
      set database [odb::dbDatabase_create]
      odb::read_db $database $source
      set block [[$database getChip] getBlock]
    } else {
      set block [read_layout slvt $source]
    }
    set flavors [count_flavors slvt $block $source]
    set total [tcl::mathop::+ {*}[dict values $flavors]]
    dict for {flavor count} $flavors {
      puts [format "slvt: %-7s %-2s %6d cells %5.1f%%" $level $flavor $count [expr {100.0 * $count / $total}]]
    }
    set percent [expr {100.0 * [dict get $flavors SL] / $total}]
    lappend figures [format "%s %.2f%% of %d cells" $level $percent $total]
    if {$percent > $limit} {
      lappend faults [format "%s %.2f%% SLVT of %d cells on %s" $level $percent $total $source]
    }
  }
  if {![llength $figures]} {
    verdict slvt 0 "no level named in SLVT_LAYOUTS"
  }

  # Judge
  if {[llength $faults]} {
    verdict slvt 0 "[join $faults {; }] (limit [format %.0f $limit]%)"
  }
  verdict slvt 1 "SLVT [join $figures {, }] (limit [format %.0f $limit]%)"
}
