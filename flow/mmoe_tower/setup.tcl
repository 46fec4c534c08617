# DESIGN
set design mmoe_tower
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8

# Core outline from flow/outline.py, frozen with the RTL
set core_width  201.312
set core_height 154.980
set core_margin 2.16                   ;# a multiple of the row height and the M4 pitch

# LIBRARIES
set vt_flavors {L R SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

set corners {ss ff}
array set corner_tag {ss SS ff FF}
proc corner_libraries {corner} {
  global platform vt_flavors corner_tag macro_masters
  set tag $corner_tag($corner)
  set libs {}
  foreach flavor $vt_flavors {
    set vt [expr {$flavor eq "SL" ? "SLVT" : "${flavor}VT"}]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  # Macros have a typical view only, used at every corner
  foreach master $macro_masters {
    lappend libs $platform/lib/NLDM/$master.lib
  }
  return $libs
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}

# FLOORPLAN AND GRID
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.16
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# M6 is the only signal layer across the macros, so it keeps more of its tracks
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.05 M7 0.25}

# PLACEMENT
set place_density 0.62
set setup_margin 0                     ;# ps
set hold_margin 10                     ;# ps

# CLOCK TREE
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 30

# FINISH
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
