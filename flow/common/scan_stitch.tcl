# ==========================================================================
# scan_stitch.tcl : scan chains stitched by cell location
# ==========================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# A caller may give the flops of one domain and the number of its first
# chain, else every scan flop goes into chains 0 to SCAN_CHAINS-1
set first_chain 0
if {[info exists ::scan_first_chain]} {
  set first_chain $::scan_first_chain
}

# A chain must not end on the first stage of a synchronizer, because the
# capture into it would then cross domains unchecked.
set avoid_end {sync.*stage\\?\[0\\?\]}
if {[info exists ::env(SCAN_AVOID_END)]} {
  set avoid_end $::env(SCAN_AVOID_END)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# SCAN_PORT_BUFFER if set, else the cell that the flow put on other outputs
proc port_buffer_master {block} {
  if {[info exists ::env(SCAN_PORT_BUFFER)]} {
    return [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      return [[$driver getInst] getMaster]
    }
  }
  error "scan stitch: no port buffer to copy, and SCAN_PORT_BUFFER is not set"
}

# A buffer from net input to net output, beside the pin of port
proc place_port_buffer {block port name input output} {
  set buffer [odb::dbInst_create $block [port_buffer_master $block] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin  [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Scan flops by place
# --------------------------------------------------------------------------

set flops {}
if {[info exists ::scan_flops]} {
  set candidates $::scan_flops
} else {
  set candidates [$block getInsts]
}
foreach inst $candidates {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: $count scan flops for $chains chains"
}

# Chains take horizontal bands of equal flop count. Each runs west through
# the upper half of its band and back east through the lower half, in
# columns of 5 um that alternate direction.
set dbu    [$block getDbUnitsPerMicron]
set column [expr {5 * $dbu}]
set flops  [lsort -integer -index 2 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$half - 1}]]
  set upper [lrange $band $half end]

  set order {}
  foreach part [list $upper $lower] direction {west east} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set col [expr {$x / $column}]
      if {$direction eq "west"} {
        set col [expr {-$col}]
      }
      set key [expr {$col % 2 == 0 ? $y : -$y}]
      lappend keyed [list $inst $col $key]
    }
    set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    foreach entry $keyed {
      lappend order [lindex $entry 0]
    }
  }

  # The scan output is timed in functional operation as well, so the chain
  # ends on its flop nearest the scan_out pin, unless that one is the first
  # stage of a synchronizer.
  set out_port [$block findBTerm "scan_out\[[expr {$first_chain + $chain}]\]"]
  if {$out_port ne "NULL" && [$out_port getBPins] ne ""} {
    set pin_box [$out_port getBBox]
    set nearest -1
    set best 0
    for {set index 0} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      if {[regexp $avoid_end [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$nearest < 0 || $distance < $best} {
        set nearest $index
        set best $distance
      }
    }
    if {$nearest >= 0} {
      set tail  [lindex $order $nearest]
      set order [concat [lreplace $order $nearest $nearest] [list $tail]]
    }
  }

  set tail [lindex $order end]
  if {[regexp $avoid_end [$tail getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 $tail]
  }
  lappend orders $order
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set port  [expr {$first_chain + $chain}]

  # Chain head: the scan_in port, after its port buffer if one was added
  set in_port [$block findBTerm "scan_in\[$port\]"]
  if {$in_port eq "NULL"} {
    error "scan stitch: no port scan_in\[$port\]"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $in_port connect $net
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
      set buffered 1
    }
  }

  # A port straight on the first scan input would meet logic unbuffered
  if {!$buffered} {
    set chain_net [odb::dbNet_create $block "scan_in_${port}_chain"]
    place_port_buffer $block $in_port "scan_in_${port}_buffer" $net $chain_net
    set net $chain_net
  }

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
    incr stitched
  }

  # Chain tail: the scan_out port, or the input of its port buffer, both
  # held low by a tie cell until now
  set out_port [$block findBTerm "scan_out\[$port\]"]
  if {$out_port eq "NULL"} {
    error "scan stitch: no port scan_out\[$port\]"
  }
  set sink  $out_port
  set old   [$out_port getNet]
  if {$old ne "NULL"} {
    set driver [driver_of $old]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set sink [[$driver getInst] findITerm A]
      set old  [$sink getNet]
    }
  }
  if {$old ne "NULL"} {
    $sink disconnect
    set tie [driver_of $old]
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
      if {$tie ne "NULL"} {
        odb::dbInst_destroy [$tie getInst]
      }
      odb::dbNet_destroy $old
    }
  }

  # A port straight on the chain's last net would meet logic unbuffered
  if {$sink eq $out_port} {
    set port_net [odb::dbNet_create $block "scan_out_${port}_port"]
    $out_port connect $port_net
    place_port_buffer $block $out_port "scan_out_${port}_buffer" $net $port_net
  } else {
    $sink connect $net
  }
}

puts "scan stitch: $stitched scan flops in chains $first_chain to [expr {$first_chain + $chains - 1}]"
