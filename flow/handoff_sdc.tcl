# ==========================================================================
# handoff_sdc.tcl : resolved constraints of one level and mode
# ==========================================================================

set platform $::env(HANDOFF_PLATFORM)
set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)

# ==========================================================================
# Design at both sign-off corners
# ==========================================================================

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  if {$level eq "mf_engine"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  } else {
    read_liberty -corner $corner $::env(HANDOFF_ENGINE_VIEWS)/mf_engine_$corner.lib
  }
}
read_db $::env(HANDOFF_DB)

# Parasitics come before the constraints, because the port budgets take
# their reference register from the routed clock arrivals.
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]

# The writer names the slow library of each port driver, which a session
# at another corner does not hold, so the cell is left to be found by name.
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  set output $::env(HANDOFF_SDC_OUT)
  write_sdc -digits 4 $output
  set file [open $output]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
  set file [open $output w]
  puts -nonewline $file $text
  close $file
}

# ==========================================================================
# Summary
# ==========================================================================

# Written for both the working and the hand-off constraints, which must
# give the same figures line by line: the worst slack of the design and of
# every port, at each corner.
proc worst {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return none
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set summary [open $::env(HANDOFF_SUMMARY) w]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts $summary [format "%-5s %-5s %-24s %s" $corner $check design [worst $delay $corner]]
    foreach port [all_inputs] {
      puts $summary [format "%-5s %-5s %-24s %s" $corner $check [get_full_name $port] \
        [worst $delay $corner -from $port]]
    }
    foreach port [all_outputs] {
      puts $summary [format "%-5s %-5s %-24s %s" $corner $check [get_full_name $port] \
        [worst $delay $corner -to $port]]
    }
  }
}
with_output_to_variable gaps {check_setup -verbose}
puts $summary [string trim $gaps]
close $summary
