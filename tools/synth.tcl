# ==========================================================================
# synth.tcl : gatesyn synthesis of one Altmuhl-MF level
# ==========================================================================

# Settings come from tools.mk through the environment
set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set sdc_file  $::env(SYNTH_SDC)
set rtl_files $::env(SYNTH_FILES)
set boxes     [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set effort    [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]

set_thread_count $::env(SYNTH_THREADS)
file mkdir $out_dir

# ==========================================================================
# Libraries (slow corner)
# ==========================================================================

# The standard cells come first and set the units (ps, fF), so the SRAM
# view in ns follows them.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops without a scan twin, latches, and cells the layout platform bars.
# Scan flops are swapped in after the floorplan.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN*_ASAP7* DFFASRHQN*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*
  SDF*_ASAP7* *x1p*_ASAP7* *xp*_ASAP7*
}

# ==========================================================================
# Design
# ==========================================================================

set read_options [list -top $top]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files

# Registers stay one to one with the RTL for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart so that their cells can be counted; wrappers are flattened
set_keep_hierarchy -all -min_size 1000

# ==========================================================================
# Constraints and build
# ==========================================================================

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# ports must not gain or lose the depth of a clock tree here.
set_clock_latency 0 [all_clocks]

# Clock gates are instantiated by the wrapper and must stay even where the
# enable is constant, because test mode opens them.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort $effort -stages $out_dir/stages -removed $out_dir/removed.txt

# ==========================================================================
# Results
# ==========================================================================

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/$top.v

# Cells per unit, counted by the first level of the instance path
set counts [dict create]
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set slash [string first / $name]
  set unit [expr {$slash < 0 ? "(top level)" : [string range $name 0 $slash-1]}]
  dict incr counts $unit
}
set report [open $out_dir/cells.txt w]
puts $report [format "%-32s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-32s %8d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-32s %8d" total $total]
close $report
