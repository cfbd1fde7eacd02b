# ==============================================================================
# config.mk                          ORFS settings for Rothesay-DMEM
# ==============================================================================

DMEM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DMEM_FLOW := $(DMEM_ROOT)/flow

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME     = dmem
export DESIGN_NICKNAME = dmem
export PLATFORM        = asap7

DMEM_VERILOG          ?= $(sort $(wildcard $(DMEM_ROOT)/rtl/*.v))
export VERILOG_FILES   = $(DMEM_VERILOG)
export SDC_FILE        = $(DMEM_ROOT)/constraints/dmem.sdc

# ORFS drops SDC_FILE after synthesis, so later hooks read it under this name.
export DMEM_SDC        = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ==============================================================================
# Corners
# ==============================================================================

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==============================================================================
# Synthesis
# ==============================================================================

# Without the platform's adder map and Yosys's own ABC pass the flow's ABC
# maps the whole design for delay. LVT comes first, so flops and clock
# buffers are LVT.
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# The SDC sets the period through a variable, which the flow cannot parse.
export ABC_CLOCK_PERIOD_IN_PS = 1156

# ==============================================================================
# Floorplan
# ==============================================================================

# DIE_AREA, CORE_AREA and DMEM_CHANNEL_WIDTH, written by flow/core_size.tcl
include $(DMEM_FLOW)/core_area.mk

# Outline sizing: hold buffers per SRAM input and per scan flop, and the
# share of cell area kept for repair
export DMEM_TARGET_UTILIZATION = 0.56
export DMEM_REPAIR_ALLOWANCE   = 0.10
export DMEM_SRAM_HOLD_BUFFERS  = 5
export DMEM_SCAN_HOLD_BUFFERS  = 0.3

export POST_FLOORPLAN_TCL  = $(DMEM_FLOW)/scan_swap.tcl

# ==============================================================================
# Macros, taps and power grid
# ==============================================================================

# The halo keeps 20 sites and 4 rows free around each SRAM for pin access.
export MACRO_PLACEMENT_TCL = $(DMEM_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(DMEM_FLOW)/tapcell.tcl
export PDN_TCL             = $(DMEM_FLOW)/pdn.tcl

# ==============================================================================
# Placement
# ==============================================================================

# Chains are stitched after global placement, so that their thousands of
# two-pin nets follow the placement instead of steering it.
export PRE_IO_PLACEMENT_TCL   = $(DMEM_FLOW)/io_pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(DMEM_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(DMEM_FLOW)/place_supply.tcl
export IO_PLACER_H            = M6
export IO_PLACER_V            = M5

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The target density sits a fifth of the way from the uniform density of the
# cells to full, so the logic spreads along the SRAM columns beside its pins
# instead of gathering in the middle of the core.
export PLACE_DENSITY_LB_ADDON = 0.20

# Slew and capacitance are repaired 20% under Liberty's limits at placement
# and global routing. Against the flow's repair to the limit itself,
# extraction added the rest: slew at SS reached 374 ps against 320 on the
# routed database of run gds-first, 17% over.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# The stock stage reports take two minutes each at this size; the place
# target writes its own.
export SKIP_REPORT_METRICS    = 1

# ==============================================================================
# Routing layers
# ==============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# ==============================================================================
# Clock tree and repair
# ==============================================================================

# Setup is repaired to 45 ps beyond zero slack, the margin that the 900 MHz
# revision takes as an ECO.
export SETUP_SLACK_MARGIN     = 45
export HOLD_SLACK_MARGIN      = 10

# SRAM clock pins come off the net before the tree and go onto register
# leaves after it. The SDC is then read again, so port budgets count from the
# mean register arrival, and repair runs there instead of in the stock step.
export PRE_CTS_TCL            = $(DMEM_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(DMEM_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# A tree of BUFx12 on M5 wires gives less insertion delay, and so less
# derated skew, than the BUFx24 that the builder picks by default.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Left to itself the builder clustered the core_clk registers 30 to a leaf
# within 50 um, and the worst register clock pin reached 64.0 ps at TT
# against the limit of 60 (run gds-first). Leaves of at most 20 registers
# within 40 um take a third off a leaf's load.
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 40

# Each SRAM clock pin (25 fF) gets a leaf buffer of its own. Hung on the
# nearest register leaf, it took that leaf's far pins to 75 ps at TT against
# a limit of 60 (run base-rebuild).
export DMEM_SRAM_CLOCK_LEAVES = 1

# ==============================================================================
# Routing and finish
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(DMEM_FLOW)/grt_pre.tcl

# Hold margin of the repair at global routing, in ps. With 10 ps there, the
# worst hold at FF read +10.0 ps on the global-route estimate and -3.4 ps at
# sign-off on the routed database made from it (run gds-first), a gap of
# 13.4 ps. The hold slacks after the tree step sit close together above its
# 10 ps margin: 765 endpoints under 12 ps, 2,598 under 14 and 14,169 under
# 20 (run base-fix), and a margin of 20 ps had repair adding a buffer an
# endpoint for over an hour. 14 ps covers the gap. The tree step keeps
# HOLD_SLACK_MARGIN, so the scan shift paths are not padded twice.
export DMEM_GRT_HOLD_MARGIN   = 14

# Layers on which leaf clock nets get twice the width (grt_pre.tcl), none.
# M1 to M6 allow rectangles only, and the wide wires of run clean-rebuild
# left 9,945 such markers on clock nets after the router's second pass,
# which took 52 minutes with 21,538 violations in all.
export DMEM_CLOCK_WIDE_LAYERS =

# Clock pins over 50 ps at the slow corner on the global routes, about 44 ps
# at TT, go onto leaf buffers of their own (grt_post.tcl).
export DMEM_CLOCK_LEAF_SLEW   = 50
export POST_GLOBAL_ROUTE_TCL  = $(DMEM_FLOW)/grt_post.tcl
export PRE_FINAL_REPORT_TCL   = $(DMEM_FLOW)/final_pre.tcl

