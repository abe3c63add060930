# ==========================================================================
# picture.tcl : placed or routed top level as a small PNG
# ==========================================================================

set platform $::env(TOP_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_VIEWS)/mf_engine.lef
read_def $::env(TOP_DEF)

set kind placed
if {[info exists ::env(TOP_PICTURE_KIND)]} {
  set kind $::env(TOP_PICTURE_KIND)
}

# Cells are below a pixel at this scale, so the placed picture shows the
# density map. The routed one shows the signal layers above the cells.
# The power grid and the pins are left out of both.
set options {}
if {$kind eq "placed"} {
  set settings {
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
  }
} else {
  set settings {
    "*"                           false
    "Layers/*"                    true
    "Layers/M1"                   false
    "Layers/M8"                   false
    "Layers/M9"                   false
    "Instances/*"                 true
    "Instances/Physical/*"        false
    "Instances/StdCells/*"        false
    "Shape Types/*"               true
    "Nets/*"                      true
    "Nets/Power"                  false
    "Nets/Ground"                 false
    "Shape Types/Pins"            false
    "Misc/Instances/Names"        true
    "Misc/Scale bar"              true
  }
}
foreach {control value} $settings {
  lappend options -display_option [list $control $value]
}

# About 800 pixels across keeps the file well under 300 KB
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]
save_image -resolution $resolution {*}$options $::env(TOP_PICTURE)
