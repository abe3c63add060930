# ==========================================================================
# eco.tcl : post-route repair of a routed level at the slow and fast corner
# ==========================================================================
#
# Reads the routed database, extracts it, and repairs slew, capacitance,
# setup and hold with both corners loaded. The constraints are read as the
# flow reads them, with scan_en and test_mode free and the functional
# periods: that holds every path of both sign-off modes, shift paths at the
# core period. Only new and resized cells move, only their nets are routed
# again, and the stage writes the database, DEF, netlist and SPEF, and a log
# of what it changed. No change is a valid outcome.

set level    $::env(ECO_LEVEL)
set platform $::env(ECO_PLATFORM)
set out      $::env(ECO_OUT)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set dont_use $::env(ECO_DONT_USE)
set layers   $::env(ECO_LAYERS)
set threads  $::env(ECO_THREADS)
set vts      $::env(ECO_VTS)

proc eco_log {text} {
  puts "eco: $text"
  puts $::eco_report "eco: $text"
  flush $::eco_report
}
set ::eco_report [open $out/eco.rpt w]

# ==========================================================================
# Libraries, corners and design
# ==========================================================================

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  # The first release of a cell group by name, as the flow takes it
  foreach vt $vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro [split $::env(ECO_MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $macro
  }
}

read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $threads

# ==========================================================================
# Parasitics and figures
# ==========================================================================

# The extraction rules hold one set of values, so the same SPEF serves
# both corners
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/$name.spef
  }
}

proc eco_slack {corner kind} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format %.1f $worst]
}

proc eco_figures {tag} {
  set figures [list \
    setup_slow [eco_slack slow max] setup_fast [eco_slack fast max] \
    hold_slow  [eco_slack slow min] hold_fast  [eco_slack fast min] \
    tns  [format %.1f [sta::total_negative_slack -max]] \
    slew [sta::max_slew_violation_count] \
    cap  [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  eco_log [format "%-7s setup slow %s fast %s ps, hold slow %s fast %s ps, tns %s ps, slew %d, cap %d, fanout %d" \
    $tag {*}[dict values $figures]]
  return $figures
}

# Every instance with its master, to tell what the repair changed
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# The port budgets take the registers' mean clock arrival when the
# constraints are read, so the parasitics come first, as in sign-off
eco_extract $level.routed
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
eco_log "level $level, hold margin $hold_margin ps, setup margin $setup_margin ps, corners slow and fast"
set before_figures [eco_figures before]
foreach key {setup_slow setup_fast hold_slow hold_fast} {
  if {[dict get $before_figures $key] eq "none"} {
    eco_log "FAIL: no $key figure before the repair"
    exit 1
  }
}

# ==========================================================================
# Repair
# ==========================================================================

# Fill comes out first, so that new cells find room in the rows, and goes
# back after routing, of the masters it had
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict incr fill_masters [[$inst getMaster] getName]
  }
}
remove_fillers
set before [eco_snapshot]

# Each repair runs only where its figure misses: the hold repair also pads
# endpoints that meet hold narrowly, which a layout that meets its margin
# doesn't need
global_route -start_incremental
set drv [expr {[dict get $before_figures slew] + [dict get $before_figures cap] \
  + [dict get $before_figures fanout]}]
if {$drv > 0} {
  eco_log "repair: $drv slew, capacitance and fanout violations"
  repair_design
}
if {[eco_slack slow max] < $setup_margin || [eco_slack fast max] < $setup_margin} {
  eco_log "repair: setup below its margin of $setup_margin ps"
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
}
if {[eco_slack slow min] < $hold_margin || [eco_slack fast min] < $hold_margin} {
  eco_log "repair: hold below its margin of $hold_margin ps"
  repair_timing -hold -hold_margin $hold_margin
}
set after [eco_snapshot]

set added {}
set resized {}
set removed {}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[dict get $before $name] ne $master} {
    lappend resized $name
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
eco_log "changed: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"
set masters {}
foreach name $added {
  dict incr masters [dict get $after $name]
}
dict for {master count} $masters {
  eco_log "  added $count x $master"
}
foreach name $resized {
  eco_log "  resized $name: [dict get $before $name] -> [dict get $after $name]"
}
foreach name $removed {
  eco_log "  removed $name ([dict get $before $name])"
}

# ==========================================================================
# Placement and routing of the changed cells
# ==========================================================================

if {[llength $added] + [llength $resized] + [llength $removed] == 0} {
  global_route -end_incremental
  filler_placement [dict keys $fill_masters]
  eco_log "nothing to place or route"
} else {
  # Unchanged cells are locked, so that only new and resized ones move
  set changed [concat $added $resized]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The wires of every signal net on a changed cell are routed again
  set nets {}
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The repair may have taken the wires off more nets than these
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  eco_log "nets on changed cells: [dict size $nets], nets without wires to route: $unrouted"
  global_route -end_incremental
  lassign [split $layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/eco_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  eco_log "router violations after the ECO: $violations"

  filler_placement [dict keys $fill_masters]
  global_connect
  check_placement -verbose
  if {$violations > 0} {
    eco_log "FAIL: the router left $violations violations"
    exit 1
  }
}

# ==========================================================================
# Results
# ==========================================================================

write_db  $out/$level.odb
write_def $out/$level.def
write_verilog $out/$level.v
eco_extract ${level}
file copy -force $out/$level.spef $out/${level}_slow.spef
file rename -force $out/$level.spef $out/${level}_fast.spef
file delete $out/$level.routed.spef
set after_figures [eco_figures after]
foreach key {setup_slow setup_fast hold_slow hold_fast} {
  if {[dict get $after_figures $key] eq "none"} {
    eco_log "FAIL: no $key figure after the repair"
    exit 1
  }
}
close $::eco_report
