# ==========================================================================
# place_hook.tcl : engine steps after global placement
# ==========================================================================

source $::env(SCAN_STITCH_TCL)

# Fences off
# The fences have placed their cells by now. Repair and clock buffers join no
# group, so the legalizer would carry those that land in a fence out of it
# (up to 175 um), and the tree builder would keep its cells out of fences.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
