# ==========================================================================
# cts_pre.tcl : top-level steps before the clock tree
# ==========================================================================

# Clock wires are estimated on M5, where the trunk is routed, instead of
# the platform's average over all layers.
set_wire_rc -clock -layer M5

# ==========================================================================
# Fences off
# ==========================================================================

# The tree builder keeps its own cells out of fences, so fenced registers
# would get leaf buffers from outside. The fences have placed their cells
# by now and are taken off.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
