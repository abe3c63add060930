# ==========================================================================
# scan.tcl : top-level scan chains by clock domain
# ==========================================================================

# Chains 0 to 31 run inside the engines and reach their ports through the
# netlist. The top's own flops form four core chains and one APB chain.
set block [ord::get_db_block]

set apb_flops {}
foreach cell [all_registers -clock apb_clk -cells] {
  lappend apb_flops [$block findInst [get_full_name $cell]]
}
set core_flops {}
foreach cell [all_registers -clock core_clk -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {![[$inst getMaster] isBlock]} {
    lappend core_flops $inst
  }
}

# Every scan flop belongs to exactly one of the two domains
set scan_count 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {[llength $apb_flops] + [llength $core_flops] != $scan_count} {
  error "scan: [llength $core_flops] core and [llength $apb_flops] APB flops, but $scan_count scan flops"
}

# No chain ends on the first stage of a synchronizer or reset synchronizer
set ::env(SCAN_AVOID_END) {(sync|reset).*stage\\?\[0\\?\]}

set ::scan_flops $core_flops
set ::scan_first_chain 32
set ::env(SCAN_CHAINS) 4
source $::env(SCAN_STITCH_TCL)

set ::scan_flops $apb_flops
set ::scan_first_chain 36
set ::env(SCAN_CHAINS) 1
source $::env(SCAN_STITCH_TCL)

unset ::scan_flops ::scan_first_chain
