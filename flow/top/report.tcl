# ==========================================================================
# report.tcl : DEF, netlist and slow-corner timing of a top stage
# ==========================================================================

set platform $::env(TOP_PLATFORM)

# ==========================================================================
# Design
# ==========================================================================

foreach vt {R L} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(TOP_VIEWS)/mf_engine_slow.lib
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC_FILE)
source $platform/setRC.tcl

write_def altmuhl_mf.def
write_verilog altmuhl_mf.v

# ==========================================================================
# Floorplan figures
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]

set cell_area  0.0
set macro_area 0.0
set engines    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    dict set engines [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {$value / double($dbu)}}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "utilization: %.1f%% (cells %.0f um2, engines %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Channels between the rows, spine between the columns
lassign [dict get $engines u_engine0] x0 y0 x1 y1
lassign [dict get $engines u_engine2] x2 y2 x3 y3
lassign [dict get $engines u_engine1] x4 y4 x5 y5
lassign [dict get $engines u_engine3] x6 y6 x7 y7
puts [format "report: channel west %.3f um, east %.3f um, spine south %.3f um, north %.3f um" \
  [expr {$y2 - $y1}] [expr {$y6 - $y5}] [expr {$x4 - $x1}] [expr {$x6 - $x3}]]
dict for {name box} $engines {
  set inst [$block findInst $name]
  puts [format "report: %-10s %-3s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] {*}$box]
}

# ==========================================================================
# Timing at the slow corner
# ==========================================================================

if {$::env(TOP_STAGE) eq "floorplan"} {
  exit
}
estimate_parasitics -placement

# Paths are reported by kind: the reset synchronizers' outputs and the
# reset pins fan out to every register, and the scan and test ports switch
# only in test modes, so neither hides the functional paths
set reset_ports {rst_n apb_presetn}
set inputs {}
set test_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name eq "test_mode"} {
    lappend test_inputs $port
  } elseif {$name ni [concat clk apb_pclk $reset_ports]} {
    lappend inputs $port
  }
}
set outputs {}
set test_outputs {}
foreach port [all_outputs] {
  if {[string match scan_* [get_full_name $port]]} {
    lappend test_outputs $port
  } else {
    lappend outputs $port
  }
}
set reset_sources [get_ports $reset_ports]
set register_clocks {}
foreach cell [all_registers -cells] {
  set pins [get_pins -of_objects $cell -filter "is_clock"]
  if {[string match *_reset.stage* [get_full_name $cell]]} {
    lappend reset_sources {*}$pins
  } else {
    lappend register_clocks {*}$pins
  }
}
set kinds [list \
  registers [list -from $register_clocks -to [all_registers -data_pins]] \
  inputs    [list -from $inputs] \
  outputs   [list -to $outputs] \
  reset     [list -from $reset_sources] \
  test_in   [list -from $test_inputs] \
  test_out  [list -to $test_outputs]]

foreach {kind selection} $kinds {
  set slacks [lmap path [find_timing_paths -path_delay max {*}$selection] {get_property $path slack}]
  if {[llength $slacks]} {
    puts [format "worst setup slack %-9s %8.1f ps" $kind [tcl::mathfunc::min {*}$slacks]]
  } else {
    puts [format "worst setup slack %-9s     none" $kind]
  }
}
foreach {kind selection} $kinds {
  puts "\nreport: worst $kind paths"
  report_checks -path_delay max {*}$selection -format end -group_path_count 5
  report_checks -path_delay max {*}$selection -fields {fanout cap slew} -digits 1
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
