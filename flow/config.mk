# Moquegua-MCT flow settings

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# Design
export DESIGN_NAME      = moquegua_mct
export DESIGN_NICKNAME  = moquegua_mct
export PLATFORM         = asap7
export VERILOG_FILES   ?= $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/moquegua_mct_flow.sdc
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# Synthesis
WAVEFRONT_SLOTS        ?= 48
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = WAVEFRONT_SLOTS $(WAVEFRONT_SLOTS)
export CORNER           = WC
export ASAP7_USE_VT     = LVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Floorplan
# Timing repair from the floorplan on sees both the slow and the fast corner, the macros' single views in each.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The frozen outline puts the footprints of run 5's synthesized cells and of the macros (27,048 um2) at 56% of the core rows, on a 2:1 die with the pin margin outside the core. Run 4's outline (158.5 x 317.0 um, from 27,013 um2) read 56.0% once the park-queue fix had added 35 um2 of cells.
export DIE_WIDTH        = 158.6
export DIE_HEIGHT       = 317.2
export PIN_MARGIN       = 2.0
export DIE_AREA         = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA        = $(PIN_MARGIN) $(PIN_MARGIN) \
                          $(shell echo "$(DIE_WIDTH) $(PIN_MARGIN)" | awk '{print $$1 - $$2}') \
                          $(shell echo "$(DIE_HEIGHT) $(PIN_MARGIN)" | awk '{print $$1 - $$2}')

# Macros, pins and power grid
export MACRO_FIELD_BOTTOM   = 103.2
export MACRO_ROW_CORRIDOR   = 12.0
export CONTEXT_TABLE_GAP    = 4.0
export FOOTPRINT_TCL        = $(FLOW_SCRIPTS)/io.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export SUPPLY_STRAP_WIDTH   = 1.6
export SUPPLY_STRAP_SPACING = 1.0
export MESH_STRAP_WIDTH     = 0.48
export MESH_STRAP_SPACING   = 0.48
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan.tcl
# Hard placement blockages under the 18 columns of supply via stacks, each as wide as the
# narrowed pad (0.49 um) and about four M3 tracks on either side: runs 5 and 6 left 50 router
# violations, all but one beside those pads.
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/stack_blockages.tcl
export STACK_BLOCKAGE_WIDTH = 0.8

# Routing layers
# M1 carries the cells' own pins, so the router starts on M2. M8 and M9 are kept for the supply mesh.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# Placement
# Run 4 placed at 0.60, which packed the logic bands so that global routing filled M2 and M3
# there and the detailed router did not converge; 0.50 spreads the bands' logic over more of
# their rows.
export PLACE_DENSITY        = 0.50
# Repair slews to 75% of the Liberty limit of 320 ps at SS, which is also sign-off's: run 6's
# routed design, repaired to 80%, had one pin at 337.6 ps.
export SLEW_MARGIN          = 25
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
# The bus registers are seated in their planned boxes and held FIRM through global placement
# (flow/bus_regions.tcl), and freed before legalization by bus_release.tcl (Bus plan, Holding the
# stations). Run 8's exclusive fences (dbRegion) kept every other cell out of the boxes: packed to
# 80%, the north band overflowed global routing of the tree; run 11's first trial filled them to
# 40 and 45%, and global placement diverged and legalization failed on 373 cells.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/bus_regions.tcl
export PRE_RESIZE_TCL       = $(FLOW_SCRIPTS)/bus_release.tcl
export SCAN_CHAINS          = 16
export TNS_END_PERCENT      = 100

# Clock tree
# The tree is built of BUFx12 alone, with the macro clock pins off it, and timing repair runs once the constraints are read again.
export PRE_CTS_TCL          = $(FLOW_SCRIPTS)/clock.tcl
export POST_CTS_TCL         = $(FLOW_SCRIPTS)/clock_repair.tcl
export MCT_SDC              = $(PROJECT_ROOT)/constraints/moquegua_mct_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L
# The tree builder clusters the sinks on its own. Run 7's 16-sink, 30 um clusters split each park-queue
# entry's 647 registers into 52 clusters, and the clusters of one register were hung straight on the
# H-tree's 84 x 124 um branch nets: 51 flop clock pins over 60 ps at TT (worst 249.1 ps).
# Clock pins of registers are held to this slew at SS, in ps, on the platform's clock wire estimate
# once the tree is built (flow/clock_repair.tcl): sign-off allows 60 ps at TT, and run 4's pins read
# about 1.2 times slower at SS than at TT.
export CTS_LEAF_SLEW        = 55
# Level nets of the tree whose worst load pin reads over CTS_LEVEL_SLEW (ps) at SS on an estimate with
# clock wires on CTS_LEVEL_ESTIMATE_LAYER have their driver moved toward their loads until both the
# net and the driver's input net read at most CTS_LEVEL_SLEW_TARGET (ps) there (clock_repair.tcl).
# The routed extraction of the park queue's level-3 nets read 0.66 to 1.06 times that estimate in
# run 18's fill stage, so the target of 130 ps stands for about 85 to 140 ps routed, under sign-off's
# 320 ps signal slew limit and the fill stage's 200 ps bound (CLOCK_SLEW_LIMIT).
export CTS_LEVEL_SLEW       = 200
export CTS_LEVEL_SLEW_TARGET = 130
export CTS_LEVEL_ESTIMATE_LAYER = M3
# Port registers further than this many ps from the mean flop clock arrival at SS, once the tree is
# built, are moved (sign-off's window is 55.5 ps, 5% of the period). At 40 ps, run 8's tree moved
# 119 registers, all of them within 46.2 ps, and left them at up to 49.7 ps.
export CTS_PORT_SKEW        = 50
# Delay at SS of a buffer that a port register group is hung on, and of its input wire in ps a um
# (see clock_repair.tcl)
export CTS_PORT_BUFFER_DELAY = 35
export CTS_PORT_WIRE_DELAY  = 0.6
export CTS_PORT_MAX_WIRE    = 80
# Run 6 held hold at this margin through global routing and read -4.8 ps at FF after detailed
# routing, so the margin is the 15 ps it had plus that 20 ps loss.
export HOLD_SLACK_MARGIN    = 35
# Run 4 closed setup at +1.4 ps at global routing and read -20.1 ps at sign-off.
export SETUP_SLACK_MARGIN   = 20
export SCAN_RESTITCH_TCL    = $(FLOW_SCRIPTS)/scan_restitch.tcl

# Routing
# The platform has no metal fill rules, so the only fill is filler cells.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
# Run 20's global route stopped at 55 overflow after 30 extra iterations (56 after 15), all but 7
# in the south-west corner at x 2 to 33 um, y 7 to 10 um, one track over 26 per GCell on the
# vertical layers, where 439 HB4 hold cells of the tree stage sit among the intake's port
# registers. The route goes on with that overflow, and the detailed router resolves the corner.
# The repair on the global routes is skipped: with the overflow allowed, the incremental route
# after its repair_design (462 buffers on 187 nets) ran 27 minutes without ending. The tree
# stage's repair and the router session's ECO stand in for it.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
# With the overflow kept, the stage's antenna repair leaves no routes for the parasitics estimate
# after it (EST-0005, run 20). It finds nothing here: the platform has no diode cell.
export SKIP_ANTENNA_REPAIR  = 1
# Hold margin of the repair on the global routes, in ps (the tree's is HOLD_SLACK_MARGIN). The repair
# puts its hold buffers on the endpoint's own pin, which on the issue register lies after the
# multiplexer where the park queue's short data paths meet the long select paths. In run 8, at 35 ps
# it put 4,636 hold buffers there and its incremental global route then ran over 75 minutes in maze
# routing; at 25 ps it put 2,206 and setup fell from +23.2 to -144.0 ps. At -200 ps it repairs no
# hold: setup stays at +23.2 ps and hold is left at -42.5 ps (154 endpoints below 0, 338 below
# 15 ps) for the ECO, which puts its delay cells ahead of the multiplexer where setup needs it.
export GRT_HOLD_SLACK_MARGIN = -200
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl
# The bus layer settings (flow/bus_layers.tcl: no M3 in the die margins beside the macro field, 80%
# less M3 in its pin channels) keep the bus bits off the M3 that passes the field. Run 8's fenced
# tree took 30 extra global routing iterations with them without clearing its overflow (M3 capacity
# 713,036 against run 7's 853,921); run 13 tries them again on the seated placement.
export BUS_LAYERS_TCL       = $(FLOW_SCRIPTS)/bus_layers.tcl

# Skip the stock metrics reports
# They take about five minutes a stage at this size, and make timing writes the placement report instead.
export SKIP_REPORT_METRICS ?= 1

# ECO
# The timing ECO after detailed routing mends endpoints within these margins, in ps, on the
# extracted parasitics of each corner.
# Hold takes 15 ps: the ECO's route reroutes every net, and in run 7 hold moved by up to 21 ps on
# endpoints that the ECO had not touched (part of it from the leaf upsizing that the ECO no longer does).
export ECO_HOLD_MARGIN      = 15
export ECO_SETUP_MARGIN     = 8
# Flip-flop clock-pin slew bound at SS, in ps, for sign-off's 60 ps at TT (run 4: 66.2 ps at TT read 79.8 ps at SS)
export ECO_CLOCK_SLEW       = 70
# Delay cells for hold, weakest first
export ECO_DELAY_CELLS      = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# Data-pin slew bound at SS, in ps, under sign-off's 320 ps (run 6: one pin at 337.6 ps)
export ECO_DATA_SLEW        = 300

# Detailed route
# The supply via stacks are narrowed to five cut columns before the router starts.
export SUPPLY_VIAS_TCL      = $(FLOW_SCRIPTS)/supply_vias.tcl
export PRE_DETAIL_ROUTE_TCL = $(SUPPLY_VIAS_TCL)
# The router's first pass stops after iteration 5, its last guide-tile iteration. In run 5 (8 threads)
# iterations 0 to 5 peaked at 40.3 GB and left 50 violations, all on M3 beside the stacks' pads;
# its stubborn-tile iteration 6 then grew past the machine's 47 GB and was killed. The ECO, in the
# same session, destroys the wires of the nets in any violation left and routes them again with
# its own edits; its route also stops after this iteration.
export DETAILED_ROUTE_END_ITERATION = 5
# Fill
# The stack blockages are lifted before fill, so that each row's n-well runs unbroken across them.
export PRE_FILLCELL_TCL     = $(FLOW_SCRIPTS)/fill_blockages.tcl
# Before that, the cells at the router's last violations are mirrored in their sites and their nets
# routed again (flow/drc_repair.tcl): in run 13 the ECO's route left the router's 9 violations at
# the same three places, between the access vias of pins of one cell.
export DRC_REPAIR_TCL       = $(FLOW_SCRIPTS)/drc_repair.tcl
# Level nets of the clock tree with a load pin over CLOCK_SLEW_LIMIT (ps) on the routed database's
# extraction have their driving buffer moved toward their loads in the same repair
# (flow/clock_slew_repair.tcl), to the first point where the slew predicted on an estimate with
# clock wires on CLOCK_SLEW_ESTIMATE_LAYER is at most CLOCK_SLEW_TARGET (ps); hold endpoints that
# a moved subtree launches to get delay cells up to the predicted shift plus
# CLOCK_SLEW_HOLD_MARGIN (ps). Run 14's sign-off read 0.3411 ns at SS on leaf-buffer inputs of one
# gated tree against the 0.32 ns limit, and its port registers 91.9 ps from the mean arrival
# against 55.5 ps; run 15 widened that net instead and its router left 139 violations. Run 16
# moved that one net's buffer (limit 300 ps), and the same net of the other park-queue entries
# (211 to 248 ps on its final extraction) left port registers of entries 0 and 5 at 62.9 ps: the
# limit of 200 ps takes them too. The estimate on M3 matches run 14's extraction of the first net
# (475.7 against 474.4 ps at its worst leaf input); the tree stage's M5 estimate read 191 ps of
# slew there. The target of 100 ps asks a shift of about 60 ps; run 16 predicted 61.9 ps and its
# final extraction read 49 ps at the worst port register.
export CLOCK_SLEW_REPAIR_TCL = $(FLOW_SCRIPTS)/clock_slew_repair.tcl
export CLOCK_SLEW_LIMIT     = 200
export CLOCK_SLEW_TARGET    = 100
export CLOCK_SLEW_ESTIMATE_LAYER = M3
export CLOCK_SLEW_HOLD_MARGIN = 20
export CLOCK_SLEW_SPEF      = $(RESULTS_DIR)/5_2_route_clk.spef
# Level nets whose subtree holds a port register more than CLOCK_PORT_SKEW_TARGET (ps) after the
# mean flop clock arrival, at a corner of the flow on the same extraction, are moved the same way
# until that register is predicted within it (sign-off's window is 55.55 ps at every corner). Run 21's
# sign-off read the R channel's input registers at the east end of one level net of the read gate's
# tree 58.5 ps late at SS, 50.3 at TT and 45.6 at FF, with that net's slew under the limit; run 16's
# move, predicted at 61.9 ps of shift, read 49 ps at sign-off, so the target keeps 15 ps of margin.
export CLOCK_PORT_SKEW_TARGET = 40
# After the data slew repair below, endpoints with hold slack under HOLD_REPAIR_MARGIN (ps) on the
# same extraction get delay cells on the launch side of their worst path, read again after each
# cell (flow/hold_repair.tcl). Run 20's sign-off read -10.6 ps at FF on 17 endpoints that the
# router session's ECO had left, and 42 endpoints under 10 ps.
export HOLD_REPAIR_TCL      = $(FLOW_SCRIPTS)/hold_repair.tcl
export HOLD_REPAIR_MARGIN   = 10
# Signal nets with a load pin over ECO_DATA_SLEW at SS on the same extraction get a BUFx12f
# (flow/data_slew_repair.tcl): beside a weak driver for all loads, else for the farther half of the
# loads at their centroid. Run 19's sign-off read 0.4369 ns on a net of 102 loads whose driver the
# router session's ECO had already upsized.
export DATA_SLEW_REPAIR_TCL = $(FLOW_SCRIPTS)/data_slew_repair.tcl
# Bus nets of the segments that the Bus plan document puts on M5 to M7 have their long M3 and M4
# guides moved two layers up in the same repair (flow/bus_layer_repair.tcl), where the bus report of
# the routed database (BUS_LAYER_REPAIR_CSV, written by make route before fill) reads a segment
# below BUS_LAYER_REPAIR_SHARE on M5 to M7. Run 17 read 26 segments below half (worst 20%), from
# vertical M3 runs of up to 86 um in the pin channels and staircases of M3 and M4 jogs of 1 to 3 um
# where the channel is crowded: runs from BUS_LAYER_REPAIR_RUN_UM (um) up move. On run 17's
# database a run limit of 10 um left a segment at an expected 54%, and 2 um 77% (198 runs, 71 nets).
export BUS_LAYER_REPAIR_TCL = $(FLOW_SCRIPTS)/bus_layer_repair.tcl
export BUS_LAYER_REPAIR_CSV = $(RESULTS_DIR)/bus_routed/bus_segments.csv
export BUS_LAYER_REPAIR_PLAN = $(PROJECT_ROOT)/scripts/bus_segments.csv
export BUS_LAYER_REPAIR_SHARE = 0.6
export BUS_LAYER_REPAIR_RUN_UM = 2
# Threshold-voltage ECO after fill (flow/eco_vt.tcl, run by make route): endpoints within the setup
# margin, in ps, get cells of their worst path swapped to SLVT, while the hold slack through each
# swapped cell stays at or above the hold margin at SS, TT and FF.
export ECO_VT_SETUP_MARGIN  = 5
export ECO_VT_HOLD_MARGIN   = 2
export ECO_VT_PASSES        = 4
# Hold ECO
# After the threshold-voltage ECO, on the extraction of the filled database, signal nets with a load
# pin over ECO_DATA_SLEW at SS are split by the fill stage's data slew repair and endpoints with hold
# slack under HOLD_ECO_MARGIN (ps) at a corner of the flow get delay cells by its hold repair, and
# their nets are routed again (flow/hold_eco.tcl, make's 5_5_hold.odb). Run 23's sign-off also read
# 0.3555 ns of slew at SS on one net that the fill stage's repair route had routed again. In run 23 the fill
# stage's hold repair, reading the nets that its data slew repair had split with their whole
# extraction, left 4 endpoints under 0 at FF at sign-off (worst -9.7 ps), where the threshold-voltage
# ECO's own timing on the new extraction read the same -9.7 ps.
export HOLD_ECO_MARGIN      = 10
