# ==========================================================================
# report.tcl : DEF, netlist, timing and clock arrivals of a top stage
# ==========================================================================

set platform $::env(TOP_PLATFORM)
set stage    $::env(TOP_STAGE)
set corner   slow
if {[info exists ::env(TOP_CORNER)]} {
  set corner $::env(TOP_CORNER)
}
set process [dict get {slow SS fast FF} $corner]

# ==========================================================================
# Design
# ==========================================================================

foreach vt {R L} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(TOP_VIEWS)/mf_engine_$corner.lib
read_db $::env(TOP_DB)
if {$stage in {cts route eco}} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC_FILE)
source $platform/setRC.tcl

if {$corner eq "slow"} {
  write_def altmuhl_mf.def
  write_verilog altmuhl_mf.v
}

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
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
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
# Parasitics
# ==========================================================================

if {$stage eq "floorplan"} {
  exit
}
if {$stage in {route eco}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef altmuhl_mf_$corner.spef
  read_spef altmuhl_mf_$corner.spef
} else {
  if {$stage eq "cts"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
if {$stage in {cts route eco}} {
  set_propagated_clock [all_clocks]
}

# ==========================================================================
# Timing by kind of path
# ==========================================================================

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
set engines [get_cells u_engine*]
set kinds [list \
  registers   [list -from $register_clocks -to [all_registers -data_pins]] \
  to_engine   [list -to $engines] \
  from_engine [list -from $engines] \
  inputs      [list -from $inputs] \
  outputs     [list -to $outputs] \
  reset       [list -from $reset_sources] \
  test_in     [list -from $test_inputs] \
  test_out    [list -to $test_outputs]]

# Setup is judged at the slow corner and hold at the fast one
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]
foreach {kind selection} $kinds {
  set slacks [lmap path [find_timing_paths -path_delay $delay {*}$selection] {get_property $path slack}]
  if {[llength $slacks]} {
    puts [format "worst %-5s slack %-11s %8.1f ps" $check $kind [tcl::mathfunc::min {*}$slacks]]
  } else {
    puts [format "worst %-5s slack %-11s     none" $check $kind]
  }
}

# ==========================================================================
# Clock arrivals
# ==========================================================================

# The engine's view holds its own tree as clock tree path arcs. Its first
# column, at the sharpest clock edge, is printed beside the arrival at
# each engine pin.
proc engine_insertion {view} {
  set text [read [set file [open $view]]][close $file]
  set start [string first {pin("clk")} $text]
  set range {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text $start]
    regexp -start $at {cell_rise\([^)]*\) *\{\s*values\("([0-9.]+)} $text -> value
    lappend range $value
  }
  return $range
}

proc late_clock {pin} {
  get_property $pin arrival_max_rise
}

proc mean {values} {
  expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {$stage in {cts route eco}} {
  lassign [engine_insertion $::env(TOP_VIEWS)/mf_engine_$corner.lib] early late
  set block [ord::get_db_block]
  foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    set pin_arrival [late_clock [get_pins $name/clk]]

    # Spine registers that drive the engine's inputs
    set drivers {}
    foreach path [find_timing_paths -path_delay max -to [get_pins $name/in_*] \
        -group_path_count 1000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
      dict set drivers [get_full_name $clock_pin] [late_clock $clock_pin]
    }
    set spine [mean [dict values $drivers]]
    puts [format "clock %-9s pin %6.1f ps, view %6.1f to %6.1f ps, spine registers %6.1f ps (%d), offset %6.1f ps" \
      $name $pin_arrival $early $late $spine [dict size $drivers] [expr {$spine - $pin_arrival - $late}]]
  }

  foreach clock {core_clk apb_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match u_engine* [get_full_name $pin]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock %-9s registers %d, arrival %6.1f to %6.1f ps, mean %6.1f ps" \
      $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
  }

  # A clock net that reaches registers or engines straight from a port
  # or a clock gate has no tree of its own
  set bare {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set net [[$inst findITerm clk] getNet]
    } elseif {[regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      continue
    }
    set buffered [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {!$buffered} {
      dict incr bare [$net getName]
    }
  }
  dict for {net count} $bare {
    puts "clock net $net reaches $count sinks without a tree buffer"
  }
  puts "clock nets without a tree buffer: [dict size $bare]"
}

# ==========================================================================
# Paths
# ==========================================================================

foreach {kind selection} $kinds {
  puts "\nreport: worst $kind paths, $corner corner"
  report_checks -path_delay $delay {*}$selection -format end -group_path_count 5
  report_checks -path_delay $delay {*}$selection -fields {fanout cap slew} -digits 1
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if {$stage in {cts route eco}} {
  report_clock_skew -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
