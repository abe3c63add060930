# ==========================================================================
# config.mk : layout settings of the altmuhl_mf top level
# ==========================================================================

TOP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS := $(TOP_ROOT)/flow/top

# ==========================================================================
# Design and platform
# ==========================================================================

export DESIGN_NAME     = altmuhl_mf
export DESIGN_NICKNAME = altmuhl_mf
export PLATFORM        = asap7
export ASAP7_USE_VT    = RVT LVT

export SDC_FILE            = $(TOP_ROOT)/constraints/altmuhl_mf.sdc
export VERILOG_FILES       = $(TOP_SYNTH_V)
export SYNTH_NETLIST_FILES = $(TOP_SYNTH_V)

# ==========================================================================
# Engine views and corners
# ==========================================================================

# Every engine instance is the hardened mf_engine
export ADDITIONAL_LEFS = $(TOP_VIEWS)/mf_engine.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/mf_engine_slow.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/mf_engine_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/mf_engine_fast.lib

# ==========================================================================
# Floorplan
# ==========================================================================

# Die, core and every position below come from the floorplan generator
-include $(TOP_FLOORPLAN)/floorplan.mk
export TOP_FLOORPLAN

export FOOTPRINT_TCL       = $(TOP_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_HOOKS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/macros.tcl
export PDN_TCL             = $(TOP_HOOKS)/pdn.tcl

export SCAN_SWAP_TCL       = $(TOP_ROOT)/flow/common/scan_swap.tcl
export SCAN_STITCH_TCL     = $(TOP_ROOT)/flow/common/scan_stitch.tcl

# Rows stop 1.08 um (four rows) above and below each engine, so that the
# channel between the engine rows keeps rows for repeaters. Without them
# (a halo of 6 um) the nets from the west-edge APB and scan pins crossed
# about 300 um to the spine with no buffer and broke the slew limit (run
# so-top-1). The channel and the side strips are soft keep-outs, so that
# placement puts no logic there and only repair and legalization use them.
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1.08

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan.tcl
export PRE_RESIZE_TCL        = $(TOP_HOOKS)/ports.tcl
export POST_RESIZE_TCL       = $(TOP_HOOKS)/resize_post.tcl

# Timing repair rebuilds no logic and copies no gates at the top (tree and
# routing stages; resize_post.tcl for placement). Rebuilt cones of the APB
# inputs were pulled into the channel beside the port buffers, where only
# repeaters may stand.
export SKIP_PIN_SWAP         = 1
export SKIP_GATE_CLONING     = 1

# The stitch runs before the ports get their buffers, so it is given the
# platform's port buffer for the scan outputs
export SCAN_PORT_BUFFER      = $(firstword $(MIN_BUF_CELL_AND_PORTS))

# ==========================================================================
# Clock tree
# ==========================================================================

export PRE_CTS_TCL            = $(TOP_HOOKS)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_HOOKS)/cts_post.tcl
export TOP_CTS_SDC            = $(TOP_ROOT)/constraints/altmuhl_mf.sdc

# Timing is repaired after the tree by the hook, once the port budgets
# follow the tree's mean arrival. Hold is repaired to 15 ps, because the
# extracted layout read input hold up to 11 ps below the routing estimate.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15

# ==========================================================================
# Routing layers
# ==========================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ==========================================================================
# Final report and GDS
# ==========================================================================

export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/final.tcl
export ADDITIONAL_GDS       = $(TOP_ENGINE_GDS)
