# Gate-level simulations

NETLIST_ODB ?= build/flow/results/asap7/moquegua_mct/base/6_final.odb
SCAN_CHAIN_REPORT ?= $(REPORTS)/scan_chains.txt
GATESIM_DIR ?= build/gatesim
GATESIM_NETLIST := $(GATESIM_DIR)/$(basename $(notdir $(NETLIST_ODB))).v

KIT_VERILOG := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
KIT_LIBERTY := $(foreach vt, LVT SLVT, $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
PHYSICAL_CELLS = grep -ohE '^ *(TAPCELL|FILLER|DECAP)\w*' $(GATESIM_NETLIST) | sort -u | sed 's/ *\(.*\)/module \1;\nendmodule/'

.PHONY: scan-shift four-state

# Write the netlist
$(GATESIM_NETLIST): $(NETLIST_ODB)
	@mkdir -p $(@D)
	@echo "Writing $@ from $<"
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(GATESIM_DIR)/write_netlist.tcl
	@openroad -no_splash -exit $(GATESIM_DIR)/write_netlist.tcl > $(GATESIM_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(GATESIM_DIR)/write_netlist.log; rm -f $@; exit 1; }

# Kit models for the four-state run
# The kit models RVT alone, so the LVT and SLVT cells are renamed copies. Every flop output gets
# 10 ps, because a zero-delay clock tree otherwise lets a flop on a late branch take the new value
# of a flop on an early one.
$(GATESIM_DIR)/cells_kit.v: $(GATESIM_NETLIST) $(KIT_VERILOG)
	@echo "Writing $@"
	@for flavor in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' $(KIT_VERILOG); \
	done > $@.new
	@$(PHYSICAL_CELLS) >> $@.new
	@mv $@.new $@

# Liberty models for the scan shift
# Yosys writes each cell's function from the kit's Liberty, because Verilator took over 20 minutes
# to build the block with the kit models. These flops update once the clock tree has settled, so
# they need no delay. Yosys skips the clock gate, whose statetable it can't read. The flow uses
# ICGx1 alone, and the unit tests' model of it stands in.
$(GATESIM_DIR)/cells_liberty.v: $(GATESIM_NETLIST) $(KIT_LIBERTY) tests/unit/ICGx1_ASAP7_75t_L.sv
	@echo "Writing $@"
	@yosys -q -p "$(foreach lib, $(KIT_LIBERTY), read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	  > $(GATESIM_DIR)/cells_liberty.log 2>&1 || { tail -n 20 $(GATESIM_DIR)/cells_liberty.log; exit 1; }
	@cat tests/unit/ICGx1_ASAP7_75t_L.sv >> $@.new
	@$(PHYSICAL_CELLS) >> $@.new
	@mv $@.new $@

# Shift through every chain
scan-shift: $(GATESIM_NETLIST) $(GATESIM_DIR)/cells_liberty.v
	tclsh scripts/scan_shift.tcl $(GATESIM_NETLIST) $(GATESIM_DIR)/cells_liberty.v $(SCAN_CHAIN_REPORT) $(GATESIM_DIR)/scan_shift

# Reset with every control output known
four-state: $(GATESIM_NETLIST) $(GATESIM_DIR)/cells_kit.v
	tclsh scripts/four_state.tcl $(GATESIM_NETLIST) $(GATESIM_DIR)/cells_kit.v $(GATESIM_DIR)/four_state
