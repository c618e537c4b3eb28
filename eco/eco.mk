# Final RTL drop, applied to a copy of the frozen sources

FINAL := $(BUILD)/final
FINAL_STAMPS := $(FINAL)/stamps
FINAL_LOGS := $(FINAL)/logs
FINAL_SRC := $(FINAL)/src
FINAL_WORK := $(FINAL)/work
FINAL_ROUTER := $(FINAL)/router
FINAL_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
FINAL_INPUTS := $(sort $(shell find rtl tb models designs -type f))

.PHONY: final-source final-synth final-router final-noc_row final-checks-utilization final-work final-patch \
        final-reset-sim final-scan-shift final-checks-slvt final-checks-channels final-checks-skew \
        final-checks-flat-timing

# Copy the frozen sources and apply the patches, which must apply exactly
$(FINAL_STAMPS)/source: $(FINAL_INPUTS) $(FINAL_PATCHES) FORCE
	$(call update_stamp,)

$(FINAL)/source.sha256: $(FINAL_STAMPS)/source
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb models designs $(FINAL_SRC)/
	@for patch in $(FINAL_PATCHES); do \
	  echo "final-source: applying $$patch"; \
	  patch -p1 -s -d $(FINAL_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(FINAL_SRC) && find rtl tb models designs -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@)
	@echo "final-source: $$(wc -l < $@) files in $(FINAL_SRC)"

final-source: $(FINAL)/source.sha256

# Lay out a workspace for the final revision
# Its rtl/, tb/, models/ and designs/ are the patched copies and everything else links to the checkout, so the
# base Makefile and flow scripts build the final revision unchanged, and its build/ is build/final.
FINAL_WS := $(FINAL)/ws
FINAL_LINKED := Makefile flow constraints scripts signoff tests model murphi eco
FINAL_PATCHED := rtl tb models designs

$(FINAL_WS)/ready: $(FINAL)/source.sha256
	rm -rf $(FINAL_WS)
	mkdir -p $(FINAL_WS)
	for item in $(FINAL_LINKED); do ln -s $(CURDIR)/$$item $(FINAL_WS)/$$item; done
	for item in $(FINAL_PATCHED); do ln -s ../src/$$item $(FINAL_WS)/$$item; done
	ln -s .. $(FINAL_WS)/build
	touch $@

# Synthesize the patched router with the base flow and settings, and print both netlists' cell counts
final-synth: $(FINAL_WS)/ready $(ROUTER_NETLIST)
	$(MAKE) -C $(FINAL_WS) synth
	@echo "final-synth: base  $$(python3 flow/router/cell_count.py $(ROUTER)/synth/stat.txt)"
	@echo "final-synth: final $$(python3 flow/router/cell_count.py $(FINAL_ROUTER)/synth/stat.txt)"

# Build the final revision's router to GDS and its views, then the row
final-router: $(FINAL_WS)/ready
	$(MAKE) -C $(FINAL_WS) THREADS=$(THREADS) router noc_row-views

final-noc_row: final-router
	$(MAKE) -C $(FINAL_WS) THREADS=$(THREADS) noc_row

# Measure the final revision's router utilization against the same 48% limit
final-checks-utilization: $(FINAL_WS)/ready
	$(MAKE) -C $(FINAL_WS) THREADS=$(THREADS) checks-utilization

# The final revision's reset simulation, from its patched RTL
final-reset-sim: $(FINAL)/source.sha256
	bash scripts/reset_sim.sh --design designs/noc_row_final.json --out $(FINAL)/sim/reset

# The final revision's scan shift, SLVT share and channels, on its own databases and chain files
# In the workspace, build/ is build/final, so the base targets read the final revision's files.
final-scan-shift: $(FINAL_WS)/ready
	$(MAKE) -C $(FINAL_WS) THREADS=$(THREADS) scan-shift

final-checks-slvt final-checks-channels: final-checks-%: $(FINAL_WS)/ready
	$(MAKE) -C $(FINAL_WS) THREADS=$(THREADS) checks-$*

# The final revision's skew and flat timing, on the netlists and parasitics of its own sign-off runs and its
# router views
FINAL_SIGNOFF_RUNS = $(CURDIR)/$(SIGNOFF_RUNS)
FINAL_TIMING_INPUTS = CHECK_ROUTER_LAYOUT=$(FINAL_SIGNOFF_RUNS)/router_final/layout/final.odb \
  CHECK_NOC_ROW_LAYOUT=$(FINAL_SIGNOFF_RUNS)/noc_row_final/layout/final.odb \
  CHECK_ROUTER_NETLIST=$(FINAL_SIGNOFF_RUNS)/router_final/layout/final.v \
  CHECK_NOC_ROW_NETLIST=$(FINAL_SIGNOFF_RUNS)/noc_row_final/layout/final.v \
  CHECK_ROUTER_SPEF=$(FINAL_SIGNOFF_RUNS)/router_final/parasitics/{corner}.spef \
  CHECK_NOC_ROW_SPEF=$(FINAL_SIGNOFF_RUNS)/noc_row_final/parasitics/{corner}.spef

final-checks-skew final-checks-flat-timing: final-checks-%: $(FINAL_WS)/ready
	$(MAKE) -C $(FINAL_WS) THREADS=$(THREADS) $(FINAL_TIMING_INPUTS) checks-$*

# Make an editable copy of the patched RTL, once; final-patch writes eco/rtl.patch back from it
final-work:
	@test ! -e $(FINAL_WORK)/rtl || { echo "final-work: $(FINAL_WORK)/rtl exists, edit it or remove it"; exit 1; }
	mkdir -p $(FINAL_WORK)
	cp -r rtl $(FINAL_WORK)/
	patch -p1 -s -d $(FINAL_WORK) --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch

final-patch:
	@test -d $(FINAL_WORK)/rtl || { echo "final-patch: no edited copy in $(FINAL_WORK)/rtl (make final-work)"; exit 1; }
	{ diff -ruN rtl $(FINAL_WORK)/rtl || test $$? -eq 1; } \
	  | sed -E -e 's#^diff -ruN rtl/(\S+) \S+$$#diff -ruN a/rtl/\1 b/rtl/\1#' \
	      -e 's#^--- rtl/([^\t]+).*#--- a/rtl/\1#' -e 's#^\+\+\+ $(FINAL_WORK)/rtl/([^\t]+).*#+++ b/rtl/\1#' > eco/rtl.patch.new
	@test -s eco/rtl.patch.new || { rm eco/rtl.patch.new; echo "final-patch: $(FINAL_WORK)/rtl does not differ from rtl"; exit 1; }
	{ echo "Final RTL drop, written by make final-patch (eco/eco.mk); do not edit."; cat eco/rtl.patch.new; } > eco/rtl.patch
	rm eco/rtl.patch.new
	@echo "final-patch: eco/rtl.patch, $$(grep -c '^+++ ' eco/rtl.patch) files, $$(wc -l < eco/rtl.patch) lines"
