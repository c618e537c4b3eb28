# Allocation stall simulation

STALL := $(BUILD)/allocation_stall
STALL_CASE := tests/cases/allocation_stall.txt
STALL_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/noc_row.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: allocation-stall

# Run the multicast stall case on the row testbench; it fails until the final drop bounds the multicast head's wait
allocation-stall:
	@mkdir -p $(STALL)
	@echo "allocation-stall: building the row testbench with $$(verilator --version)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --Mdir $(STALL)/obj --top-module noc_row_tb -o noc_row_tb \
	  tb/cells/clock_gate_cells.v models/fakeregfile_64x64.sv $(STALL_FILES) > $(STALL)/build.log 2>&1 \
	  || { tail -n 20 $(STALL)/build.log; echo "allocation-stall: build failed, see $(STALL)/build.log"; exit 1; }
	@echo "allocation-stall: running +test=collision +case=$(STALL_CASE)"
	@status=0; \
	  timeout 300 $(STALL)/obj/noc_row_tb +test=collision +case=$(STALL_CASE) +period_ns=1 | tee $(STALL)/run.log || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(STALL)/run.log | tail -n 1); \
	  echo "allocation-stall: exit status $$status, $${verdict:-no verdict from the testbench}"; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]
