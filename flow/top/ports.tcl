# ==========================================================================
# ports.tcl : port buffers at their pins, before placement repair
# ==========================================================================

# Global placement pulls each port buffer towards its loads, so that a
# buffer of a west-edge APB or scan pin stood about 300 um from its pin at
# the edge of the spine, and the wire from the pin (which repair does not
# buffer, since a port drives it) broke the slew limit (run so-top-1).
# Each buffer that stands alone on a port's net is moved to its pin, and the port's
# net is marked don't-touch, so that timing repair does not move the
# buffer's work onto that net again. Repair then buffers the long net on
# the far side of the port buffer, which a cell drives.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set inset [expr {round(0.5 * $dbu)}]

set moved   0
set skipped {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    # an unbuffered port (a clock, or a net that buffer_ports left)
    lappend skipped [$bterm getName]
    continue
  }
  # the port's buffer, or the repeater that timing-driven placement put in
  # its place
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    lappend skipped [$bterm getName]
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "ports: port [$bterm getName] has no pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - [$master getWidth]))}]
  set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr moved
}

puts "ports: $moved port buffers moved to their pins; [llength $skipped] ports without one: [lrange $skipped 0 9]"
if {$moved == 0} {
  error "ports: no port buffer was found"
}
