# OpenROAD-flow-scripts settings for reorder_engine, by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

export DESIGN_NAME = reorder_engine
export DESIGN_NICKNAME = reorder_engine
export PLATFORM = asap7

# design
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/reorder_engine.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# macros: slot banks and two-port RAMs, typical views only
MACRO_NAMES = fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries: synthesis at the slow corner, repair at slow and fast
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# Adders come from the Kogge-Stone map rather than the stock full-adder cells, which are slow at the slow
# corner, and ABC maps once, with its speed script, after the clock gates are inferred. DFFHQx4 has no scan
# twin and is kept out by DONT_USE_CELLS on make's command line (flow/flow.mk), because the platform
# overwrites it here.
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/check_constraints.tcl

# floorplan
# The die is 4 by 5, fixed at RTL freeze, with the core 2.16 um inside it. It measures 190.08 by 237.6 um
# (45,163 um2), sized by scripts/size_outline.tcl so that the cells and macros of the first full run after the
# tree, hold buffers and repair, 22,516 um2, fill 52% of the core.
export DIE_AREA = 0 0 190.08 237.6
export CORE_AREA = 2.16 2.16 187.92 235.44
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl

# placement
# At 0.50 the placer spread the logic over the free area between the macros. At 0.60 global placement of 233fbfa
# had 11% fewer placer buffers (608 against 683 um2), 8% less wire and -75.9 against -116.4 ps of setup slack with
# ideal clocks, and came to 51.83% of the core against 52.00% (run record Placement density trial).
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 0.384
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/check_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_legal.tcl

# clock tree
# The project's hooks run around the builder, which sees neither the SRAM clock pins nor the SDC's port
# budgets until the tree is built.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
# The builder's dummy loads (1,043 cells, 0.3% of the core on run E's placement) are left out. Without them the tree
# stage started repair with less setup and hold slack missing and 73 fewer port skew buffers (trial on run E's
# placement, run record Run E).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# SRAM clock pins to hang on their gate's output rather than on a trunk net of its branch. None since the frame
# table moved onto the pipeline's clock, which launches the bitmap RAM's read address.
export SRAM_EARLY_CLOCK_PINS =
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
# The tree is built without latency balancing, so the park queue's and the miss table's branches, smaller than the
# pipeline's, reach their registers ahead of it, by 53 and 75 ps in run M, and L4 writes both. Their gates' clock
# inputs get a buffer for every 19 ps of that, measured on the built tree (gate:unit:writer).
export CLOCK_GATE_DELAY = engine.park_gate.gate:engine.parking:engine.pipeline \
  engine.miss_gate.gate:engine.misses:engine.pipeline
# Ungated registers whose clock pins are delayed to the mean arrival of the unit they feed (register:unit)
export CLOCK_SINK_DELAY = engine.pipe_reset_n*:engine.pipeline engine.miss_reset_n*:engine.misses \
  engine.park_reset_n*:engine.parking engine.frame_reset_n*:engine.frames timer.now*:engine.pipeline \
  timer.tick*:engine.pipeline timer.prescale_count*:engine.pipeline timer.reset_n*:engine.pipeline \
  releases.spill_unit.reset_n*:releases.spill_unit releases.release_unit.reset_n*:releases.release_unit
# Registers whose clock pin moves up their branch until it arrives this many ps earlier at SS (register:ps).
# L4's row forwarding select launched 1,328 of the 1,998 func endpoints within 50 ps of failing at SS in run F's
# second ECO stage, from the leaf of the pipeline's branch, with 216.9 ps of setup slack at its input and 92.9 ps of
# hold slack from it (run record Run F).
# Its partner for a write to the next row feeds the same select.
export CLOCK_SINK_ADVANCE = engine.pipeline.s4_k1_row*:80 engine.pipeline.s4_k1_next*:80
export PROJECT_SDC = $(SDC_FILE)
export FLOW_SCRIPTS
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1
# Hold margin 0 ps at the tree stage and in global routing's repair. A margin of 20 ps more than tripled the short
# endpoints after the tree against 10 ps (run record Closure trials, 9,893 against 2,636 endpoints); 10 ps put 4,938
# hold buffers in at run P's tree stage and 5 ps 3,816 on the same placement (run record Run P). The ECO stage
# repairs hold on extracted parasitics to HOLD_MEND_MARGIN.
export HOLD_SLACK_MARGIN = 0
# Early port registers are brought within this many ps of the mean clock arrival at SS (flow/port_skew.tcl),
# under the limit of 5% of the period (55.6 ps). A target of 30 ps buffered far more registers than 40 ps (run
# record Closure trials). The target is the ECO stage's, ECO_PORT_SKEW_TARGET, since that stage's clock pass brings
# the routed port registers back within it (run P: 301 buffers at the tree stage with 36 ps, four chains in the ECO
# stage, 41.0 ps at sign-off).
export PORT_SKEW_TARGET = 40

# ECO stage: repair on extracted parasitics, then incremental routing. Parasitics come from their own session,
# because extraction here drops the router's patches.
export ECO_REPAIR = 1
# Register clock pins slower than this many ps at SS get a copy of their net's driver beside them in the ECO
# stage. The threshold is 64 ps at SS, which keeps a pin within the limit of 60 ps at TT, less a margin of
# 14 ps for the wire that a reroute can add.
export ECO_CLOCK_SLEW = 50
# Registers whose clock the ECO stage's clock pass advances, pattern:ps at SS (flow/eco.tcl). None: run N's routed
# database was at -15.6 ps of setup before the advances that runs K to M2 needed, and those advances hung the park
# queue's pointer on nets with 91.3 ps of slew at TT and took timer.now[13] 96.4 ps ahead of the mean at SS (run
# record Run N). Repair met setup on that database without them.
export ECO_CLOCK_ADVANCE =
# Port registers more than this many ps ahead of the mean clock arrival at SS on the routed wires get delay
# buffers in the ECO stage's clock pass, against the limit of 55.6 ps (flow/eco.tcl).
export ECO_PORT_SKEW_TARGET = 40
# Hold endpoints that the ECO stage's repair leaves with less than this many ps of slack get delay buffers of
# their own (flow/hold_mend.tcl)
export HOLD_MEND_MARGIN = 5

# routing: the clock on M4 to M7
export MIN_CLK_ROUTING_LAYER = M4
# Detailed routing stops after 20 passes, since later passes cleared nothing (frozen-outline run, 12 faults
# through all 64 passes). Faults that remain fail sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_prepare.tcl
# Hold buffers with far more slack than they need come out after global routing's repair (flow/grt_finish.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_finish.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl

# floorplan targets held by scripts/check_floorplan.tcl on the placed database: utilization in percent
# of the core (cells, taps and macros), the width of each bank channel in um, the most that cells may
# cover of a soft blockage in percent, the SLVT share of cells
export UTILIZATION_RANGE = 40 52
export BANK_CHANNEL = 14.0
export SOFT_BLOCKAGE_COVER = 25
export SLVT_LIMIT = 35

# signal layers M1 to M7, with M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
