# ==========================================================================
# flat_timing.tcl : flat timing of top and engines, one corner
# ==========================================================================

set corner   $::env(FLAT_CORNER)
set platform $::env(FLAT_PLATFORM)
set engines  {u_engine0 u_engine1 u_engine2 u_engine3}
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

set ::SIGNOFF_MODE      func
set ::clock_tree_built  1
read_sdc $::env(FLAT_SDC)

# The SRAM has a typical view only. The engine's own constraints derate it
# by 10%, and the top's constraints hold no SRAM, so it is set here again.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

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
# Overall slack
# ==========================================================================

# Worst slack of a path list, in ps
proc slack_of {paths} {
  set slacks [lmap path $paths {get_property $path slack}]
  if {[llength $slacks] == 0} {
    return none
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

set setup_worst [sta::worst_slack -max]
set hold_worst  [sta::worst_slack -min]
puts [format "flat: corner %s worst setup %.1f ps, worst hold %.1f ps" $corner $setup_worst $hold_worst]
puts [format "flat: corner %s setup tns %.1f ps, hold tns %.1f ps" $corner \
  [sta::total_negative_slack -max] [sta::total_negative_slack -min]]

# ==========================================================================
# Engine boundary
# ==========================================================================

# A path crosses an engine boundary when it runs through one of the
# instance's pins. The clock pin is left out, because every register path
# inside the engine runs through it as clock. The last column takes every
# path that ends at a register of the copy, from either level.
set register_data [all_registers -data_pins]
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
    set into    [slack_of [find_timing_paths -path_delay $delay -through $inputs]]
    set out_of  [slack_of [find_timing_paths -path_delay $delay -through $outputs]]
    set within  [slack_of [find_timing_paths -path_delay $delay -to $inside]]
    puts [format "flat: %-10s %-5s %12s %12s %12s" $name $check $into $out_of $within]
  }
}

# ==========================================================================
# Worst paths
# ==========================================================================

set delay [dict get {slow max fast min} $corner]
foreach name $engines {
  set inputs  [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  puts "\nflat: worst paths into $name, $corner corner"
  report_checks -path_delay $delay -through $inputs -format end -group_path_count 5
  report_checks -path_delay $delay -through $inputs -fields {slew cap} -digits 1
  puts "\nflat: worst paths out of $name, $corner corner"
  report_checks -path_delay $delay -through $outputs -format end -group_path_count 5
  report_checks -path_delay $delay -through $outputs -fields {slew cap} -digits 1
}

puts "\nflat: worst paths overall, $corner corner"
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay $delay -fields {slew cap} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
