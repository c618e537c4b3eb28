# Row block flow settings for the second ECO round: the row's own, with the RVT and SLVT twins of its cells read too
# The second round's workspace (noc_row.mk) reads this file as flow/noc_row/config.tcl and the row's own settings
# as flow/noc_row/config_row.tcl. LVT stays the first flavour, which gives the fillers, taps and tie cells.
source flow/noc_row/config_row.tcl
set ::env(VT_FLAVORS) {L R SL}
source flow/common/platform.tcl
