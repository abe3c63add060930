# ==========================================================================
# libraries.tcl : kit views of the engine for one process corner
# ==========================================================================

# Reads the technology, cell and SRAM views. Where the kit ships two
# releases of a cell group, the first one by name is taken, as the flow does.
proc read_engine_views {platform process} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef

  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}
