# Final RTL drop, applied to a copy of the frozen sources

FINAL := $(BUILD)/final
FINAL_STAMPS := $(FINAL)/stamps
FINAL_LOGS := $(FINAL)/logs
FINAL_SRC := $(FINAL)/src
FINAL_WORK := $(FINAL)/work
FINAL_ROUTER := $(FINAL)/router
FINAL_NETLIST := $(FINAL_ROUTER)/synth/router.v
FINAL_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
FINAL_INPUTS := $(sort $(shell find rtl tb models designs -type f))

.PHONY: final-source final-synth final-work final-patch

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

# Synthesize the patched router with the base flow and settings
$(FINAL_STAMPS)/synth: $(FINAL)/source.sha256 flow/router/synth.tcl flow/common/platform.tcl FORCE
	$(call update_stamp,SYNTH_ARGS=$(SYNTH_ARGS) VT_FLAVORS=$(VT_FLAVORS))

$(FINAL_NETLIST): $(FINAL_STAMPS)/synth
	@mkdir -p $(FINAL_LOGS)
	RTL_FILES="$$(find $(FINAL_SRC)/rtl/lib $(FINAL_SRC)/rtl/router -name '*.sv' | LC_ALL=C sort | tr '\n' ' ')" \
	  SYNTH_DIR=$(FINAL_ROUTER)/synth $(YOSYS) -q -l $(FINAL_LOGS)/synth.log -c flow/router/synth.tcl

# Print both netlists' cell counts
final-synth: $(FINAL_NETLIST) $(ROUTER_NETLIST)
	@echo "final-synth: base  $$(python3 flow/router/cell_count.py $(ROUTER)/synth/stat.txt)"
	@echo "final-synth: final $$(python3 flow/router/cell_count.py $(FINAL_ROUTER)/synth/stat.txt)"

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
