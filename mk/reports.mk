# Physical reports

REPORT_ODB ?= $(BUILD_DIR)/results/asap7/moquegua_mct/base/6_final.odb
REPORT_DIR := build/reports
REPORT_THREADS := 4
REPORT_OPENROAD = openroad -no_splash -threads $(REPORT_THREADS) -exit

.PHONY: report-clock report-utilization report-vt hold-paths

report-utilization report-vt: report-%:
	@mkdir -p $(REPORT_DIR)
	@echo "Running scripts/report_$*.tcl on $(REPORT_ODB)"
	@REPORT_ODB=$(REPORT_ODB) $(REPORT_OPENROAD) scripts/report_$*.tcl 2>&1 | tee $(REPORT_DIR)/$*.txt; exit $${PIPESTATUS[0]}

# The clock report reads the Liberty of each corner exactly as the flow lists it, so the lists are
# printed by the flow's own makefile. WORK_HOME points into the report folder to keep the flow's
# results untouched.
report-clock:
	@mkdir -p $(REPORT_DIR)
	@echo "Reading the flow's corners"
	@settings=$$($(ORFS) WORK_HOME=$(abspath $(REPORT_DIR))/flow print-CORNERS print-SLOW_LIB_FILES print-FAST_LIB_FILES \
	  | sed -n 's/^\(CORNERS\|SLOW_LIB_FILES\|FAST_LIB_FILES\): \(.*\)$$/export \1="\2"/p'); \
	eval "$$settings"; \
	echo "Reporting the clock tree of $(REPORT_ODB)"; \
	REPORT_ODB=$(REPORT_ODB) REPORT_DIR=$(REPORT_DIR) $(REPORT_OPENROAD) scripts/report_clock.tcl 2>&1 | tee $(REPORT_DIR)/clock.txt; \
	exit $${PIPESTATUS[0]}

# Hold paths of one stage with their clock arrivals, such as HOLD_STAGE=5_1_grt or 5_2_route_drt
HOLD_STAGE ?= 5_2_route_drt
hold-paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_hold_paths.tcl RUN_LOG_NAME_STEM=hold_$(HOLD_STAGE) \
	  HOLD_ODB=$(HOLD_STAGE).odb HOLD_SDC=$(if $(filter 4_%,$(HOLD_STAGE)),4_cts.sdc,5_1_grt.sdc) HOLD_ENDPOINTS='$(HOLD_ENDPOINTS)'
