# Bus segment report

BUS_ODB ?= build/flow/results/asap7/moquegua_mct/base/6_final.odb
BUS_PLAN ?= scripts/bus_segments.csv
BUS_SDC ?= constraints/moquegua_mct_func.sdc
BUS_DIR := build/bus
BUS_THREADS := 4

.PHONY: bus-report

# The report fails on a missing database rather than building one, so it never starts the flow.
bus-report:
	@mkdir -p $(BUS_DIR)
	@echo "Reporting the bus segments of $(BUS_ODB) against $(BUS_PLAN)"
	@BUS_ODB=$(BUS_ODB) BUS_PLAN=$(BUS_PLAN) BUS_SDC=$(BUS_SDC) BUS_DIR=$(BUS_DIR) \
	  openroad -no_splash -threads $(BUS_THREADS) -exit scripts/report_bus.tcl 2>&1 | tee $(BUS_DIR)/report_bus.log; \
	  code=$${PIPESTATUS[0]}; \
	  if [ $$code -ne 0 ] || [ "$$(tail -1 $(BUS_DIR)/report_bus.log)" != "BUS REPORT PASS" ]; then \
	    echo "Bus report failed (exit $$code), see $(BUS_DIR)/report_bus.log"; \
	    exit 1; \
	  fi
