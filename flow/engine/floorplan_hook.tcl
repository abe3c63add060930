# ==========================================================================
# floorplan_hook.tcl : engine steps after the floorplan
# ==========================================================================

source $::env(SCAN_SWAP_TCL)
source $::env(ENGINE_REGIONS_TCL)
