# ==========================================================================
# tapcell.tcl : well taps of the engine rows
# ==========================================================================

# The kit allows 30 um from any cell to a tap along its wells. Taps go every
# 25 um, and row pieces beside the macros that get no tap are dropped.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y)

# Rows without a tap
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict set tapped [lindex [$inst getLocation] 1] 1
  }
}
set bare 0
foreach row [$block getRows] {
  if {![dict exists $tapped [lindex [$row getOrigin] 1]]} {
    incr bare
  }
}
puts "tapcell: [llength [$block getRows]] rows, $bare without a tap"
