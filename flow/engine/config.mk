# ==========================================================================
# config.mk : layout settings of the mf_engine partition
# ==========================================================================

export DESIGN_NAME          = mf_engine
export DESIGN_NICKNAME      = mf_engine
export PLATFORM             = asap7

ENGINE_FLOW_DIR            := $(dir $(lastword $(MAKEFILE_LIST)))
ENGINE_COMMON_DIR          := $(abspath $(ENGINE_FLOW_DIR)/../common)
ENGINE_HOOKS               := $(abspath $(ENGINE_FLOW_DIR))

# --------------------------------------------------------------------------
# Design inputs
# --------------------------------------------------------------------------

export SYNTH_NETLIST_FILES  = $(ENGINE_SYNTH_NETLIST)
export SDC_FILE             = $(ENGINE_SDC)
export ENGINE_SDC_FILE      = $(ENGINE_SDC)

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The first flavor gives the flops, fill and clock buffers; the taps are
# named below.
export ASAP7_USE_VT        ?= LVT RVT SLVT

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from the floorplan generator.
-include $(ENGINE_FLOORPLAN_DIR)/floorplan.mk

# Macros and pins are placed with the floorplan, so the pin placer and the
# macro placer find nothing left to do.
export FOOTPRINT_TCL        = $(ENGINE_FLOORPLAN_DIR)/mf_engine_floorplan.tcl
export ENGINE_REGIONS_TCL   = $(ENGINE_FLOORPLAN_DIR)/mf_engine_regions.tcl
export POST_FLOORPLAN_TCL   = $(ENGINE_HOOKS)/floorplan_hook.tcl
export TAPCELL_TCL          = $(ENGINE_HOOKS)/tapcell.tcl

# The taps are the regular-threshold cell, as at the top. With the flow's
# default, the first threshold's tap, the top's sign-off found no tap in
# 1,509 of each copy's n-wells (runs wells-1 and wells-2).
export TAP_CELL_NAME        = TAPCELL_ASAP7_75t_R
export PDN_TCL              = $(ENGINE_HOOKS)/pdn.tcl
export SCAN_SWAP_TCL        = $(ENGINE_COMMON_DIR)/scan_swap.tcl
export SCAN_STITCH_TCL      = $(ENGINE_COMMON_DIR)/scan_stitch.tcl

export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY        = 0.58
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ENGINE_HOOKS)/place_hook.tcl
export POST_RESIZE_TCL      = $(ENGINE_HOOKS)/resize_hook.tcl
export SCAN_CHAINS          = 8

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

export PRE_CTS_TCL          = $(ENGINE_HOOKS)/cts_pre.tcl
export POST_CTS_TCL         = $(ENGINE_HOOKS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The engine keeps 5 ps of hold for flat timing, where hold inside a block
# reads a few ps worse, and extraction takes a few more.
export HOLD_SLACK_MARGIN    = 10

# One buffer family keeps the branches alike. The super-low threshold one
# brings the insertion delay under the 300 ps budget at the slow corner
# (BUFx12f: 259 to 292 ps, against 318 to 353 ps with the low threshold).
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_SL

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
