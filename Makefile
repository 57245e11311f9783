# Moquegua-MCT build

SHELL := /bin/bash

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD_DIR ?= build/flow
WAVEFRONT_SLOTS ?= 48

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
WORK_HOME := $(abspath $(BUILD_DIR))
RESULTS := $(WORK_HOME)/results/asap7/moquegua_mct/base
REPORTS := $(WORK_HOME)/reports/asap7/moquegua_mct/base
LOGS := $(WORK_HOME)/logs/asap7/moquegua_mct/base
STAMPS := $(WORK_HOME)/stamps
VERILOG_FILES ?= $(shell jq -r '.files[]' design.json)

# Barred cells
# The platform bars these on its own, but make's command line replaces its list, so they are repeated here.
# DFFHQx4 has no scan twin, and SLVT stays out of synthesis so that only timing repair brings it in.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
  WAVEFRONT_SLOTS=$(WAVEFRONT_SLOTS) VERILOG_FILES="$(abspath $(VERILOG_FILES))"
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place cts grt route route-drt route-eco final gds signoff check check-floorplan early ci timing picture clean_flow FORCE
all: place

-include mk/model.mk
-include mk/bench.mk
-include mk/reports.mk
-include mk/bus.mk
-include mk/gatesim.mk
-include mk/views.mk

# Stage input digests
# A digest file is rewritten only when the content behind it changes, so each stage restarts exactly when its own inputs do.
config_section = awk -v want="$(1)" '/^\# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing|ECO|Detailed route|Fill|Hold ECO)$$/ { on = index(want, substr($$0, 3)) > 0 } on' flow/config.mk

define update_digest
	@mkdir -p $(STAMPS)
	@{ $(1); } | md5sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/synth.md5: FORCE
	$(call update_digest, cat $(VERILOG_FILES) constraints/*.sdc; $(call config_section,Design Synthesis); echo "$(WAVEFRONT_SLOTS) $(SYNTH_DONT_USE_CELLS)")

$(STAMPS)/floorplan.md5: FORCE
	$(call update_digest, cat flow/io.tcl flow/floorplan.tcl flow/pdn.tcl flow/stack_blockages.tcl flow/scan.tcl; $(call config_section,Floorplan); echo "$(DONT_USE_CELLS)")

$(STAMPS)/place.md5: FORCE
	$(call update_digest, cat flow/scan.tcl flow/place.tcl flow/bus_regions.tcl flow/bus_release.tcl; $(call config_section,Placement))

# Synthesis
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.md5
	@echo "Synthesizing moquegua_mct (WAVEFRONT_SLOTS=$(WAVEFRONT_SLOTS)) on $(NUM_CORES) threads"
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" do-yosys-canonicalize do-yosys do-1_synth
	@grep -A3 "Chip area" $(REPORTS)/synth_stat.txt | head -4 || true

# Floorplan, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.md5
	@echo "Floorplanning"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-floorplan

# Global placement, scan stitching, repair and legalization
# The stage ends with its gate, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply pin.
place: $(STAMPS)/place.passed
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.md5
	@echo "Placing"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-place

$(STAMPS)/check.md5: FORCE
	$(call update_digest, cat flow/check.tcl constraints/*.sdc)

$(STAMPS)/place.passed: $(RESULTS)/3_place.odb $(STAMPS)/check.md5
	@rm -f $@
	@echo "Checking constraints, macros and supplies of the placed design"
	RESULTS_DIR=$(RESULTS) CHECK_SDC=constraints/moquegua_mct_flow.sdc $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check_place.log; exit $${PIPESTATUS[0]}
	@! sed -n '/^Reading constraints from/,$$p' $(LOGS)/check_place.log | grep -E "^\[(WARNING|ERROR) STA-"
	@for mode in func shift; do \
	  echo "Checking the names in the $$mode constraints"; \
	  RESULTS_DIR=$(RESULTS) CHECK_SDC=constraints/moquegua_mct_$$mode.sdc CHECK_SDC_ONLY=1 $(OPENROAD) flow/check.tcl > $(LOGS)/check_$$mode.log 2>&1 || { cat $(LOGS)/check_$$mode.log; exit 1; }; \
	  ! sed -n '/^Reading constraints from/,$$p' $(LOGS)/check_$$mode.log | grep -E "^\[(WARNING|ERROR) STA-" || exit 1; \
	done
	@touch $@

$(STAMPS)/cts.md5: FORCE
	$(call update_digest, cat flow/clock.tcl flow/clock_repair.tcl flow/scan_restitch.tcl constraints/*.sdc; $(call config_section,Clock tree))

$(STAMPS)/drt.md5: FORCE
	$(call update_digest, cat flow/supply_vias.tcl flow/eco.tcl flow/wire_geometry.tcl; $(call config_section,Detailed route ECO); echo "ECO=$(ECO) $(ROUTE_END_ITERATION)")

$(STAMPS)/route.md5: FORCE
	$(call update_digest, cat flow/global_route.tcl flow/bus_layers.tcl flow/final.tcl; $(call config_section,Routing))

# Clock tree, with setup and hold repair against the constraints read again on the built tree
cts: $(RESULTS)/4_cts.odb
# The placement gate must pass, but its own run leaves the tree as it is: the tree's inputs are the
# placed database and its digest.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.md5 | $(STAMPS)/place.passed
	@echo "Building the clock tree"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-cts

# Global routing, with repair on its parasitics
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.md5
	@echo "Routing globally"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-5_1_grt
	@grep -E "Total overflow|GRT-0096|GRT-0018" $(LOGS)/5_1_grt.log | tail -3 || true

# Detailed routing, timing ECO and filler cells
# ROUTE_END_ITERATION stops the router after that iteration, counting from 0, in place of the configured one, for a trial pass.
# The ECO (flow/eco.tcl) runs in the router's session, once the router is done: it mends what misses timing on the
# extracted parasitics of the routed wires, and the router then routes only the nets that the edits leave dirty.
# The router's own database is kept as 5_2_route_drt.odb.
route: $(RESULTS)/5_route.odb
# ROUTE_CORES sets the router's threads alone. Its iterations peaked at 40.3 GB on 8 threads in run 5, so it runs
# with nothing else beside it.
ROUTE_CORES ?= 8
# ECO=0 leaves the ECO out and passes the router's database on unchanged, with its timing misses and router
# violations, for a sign-off run of the routed design when the ECO cannot finish.
ECO ?= 1
route-drt: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/drt.md5
	@echo "Routing in detail on $(ROUTE_CORES) threads$(if $(filter 0,$(ECO)),, with the timing ECO after the router)"
	rm -f $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_2_eco_drc.rpt $(RESULTS)/5_2_route_drt.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ROUTE_CORES) $(if $(ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)) \
	  $(if $(filter 0,$(ECO)),,POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/eco.tcl) do-5_2_route
	@test -f $(RESULTS)/5_2_route_drt.odb || cp $@ $(RESULTS)/5_2_route_drt.odb

# The ECO in a session of its own, on the database that the router's session saved before its edits
# (flow/eco_session.tcl), for when that session could not finish the ECO; it writes 5_2_route.odb.
route-eco:
	@test -f $(RESULTS)/5_2_route_drt.odb || { echo "No router database 5_2_route_drt.odb"; exit 1; }
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_session.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_session FLOW_SCRIPTS_ECO=$(CURDIR)/flow/eco.tcl

$(STAMPS)/fill.md5: FORCE
	$(call update_digest, cat flow/drc_repair.tcl flow/wire_geometry.tcl flow/clock_slew_repair.tcl flow/hold_repair.tcl flow/data_slew_repair.tcl flow/bus_layer_repair.tcl flow/fill_blockages.tcl flow/eco_vt.tcl scripts/report_bus.tcl scripts/bus_segments.csv constraints/moquegua_mct_func.sdc; $(call config_section,ECO Fill))

# Liberty lists of the three corners, the extraction rules and the ECO's margins, as the flow sets them
$(WORK_HOME)/kit.env: $(STAMPS)/fill.md5
	@$(ORFS) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-RCX_RULES \
	  print-ECO_VT_SETUP_MARGIN print-ECO_VT_HOLD_MARGIN print-ECO_VT_PASSES \
	  | sed -n 's/^\([A-Z_]*\): *\(.*\)$$/export \1="\2"/p' > $@.new
	@test $$(wc -l < $@.new) -eq 8 || { cat $@.new; echo "The flow did not print every setting"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Filler cells, then the threshold-voltage ECO (flow/eco_vt.tcl) on the filled database, which swaps
# cells on the paths that still miss setup to their SLVT twins at SS, TT and FF: same layout but for
# the implant layers, so no cell moves and no wire changes. The wires are extracted in a session of
# their own, which writes no database (the extractor rewrites the wires it reads).
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb $(STAMPS)/fill.md5 $(WORK_HOME)/kit.env
	@echo "Extracting the routed database for the clock slew repair of the fill stage"
	@source $(WORK_HOME)/kit.env; \
	rm -f $(RESULTS)/5_2_route_clk.spef; \
	ECO_VT_ODB=$(RESULTS)/5_2_route.odb ECO_VT_SDC=constraints/moquegua_mct_func.sdc ECO_VT_CORNERS=SS \
	ECO_VT_LIBS_SS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" ECO_VT_RCX_RULES="$$RCX_RULES" \
	ECO_VT_SETUP_MARGIN=0 ECO_VT_HOLD_MARGIN=0 ECO_VT_PASSES=0 ECO_VT_EXTRACT_ONLY=$(RESULTS)/5_2_route_clk.spef \
	  $(OPENROAD) flow/eco_vt.tcl > $(LOGS)/5_3_clock_extract.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^Wrote " $(LOGS)/5_3_clock_extract.log; then tail -20 $(LOGS)/5_3_clock_extract.log; rm -f $@; exit 1; fi
	@echo "Reporting the bus segments of the routed database for the bus layer repair of the fill stage"
	@rm -rf $(RESULTS)/bus_routed; mkdir -p $(RESULTS)/bus_routed; \
	BUS_ODB=$(RESULTS)/5_2_route.odb BUS_SPEF=$(RESULTS)/5_2_route_clk.spef BUS_PLAN=$(BUS_PLAN) BUS_SDC=$(BUS_SDC) \
	BUS_DIR=$(RESULTS)/bus_routed openroad -no_splash -threads $(BUS_THREADS) -exit scripts/report_bus.tcl \
	  > $(LOGS)/5_3_bus_report.log 2>&1; \
	status=$$?; \
	if [ $$status -gt 1 ] || ! grep -q "^BUS REPORT \(PASS\|FAIL\)" $(LOGS)/5_3_bus_report.log || [ ! -s $(RESULTS)/bus_routed/bus_segments.csv ]; then \
	  tail -20 $(LOGS)/5_3_bus_report.log; rm -f $@; exit 1; fi; \
	grep -A40 "^Bus segments of" $(LOGS)/5_3_bus_report.log | grep -v "^Wrote"
	@echo "Placing filler cells"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "Swapping threshold voltages on the paths that miss setup"
	@source $(WORK_HOME)/kit.env; \
	export ECO_VT_ODB=$@ ECO_VT_SDC=constraints/moquegua_mct_func.sdc ECO_VT_CORNERS="SS TT FF" \
	ECO_VT_LIBS_SS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" ECO_VT_LIBS_TT="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
	ECO_VT_LIBS_FF="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" ECO_VT_RCX_RULES="$$RCX_RULES"; \
	spef=$(RESULTS)/5_route_vt.spef; rm -f $$spef; \
	ECO_VT_EXTRACT_ONLY=$$spef $(OPENROAD) flow/eco_vt.tcl > $(LOGS)/5_4_eco_vt_extract.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^Wrote " $(LOGS)/5_4_eco_vt_extract.log; then tail -20 $(LOGS)/5_4_eco_vt_extract.log; rm -f $@; exit 1; fi; \
	ECO_VT_SPEF_SS=$$spef ECO_VT_SPEF_TT=$$spef ECO_VT_SPEF_FF=$$spef ECO_VT_WRITE=1 \
	  $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(LOGS)/5_4_eco_vt.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || ! grep -q "^Wrote " $(LOGS)/5_4_eco_vt.log; then rm -f $@; exit 1; fi; \
	cp $@ $(RESULTS)/5_4_vt.odb

# Hold ECO (flow/hold_eco.tcl) on the threshold-voltage ECO's database and the extraction that it
# read, in a session of its own: delay cells at the endpoints under the margin, routed, and filler
# cells again. Its database replaces 5_route.odb, which the final stage reads; 5_4_vt.odb keeps
# the threshold-voltage ECO's, so that a change of this stage alone starts from there.
$(STAMPS)/hold.md5: FORCE
	$(call update_digest, cat flow/hold_eco.tcl flow/hold_repair.tcl flow/data_slew_repair.tcl flow/bus_layer_repair.tcl scripts/report_bus.tcl scripts/bus_segments.csv constraints/moquegua_mct_flow.sdc constraints/moquegua_mct_func.sdc; $(call config_section,Hold ECO))

$(RESULTS)/5_5_hold.odb: $(RESULTS)/5_route.odb $(STAMPS)/hold.md5
	@test -f $(RESULTS)/5_4_vt.odb -a -f $(RESULTS)/5_route_vt.spef || { echo "No 5_4_vt.odb or 5_route_vt.spef: run make route again"; exit 1; }
	@echo "Reporting the bus segments of the filled database for the hold ECO's bus layer repair"
	@rm -rf $(RESULTS)/bus_filled; mkdir -p $(RESULTS)/bus_filled; \
	BUS_ODB=$(RESULTS)/5_4_vt.odb BUS_SPEF=$(RESULTS)/5_route_vt.spef BUS_PLAN=$(BUS_PLAN) BUS_SDC=$(BUS_SDC) \
	BUS_DIR=$(RESULTS)/bus_filled openroad -no_splash -threads $(BUS_THREADS) -exit scripts/report_bus.tcl \
	  > $(LOGS)/5_5_bus_report.log 2>&1; \
	status=$$?; \
	if [ $$status -gt 1 ] || ! grep -q "^BUS REPORT \(PASS\|FAIL\)" $(LOGS)/5_5_bus_report.log || [ ! -s $(RESULTS)/bus_filled/bus_segments.csv ]; then \
	  tail -20 $(LOGS)/5_5_bus_report.log; exit 1; fi
	@echo "Mending hold on the filled database"
	@rm -f $@
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_hold HOLD_ECO_SPEF=$(RESULTS)/5_route_vt.spef BUS_LAYER_REPAIR_CSV=$(RESULTS)/bus_filled/bus_segments.csv
	@test -f $@ && grep -q "^Wrote " $(LOGS)/5_5_hold.log || { echo "The hold ECO wrote no database"; rm -f $@; exit 1; }
	cp $@ $(RESULTS)/5_route.odb
	touch $@

# Final database, netlist and reports
final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(RESULTS)/5_5_hold.odb
	@echo "Writing the final database"
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-finish

# GDS, merged with the cells' layouts
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	@echo "Streaming GDS"
	$(ORFS) do-gds

# Full sign-off on the GDS
# Every step runs even after an earlier one fails, and the target fails at the end if any did.
OWN_CHECKS = scan-shift four-state report-utilization report-vt report-clock bus-report
# SIGNOFF_ARGS passes options to signoff run, such as -j 8 --record.
SIGNOFF_ARGS ?=
signoff: gds
	@status=0; \
	echo "Running signoff on the final database"; \
	signoff run signoff/moquegua_mct.toml $(SIGNOFF_ARGS) || status=1; \
	for target in $(OWN_CHECKS); do \
	  echo "Running $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

# Floorplan and scan targets
check-floorplan: place
	@echo "Checking the floorplan and scan targets"
	FLOORPLAN_ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; exit $${PIPESTATUS[0]}

check: check-floorplan

# Constraints and taps before routing
early: place
	signoff run signoff/moquegua_mct.toml --early $(RESULTS)/3_place.odb

ci:
	bash scripts/ci.sh

# Placement timing
timing: $(RESULTS)/3_place.odb
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) $(OPENROAD) flow/report_timing.tcl

# Layout picture
PICTURE_ODB ?= $(RESULTS)/6_final.odb
picture: $(PICTURE_ODB)
	PICTURE_ODB=$(PICTURE_ODB) REPORTS_DIR=$(REPORTS) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl
	convert $(REPORTS)/layout.png -resize 320x640 -colors 32 doc/images/layout.png
	@echo "Wrote doc/images/layout.png"

clean_flow:
	rm -rf $(WORK_HOME)
