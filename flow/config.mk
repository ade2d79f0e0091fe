export PLATFORM        = asap7
export DESIGN_NAME     = uplink_converter
export DESIGN_NICKNAME = uplink_converter

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR     = $(PROJECT_DIR)/flow

# SYNTHESIS
# The RTL list is the one in design.json, in its order.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC           = $(PROJECT_DIR)/constraints/func.sdc
export CORNER             = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth leave the
# 1 GHz paths short, so both are left out and the final ABC maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# The sine and cosine tables are case ROMs of 512 x 30 bits, built from cells.
export SYNTH_MEMORY_MAX_BITS = 16384

# MACROS
MACRO_MASTERS = fakeram7_256x256 fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# The fakeregfile and fakeram views carry no GDS.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export TARGET_UTILIZATION   = 0.52
export OUTLINE_ASPECT       = 1.25
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 2.0

# PLACEMENT
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The hooks cut the register sinks into regions of about CTS_REGION_SINKS, give each region a core_clk root buffer and a
# copy of each clock gate that has CTS_COPY_SINKS sinks or more there, and build a trunk from the core_clk pin to the
# central tap and a chain of equal buffers and equal length from there to each regional tap. The builder makes a local
# tree below each driver, and the hooks balance them. A BUFx16f stage of CTS_DISTRIBUTION_STAGE um on wide wires is the
# distribution's step. A leaf driver stands at each SRAM clock pin.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export CTS_REGION_SINKS       = 1200
export CTS_COPY_SINKS         = 20
export CTS_ROOT_BUFFER        = BUFx16f_ASAP7_75t_SL
export CTS_DISTRIBUTION_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_DISTRIBUTION_STAGE = 95
export CTS_GATE_SIZES         = ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
export CTS_LEAF_BUFFER        = BUFx12f_ASAP7_75t_SL
export CTS_LEAF_DELAY         = 65
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 70 -buf_list BUFx16f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20

# GLOBAL ROUTE
# The stock repair after global routing repairs hold with the flow's margin, which made about five moves a minute against
# 1,867 failing endpoints in run flow-3. The hook repairs slew, setup and hold itself against the global routes, hold to a
# smaller margin and with at most 5% more cells.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
export GRT_HOLD_MARGIN       = 10
# The legalization after a repair searches up to 3,000 sites and 1,000 rows (162 by 270 um), wider than the widest macro.
export REPAIR_MAX_DISPLACEMENT = 3000 1000
# Hold at FF is repaired after the slow corner's repair, in a session of its own with delay cells at the endpoint pins
# (flow/eco_hold.tcl), from the SS setup slack that the slow corner's report lists (the Makefile's route target); the
# ECO repeats it after its own SS changes. In the tree stage's paths of run flow-6 a BUFx2_ASAP7_75t_R hold cell took 12.0
# to 16.3 ps at FF and 26.2 to 41.1 ps early at SS (record hold-1), so each cell is counted at 32 ps of SS setup, an
# endpoint takes at most six, and one needs 40 ps of setup slack at SS. Hold at FF read 5.0 ps in release 1.0's ECO
# estimate and -3.4 ps extracted (-2.4 ps in signoff), so hold is repaired to 10 ps.
export ECO_HOLD_CELL          = BUFx2_ASAP7_75t_R
export ECO_HOLD_MARGIN        = 10
export ECO_FAST_HOLD_STAGES   = 6
export ECO_HOLD_STAGE_SS      = 32
export ECO_HOLD_SETUP_RESERVE = 40

# DETAILED ROUTE
# The first pass of run flow-3 took 57 minutes on eight threads and left 32,700 violations. The stage stops after 30
# passes, so that one that does not converge ends in bounded time; the router pass of the ECO stage takes up what is left.
export DETAILED_ROUTE_END_ITERATION = 30

# ECO
# The ECO stage repairs what the routed database still misses and routes the touched nets again. ECO_CLOCK_SLEW is the
# SDCs' clock-path limit. A clock delay stage is about 15 ps at SS and 0.6 of that at FF. Setup is repaired to 30 ps,
# because the repaired paths of trial eco-1 read up to 35 ps worse once routed and extracted than the repair had
# estimated them. Data slew reached 329.8 ps against the 320 ps limit in release 1.0, so slew is repaired to 4% (13 ps)
# under the limit. The hold delay cells are set in the global route section. The slow corner's session lists setup
# slack under 300 ps for the hold session at FF.
export ECO_CLOCK_SLEW         = 80
export ECO_CLOCK_REPEATER     = BUFx12f_ASAP7_75t_SL
export ECO_CLOCK_REPEATER_LARGE = BUFx24_ASAP7_75t_SL
export ECO_CLOCK_REPEAT_SPAN  = 80
export ECO_SKEW_CELL          = BUFx4f_ASAP7_75t_SL
export ECO_SKEW_STAGE         = 15
export ECO_SKEW_MARGIN        = 10
export ECO_SETUP_MARGIN       = 30
export ECO_SLEW_MARGIN        = 4
export ECO_HOLD_STAGES        = 4
export ECO_SETUP_BOUND        = 300
export ECO_ROUTE_ITERATIONS   = 64
# A router stop on a pin without access (DRT-1231) frees that pin's cell and routes again, this many times, before the
# whole block is routed again (flow/eco_route.tcl).
export ECO_ROUTE_RETRIES      = 3

# FINISH
# The stock metrics report takes about ten minutes a stage at this size, and
# scripts/timing_report.tcl gives the figures, so no stage runs it.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# VIEWS
# The typical corner serves only the hand-off views and their check.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
