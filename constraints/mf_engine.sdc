# ==========================================================================
# mf_engine.sdc : timing constraints of the match-finder engine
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
# Clock
# ==========================================================================

if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period [dict get {1200 833.3 1300 769.2} $grade]
}

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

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

# The SRAM has only a typical view, so it takes 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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

# Timing views are written without the driver on the clock port, because
# the abstract would count that cell into every arc.
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_max_transition 320.0 [current_design]

# ==========================================================================
# Port budgets
# ==========================================================================

# Every port is registered inside the engine. At 1200 MHz the top takes
# 500 ps of each cycle outside, and the engine keeps 333 ps between its pin
# and its flop. The 1300 MHz grade takes its 64 ps from both sides.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set input_max  [dict get {1200 500.0 1300 461.5} $grade]
set input_min   20.0
set output_max [dict get {1200 500.0 1300 461.5} $grade]
set output_min   0.0

# Beats from the distributor
set beat_inputs [get_ports {in_valid in_ctx* in_data* in_bytes* in_last}]
set_input_delay {*}$core -max $input_max $beat_inputs
set_input_delay {*}$core -min $input_min $beat_inputs

set beat_outputs [get_ports {in_ready in_free*}]
set_output_delay {*}$core -max $output_max $beat_outputs
set_output_delay {*}$core -min $output_min $beat_outputs

# Records to the merger
set record_inputs [get_ports out_ready]
set_input_delay {*}$core -max $input_max $record_inputs
set_input_delay {*}$core -min $input_min $record_inputs

set record_outputs [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$core -max $output_max $record_outputs
set_output_delay {*}$core -min $output_min $record_outputs

# Configuration and status
set config_inputs [get_ports cfg_*]
set_input_delay {*}$core -max $input_max $config_inputs
set_input_delay {*}$core -min $input_min $config_inputs

set status_outputs [get_ports sts_*]
set_output_delay {*}$core -max $output_max $status_outputs
set_output_delay {*}$core -min $output_min $status_outputs

# Synchronized core reset from the top
set_input_delay {*}$core -max $input_max [get_ports rst_n]
set_input_delay {*}$core -min $input_min [get_ports rst_n]

# Scan and test
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $input_max $test_inputs
set_input_delay {*}$core -min $input_min $test_inputs

set test_outputs [get_ports scan_out*]
set_output_delay {*}$core -max $output_max $test_outputs
set_output_delay {*}$core -min $output_min $test_outputs

# The flow leaves the test ports free in the functional mode, where they
# would be timed at the core period. Functional operation holds them at 0,
# and they toggle only in the shift mode, whose period is 10,000 ps, so the
# flow bounds every path from or to a test port by that period. Sign-off
# sets no such bound and times them in the shift mode's own clock.
if {!$signoff_run} {
  set_max_delay 10000.0 -from $test_inputs
  set_max_delay 10000.0 -to   $test_outputs
}

# In functional operation scan_en is held at 0, so the last flop of each
# chain only carries functional data, which scan_out does not deliver. The
# scan outputs are released in this mode and timed in the shift mode.
if {$signoff_run && $mode eq "func"} {
  set_false_path -to $test_outputs
}
