# ==========================================================================
# ir_spread.tcl : static IR drop of the top, given engine abstract
# ==========================================================================

set platform $::env(IR_PLATFORM)
set supply   $::env(IR_SUPPLY)

# ==========================================================================
# Technology, cells, engine abstract and layout
# ==========================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef [lindex [lsort [glob $platform/lef/asap7sc7p5t_28_${threshold}_1x_*.lef]] 0]
}
read_lef $::env(IR_ENGINE_LEF)
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Pin shapes of the engine abstract as the solver sees them
set engine [[ord::get_db] findMaster mf_engine]
if {$engine eq "NULL"} {
  puts "ir_spread: error no mf_engine master"
  exit 1
}
foreach terminal [$engine getMTerms] {
  set type [$terminal getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  set count 0
  foreach pin [$terminal getMPins] {
    incr count [llength [$pin getGeometry]]
  }
  puts "ir_spread: engine pin [$terminal getName] shapes $count"
}

# ==========================================================================
# Layer and via resistance
# ==========================================================================

# The platform gives kOhm per um at the minimum width and kOhm per cut. The
# solver takes Ohm per square and Ohm per cut.
set per_um  [dict create]
set per_cut [dict create]
set stream [open $platform/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set per_um $name $value
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set per_cut $name $value
  }
}
close $stream

# M8 and M9 have no value in the platform, so they take the sheet
# resistance of M7, the nearest layer that has one
set units [expr {double([$tech getDbUnitsPerMicron])}]
set sheet [dict create]
dict for {name value} $per_um {
  set width [expr {[[$tech findLayer $name] getWidth] / $units}]
  dict set sheet $name [expr {$value * 1000.0 * $width}]
}
foreach name {M8 M9} {
  if {![dict exists $sheet $name]} {
    dict set sheet $name [dict get $sheet M7]
    puts "ir_spread: resistance $name takes M7's sheet value"
  }
}
dict for {name ohms} $sheet {
  [$tech findLayer $name] setResistance $ohms
  puts [format "ir_spread: resistance %-3s %8.4f Ohm/sq" $name $ohms]
}
dict for {name value} $per_cut {
  set ohms [expr {$value * 1000.0}]
  [$tech findLayer $name] setResistance $ohms
  puts [format "ir_spread: resistance %-3s %8.4f Ohm/cut" $name $ohms]
}

# ==========================================================================
# Supplies and instance power
# ==========================================================================

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# The power table names instances as the power report does, without the
# escapes that the DEF puts in front of brackets
set power [dict create]
set stream [open $::env(IR_POWERS)]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    lassign [split $line \t] name watts
    dict set power $name $watts
  }
}
close $stream

set matched 0
set missing 0
set total   0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    if {$missing < 10} {
      puts "ir_spread: no power for $name"
    }
    incr missing
    continue
  }
  set watts [dict get $power $name]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
  incr matched
}
puts "ir_spread: power rows [dict size $power] matched $matched instances without a row $missing"
puts [format "ir_spread: power total %.6f W" $total]

# A power report of another layout would leave cells without power
if {$missing > 0 || $matched != [dict size $power]} {
  puts "ir_spread: error the power table does not match the layout"
  exit 1
}

# ==========================================================================
# Analysis
# ==========================================================================

# Each net is fed over the top's own block pins, which are its M9 straps,
# or at the bump points, which then become the block pins. A point takes a
# square as wide as the 1.6 um M9 straps under the pads.
if {[info exists ::env(IR_FEEDS)]} {
  source $::env(IR_FEEDS)
  set half [expr {round(0.8 * $units)}]
  foreach name $::env(IR_NETS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      puts "ir_spread: error no block pin $name"
      exit 1
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    # The net's straps on each layer, which every feed point must touch
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL"} {
          dict lappend straps [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach point $::feed_points($name) {
      lassign $point layer_name x y
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        puts "ir_spread: error feed point $point of $name names no layer of the technology"
        exit 1
      }
      set cx [expr {round($x * $units)}]
      set cy [expr {round($y * $units)}]
      set touched 0
      if {[dict exists $straps $layer_name]} {
        foreach box [dict get $straps $layer_name] {
          lassign $box x0 y0 x1 y1
          if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            set touched 1
            break
          }
        }
      }
      if {!$touched} {
        puts "ir_spread: error feed point $point of $name lies on no $layer_name strap of $name"
        exit 1
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$cx - $half}] [expr {$cy - $half}] \
        [expr {$cx + $half}] [expr {$cy + $half}]
      $bpin setPlacementStatus FIRM
    }
    puts "ir_spread: feed points $name [llength [$bterm getBPins]]"
  }
}

foreach name $::env(IR_NETS) {
  puts "ir_spread: analysis $name"
  analyze_power_grid -net $name -voltage_file $::env(IR_OUT)/$name.voltage.csv
  puts "ir_spread: done $name"
}
