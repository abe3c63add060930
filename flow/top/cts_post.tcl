# ==========================================================================
# cts_post.tcl : top-level steps after the clock tree
# ==========================================================================

set block [ord::get_db_block]

# ==========================================================================
# Gated branches without a tree
# ==========================================================================

# The tree builder leaves a clock gate that drives only a few registers
# without a buffer behind it, and sign-off counts that branch as a clock
# without a tree. Each such branch gets one buffer, as the other gated
# branches have.
set bare_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_nets [$net getName]
      break
    }
  }
}
foreach name $bare_nets {
  insert_buffer -net $name -buffer_cell BUFx3_ASAP7_75t_L \
    -buffer_name clkbuf_gate -net_name clknet_gate
}
puts "clock tree: [llength $bare_nets] gated branches buffered"

# ==========================================================================
# Timing repair
# ==========================================================================

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
