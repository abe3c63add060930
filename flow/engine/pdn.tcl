# ==========================================================================
# pdn.tcl : power grid of the engine, M1 to M6
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails on M1 and M2, upright M5 straps, and M6 straps that are the block's
# supply pins, joined from above by the top's M7. M6 is the only level
# route across the macro rows, so its straps stand three times as far apart
# as those on M5. The M5 pitch of 3.6 um keeps the rail segments short
# enough for the engine's 1.0% share of the static drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 3.600 -offset 1.200
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 1.400

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------

# The memories' supply pins are M4 bars across their full width. The core
# grid's M5 and M6 straps run on over each macro, and this grid adds only
# the M4 to M5 vias.
set rams [lsort -unique [lmap inst [get_cells -filter "ref_name == fakeram_256x128" *] {get_property $inst ref_name}]]

define_pdn_grid -name rams -voltage_domains CORE -macro -cells $rams \
  -halo {2.0 2.0 2.0 2.0}

add_pdn_connect -grid rams -layers {M4 M5}
