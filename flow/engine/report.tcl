# ==========================================================================
# report.tcl : DEF and timing of an engine stage at one corner
# ==========================================================================

set platform $::env(ENGINE_PLATFORM)
set stage    $::env(ENGINE_STAGE)
set corner   slow
if {[info exists ::env(ENGINE_CORNER)]} {
  set corner $::env(ENGINE_CORNER)
}
set process [dict get {slow SS fast FF} $corner]

source [file join [file dirname [info script]] libraries.tcl]
read_engine_views $platform $process

read_db $::env(ENGINE_DB)
if {$corner eq "fast" && $stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(ENGINE_SDC_FILE)
source $platform/setRC.tcl

if {$corner eq "slow"} {
  write_def mf_engine.def
  write_verilog mf_engine.v
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

if {$stage in {route eco}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef mf_engine_$corner.spef
  read_spef mf_engine_$corner.spef
} else {
  if {$stage eq "cts"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# The innermost unit name counts, less the wrappers' own cells
proc unit_of {name} {
  set unit top
  foreach {match word} [regexp -all -inline {(u_[a-z]+)[0-9]*[./]} $name] {
    if {$word ni {u_macro u_gate u_data_gate u_icg}} {
      set unit $word
    }
  }
  return $unit
}

# Worst endpoints with the unit at each end, and a tally by unit pair
proc report_ends {report title} {
  puts $report "$title"
  puts $report "worst setup slack  [format %.1f [sta::worst_slack -max]] ps"
  puts $report "total setup slack  [format %.1f [sta::total_negative_slack -max]] ps"
  puts $report "worst hold slack   [format %.1f [sta::worst_slack -min]] ps"
  puts $report ""
  set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set tally {}
  puts $report [format "%-9s %-12s %-12s %-64s %s" slack_ps from_unit to_unit endpoint startpoint]
  foreach path $ends {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    dict incr tally "[unit_of $start] -> [unit_of $end]"
    puts $report [format "%-9.1f %-12s %-12s %-64s %s" $slack [unit_of $start] [unit_of $end] $end $start]
  }
  puts $report ""
  puts $report "failing endpoints by unit pair, of the worst 400"
  dict for {key value} $tally {
    puts $report [format "  %-32s %d" $key $value]
  }
  puts $report ""
}

# The fast corner gives hold, the slow one setup and the stage's figures
if {$corner eq "fast"} {
  set report [open timing_fast.rpt w]
  report_ends $report "stage $stage, fast corner, flow constraints (scan_en and test_mode free)"
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  report_ends $report "stage $stage, fast corner, functional mode (scan_en and test_mode at 0)"
  close $report
  report_checks -path_delay min -group_path_count 5 -digits 1 > worst_hold_fast.rpt
  exit
}

set report [open timing.rpt w]
report_ends $report "stage $stage, slow corner, flow constraints (scan_en and test_mode free)"

# Functional mode as sign-off reads it
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_ends $report "stage $stage, slow corner, functional mode (scan_en and test_mode at 0)"
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > worst_hold.rpt
if {$stage ne "place"} {
  report_clock_skew -digits 1 > clock.rpt
  report_clock_latency -include_internal_latency >> clock.rpt
  report_clock_min_period >> clock.rpt
}
report_design_area

# Threshold mix of the standard cells
set flavors {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
    incr cells
  }
}
set mix [open cells.rpt w]
dict for {flavor count} $flavors {
  puts $mix [format "%-4s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $mix
