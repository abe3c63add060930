# ==========================================================================
# views.tcl : abstract and timing view of the engine, one corner
# ==========================================================================

set platform $::env(ENGINE_PLATFORM)
set corner   $::env(ENGINE_CORNER)
set stage    $::env(ENGINE_STAGE)
set process  [dict get {slow SS typical TT fast FF} $corner]

source [file join [file dirname [info script]] libraries.tcl]
read_engine_views $platform $process
read_db $::env(ENGINE_DB)

# The clock port's driving cell would count into every arc of the model,
# so the constraints are read without their driving cells.
set ::env(SDC_VIEWS) 1
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(ENGINE_SDC_FILE)
source $platform/setRC.tcl

if {$stage in {route eco}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef mf_engine_$corner.spef
  read_spef mf_engine_$corner.spef
} else {
  estimate_parasitics -placement
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# The model holds the tree's own latency, not the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mf_engine_$corner -cell_name mf_engine mf_engine_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers mf_engine.lef
}
