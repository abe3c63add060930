# ==========================================================================
# cts_pre.tcl : engine steps before the clock tree
# ==========================================================================

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average over all layers.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Memory clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder would put the memories on a tree of their own, clocked
# well before the registers. Each memory is taken off its clock net here,
# and after the tree it is hung on the nearest leaf buffer of that net that
# drives flip-flops. Leaves that drive clock gates come earlier, because the
# tree makes up for the gates' own delay.
set ::engine_ram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [[$iterm getInst] getName]
    }
  }
  if {![llength $flops]} {
    error "no register shares the clock net of [$inst getName]"
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lappend ::engine_ram_clocks [list [$inst getName] $pin_x $pin_y $flops]
  $clock_pin disconnect
}
puts "clock tree: [llength $::engine_ram_clocks] memories held off the tree"
