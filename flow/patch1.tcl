# ==========================================================================
# patch1.tcl : functional ECO 1 on the routed top level
# ==========================================================================

set platform $::env(PATCH_PLATFORM)
set out      $::env(PATCH_OUT)
set threads  $::env(PATCH_THREADS)
set layers   $::env(PATCH_LAYERS)
set hold_margin $::env(PATCH_HOLD_MARGIN)

proc patch_log {text} {
  puts "patch1: $text"
  puts $::patch_report "patch1: $text"
  flush $::patch_report
}
proc patch_fail {text} {
  patch_log "FAIL: $text"
  exit 1
}
set ::patch_report [open $out/patch1.rpt w]

# ==========================================================================
# Libraries, corners and design
# ==========================================================================

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro [split $::env(PATCH_MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $macro
  }
}

read_db $::env(PATCH_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_dont_use $::env(PATCH_DONT_USE)
set_thread_count $threads

# ==========================================================================
# Start state
# ==========================================================================

# The extraction rules hold one set of values, so one SPEF serves both
# corners
proc patch_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/$name.spef
  }
}

proc patch_slack {corner kind} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    patch_fail "no $kind figure at the $corner corner"
  }
  return [format %.1f $worst]
}

proc patch_figures {tag} {
  patch_log [format "%-7s setup slow %s fast %s ps, hold slow %s fast %s ps, slew %d, cap %d, fanout %d" $tag \
    [patch_slack slow max] [patch_slack fast max] [patch_slack slow min] [patch_slack fast min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

patch_extract altmuhl_mf.start
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
patch_figures before

# Every cell of the start with its master and place, and every net
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Fill comes out, so that new cells find room in the rows, and goes back
# after routing, of the masters that it had
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict incr fill_masters [[$inst getMaster] getName]
  }
}
remove_fillers
global_route -start_incremental

# ==========================================================================
# Cones of the changed and new registers
# ==========================================================================

source $::env(PATCH_CONES)

# Net of a reference of the edit list: a new net, an existing cell's pin
# (given a net if it has none), a new register's output, or an input port
# behind its port buffer
set nets {}
proc patch_net {reference} {
  global block nets
  if {[dict exists $nets $reference]} {
    return [dict get $nets $reference]
  }
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [odb::dbNet_create $block $name]
    }
    pin - new {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        patch_fail "no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        patch_fail "cell $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "patch1_out_[dict size $nets]"]
        $iterm connect $net
      }
    }
    inv {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        patch_fail "no driven pin $name/$pin in the database"
      }
      set index [dict size $nets]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] "patch1_inv_$index"]
      lappend ::added "patch1_inv_$index"
      set net [odb::dbNet_create $block "patch1_inv_net_$index"]
      [$inverter findITerm A] connect [[$inst findITerm $pin] getNet]
      [$inverter findITerm Y] connect $net
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        patch_fail "no port $name"
      }
      set net [$port getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    default {
      patch_fail "unknown reference $reference"
    }
  }
  dict set nets $reference $net
  return $net
}

# New registers are scan flops. The mux flop of the kit has only an
# inverted output, as the layout's other scan flops.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set added {}
# The database holds the brackets of a register's name escaped, as the
# released registers have them, so that DEF, netlist and SPEF agree on it
foreach entry $patch_new {
  lassign $entry name data sibling
  set flop [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  lappend added [$flop getName]
}

# Copied gates
foreach entry $patch_cells {
  lassign $entry name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    patch_fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $name
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
}

# Changed registers take their new data. The old driver net keeps its other
# loads, and what then drives nothing is swept below.
set rewired {}
set swept_nets {}
foreach entry $patch_changed {
  lassign $entry name data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    patch_fail "no register $name in the database"
  }
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [patch_net $data]
  lappend rewired $name
  if {$old ne "NULL"} {
    lappend swept_nets $old
  }
}

# New registers hang on the clock net of an existing register that shares
# their clock in the patched netlist, and join its scan chain just ahead of
# it: the new flop takes the sibling's scan input, and the sibling the new
# flop's output.
foreach entry $patch_new {
  lassign $entry name data sibling
  set flop    [$block findInst $name]
  set partner [$block findInst $sibling]
  if {$partner eq "NULL" || ![regexp {^SDFH} [[$partner getMaster] getName]]} {
    patch_fail "sibling $sibling of $name is not a scan flop of the database"
  }
  [$flop findITerm D]   connect [patch_net $data]
  [$flop findITerm CLK] connect [[$partner findITerm CLK] getNet]
  [$flop findITerm SE]  connect [[$partner findITerm SE] getNet]
  set scan_in [$partner findITerm SI]
  set chain_net [$scan_in getNet]
  [$flop findITerm SI] connect $chain_net
  $scan_in disconnect
  $scan_in connect [patch_net [list new $name QN]]
  patch_log "  scan $name ahead of $sibling"
}
global_connect

# ==========================================================================
# Dead gates
# ==========================================================================

# A gate whose outputs reach no pin and no port is removed, and so on
# backwards. Registers, clock cells, macros and physical cells stay.
proc patch_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|SDF|ICG|TAP|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set queue {}
foreach net $swept_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getInst]
    }
  }
}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$inst getName} name] || [lsearch -exact $removed $name] >= 0} {
    continue
  }
  if {![patch_dead $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [$iterm getInst]
      }
    }
  }
}
patch_log "cones: [llength $patch_cells] gates and [llength $patch_new] registers added,\
  [llength $rewired] registers given new data, [llength $removed] dead gates removed"

# ==========================================================================
# Placement of the new cells
# ==========================================================================

# Each new cell starts at the mean of the placed cells that it connects to,
# repeated so that chains of new cells settle between their ends
proc patch_centre {inst placed} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [dict get $placed [$neighbour getName]] x y
      incr xs $x
      incr ys $y
      incr count
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $added {
    set inst [$block findInst $name]
    set centre [patch_centre $inst $placed]
    if {$centre ne ""} {
      dict set placed $name $centre
    }
  }
}
foreach name $added {
  set inst [$block findInst $name]
  if {![dict exists $placed $name]} {
    patch_fail "new cell $name connects to nothing placed"
  }
  lassign [dict get $placed $name] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Start cells are locked, so that only new cells move
proc patch_legalize {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
patch_legalize

# ==========================================================================
# Repair and routing
# ==========================================================================

# Start cells and the start nets that kept their pins are not touched, so
# the repair can only buffer the nets that gained loads and buffer or size
# the new cells
proc patch_hold_start {value} {
  global block start_cells start_nets
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![patch_touched $net]} {
      $net setDoNotTouch $value
    }
  }
}

# A net that reaches a new cell, or a rewired register input
proc patch_touched {net} {
  global start_cells rewired_nets
  if {[dict exists $rewired_nets [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc patch_route {} {
  global block layers out
  set routed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [patch_touched $net]} {
      dict set routed [$net getName] $net
    }
  }
  foreach net [dict values $routed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  patch_log "nets routed again: [dict size $routed]"
  global_route -end_incremental
  lassign [split $layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/patch1_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  patch_log "router violations: $violations"
  return [dict size $routed]
}

set rewired_nets {}
foreach name $rewired {
  dict set rewired_nets [[[[$block findInst $name] findITerm D] getNet] getName] 1
}

# First round on placement estimates, then rounds on the routed and
# extracted layout while setup, hold or slew miss
set hold_margin_ps $hold_margin
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    patch_extract altmuhl_mf.round$round
    set setup [expr {min([patch_slack slow max], [patch_slack fast max])}]
    set hold  [expr {min([patch_slack slow min], [patch_slack fast min])}]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    patch_figures "round[expr {$round - 1}]"
    if {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0} {
      break
    }
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
  patch_hold_start 1
  repair_design
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin_ps
  patch_hold_start 0
  patch_legalize
  set rerouted [patch_route]
}
set violations [detailed_route_num_drvs]
filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose
if {$violations > 0} {
  patch_fail "the router left $violations violations"
}

# ==========================================================================
# Changes against the start
# ==========================================================================

set moved 0
set gone 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER* $name]} {
      incr gone
    }
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state \
      && ![string match FILLER* $name]} {
    incr moved
    patch_log "  moved or resized $name"
  }
}
set new_cells 0
set masters {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    incr new_cells
    dict incr masters [[$inst getMaster] getName]
  }
}
patch_log "cells added $new_cells, removed $gone, moved or resized $moved"
dict for {master count} $masters {
  patch_log "  added $count x $master"
}
foreach name $removed {
  patch_log "  removed $name"
}
if {$moved > 0} {
  patch_fail "$moved start cells moved or changed"
}

# ==========================================================================
# Results
# ==========================================================================

write_db  $out/altmuhl_mf.odb
write_def $out/altmuhl_mf.def
write_verilog $out/altmuhl_mf.v
patch_extract altmuhl_mf
file copy -force $out/altmuhl_mf.spef $out/altmuhl_mf_slow.spef
file rename -force $out/altmuhl_mf.spef $out/altmuhl_mf_fast.spef
file delete $out/altmuhl_mf.start.spef
patch_figures after
close $::patch_report
