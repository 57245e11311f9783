# Testbench runs

BENCH_DIR := build/bench
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench
BENCH_PERIOD := 1.111
BENCH_THREADS := 4

# sources and runs as design.json lists them, a run named like workload or workload-seed2
BENCH_SOURCES := $(shell jq -r '.files[], .bench.files[]' design.json)
BENCH_NAME := sub("^\\+test="; "") | gsub(" *\\+"; "-") | gsub("="; "")
BENCH_RUNS := $(shell jq -r '.bench.plusargs[] | $(BENCH_NAME)' design.json)

# the clock gate cell, whose model sign-off takes from the kit's Liberty
BENCH_CELLS := $(wildcard tests/unit/ICGx1_ASAP7_75t_L.sv)

BENCH_EXTRA_FLAGS ?=
BENCH_FLAGS := $(BENCH_EXTRA_FLAGS) --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique --top-module moquegua_mct_tb -o bench \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="

# one run from the project's root, judged on its last line as sign-off judges it
define BENCH_RUN
	entry=$$(jq -r --arg name "$$run" '.bench.plusargs[] | select(($(BENCH_NAME)) == $$name)' design.json); \
	entry=$${entry:-+test=$$run}; \
	log=$(BENCH_DIR)/$$run.log; \
	start=$$(date +%s%N); \
	$(BENCH_PROGRAM) +verilator+seed+1 $$entry +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	code=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v -E '^- |^FIGURE |^ *$$' $$log | tail -1); \
	grep -h '^FIGURE ' $$log; \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
		printf 'PASS %-14s %6d ms\n' "$$run" $$milliseconds; \
		passed=$$((passed + 1)); \
	else \
		grep -m8 -E '^ERROR|BENCH FAIL|%Error' $$log; \
		printf 'FAIL %-14s %6d ms, see %s\n' "$$run" $$milliseconds $$log; \
		failed=$$((failed + 1)); \
	fi
endef

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_SOURCES) $(BENCH_CELLS) design.json
	@mkdir -p $(BENCH_DIR)
	@echo "building the bench in $(BENCH_DIR)"
	@verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench-%: $(BENCH_PROGRAM)
	@passed=0; failed=0; run='$*'; \
	$(BENCH_RUN); \
	[ $$failed -eq 0 ]

bench: $(BENCH_PROGRAM)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		$(BENCH_RUN); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every run from all ones and from three random starts of the registers, memories and the
# bench's own variables, as the gate-level runs of sign-off start. The RTL assertions are
# compiled out in this build only, since at the first edges they would judge registers that
# the reset has not yet reached; the normal bench keeps them.
STARTS_DIR := build/bench_starts
STARTS := ones seed1 seed2 seed3

# The reset run meets the random state at its own two-edge power-up reset, and only about one
# start in eight leaves a line ready in the return buffer through it, so it runs from 64.
RESET_STARTS := ones $(addprefix seed,$(shell seq 1 64))

.PHONY: bench-starts
bench-starts:
	@$(MAKE) -s bench-build BENCH_DIR=$(STARTS_DIR) BENCH_EXTRA_FLAGS=--no-assert
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		entry=$$(jq -r --arg name "$$run" '.bench.plusargs[] | select(($(BENCH_NAME)) == $$name)' design.json); \
		starts="$(STARTS)"; \
		if [ $$run = reset ]; then starts="$(RESET_STARTS)"; fi; \
		for start in $$starts; do \
			case $$start in ones) flags="+verilator+seed+1 +verilator+rand+reset+1";; \
				*) flags="+verilator+seed+$${start#seed} +verilator+rand+reset+2";; esac; \
			log=$(STARTS_DIR)/$$run.$$start.log; \
			$(STARTS_DIR)/obj/bench $$flags $$entry +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
			code=$$?; \
			last=$$(grep -v -E '^- |^FIGURE |^ *$$' $$log | tail -1); \
			if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
				passed=$$((passed + 1)); \
			else \
				grep -m3 -E '^ERROR|BENCH FAIL|%Error' $$log; \
				printf 'FAIL %s from %s, see %s\n' "$$run" $$start $$log; \
				failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "bench-starts: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Workload rates past the slot count
# The bench may not override the design's parameters, so the 64-slot bench is built from a copy
# of the top with its default changed. Each line gives slots, wavefronts and the two rates.
SLOTS_DIR := build/bench_slots
SLOTS_TOP := $(filter %/moquegua_mct.sv,$(BENCH_SOURCES))

.PHONY: workload-slots
workload-slots: $(BENCH_PROGRAM)
	@mkdir -p $(SLOTS_DIR)
	@sed 's/parameter int WAVEFRONT_SLOTS = 48/parameter int WAVEFRONT_SLOTS = 64/' $(SLOTS_TOP) > $(SLOTS_DIR)/moquegua_mct.sv
	@grep -q 'WAVEFRONT_SLOTS = 64' $(SLOTS_DIR)/moquegua_mct.sv || { echo "The top's slot default was not found"; exit 1; }
	@echo "building the 64-slot bench in $(SLOTS_DIR)"
	@verilator $(BENCH_FLAGS) --Mdir $(SLOTS_DIR)/obj $(BENCH_CELLS) $(filter-out $(SLOTS_TOP),$(BENCH_SOURCES)) \
		$(SLOTS_DIR)/moquegua_mct.sv > $(SLOTS_DIR)/build.log 2>&1 || { grep -m5 '%Error' $(SLOTS_DIR)/build.log; exit 1; }
	@for slots in 48 64; do \
		program=$(BENCH_PROGRAM); [ $$slots = 64 ] && program=$(SLOTS_DIR)/obj/bench; \
		for wavefronts in 40 64 96 128; do \
			log=$(SLOTS_DIR)/workload_$${slots}_$$wavefronts.log; \
			$$program +verilator+seed+1 +test=workload +wavefronts=$$wavefronts +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
			grep -q "WAVEFRONT_SLOTS reads $$slots" $$log && [ "$$(grep -v -E "^- |^FIGURE |^ *$$" $$log | tail -1)" = "BENCH PASS" ] \
				|| { echo "FAIL $$slots slots, $$wavefronts wavefronts, see $$log"; exit 1; }; \
			printf '%3d slots %4d wavefronts  requests %s GB/s  lines %s GB/s\n' $$slots $$wavefronts \
				$$(grep '^FIGURE issue_gbps' $$log | cut -d' ' -f3) $$(grep '^FIGURE delivery_gbps' $$log | cut -d' ' -f3); \
		done; \
	done
