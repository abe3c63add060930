# ==========================================================================
# flat_timing.tcl : flat timing of top and engines, one mode and corner
# ==========================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set platform $::env(FLAT_PLATFORM)
set engines  $::env(FLAT_ENGINES)
set process  [dict get {slow SS fast FF} $corner]

# ==========================================================================
# Libraries
# ==========================================================================

# The first release of a cell group by name is taken, as the flow does
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ==========================================================================
# Netlists and constraints
# ==========================================================================

read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design altmuhl_mf} message]} {
  puts "flat: link failed: $message"
  exit 1
}
foreach name $engines {
  if {[get_cells -quiet $name] eq "" || [get_property [get_cells $name] is_hierarchical] != 1} {
    puts "flat: $name is not linked to the engine netlist"
    exit 1
  }
}
set copies [lmap cell [get_cells -hierarchical -filter "ref_name == mf_engine"] {get_full_name $cell}]
if {[lsort $copies] ne [lsort $engines]} {
  puts "flat: the netlist holds engine copies $copies, not $engines"
  exit 1
}

# ==========================================================================
# Parasitics
# ==========================================================================

read_spef $::env(FLAT_TOP_SPEF)
foreach name $engines {
  read_spef -path $name $::env(FLAT_ENGINE_SPEF)
}

# A driver counts as unannotated only when its net has a load. Unused
# outputs of adder cells (CON, SN) drive nets that the extraction leaves
# out, and they time nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set missing  {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {![string match " *" $line] || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set loads 0
  if {$pin ne ""} {
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "input"} {
        incr loads
      }
    }
  }
  if {$pin eq "" || $loads > 0} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "flat: unannotated drivers with loads [llength $missing], without loads $unloaded"
foreach name $missing {
  puts "flat: unannotated $name"
}

# ==========================================================================
# Port reference
# ==========================================================================

# The top's port delays count from the register nearest the mean clock
# arrival of the top's own registers, as in the top's sign-off, where the
# engines are macros. Here the engines' registers are timed as well, so the
# constraints take the register from this procedure instead of
# at_mean_arrival. Clock gates are left out, as there.
proc top_port_reference {clock} {
  global engines
  set rise [lindex [[get_clocks $clock] waveform] 0]
  set times {}
  set every {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {get_property $out is_clock}]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set time [expr {($early + $late) / 2 - $rise}]
    lappend every $time
    set name [get_full_name $pin]
    if {[lsearch -exact $engines [lindex [split $name /] 0]] < 0} {
      lappend times [list $name $time]
    }
  }
  if {![llength $times]} {
    error "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / [llength $times]}]
  set ranked [lmap entry $times {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name time
  set ::port_reference($clock) [list $name $time $mean [llength $times] \
    [expr {[tcl::mathop::+ {*}$every] / [llength $every]}] [llength $every]]
  return [list -clock $clock -reference_pin [get_pins $name]]
}

set ::SIGNOFF_MODE      $mode
set ::clock_tree_built  1
read_sdc $::env(FLAT_SDC)

foreach clock {core_clk apb_clk} {
  if {![info exists ::port_reference($clock)]} {
    puts "flat: the constraints took no port reference of $clock from the session"
    exit 1
  }
  lassign $::port_reference($clock) name time mean count every_mean every_count
  puts [format "flat: reference %s %s at %.1f ps, top mean %.1f ps of %d registers, mean of all %d %.1f ps" \
    $clock $name $time $mean $count $every_count $every_mean]
}

# The SRAM has a typical view only. The engine's own constraints derate it
# by 10%, and the top's constraints hold no SRAM, so it is set here again.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

# ==========================================================================
# Mode
# ==========================================================================

# The session stops when the constraints do not give the mode's clocks and
# test pin values, because its slacks would then belong to another mode.
set grade 1200
if {[info exists ::env(MF_GRADE)]} {
  set grade $::env(MF_GRADE)
}
set expected [dict get [list \
  func  [list core_clk [dict get {1200 833.3 1300 769.2} $grade] apb_clk 5000.0 test 0] \
  shift {core_clk 10000.0 apb_clk 10000.0 test 1} \
] $mode]
puts "flat: grade $grade"
set faults 0

foreach clock {core_clk apb_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    puts "flat: mode $mode has no clock $clock"
    incr faults
    continue
  }
  set period [get_property [get_clocks $clock] period]
  puts [format "flat: mode %s clock %s period %.1f ps" $mode $clock $period]
  if {abs($period - [dict get $expected $clock]) > 0.05} {
    puts "flat: mode $mode needs a $clock period of [dict get $expected $clock] ps"
    incr faults
  }
}

# The engines' test ports are read at the loads inside each copy, so a
# value lost on the top's buffers shows. Flops and clock gates name their
# scan enable SE.
set test [dict get $expected test]
set engine_pins {}
foreach name $engines {
  foreach port {test_mode scan_en} {
    set net [get_nets -quiet $name/$port]
    if {$net eq ""} {
      puts "flat: $name has no net $port"
      incr faults
      continue
    }
    lappend engine_pins {*}[get_pins -of_objects $net -filter "direction == input"]
  }
}
set scan_enables [get_pins -hierarchical */SE]
set checks [list "test_mode and scan_en of the engines" $engine_pins $test \
                 "scan enable of flops and clock gates" $scan_enables $test]
if {$mode eq "shift"} {
  lappend checks "SRAM enable" [get_pins -hierarchical */ce_in] 0
}
foreach {label pins value} $checks {
  set count 0
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] eq $value} {
      incr count
    }
  }
  puts "flat: mode $mode case $label at $value on $count of [llength $pins] pins"
  if {[llength $pins] == 0 || $count != [llength $pins]} {
    incr faults
  }
}

if {$faults > 0} {
  puts "flat: the constraints do not give mode $mode"
  exit 1
}

# ==========================================================================
# Overall slack
# ==========================================================================

set setup_worst [sta::worst_slack -max]
set hold_worst  [sta::worst_slack -min]
puts [format "flat: corner %s worst setup %.1f ps, worst hold %.1f ps, mode %s" \
  $corner $setup_worst $hold_worst $mode]
puts [format "flat: corner %s setup tns %.1f ps, hold tns %.1f ps, mode %s" $corner \
  [sta::total_negative_slack -max] [sta::total_negative_slack -min] $mode]

# ==========================================================================
# Path reports
# ==========================================================================

# Worst path of a list, or an empty string
proc worst_of {paths} {
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Slack of a path in ps, or none
proc slack_of {path} {
  if {$path eq ""} {
    return none
  }
  format %.1f [get_property $path slack]
}

# Summary line of a path, then its full report in a file of its own. The
# file repeats the corner and mode, so that it can be read alone.
proc report_worst {label check file path arguments} {
  global corner mode
  if {$path eq ""} {
    puts "flat: $label $check none"
  } else {
    puts [format "flat: %s %s %s ps from %s to %s" $label $check [slack_of $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set channel [open $file w]
  puts $channel "flat: corner $corner mode $mode, $label $check"
  close $channel
  sta::redirect_file_append_begin $file
  report_checks {*}$arguments -group_path_count 5 -fields {slew cap input_pins} -digits 1
  sta::redirect_file_end
  puts "flat: paths $file"
}

set reports $::env(FLAT_REPORTS)
file mkdir $reports

# ==========================================================================
# Engine boundary
# ==========================================================================

# A path crosses an engine boundary when it runs through one of the
# instance's pins. The clock pin is left out, because every register path
# inside the engine runs through it as clock. The last column takes every
# path that ends at a register of the copy, from either level.
set register_data [all_registers -data_pins]
set boundary {}
puts [format "flat: %-10s %-5s %12s %12s %12s" engine check into_ps out_of_ps inside_ps]
foreach name $engines {
  set inputs  [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set inside  {}
  foreach pin $register_data {
    if {[string match $name/* [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  foreach {check delay} {setup max hold min} {
    set into   [worst_of [find_timing_paths -path_delay $delay -through $inputs]]
    set out_of [worst_of [find_timing_paths -path_delay $delay -through $outputs]]
    set within [worst_of [find_timing_paths -path_delay $delay -to $inside]]
    puts [format "flat: %-10s %-5s %12s %12s %12s" $name $check \
      [slack_of $into] [slack_of $out_of] [slack_of $within]]
    lappend boundary $name into   $check $into   [list -path_delay $delay -through $inputs]
    lappend boundary $name out_of $check $out_of [list -path_delay $delay -through $outputs]
  }
}

foreach {name direction check path arguments} $boundary {
  report_worst "boundary $name $direction" $check $reports/${name}_${direction}_$check.rpt $path $arguments
}

# ==========================================================================
# Clocks
# ==========================================================================

# Worst paths captured by each clock, ports and crossings included
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  foreach {check delay} {setup max hold min} {
    set path [worst_of [find_timing_paths -path_delay $delay -to [get_clocks $clock]]]
    report_worst "clock $clock" $check $reports/clock_${clock}_$check.rpt $path \
      [list -path_delay $delay -to [get_clocks $clock]]
  }
}

# ==========================================================================
# Worst paths
# ==========================================================================

foreach {check delay} {setup max hold min} {
  set path [worst_of [find_timing_paths -path_delay $delay]]
  report_worst overall $check $reports/overall_$check.rpt $path [list -path_delay $delay]
}

puts "\nflat: worst paths overall, $mode mode, $corner corner"
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

puts "flat: session complete, mode $mode, corner $corner"
