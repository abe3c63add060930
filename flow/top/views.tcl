# ==========================================================================
# views.tcl : abstract and timing view of the top, one corner
# ==========================================================================

set platform $::env(TOP_PLATFORM)
set corner   $::env(TOP_CORNER)
set process  [dict get {slow SS typical TT fast FF} $corner]

source [file join [file dirname [info script]] .. engine libraries.tcl]
read_engine_views $platform $process
read_liberty $::env(TOP_ENGINE_VIEWS)/mf_engine_$corner.lib
read_db $::env(TOP_DB)

# ==========================================================================
# Parasitics
# ==========================================================================

# The hand-off SPEF of the corner where there is one, else an extraction.
# Parasitics come before the constraints, because the port budgets take
# their reference register from the routed clock arrivals.
source $platform/setRC.tcl
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef altmuhl_mf_$corner.spef
  read_spef altmuhl_mf_$corner.spef
}

# ==========================================================================
# Constraints without port drivers
# ==========================================================================

# The model would count the clock port's driving cell into every arc. The
# top's constraints set one driver on all inputs, so the session reads a
# copy without that line, as the engine's views are written.
set file [open $::env(TOP_SDC_FILE)]
set text [read $file]
close $file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$drivers != 1} {
  error "views: expected one set_driving_cell line in $::env(TOP_SDC_FILE), found $drivers"
}
set file [open altmuhl_mf_views.sdc w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
read_sdc altmuhl_mf_views.sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Views
# ==========================================================================

# The model holds the tree's own latency, not the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name altmuhl_mf_$corner -cell_name altmuhl_mf altmuhl_mf_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers altmuhl_mf.lef
}
