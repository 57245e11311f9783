# Hand-off views

VIEWS_ODB ?= build/flow/results/asap7/moquegua_mct/base/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_DESIGN ?= moquegua_mct
VIEWS_CONFIG ?= $(DESIGN_CONFIG)
VIEWS_FUNC_SDC ?= constraints/moquegua_mct_func.sdc
VIEWS_SHIFT_SDC ?= constraints/moquegua_mct_shift.sdc
VIEWS_BLOCKED_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
VIEWS_SUPPLY_LAYERS ?= M8 M9
VIEWS_SCAN_ENABLE ?= scan_enable
VIEWS_THREADS := 4

VIEW := $(VIEWS_DIR)/$(VIEWS_DESIGN)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_SPEF := $(foreach corner, $(VIEWS_CORNERS), $(VIEW)_$(corner).spef)
VIEWS_LIBERTY := $(foreach mode, $(VIEWS_MODES), $(foreach corner, $(VIEWS_CORNERS), $(VIEW)_$(mode)_$(corner).lib))
VIEWS_OPENROAD = openroad -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_FLOW = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VIEWS_CONFIG) WORK_HOME=$(abspath $(VIEWS_WORK))/flow

# Mode and corner of a model's name, the flow's Liberty list of a corner and the constraints of a mode
views_mode = $(word 1, $(subst _, , $(1)))
views_corner = $(word 2, $(subst _, , $(1)))
views_kit_list = $(if $(filter ss,$(1)),WC,$(if $(filter tt,$(1)),TC,BC))_NLDM_LIB_FILES
views_sdc = $(if $(filter func,$(1)),$(VIEWS_FUNC_SDC),$(VIEWS_SHIFT_SDC))

.PHONY: views

views: $(VIEW).gds $(VIEW).lef $(VIEW)_pins.rst $(VIEW).v $(VIEW)_physical.v $(VIEWS_SPEF) $(VIEWS_LIBERTY) \
  $(foreach mode, $(VIEWS_MODES), $(VIEW)_$(mode).sdc)
	@echo "Hand-off views of $(VIEWS_ODB) are in $(VIEWS_DIR)"

# Record the inputs
# The database is stated by size and time rather than as a prerequisite, so that no flow stage is rebuilt from here.
$(VIEWS_WORK)/inputs.md5: FORCE
	@for file in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC); do \
	  test -f $$file || { echo "$$file does not exist; make views builds no flow stage, run make gds first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_WORK)
	@{ stat -L -c '%n %s %Y' $(VIEWS_ODB) $(VIEWS_GDS); cat $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC); \
	  echo "$(VIEWS_DESIGN) $(VIEWS_CONFIG) $(VIEWS_BLOCKED_LAYERS) $(VIEWS_SUPPLY_LAYERS) $(VIEWS_SCAN_ENABLE)"; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Views inputs changed: $(VIEWS_ODB)"; fi

# Read the kit settings from the flow
$(VIEWS_WORK)/kit.env: $(VIEWS_WORK)/inputs.md5
	@echo "Reading the Liberty lists and extraction rules of $(VIEWS_CONFIG)"
	@$(VIEWS_FLOW) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-RCX_RULES \
	  | sed -n 's/^\([A-Z_]*\): *\(.*\)$$/export \1="\2"/p' > $@.new
	@test $$(wc -l < $@.new) -eq 5 || { cat $@.new; echo "The flow did not print every setting"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Copy the layout
$(VIEW).gds: $(VIEWS_WORK)/inputs.md5
	@echo "Copying $(VIEWS_GDS)"
	@cp $(VIEWS_GDS) $@

# Write the abstract, netlists and parasitics
# One extraction serves every corner, because the kit has a single set of extraction rules. It is
# written once and linked under each corner's name.
$(VIEW).lef $(VIEW).v $(VIEW)_physical.v $(VIEWS_SPEF) &: $(VIEWS_WORK)/inputs.md5 $(VIEWS_WORK)/kit.env scripts/views_physical.tcl
	@rm -f $(VIEW).lef $(VIEW).v $(VIEW)_physical.v $(VIEWS_SPEF)
	@echo "Writing the abstract, netlists and parasitics of $(VIEWS_ODB)"
	@source $(VIEWS_WORK)/kit.env; \
	VIEWS_ODB=$(VIEWS_ODB) VIEW=$(VIEW) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	VIEWS_BLOCKED_LAYERS="$(VIEWS_BLOCKED_LAYERS)" VIEWS_SUPPLY_LAYERS="$(VIEWS_SUPPLY_LAYERS)" \
	  $(VIEWS_OPENROAD) scripts/views_physical.tcl 2>&1 | tee $(VIEWS_WORK)/physical.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then rm -f $(VIEW).lef $(VIEW).v $(VIEW)_physical.v $(VIEWS_SPEF); exit $$status; fi

# Tabulate the pins
$(VIEW)_pins.rst: $(VIEW).lef scripts/pin_table.py
	@python3 scripts/pin_table.py $< $@

# Take the driving cell out of the constraints
# write_timing_model counts the clock port's driving cell into every arc, so the models are written from copies without it.
$(foreach mode, $(VIEWS_MODES), $(VIEWS_WORK)/model_$(mode).sdc): $(VIEWS_WORK)/model_%.sdc: $(VIEWS_WORK)/inputs.md5
	@echo "Writing $@ without set_driving_cell"
	@sed '/^[[:space:]]*set_driving_cell/d' $(call views_sdc,$*) > $@.new
	@! grep -n 'set_driving_cell' $@.new || { echo "A set_driving_cell is left in $@.new"; exit 1; }
	@mv $@.new $@

# Write a timing model for each mode and corner
# Each model is written in a session with its one corner alone: with several corners loaded, the
# fast model took the slow clock-to-output.
$(VIEWS_LIBERTY): $(VIEW)_%.lib: $(VIEWS_WORK)/kit.env $(VIEWS_SPEF) scripts/views_timing.tcl \
  $(foreach mode, $(VIEWS_MODES), $(VIEWS_WORK)/model_$(mode).sdc)
	@rm -f $@
	@echo "Writing the $(call views_mode,$*) timing model at $(call views_corner,$*)"
	@source $(VIEWS_WORK)/kit.env; \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_LIBRARY=$(VIEWS_DESIGN)_$* VIEWS_OUTPUT=$@ \
	VIEWS_SDC=$(VIEWS_WORK)/model_$(call views_mode,$*).sdc VIEWS_SPEF=$(VIEW)_$(call views_corner,$*).spef \
	VIEWS_LIBERTY_FILES="$$$(call views_kit_list,$(call views_corner,$*)) $$ADDITIONAL_LIBS" \
	VIEWS_FREE_PORTS="$(if $(filter shift,$(call views_mode,$*)),$(VIEWS_SCAN_ENABLE))" \
	  $(VIEWS_OPENROAD) scripts/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then tail -n 20 $(VIEWS_WORK)/timing_$*.log; rm -f $@; exit $$status; fi; \
	grep "^Wrote" $(VIEWS_WORK)/timing_$*.log

# Copy the constraints of each mode
$(foreach mode, $(VIEWS_MODES), $(VIEW)_$(mode).sdc): $(VIEW)_%.sdc: $(VIEWS_WORK)/inputs.md5
	@echo "Copying the $* constraints"
	@cp $(call views_sdc,$*) $@
