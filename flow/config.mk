# ============================================================================
# config.mk  OpenROAD-flow-scripts settings for saumur_vbr
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = saumur_vbr
export DESIGN_NICKNAME = saumur_vbr

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))

# Scratch variant with a stand-in top, for debugging the physical scripts
ifeq ($(FLOW_VARIANT),stub)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,vbr_clock_gate.sv vbr_sync.sv vbr_sram_64x256.sv vbr_sram_256x64.sv) \
                       $(PROJECT_DIR)/build/flow/stub/saumur_vbr_stub.sv
endif

export SDC_FILE    = $(PROJECT_DIR)/constraints/flow.sdc
export SAUMUR_SDC  = $(SDC_FILE)
export SAUMUR_FLOW = $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------
MACROS            = fakeram7_64x256 fakeram_256x64
MACRO_LIBS        = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

export ASAP7_USE_VT    = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
# Register arrays are mapped word by word, so that flip-flops keep the RTL's
# names (synth_canonicalize.tcl).
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_canonicalize.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export MACRO_PLACE_HALO    = 2.16 2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_post.tcl
# Spare groups of 13 cells on a 20 um grid over the rows (flow/spares.tcl)
export SPARE_PITCH            = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
# Leaves of at most 12 sinks within 20 um, on BUFx8 to BUFx16f: the stock
# 20 to 30 sinks over 50 um on BUFx24 left 22 to 24 loads a leaf and 430 ps
# of insertion (run route4 probe), against about 400 ps with these.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
                  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
# Clock nets with a load over this slew (ps, estimated, slowest corner) are
# split after the tree: route6's two pins over 55 ps estimated (98 and 76
# ps) were its only clock pins over 55 ps routed at TT (71.2 and 72.2 ps).
export CTS_CLOCK_SLEW         = 50
# Run route1 lost 32 ps of setup from the repair after the tree to the
# extracted sign-off figures, so repair keeps 20 ps. Hold is repaired on
# top of the SDC's 8 ps hold uncertainty. At 25 ps every direct register
# hop (scan shift hops, pipeline copies) needed a delay cell: 12,973
# endpoints, the repair's 5% area limit reached (RSZ-0064), and 10,399 of
# 11,015 delay cells on scan SI pins (runs probe7, route7). At 10 ps, 2,466
# endpoints took 2,360 delay cells, 997 of them on SI pins, and +1.0% area
# (run probe8, the same placement). Route7 lost 1.9 ps of hold from global
# route to sign-off, and the repair at global route keeps the same margin.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 20
# Cloning a clock gate's driver made a second u_regs clock gate in route1.
export SKIP_GATE_CLONING      = 1
# Estimated wires fall short of routed ones: repair_design keeps a share
# of the slew and capacitance limits in hand. At 15%, route1 passed two
# scan-out nets at 334 ps against 320 ps, and route6 a BUFx10 with 94
# loads in u_ingest (net11372) that global route read under 272 ps and
# detailed route at 321 ps; 25% keeps that net's 18% rise in hand.
export SLEW_MARGIN            = 25
export CAP_MARGIN             = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Route8's hold at FF fell from global route to its extracted parasitics
# by 3 ps or more at one endpoint in ten of those within 15 ps: short
# nets read about twice their routed capacitance at global route, and the
# tree's branches came out up to 13 ps apart from their estimate. The
# repair at global route keeps 15 ps of hold for that spread.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export GRT_HOLD_MARGIN      = 15

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export NUM_CORES           = 10
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
export ECO_SETUP_MARGIN = 10
# Hold at FF must keep 6 ps at sign-off, for a chip's flat timing, which
# reads a block's hold 4 to 6 ps worse. The repair aims 3 ps above it for
# the routing that follows; a round that reads less than the floor after
# its flavour trims routes its repair.
export ECO_HOLD_MARGIN  = 9
export ECO_HOLD_FLOOR   = 6
# Run full1 kept 2 ps of setup on the hold cells' paths, and routing took
# 2.8 ps of it (setup -0.78 ps at u_shade/attr_valid_q); 5 ps is kept now.
export ECO_SETUP_FLOOR  = 5
# Clock nets with a load edge slower than this at the slow corner are split
# (the limit is 60 ps at the typical corner; run full1 read 64.8 ps at the
# slow corner where the typical one read 61.6).
export ECO_CLOCK_SLEW   = 55
# Port registers' clock arrivals at SS, ps from the mean of the clock's
# registers: sign-off's limit is 5% of the period, 45.45 ps; the ECO's
# trim keeps 3 ps of it in hand.
export ECO_PORT_SKEW    = 42
