# ==========================================================================
# macros.tcl : engine placement, keep-outs and fences of the top
# ==========================================================================

source $::env(TOP_FLOORPLAN)/altmuhl_mf_floorplan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {box} {
  upvar dbu dbu
  lmap value $box {expr {round($value * $dbu)}}
}

# ==========================================================================
# Engines
# ==========================================================================

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mf_engine"} {
    lappend engines [$inst getName]
  }
}
if {[lsort $engines] ne [lsort [dict keys $::top_engines]]} {
  error "macros: engines in the netlist ($engines) differ from the floorplan"
}

# place_macro puts each copy on the tracks, mirrored ones included
foreach name $engines {
  lassign [dict get $::top_engines $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

foreach name [lsort $engines] {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  puts [format "macros: %-10s %-3s at %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ==========================================================================
# Keep-outs
# ==========================================================================

# Side strips and the channel between the rows carry wires only. The
# blockages are soft because their rows keep their taps.
foreach box $::top_blockages {
  set blockage [odb::dbBlockage_create $block {*}[to_dbu $box]]
  $blockage setSoft
}

# ==========================================================================
# Fences
# ==========================================================================

# Each fenced unit is found by instance name. Placement keeps every other
# cell out of a fence, whatever its type, so the type says so too.
dict for {unit fence} $::top_fences {
  lassign $fence pattern boxes
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[to_dbu $box]
  }
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "macros: no instance matches $pattern for the $unit fence"
  }
  puts "macros: $members cells of $unit fenced in [llength $boxes] boxes"
}
