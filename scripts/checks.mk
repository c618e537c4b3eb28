# Project checks of the layout and of timing across the hierarchy, included by the top Makefile

CHECKS_OUT := $(BUILD)/checks
RUN_CHECK := scripts/run_check.sh
CHECK_OPENROAD = $(OPENROAD) -exit -no_splash -no_init -threads 1

# Check inputs
# The layout checks read the flow's final databases. CHECK_ROUTER_STAGE=latest takes the router's latest stage instead.
# The timing checks read the databases, netlists and parasitics that a full sign-off run writes.
CHECK_ROUTER_STAGE ?= final
CHECK_ROUTER_DB ?=
CHECK_NOC_ROW_DB ?= $(BUILD)/noc_row/final.odb
SIGNOFF_RUNS ?= $(BUILD)/signoff
CHECK_ROUTER_LAYOUT ?= $(SIGNOFF_RUNS)/router/layout/final.odb
CHECK_NOC_ROW_LAYOUT ?= $(SIGNOFF_RUNS)/noc_row/layout/final.odb
CHECK_ROUTER_NETLIST ?= $(SIGNOFF_RUNS)/router/layout/final.v
CHECK_NOC_ROW_NETLIST ?= $(SIGNOFF_RUNS)/noc_row/layout/final.v
CHECK_ROUTER_SPEF ?= $(SIGNOFF_RUNS)/router/parasitics/{corner}.spef
CHECK_NOC_ROW_SPEF ?= $(SIGNOFF_RUNS)/noc_row/parasitics/{corner}.spef
CHECK_ROUTER_LIB ?= $(BUILD)/router/views/router_{role}.lib
SKEW_CORNERS ?= SS FF TT
FLAT_MODES ?= func scan
FLAT_CORNERS ?= SS FF

.PHONY: checks checks-utilization checks-slvt checks-channels checks-skew \
        checks-flat-timing checks-selftest

checks: checks-utilization checks-slvt checks-channels checks-skew checks-flat-timing

# Router utilization, at most 48%
checks-utilization:
	ROUTER_LAYOUT=$(CHECK_ROUTER_DB) ROUTER_STAGE=$(CHECK_ROUTER_STAGE) \
	  $(RUN_CHECK) utilization $(CHECKS_OUT)/utilization.log $(CHECK_OPENROAD) scripts/check_utilization.tcl

# SLVT share of each level's cells, at most 35%
checks-slvt:
	SLVT_LAYOUTS="router $(or $(CHECK_ROUTER_DB),$(BUILD)/router/final.odb) noc_row $(CHECK_NOC_ROW_DB)" \
	  $(RUN_CHECK) slvt $(CHECKS_OUT)/slvt.log $(CHECK_OPENROAD) scripts/check_slvt.tcl

# Channels between the row's routers, at most 8 um
checks-channels:
	NOC_ROW_LAYOUT=$(CHECK_NOC_ROW_DB) \
	  $(RUN_CHECK) channels $(CHECKS_OUT)/channels.log $(CHECK_OPENROAD) scripts/check_channels.tcl

# Clock arrivals at port registers and router clk pins, each corner
checks-skew:
	SKEW_CORNERS="$(SKEW_CORNERS)" ROUTER_LAYOUT=$(CHECK_ROUTER_LAYOUT) ROUTER_SPEF=$(CHECK_ROUTER_SPEF) \
	  NOC_ROW_LAYOUT=$(CHECK_NOC_ROW_LAYOUT) NOC_ROW_SPEF=$(CHECK_NOC_ROW_SPEF) ROUTER_LIB=$(CHECK_ROUTER_LIB) \
	  CHECK_OUT=$(CHECKS_OUT)/skew OPENROAD=$(OPENROAD) \
	  $(RUN_CHECK) skew $(CHECKS_OUT)/skew.log python3 scripts/check_skew.py

# Flat timing of the row with its eight routers, both modes at SS and FF
checks-flat-timing:
	FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" ROUTER_NETLIST=$(CHECK_ROUTER_NETLIST) \
	  NOC_ROW_NETLIST=$(CHECK_NOC_ROW_NETLIST) ROUTER_SPEF=$(CHECK_ROUTER_SPEF) NOC_ROW_SPEF=$(CHECK_NOC_ROW_SPEF) \
	  CHECK_OUT=$(CHECKS_OUT)/flat_timing \
	  $(RUN_CHECK) flat_timing $(CHECKS_OUT)/flat_timing.log python3 scripts/check_flat_timing.py

# Every check on its bad input in tests/cases, each expected to fail for the fault that the input holds
checks-selftest:
	CHECK_ROUTER_LAYOUT=$(CHECK_ROUTER_LAYOUT) CHECK_NOC_ROW_LAYOUT=$(CHECK_NOC_ROW_LAYOUT) \
	  CHECK_ROUTER_NETLIST=$(CHECK_ROUTER_NETLIST) CHECK_NOC_ROW_NETLIST=$(CHECK_NOC_ROW_NETLIST) \
	  CHECK_ROUTER_SPEF=$(CHECK_ROUTER_SPEF) CHECK_NOC_ROW_SPEF=$(CHECK_NOC_ROW_SPEF) CHECK_ROUTER_LIB=$(CHECK_ROUTER_LIB) \
	  OPENROAD=$(OPENROAD) bash scripts/check_selftest.sh $(CHECKS_OUT)/selftest
