# Netlist and reset simulations

SIM := $(BUILD)/sim
SCAN_CASES := tests/cases/scan_shift

.PHONY: reset-sim scan-shift scan-shift-router scan-shift-noc_row sim-selftest

# Check every control output of the row after reset, in four states
reset-sim:
	bash scripts/reset_sim.sh --out $(SIM)/reset

# Shift through every scan chain of the final netlists
scan-shift: scan-shift-router scan-shift-noc_row

# Name other databases, such as a level's scan.odb or cts.odb, with ROUTER_SCAN_DB and NOC_ROW_SCAN_DB
ROUTER_SCAN_DB ?= $(BUILD)/router/final.odb
NOC_ROW_SCAN_DB ?= $(BUILD)/noc_row/final.odb

scan-shift-router:
	python3 scripts/scan_shift.py --level router --database $(ROUTER_SCAN_DB) --out $(SIM)/scan_router --jobs $(THREADS)

scan-shift-noc_row:
	python3 scripts/scan_shift.py --level noc_row --database $(NOC_ROW_SCAN_DB) --router-database $(ROUTER_SCAN_DB) \
	  --out $(SIM)/scan_noc_row --jobs $(THREADS)

# Show that each simulation passes a good input and fails a broken one
sim-selftest:
	python3 scripts/scan_shift.py --netlist $(SCAN_CASES)/scan_pair.v --top scan_pair \
	  --chains $(SCAN_CASES)/scan_pair_chains.txt --out $(SIM)/selftest/scan_pair --jobs $(THREADS)
	! python3 scripts/scan_shift.py --netlist $(SCAN_CASES)/scan_pair_short.v --top scan_pair \
	  --chains $(SCAN_CASES)/scan_pair_chains.txt --out $(SIM)/selftest/scan_pair_short --jobs $(THREADS)
	! python3 scripts/scan_shift.py --netlist $(SCAN_CASES)/scan_pair.v --top scan_pair \
	  --chains $(SCAN_CASES)/scan_pair_chains_polarity.txt --out $(SIM)/selftest/scan_pair_polarity --jobs $(THREADS)
	! python3 scripts/scan_shift.py --netlist $(SCAN_CASES)/scan_pair.v --top scan_pair \
	  --chains $(SCAN_CASES)/scan_pair_chains_order.txt --out $(SIM)/selftest/scan_pair_order --jobs $(THREADS)
	! python3 scripts/scan_shift.py --netlist $(SCAN_CASES)/scan_pair_ungated.v --top scan_pair \
	  --chains $(SCAN_CASES)/scan_pair_chains.txt --out $(SIM)/selftest/scan_pair_ungated --jobs $(THREADS)
	python3 scripts/scan_shift.py --netlist $(SCAN_CASES)/scan_strip.v --top scan_strip \
	  --chains $(SCAN_CASES)/scan_strip_chains.txt --router-chains $(SCAN_CASES)/scan_strip_router_chains.txt \
	  --out $(SIM)/selftest/scan_strip --jobs $(THREADS)
	! python3 scripts/scan_shift.py --netlist $(SCAN_CASES)/scan_strip_turn.v --top scan_strip \
	  --chains $(SCAN_CASES)/scan_strip_chains.txt --router-chains $(SCAN_CASES)/scan_strip_router_chains.txt \
	  --out $(SIM)/selftest/scan_strip_turn --jobs $(THREADS)
	! bash scripts/reset_sim.sh --replace tests/cases/reset_sim/reset_synchronizer.sv --out $(SIM)/selftest/reset
	@echo "sim-selftest: broken inputs failed as expected"
