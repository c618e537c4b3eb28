# Row block ECO session: libraries, router views, a database and the constraints, with propagated clocks
# Sourced by eco_extract.tcl, eco.tcl and eco_final.tcl, after ::eco_db names the database to read.
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow fast typical}
read_lef -library $router_lef
foreach corner {slow fast typical} {
  read_liberty -corner $corner $router_liberty($corner)
}
read_db $::eco_db
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

set top_routing_layer M7
set routing_adjustment 0.25
source flow/common/layers.tcl
set_dont_use $dont_use

# Extract the routed wires, and read them at every corner
# The kit has one set of extraction rules, so the three corners share one SPEF. Extraction rewrites the
# database's wires as it orders them: on the third pass's routed row, the detailed router's own check found 397
# violations before extract_parasitics and more than 72,000 after it (shorts among them), and a reroute on such
# wires never converged. So a session that extracts writes no database after it; eco_extract.tcl writes the
# routed row's SPEF, and eco_final.tcl writes the final database before it extracts.
define_process_corner -ext_model_index 0 X
proc extract_to {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# Read the SPEF at every corner, then the constraints again, so that at_mean_arrival picks the port reference
# register from the routed clock tree (see global_route.tcl), then the SPEF again, since a load that the SDC
# sets after it is timed wrongly until it is read again
proc read_parasitics {spef} {
  global func_sdc
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}

# Free or hold the test controls: hold repair and the shift-mode figures take them free
proc test_controls {state} {
  foreach port {test_mode scan_en} {
    if {$state eq "free"} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis 0 [get_ports $port]
    }
  }
}
