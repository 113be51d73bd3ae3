# ASAP7 facts shared by Yosys and OpenROAD

set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Cell choice
# DFFHQx4 is barred because it has no scan twin, and the fractional drives follow the
# platform's own list, which keeps them out for congestion.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set flop_dont_use {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* SDF* DHL* DLL* ICG*}
set scan_twins {DFFHQNx1 SDFHx1}

# Flavour views
proc cell_lef {flavour} {
  return $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

proc corner_libs {corner flavours} {
  set libs {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The FF release of SIMPLE with the older date is a link to the newer file.
      lappend libs [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  return $libs
}

proc macro_lib {macro} {
  return $::platform/lib/NLDM/$macro.lib
}

proc macro_lef {macro} {
  return $::platform/lef/$macro.lef
}
