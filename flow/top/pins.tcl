# ==========================================================================
# pins.tcl : top-level pins on the south and west edges
# ==========================================================================

source $::env(TOP_FLOORPLAN)/altmuhl_mf_floorplan.tcl

# Every port needs a slot from the floorplan generator. place_pin fixes
# each pin, so the pin placer that the placement stage runs leaves it alone.
set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $::top_pins $name]} {
    error "pins: port $name has no slot in the floorplan"
  }
  lassign [dict get $::top_pins $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $width $height]
  incr placed
}

if {$placed != [dict size $::top_pins]} {
  error "pins: $placed ports placed, but the floorplan has [dict size $::top_pins] slots"
}
puts "pins: $placed ports placed"
