# ==========================================================================
# liberty_arcs.tcl : timing view arcs against the routed database
# ==========================================================================

set platform $::env(ARCS_PLATFORM)
set level    $::env(ARCS_LEVEL)
set corner   $::env(ARCS_CORNER)
set view     $::env(ARCS_VIEW)
set process  [dict get {slow SS typical TT fast FF} $corner]

# Output load of the comparison, in fF
set load 4.0

# ==========================================================================
# Routed design at one corner
# ==========================================================================

source [file join [file dirname [info script]] .. flow engine libraries.tcl]
read_engine_views $platform $process
if {$level eq "altmuhl_mf"} {
  read_liberty $::env(ARCS_ENGINE_VIEWS)/mf_engine_$corner.lib
}
read_db $::env(ARCS_DB)
read_spef $::env(ARCS_SPEF)

# The constraints that the view was written from: no port drivers, so
# both sides see a clock and data slew of 0 at the ports. Uncertainty is
# the integrator's own and is taken off.
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_load $load [all_outputs]

# ==========================================================================
# Liberty tables
# ==========================================================================

# Text of the brace group that starts at the first match of a pattern
proc group_after {text pattern {start 0}} {
  if {![regexp -indices -start $start $pattern $text match]} {
    return ""
  }
  set open [string first "\{" $text [lindex $match 1]]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $index]
        }
      }
    }
  }
  error "liberty_arcs: unbalanced group after $pattern"
}

proc numbers {text} {
  split [string map {" " ""} $text] ,
}

set file [open $view]
set library [read $file]
close $file

set templates {}
foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*(\{[^\}]*\})} $library] {
  set axes {}
  foreach axis {1 2} {
    if {[regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable]} {
      regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $body -> index
      lappend axes $variable [numbers $index]
    }
  }
  dict set templates $name $axes
}

# Linear interpolation of a table at the values given by variable name
proc bracket {index value} {
  set last [expr {[llength $index] - 1}]
  for {set low 0} {$low < $last - 1 && $value > [lindex $index $low+1]} {incr low} {}
  if {$last == 0} {
    return [list 0 0 0.0]
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index $low+1]
  list $low [expr {$low + 1}] [expr {($value - $x0) / double($x1 - $x0)}]
}

proc lookup {axes rows at} {
  lassign $axes variable1 index1 variable2 index2
  lassign [bracket $index1 [dict get $at $variable1]] row0 row1 share1
  if {$variable2 eq ""} {
    set values [lindex $rows 0]
    return [expr {[lindex $values $row0] + $share1 * ([lindex $values $row1] - [lindex $values $row0])}]
  }
  lassign [bracket $index2 [dict get $at $variable2]] column0 column1 share2
  set result {}
  foreach row [list $row0 $row1] {
    set values [lindex $rows $row]
    lappend result [expr {[lindex $values $column0] + $share2 * ([lindex $values $column1] - [lindex $values $column0])}]
  }
  expr {[lindex $result 0] + $share1 * ([lindex $result 1] - [lindex $result 0])}
}

# Value of a port's arc: the worse of the rise and fall tables, early
# groups (with an sdf_cond) or late ones
proc view_arc {port type tables early at worse} {
  global library templates
  set pin [group_after $library "pin\\(\"[string map {"[" "\\[" "]" "\\]"} $port]\"\\)"]
  set found {}
  set start 0
  while {[set timing [group_after $pin {timing\(\)} $start]] ne ""} {
    set start [expr {[string first $timing $pin $start] + [string length $timing]}]
    if {![regexp "timing_type\\s*:\\s*$type\\s*;" $timing]} {
      continue
    }
    if {[regexp {sdf_cond} $timing] != $early} {
      continue
    }
    foreach table $tables {
      if {[regexp "$table\\((\\w+)\\)\\s*\\\{\\s*values\\((\[^;\]*)\\);" $timing -> template body]} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $body] {numbers [string trim $row \"]}]
        lappend found [lookup [dict get $templates $template] $rows $at]
      }
    }
  }
  if {![llength $found]} {
    error "liberty_arcs: no $type arc at $port in $::view"
  }
  tcl::mathfunc::$worse {*}$found
}

# ==========================================================================
# Arcs
# ==========================================================================

# Setup and hold of an input as the view defines them, relative to the
# clock edge at the clock port: period less slack less the arrival at the
# port, and for hold the arrival less the slack
proc database_check {port delay} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    error "liberty_arcs: no $delay path from $port"
  }
  set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
  set slack [get_property $path slack]
  if {$delay eq "max"} {
    set period [get_property [get_property $path endpoint_clock] period]
    return [expr {$period - $slack - $port_arrival}]
  }
  expr {$port_arrival - $slack}
}

proc database_output {port delay} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    error "liberty_arcs: no $delay path to $port"
  }
  get_property $path arrival
}

set edge_at [list input_net_transition 0.0 related_pin_transition 0.0 total_output_net_capacitance $load]
set check_at [list related_pin_transition 0.0 constrained_pin_transition 0.0]

set report [open $::env(ARCS_REPORT) w]
proc row {corner arc port view database} {
  puts $::report [format "%-7s %-13s %-18s %8.1f %8.1f %6.1f" $corner $arc $port $view $database \
    [expr {$view - $database}]]
}
foreach port $::env(ARCS_INPUTS) {
  row $corner setup $port [view_arc $port setup_rising {rise_constraint fall_constraint} 0 $check_at max] \
    [database_check $port max]
  row $corner hold $port [view_arc $port hold_rising {rise_constraint fall_constraint} 0 $check_at max] \
    [database_check $port min]
}
foreach port $::env(ARCS_OUTPUTS) {
  row $corner clk_to_q_max $port [view_arc $port rising_edge {cell_rise cell_fall} 0 $edge_at max] \
    [database_output $port max]
  row $corner clk_to_q_min $port [view_arc $port rising_edge {cell_rise cell_fall} 1 $edge_at min] \
    [database_output $port min]
}
close $report

foreach port $::env(ARCS_INPUTS) {
  report_checks -from [get_ports $port] -path_delay min_max -fields {slew cap} -digits 1 >> $::env(ARCS_PATHS)
}
foreach port $::env(ARCS_OUTPUTS) {
  report_checks -to [get_ports $port] -path_delay min_max -fields {slew cap} -digits 1 >> $::env(ARCS_PATHS)
}
