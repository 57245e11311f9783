# South band unit tests

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/unit
RTL := $(ROOT)/rtl
UNIT := $(ROOT)/tests/unit
SEED ?= 1

VERILATOR_SIM := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style
VERILATOR_LINT := verilator --lint-only -Wall $(UNIT)/lint.vlt

PACKAGE := $(RTL)/mct_pkg.sv
CELL_MODEL := $(UNIT)/ICGx1_ASAP7_75t_L.sv
ISSUE_FILES := $(RTL)/mct_clock_gate.sv $(RTL)/mct_free_list.sv $(RTL)/mct_park_queue.sv $(RTL)/mct_issue.sv

.PHONY: all lint scoreboard issue register_port

# A run passes only when it exits 0 and its last line before the simulator's report is PASS
define run_unit
@$(BUILD)/$(1)/V$(2) +seed=$(SEED) > $(BUILD)/$(1).run.log 2>&1; code=$$?; \
	cat $(BUILD)/$(1).run.log; \
	last=$$(grep -v -E '^- |^ *$$' $(BUILD)/$(1).run.log | tail -1); \
	if [ $$code -ne 0 ] || [ "$$last" != "PASS" ]; then echo "UNIT FAIL $(2)"; exit 1; fi; \
	echo "UNIT PASS $(2)"
endef

all: lint scoreboard issue register_port

lint:
	@for unit in mct_reset mct_clock_gate mct_free_list mct_park_queue mct_issue mct_scoreboard mct_register_port; do \
	  echo "lint $$unit"; \
	  $(VERILATOR_LINT) $(PACKAGE) $(ISSUE_FILES) $(RTL)/mct_reset.sv $(RTL)/mct_scoreboard.sv \
	    $(RTL)/mct_register_port.sv $(CELL_MODEL) --top-module $$unit || exit 1; \
	done

scoreboard:
	@mkdir -p $(BUILD)
	@echo "build mct_scoreboard_tb"
	@$(VERILATOR_SIM) --top-module mct_scoreboard_tb -Mdir $(BUILD)/scoreboard \
	  $(PACKAGE) $(RTL)/mct_scoreboard.sv $(UNIT)/mct_scoreboard_tb.sv > $(BUILD)/scoreboard.log 2>&1
	$(call run_unit,scoreboard,mct_scoreboard_tb)

issue:
	@mkdir -p $(BUILD)
	@echo "build mct_issue_tb"
	@$(VERILATOR_SIM) --top-module mct_issue_tb -Mdir $(BUILD)/issue \
	  $(PACKAGE) $(ISSUE_FILES) $(RTL)/mct_scoreboard.sv $(CELL_MODEL) $(UNIT)/mct_issue_tb.sv > $(BUILD)/issue.log 2>&1
	$(call run_unit,issue,mct_issue_tb)

register_port:
	@mkdir -p $(BUILD)
	@echo "build mct_register_port_tb"
	@$(VERILATOR_SIM) --top-module mct_register_port_tb -Mdir $(BUILD)/register_port \
	  $(PACKAGE) $(RTL)/mct_reset.sv $(RTL)/mct_register_port.sv $(UNIT)/mct_register_port_tb.sv \
	  > $(BUILD)/register_port.log 2>&1
	$(call run_unit,register_port,mct_register_port_tb)
