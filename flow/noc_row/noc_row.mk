# Row block build, included by the top Makefile

NOC_ROW := $(BUILD)/noc_row
NOC_ROW_STAMPS := $(NOC_ROW)/stamps
NOC_ROW_LOGS := $(NOC_ROW)/logs
NOC_ROW_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/router/*.sv)) $(sort $(wildcard rtl/top/*.sv))
NOC_ROW_SDC := constraints/noc_row_func.sdc constraints/noc_row_scan.sdc
NOC_ROW_TCL := flow/noc_row/config.tcl flow/common/platform.tcl flow/common/session.tcl
NOC_ROW_NETLIST := $(NOC_ROW)/synth/noc_row.v

# Router views, written from the router's latest database
ROUTER_VIEWS := $(ROUTER)/views
ROUTER_VIEW_FILES := $(ROUTER_VIEWS)/router.lef $(ROUTER_VIEWS)/router_slow.lib $(ROUTER_VIEWS)/router_fast.lib \
  $(ROUTER_VIEWS)/router_typical.lib
ROUTER_LATEST := $(firstword $(wildcard $(ROUTER)/final.odb $(ROUTER)/route.odb $(ROUTER)/cts.odb) $(ROUTER)/place.odb)

.PHONY: noc_row noc_row-synth noc_row-views noc_row-floorplan noc_row-pdn noc_row-place noc_row-report \
        noc_row-cts noc_row-global-route noc_row-route noc_row-eco noc_row-gds noc_row-checks noc_row-early noc_row-image noc_row-power-sources noc_row-final-image

# Synthesize the row logic, with the routers as black boxes
$(NOC_ROW_STAMPS)/synth: $(NOC_ROW_RTL) flow/noc_row/synth.tcl flow/noc_row/config.tcl flow/common/platform.tcl FORCE
	$(call update_stamp,)

$(NOC_ROW_NETLIST): $(NOC_ROW_STAMPS)/synth
	@test -f rtl/top/noc_row.sv || { echo "synth: rtl/top/noc_row.sv is missing"; exit 1; }
	@mkdir -p $(NOC_ROW_LOGS) $(NOC_ROW)/reports
	$(YOSYS) -q -l $(NOC_ROW_LOGS)/synth.log -c flow/noc_row/synth.tcl

noc_row-synth: $(NOC_ROW_NETLIST)

# Write the router's LEF and its Liberty, one corner a session
$(ROUTER_STAMPS)/views: $(ROUTER_LATEST) flow/router/abstract.tcl constraints/router_func.sdc $(COMMON_TCL) FORCE
	$(call update_stamp,)

$(ROUTER_VIEWS)/router_slow.lib: $(ROUTER_STAMPS)/views
	@mkdir -p $(ROUTER_LOGS)
	for corner in slow fast typical; do \
	  CORNER=$$corner $(OPENROAD_RUN) -log $(ROUTER_LOGS)/abstract_$$corner.log flow/router/abstract.tcl || exit 1; \
	done

$(ROUTER_VIEWS)/router.lef $(ROUTER_VIEWS)/router_fast.lib $(ROUTER_VIEWS)/router_typical.lib: $(ROUTER_VIEWS)/router_slow.lib

noc_row-views: $(ROUTER_VIEW_FILES)

# Floorplan, power grid and placement
$(NOC_ROW_STAMPS)/floorplan: $(NOC_ROW_NETLIST) $(ROUTER_VIEWS)/router.lef $(ROUTER_VIEWS)/router_slow.lib \
    flow/noc_row/floorplan.tcl flow/noc_row/scan_swap.tcl $(NOC_ROW_TCL) constraints/noc_row_func.sdc FORCE
	$(call update_stamp,)

$(NOC_ROW)/floorplan.odb: $(NOC_ROW_STAMPS)/floorplan
	@mkdir -p $(NOC_ROW_LOGS)
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/floorplan.log flow/noc_row/floorplan.tcl

$(NOC_ROW_STAMPS)/pdn: $(NOC_ROW)/floorplan.odb flow/noc_row/pdn.tcl $(NOC_ROW_TCL) FORCE
	$(call update_stamp,)

$(NOC_ROW)/pdn.odb: $(NOC_ROW_STAMPS)/pdn
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/pdn.log flow/noc_row/pdn.tcl

$(NOC_ROW)/power_sources.toml: $(NOC_ROW)/pdn.odb

# Copy the bump feed points into the committed file that signoff/noc_row.toml includes
# This is run by hand after a grid change; signoff's rebuilt check compares the two files on every run.
noc_row-power-sources: $(NOC_ROW)/power_sources.toml
	cp $< signoff/noc_row.power.toml

$(NOC_ROW_STAMPS)/place: $(NOC_ROW)/pdn.odb flow/noc_row/place.tcl flow/noc_row/scan_stitch.tcl flow/common/layers.tcl \
    $(NOC_ROW_TCL) \
    constraints/noc_row_func.sdc FORCE
	$(call update_stamp,THREADS=$(THREADS))

$(NOC_ROW)/place.odb: $(NOC_ROW_STAMPS)/place
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/place.log flow/noc_row/place.tcl

$(NOC_ROW_STAMPS)/report: $(NOC_ROW)/place.odb flow/noc_row/report.tcl $(NOC_ROW_TCL) constraints/noc_row_func.sdc FORCE
	$(call update_stamp,)

$(NOC_ROW)/reports/place_timing.rpt: $(NOC_ROW_STAMPS)/report
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/report.log flow/noc_row/report.tcl

# Clock tree, routing and the timing ECO
$(NOC_ROW_STAMPS)/cts: $(NOC_ROW)/place.odb $(ROUTER_VIEW_FILES) flow/noc_row/cts.tcl flow/common/layers.tcl \
    $(NOC_ROW_TCL) constraints/noc_row_func.sdc FORCE
	$(call update_stamp,THREADS=$(THREADS))

$(NOC_ROW)/cts.odb: $(NOC_ROW_STAMPS)/cts
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/cts.log flow/noc_row/cts.tcl

$(NOC_ROW_STAMPS)/global_route: $(NOC_ROW)/cts.odb flow/noc_row/global_route.tcl flow/common/layers.tcl $(NOC_ROW_TCL) \
    constraints/noc_row_func.sdc FORCE
	$(call update_stamp,THREADS=$(THREADS))

$(NOC_ROW)/global_route.odb: $(NOC_ROW_STAMPS)/global_route
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/global_route.log flow/noc_row/global_route.tcl

$(NOC_ROW_STAMPS)/route: $(NOC_ROW)/global_route.odb flow/noc_row/route.tcl flow/common/layers.tcl $(NOC_ROW_TCL) FORCE
	$(call update_stamp,THREADS=$(THREADS))

$(NOC_ROW)/route.odb: $(NOC_ROW_STAMPS)/route
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/route.log flow/noc_row/route.tcl

# The ECO stage: extract, repair, then reroute in up to ECO_ROUTE_ATTEMPTS sessions (see eco_route.tcl)
# The last attempt routes the whole block from its guides; the default of one goes there at once.
ECO_ROUTE_ATTEMPTS ?= 1
NOC_ROW_ECO_TCL := flow/noc_row/eco_extract.tcl flow/noc_row/eco.tcl flow/noc_row/eco_session.tcl \
  flow/noc_row/eco_route.tcl flow/noc_row/eco_final.tcl flow/noc_row/clock_report.tcl
$(NOC_ROW_STAMPS)/eco: $(NOC_ROW)/route.odb $(NOC_ROW_ECO_TCL) flow/common/layers.tcl $(NOC_ROW_TCL) \
    constraints/noc_row_func.sdc FORCE
	$(call update_stamp,THREADS=$(THREADS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS))

# First round: extract, repair, then reroute in up to ECO_ROUTE_ATTEMPTS sessions (see eco_route.tcl)
$(NOC_ROW)/eco_routed.odb: $(NOC_ROW_STAMPS)/eco
	rm -f $(NOC_ROW)/eco_access.txt $(NOC_ROW_LOGS)/eco_route_*.log
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/eco_extract.log flow/noc_row/eco_extract.tcl
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/eco.log flow/noc_row/eco.tcl
	attempt=1; \
	until ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
	    $(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/eco_route_$$attempt.log flow/noc_row/eco_route.tcl; do \
	  status=$$?; \
	  if [ $$status -ne 2 ] || [ $$attempt -ge $(ECO_ROUTE_ATTEMPTS) ]; then exit 1; fi; \
	  attempt=$$((attempt + 1)); \
	done

# Second round: balance the router clocks and mend what is left by threshold swaps, on the rerouted wires
# The whole reroute of the first round changes the coupling beside the clock trunk: on the eighth pass it clocked
# routers 4 to 7 about 46 ps later at SS than the first round's trim had set them (the trunk's wires kept their
# lengths within 3 um, and its branch to routers 4 to 7 took 13 ps more on one wire), and their inputs missed hold
# by 25.7 ps at FF. A second reroute of only the changed nets did not converge (483 violations after two
# iterations, then a pin without access), so this round changes no wire: it swaps cells for their RVT or SLVT twins,
# which have the LVT cells' footprints and pins (eco_balance.tcl), and takes out the rail stacks beside the M3
# markers of the first round's reroute (eco_stacks.tcl). It runs in a workspace whose build/noc_row is
# $(NOC_ROW)/trim/noc_row, with the first round's eco_routed.odb as its route.odb and a configuration that reads the
# three flavours (config_swap.tcl as flow/noc_row/config.tcl), so that eco_extract.tcl and eco_final.tcl serve
# unchanged; its final database, netlist, DEF, SPEF and reports are then moved to $(NOC_ROW).
NOC_ROW_TRIM := $(NOC_ROW)/trim
NOC_ROW_TRIM_WS := $(NOC_ROW)/trim_ws
NOC_ROW_TRIM_TCL := flow/noc_row/config_swap.tcl flow/noc_row/eco_stacks.tcl flow/noc_row/eco_balance.tcl
$(NOC_ROW_STAMPS)/trim: $(NOC_ROW)/eco_routed.odb $(NOC_ROW)/reports/eco_drc.rpt $(NOC_ROW_ECO_TCL) $(NOC_ROW_TRIM_TCL) \
    flow/common/layers.tcl $(NOC_ROW_TCL) constraints/noc_row_func.sdc FORCE
	$(call update_stamp,THREADS=$(THREADS))

$(NOC_ROW)/reports/eco_drc.rpt: $(NOC_ROW)/eco_routed.odb

TRIM_RUN = cd $(NOC_ROW_TRIM_WS) && $(OPENROAD_RUN) -log $(abspath $(NOC_ROW_LOGS))/trim_$(1).log flow/noc_row/$(2).tcl
$(NOC_ROW)/final.odb: $(NOC_ROW_STAMPS)/trim
	rm -rf $(NOC_ROW_TRIM) $(NOC_ROW_TRIM_WS)
	mkdir -p $(NOC_ROW_TRIM)/noc_row $(NOC_ROW_TRIM_WS)/flow/noc_row
	ln -s $(abspath $(NOC_ROW))/eco_routed.odb $(NOC_ROW_TRIM)/noc_row/route.odb
	ln -s $(abspath $(ROUTER)) $(NOC_ROW_TRIM)/router
	ln -s $(abspath $(NOC_ROW_TRIM)) $(NOC_ROW_TRIM_WS)/build
	ln -s $(CURDIR)/constraints $(NOC_ROW_TRIM_WS)/constraints
	ln -s $(CURDIR)/flow/common $(NOC_ROW_TRIM_WS)/flow/common
	for file in $(CURDIR)/flow/noc_row/*.tcl; do ln -s $$file $(NOC_ROW_TRIM_WS)/flow/noc_row/; done
	mv $(NOC_ROW_TRIM_WS)/flow/noc_row/config.tcl $(NOC_ROW_TRIM_WS)/flow/noc_row/config_row.tcl
	ln -s $(CURDIR)/flow/noc_row/config_swap.tcl $(NOC_ROW_TRIM_WS)/flow/noc_row/config.tcl
	$(call TRIM_RUN,extract,eco_extract)
	cd $(NOC_ROW_TRIM_WS) && ECO_DRC_REPORT=$(abspath $(NOC_ROW))/reports/eco_drc.rpt \
	  $(OPENROAD_RUN) -log $(abspath $(NOC_ROW_LOGS))/trim_stacks.log flow/noc_row/eco_stacks.tcl
	$(call TRIM_RUN,balance,eco_balance)
	$(call TRIM_RUN,final,eco_final)
	for file in final.odb final.def final.v final.spef; do mv $(NOC_ROW_TRIM)/noc_row/$$file $(NOC_ROW)/$$file; done
	cp $(NOC_ROW_TRIM)/noc_row/reports/final_clock.rpt $(NOC_ROW_TRIM)/noc_row/reports/final_timing.rpt \
	  $(NOC_ROW_TRIM)/noc_row/reports/balance.rpt $(NOC_ROW)/reports/

$(NOC_ROW)/final.def $(NOC_ROW)/final.v: $(NOC_ROW)/final.odb

# Stream the routed block, merged with the cells' and the router's layouts
# The technology file names the LEFs by absolute path, so the DEF keeps its vias wherever it is read from.
NOC_ROW_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
# The second ECO round swaps some LVT cells for their RVT and SLVT twins, so all three flavours are merged.
NOC_ROW_FLAVOURS := L R SL
NOC_ROW_GDS_LEFS := $(NOC_ROW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(NOC_ROW_FLAVOURS),$(NOC_ROW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(ROUTER_VIEWS)/router.lef)
NOC_ROW_GDS_INPUTS := $(foreach vt,$(NOC_ROW_FLAVOURS),$(NOC_ROW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(abspath $(ROUTER)/final.gds)

$(NOC_ROW)/final.gds: $(NOC_ROW)/final.def $(ROUTER)/final.gds $(ROUTER_VIEWS)/router.lef
	python3 $(NOC_ROW_PLATFORM)/../../util/generate_klayout_tech.py --template $(NOC_ROW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(NOC_ROW)/klayout.lyt --reference-dir $(NOC_ROW) --lef-files $(NOC_ROW_GDS_LEFS)
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=noc_row -rd in_def=$(abspath $(NOC_ROW)/final.def) -rd in_files="$(NOC_ROW_GDS_INPUTS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(abspath $(NOC_ROW)/klayout.lyt) -rd out_file=$(abspath $@) \
	  -r $(NOC_ROW_PLATFORM)/../../util/def2stream.py 2>&1 | tee $(NOC_ROW_LOGS)/gds.log

noc_row-floorplan: $(NOC_ROW)/floorplan.odb
noc_row-pdn: $(NOC_ROW)/pdn.odb
noc_row-place: $(NOC_ROW)/place.odb
noc_row-report: $(NOC_ROW)/reports/place_timing.rpt
noc_row-cts: $(NOC_ROW)/cts.odb
noc_row-global-route: $(NOC_ROW)/global_route.odb
noc_row-route: $(NOC_ROW)/route.odb
noc_row-eco: $(NOC_ROW)/final.odb
noc_row-gds: $(NOC_ROW)/final.gds
noc_row: noc_row-place noc_row-report noc_row-eco noc_row-gds

# Checks that CI holds the placed block to
$(NOC_ROW_STAMPS)/checks: $(NOC_ROW)/place.odb $(ROUTER_LATEST) scripts/check_floorplan.tcl flow/noc_row/place.tcl \
    flow/router/place.tcl FORCE
	$(call update_stamp,)

$(NOC_ROW)/checks.pass: $(NOC_ROW_STAMPS)/checks
	$(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl 2>&1 | tee $(NOC_ROW_LOGS)/check_floorplan.log
	@touch $@

noc_row-checks: $(NOC_ROW)/checks.pass

noc_row-early: $(NOC_ROW)/place.odb
	$(SIGNOFF) run signoff/noc_row.toml --early $(NOC_ROW)/place.odb --out $(NOC_ROW)/early

# Draw the placed block for the run records
runs/noc_row_place.png: $(NOC_ROW)/place.odb flow/noc_row/image.tcl flow/noc_row/image.py
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/image.log flow/noc_row/image.tcl
	python3 flow/noc_row/image.py $(NOC_ROW)/reports/place_boxes.csv $@

noc_row-image: runs/noc_row_place.png

# Draw the routed block for the run records
runs/noc_row_final.png: $(NOC_ROW)/final.odb flow/noc_row/final_image.tcl
	$(OPENROAD_RUN) -log $(NOC_ROW_LOGS)/final_image.log flow/noc_row/final_image.tcl
	convert $(NOC_ROW)/reports/noc_row_final.png -colors 16 \
	  -set comment "Routed row, generated by make noc_row-final-image (flow/noc_row/final_image.tcl)" PNG8:$@

noc_row-final-image: runs/noc_row_final.png
