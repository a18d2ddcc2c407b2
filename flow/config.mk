# ============================================================================
# config.mk : OpenROAD-flow-scripts design settings for klamath_mtt
# ============================================================================

KMTT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
KMTT_FLOW := $(KMTT_ROOT)/flow
export KMTT_ROOT KMTT_FLOW

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = klamath_mtt
export DESIGN_NICKNAME = klamath_mtt
export PLATFORM        = asap7

KMTT_RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(KMTT_ROOT)/design.json'))['files']))")
export VERILOG_FILES      = $(addprefix $(KMTT_ROOT)/,$(KMTT_RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(KMTT_FLOW)/klamath_mtt_flow.sdc

# Macros: the release's 256x64 data and 256x128 tag views only
KMTT_MACROS = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(KMTT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(KMTT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT gives flops and logic. SLVT gives the clock buffers and clock gates
# (cts_balance.tcl) and the cells that timing repair picks.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_SCRIPT           = $(KMTT_FLOW)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
# No FSM recoding: the state registers keep the RTL's encoding, so that
# every register of the netlist has an RTL partner in the equivalence check.
export SYNTH_ARGS             = -noabc -nofsm

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core: cell area of the scan netlist plus the macros at 52%, 1.6 wide to 1 high.
export KMTT_UTILIZATION  = 52
export KMTT_ASPECT       = 1.6
export KMTT_CORE_MARGIN  = 2.16

# Outline fixed at RTL freeze: the rule above gave 207.144 x 129.600 um on
# the frozen netlist (5,516.0 um2 of cells, 51.9%). The rule is kept for a
# netlist that changes after an ECO.
export KMTT_CORE_SIZE    = 207.144 129.600

# Bank clusters: south strip under the banks, channel C1 (tag compare and
# ways 0 and 1), channel C2 (ways 2 and 3), keep-out around each macro, and
# the west and east strips for the port stages.
export KMTT_SOUTH_STRIP  = 5.4
export KMTT_C1_WIDTH     = 17.0
export KMTT_C2_WIDTH     = 10.0
export KMTT_MACRO_HALO   = 1.0
export KMTT_EDGE_STRIP   = 10.0

export PRE_FLOORPLAN_TCL   = $(KMTT_FLOW)/floorplan_setup.tcl
export FOOTPRINT_TCL       = $(KMTT_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(KMTT_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = $(KMTT_MACRO_HALO) $(KMTT_MACRO_HALO)
export MACRO_ROWS_HALO_X   = $(KMTT_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(KMTT_MACRO_HALO)
export PDN_TCL             = $(KMTT_FLOW)/pdn.tcl

# The stock floorplan step repairs setup without wires, which took over ten
# minutes on the miss queue. The floorplan hook removes the synthesis
# buffers instead, this setting skips the stock repair, and timing-driven
# global placement sizes the cells with wire loads.
export REMOVE_ABC_BUFFERS  = 1
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = $(KMTT_FLOW)/scan_stitch.tcl

# The wire-length improver after legalization packs cells into the banks'
# channels, where it left 4 to 6 bins of 5 um over 60% (runs 12, 17, 19);
# without it the densest bin is 58.9% for 1.4% more wire (run 19).
export ENABLE_DPO             = 0
export POST_DETAIL_PLACE_TCL  = $(KMTT_FLOW)/place_finish.tcl
export HOLD_SLACK_MARGIN      = 10

# Routed wires raised slews by up to 5% over the placed estimate in run 08,
# so repair aims 15% under each limit.
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The builder grows the free and the gated trees from BUFx24 buffers with
# -balance_levels. The hooks move each clock gate to its loads before the
# build, size every clock buffer by its load after it (SLVT BUFx12f,
# BUFx16f, BUFx24), swap the clock gates to SLVT ICGx1, place the macros
# 20 ps ahead of the registers, balance the gated branches and reorder
# the scan chains by clock leaf. Wires are estimated
# with the routed RC of run 08 (cts_wire_rc.tcl) and routed on M4 to M7.
# Timing is repaired in the hook once the constraints have been read again
# with the built tree.
export PRE_CTS_TCL            = $(KMTT_FLOW)/cts_setup.tcl
export POST_CTS_TCL           = $(KMTT_FLOW)/cts_finish.tcl
export KMTT_FLOW_SDC          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -balance_levels -repair_clock_nets \
                                -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER  = M4
export SETUP_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(KMTT_FLOW)/route_setup.tcl
export PRE_FINAL_REPORT_TCL = $(KMTT_FLOW)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Own scripts as prerequisites of the stages that source them
# ----------------------------------------------------------------------------
KMTT_RESULTS     = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
KMTT_CONSTRAINTS = $(wildcard $(KMTT_ROOT)/constraints/*.sdc) $(SDC_FILE)

$(KMTT_RESULTS)/1_2_yosys.v:          $(SYNTH_SCRIPT) $(KMTT_CONSTRAINTS)
$(KMTT_RESULTS)/2_1_floorplan.odb:    $(PRE_FLOORPLAN_TCL)
$(KMTT_RESULTS)/3_3_place_gp.odb:     $(POST_GLOBAL_PLACE_TCL) $(KMTT_FLOW)/scan_enable_tree.tcl $(KMTT_FLOW)/port_buffers.tcl
$(KMTT_RESULTS)/3_5_place_dp.odb:     $(POST_DETAIL_PLACE_TCL)
$(KMTT_RESULTS)/4_1_cts.odb:          $(PRE_CTS_TCL) $(POST_CTS_TCL) $(KMTT_FLOW)/cts_balance.tcl $(KMTT_FLOW)/scan_reorder.tcl $(KMTT_FLOW)/cts_wire_rc.tcl
