# ==========================================================================
# altmuhl_mf.sdc : timing constraints of the Altmuhl-MF top level
# ==========================================================================

# Sign-off names the mode. The flow reads the functional mode with scan_en
# and test_mode left free, so that shift paths get hold repair as well.
set mode func
set signoff_run 0
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set signoff_run 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set signoff_run 1
}

# The speed grade is 1200 (release 1.0) unless MF_GRADE names another
set grade 1200
if {[info exists ::MF_GRADE]} {
  set grade $::MF_GRADE
} elseif {[info exists ::env(MF_GRADE)]} {
  set grade $::env(MF_GRADE)
}

# ==========================================================================
# Clocks
# ==========================================================================

if {$mode eq "shift"} {
  set core_period 10000.0
  set apb_period  10000.0
} else {
  set core_period [dict get {1200 833.3 1300 769.2} $grade]
  set apb_period  5000.0
}

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_pclk]
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==========================================================================
# On-chip variation
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==========================================================================
# Test mode
# ==========================================================================

if {$signoff_run && $mode eq "shift"} {
  # Scan shift: clock gates open, SRAM enables off, reset synchronizers bypassed
  set_case_analysis 1 [get_ports test_mode]
  # Scan shift: every flop loads from its scan input
  set_case_analysis 1 [get_ports scan_en]
} elseif {$signoff_run} {
  # Functional operation: the test logic is idle
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation: every flop loads its functional data
  set_case_analysis 0 [get_ports scan_en]
}

# ==========================================================================
# Port environment
# ==========================================================================

set_load 4.0 [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_max_transition 320.0 [current_design]

# Port delays count from the register nearest the mean clock arrival of the
# top's own registers. A flat session also times the engines' registers,
# which at_mean_arrival would count, so it gives that register through its
# own top_port_reference.
source /opt/signoff/sdc.tcl
if {[info commands ::top_port_reference] ne ""} {
  set core [::top_port_reference core_clk]
  set apb  [::top_port_reference apb_clk]
} else {
  set core [at_mean_arrival core_clk]
  set apb  [at_mean_arrival apb_clk]
}

# ==========================================================================
# core_clk: ingress and egress streams (south edge)
# ==========================================================================

set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tdest* s_axis_tvalid m_axis_tready}]
set_input_delay {*}$core -max 330.0 $stream_inputs
set_input_delay {*}$core -min   0.0 $stream_inputs

set stream_outputs [get_ports {s_axis_tready s_axis_ctx_ready* m_axis_tdata* m_axis_tlast m_axis_tdest* m_axis_tvalid}]
set_output_delay {*}$core -max 375.0 $stream_outputs
set_output_delay {*}$core -min   0.0 $stream_outputs

# ==========================================================================
# apb_clk: register file (west edge)
# ==========================================================================

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb -max 2500.0 $apb_inputs
set_input_delay {*}$apb -min    0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 2500.0 $apb_outputs
set_output_delay {*}$apb -min    0.0 $apb_outputs

# ==========================================================================
# Scan and test (west edge)
# ==========================================================================

# Chains 0 to 35 shift on core_clk and chain 36 on apb_clk.
set test_budget [expr {0.3 * $core_period}]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set apb_scan_input  [get_ports {scan_in[36]}]
set apb_scan_output [get_ports {scan_out[36]}]

set_input_delay {*}$core -max $test_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0          $core_scan_inputs
set_input_delay {*}$apb  -max $test_budget $apb_scan_input
set_input_delay {*}$apb  -min 0.0          $apb_scan_input

set_output_delay {*}$core -max $test_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0          $core_scan_outputs
set_output_delay {*}$apb  -max $test_budget $apb_scan_output
set_output_delay {*}$apb  -min 0.0          $apb_scan_output

# Test controls reach both domains
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $test_budget $test_controls
set_input_delay {*}$core -min 0.0          $test_controls
set_input_delay {*}$apb  -max $test_budget -add_delay $test_controls
set_input_delay {*}$apb  -min 0.0          -add_delay $test_controls

# The flow leaves the test ports free in the functional mode, where they
# would be timed at the core period and, for the controls, also against
# apb_clk, whose crossing bound would then apply. Functional operation holds
# them at 0, and they toggle only in the shift mode, whose period is
# 10,000 ps. The flow therefore bounds every path from or to a test port by
# that period. A bound on the ports takes precedence over the crossing bound
# between the clocks. Sign-off sets no such bound and times them in the
# shift mode's own clocks.
if {!$signoff_run} {
  set shift_period 10000.0
  set test_inputs  [get_ports {test_mode scan_en scan_in*}]
  set test_outputs [get_ports scan_out*]
  set_max_delay $shift_period -from $test_inputs
  set_max_delay $shift_period -to   $test_outputs
}

# In functional operation scan_en is held at 0, so no flop takes its scan
# input and the scan outputs carry no data. Case analysis shows this for the
# top's own flops, but the engines' timing views have no such condition on
# their scan pins, so the scan data ports are released in this mode.
if {$signoff_run && $mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to   [get_ports scan_out*]
}

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# rst_n enters only the core reset synchronizer and its test bypass. Bound
# it to one core period so that the edge reaches the first stage within a
# cycle, and drop hold because the synchronizer may take it in either cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_presetn enters only the APB reset synchronizer, bounded and released
# from hold for the same reason.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# ==========================================================================
# core_clk and apb_clk crossings
# ==========================================================================

# Configuration words and the snapshot request cross to the core by a level
# handshake, with the words held stable until the acknowledge returns. The
# bound of one core period is well inside the two-flop synchronizer latency,
# so the words settle before the request is seen. Hold between the unrelated
# clocks carries no meaning and is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Acknowledges, core state and the snapshot words cross to APB in the same
# way and take the same bound, and again no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
