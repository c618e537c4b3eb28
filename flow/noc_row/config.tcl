# Row block flow settings

# Map and repair the row logic with LVT cells alone
set ::env(VT_FLAVORS) L
source flow/common/platform.tcl

# Router views
# The views are written from the router's own database by flow/router/abstract.tcl.
set router_views build/router/views
if {[info exists ::env(ROUTER_VIEWS)]} {
  set router_views $::env(ROUTER_VIEWS)
}
set router_lef $router_views/router.lef
foreach corner {slow fast typical} {
  set router_liberty($corner) $router_views/router_$corner.lib
}

# Build folders
set build build/noc_row
set report_dir $build/reports
file mkdir $report_dir

# Constraints
set func_sdc constraints/noc_row_func.sdc
set scan_sdc constraints/noc_row_scan.sdc
