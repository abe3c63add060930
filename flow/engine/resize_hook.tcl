# ==========================================================================
# resize_hook.tcl : engine steps after placement repair
# ==========================================================================

# Setup repair at placement, so that the placed figures are those of a
# repaired design and the tree starts from short paths
estimate_parasitics -placement
repair_timing_helper -setup
