# ==========================================================================
# cts_post.tcl : engine steps after the clock tree
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Memory clock pins onto the register tree
# --------------------------------------------------------------------------

# Each memory gets a buffer of its own, a twin of the nearest leaf buffer of
# its clock, fed from the same net and placed at the macro's clock pin. The
# memory is then clocked with the registers of that leaf without loading it.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::engine_ram_clocks {
  lassign $entry ram_name pin_x pin_y flops
  set leaves {}
  foreach flop $flops {
    set leaf [[[$block findInst $flop] findITerm CLK] getNet]
    dict set leaves [$leaf getName] $leaf
  }
  set nearest NULL
  set best 0
  dict for {name leaf} $leaves {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest [$iterm getInst]
        set best $distance
      }
    }
  }

  set feed   [[$nearest findITerm A] getNet]
  set twin   [odb::dbInst_create $block [$nearest getMaster] "${ram_name}_clock_buffer"]
  set branch [odb::dbNet_create $block "${ram_name}_clock"]
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $branch
  [[$block findInst $ram_name] findITerm clk] connect $branch
  set ram_box [[$block findInst $ram_name] getBBox]
  if {$pin_x < ([$ram_box xMin] + [$ram_box xMax]) / 2} {
    set twin_x [expr {$pin_x - 3 * $dbu - [[$nearest getMaster] getWidth]}]
  } else {
    set twin_x [expr {$pin_x + 3 * $dbu}]
  }
  $twin setLocation $twin_x [expr {$pin_y - $dbu}]
  $twin setPlacementStatus PLACED
  puts "clock tree: $ram_name beside [$nearest getName], [expr {$best / double($dbu)}] um away"
}

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
