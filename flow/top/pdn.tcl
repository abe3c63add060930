# ==========================================================================
# pdn.tcl : power grid of the top level
# ==========================================================================

source $::env(TOP_FLOORPLAN)/altmuhl_mf_floorplan.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# Rails on M1 and M2, joined up to the M8 and M9 mesh by M5 to M7 straps.
# The engines cut the M5 and M6 straps, and M7 to M9 run over them.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $::top_straps $layer] width pitch offset spacing
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch \
    -offset $offset -spacing $spacing -starts_with POWER -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules, so their cuts
# are spaced out
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Engine grid
# ==========================================================================

# The engines' supply pins are their M6 straps, joined by the M7 straps above.
# The halo (left, bottom, right, top) is that of the rows, MACRO_ROWS_HALO_X
# and MACRO_ROWS_HALO_Y, so that every row keeps its rails.
define_pdn_grid -name engines -macro -cells {mf_engine} -voltage_domains CORE \
  -halo {2 1.08 2 1.08}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
