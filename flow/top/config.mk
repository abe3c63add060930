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

export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan.tcl

# ==========================================================================
# Routing layers
# ==========================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
