# ==========================================================================
# picture.tcl : picture of the placed engine
# ==========================================================================

set platform $::env(ENGINE_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ENGINE_DEF)

# Density map over the macros and pins, without the power grid
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(ENGINE_PICTURE)
