# ==========================================================================
# picture.tcl : placement density of the top level as a small PNG
# ==========================================================================

set platform $::env(TOP_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_VIEWS)/mf_engine.lef
read_def $::env(TOP_DEF)

# Cells are below a pixel at this scale, so the density map shows them.
# The power grid and the pins are left out.
set options {}
foreach {control value} {
  "*"                           false
  "Layers/*"                    true
  "Layers/M5"                   false
  "Layers/M6"                   false
  "Layers/M7"                   false
  "Layers/M8"                   false
  "Layers/M9"                   false
  "Instances/*"                 true
  "Instances/Physical/*"        false
  "Shape Types/*"               true
  "Shape Types/Routing/*"       false
  "Shape Types/Pins"            false
  "Misc/Instances/Names"        true
  "Misc/Regions"                true
  "Misc/Scale bar"              true
  "Heat Maps/Placement Density" true
} {
  lappend options -display_option [list $control $value]
}

# About 800 pixels across keeps the file well under 300 KB
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]
save_image -resolution $resolution {*}$options $::env(TOP_PICTURE)
