# ----------------------------------------------------------------
# kit.tcl  ASAP7 views and flow-wide settings
# ----------------------------------------------------------------

set kit_dir    $::env(FLOW_HOME)/platforms/asap7
set kit_lef    $kit_dir/lef
set kit_lib    $kit_dir/lib/NLDM

# ----------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------

# LVT is the first flavour, so flops, ties and clock cells are LVT.
# RVT and SLVT are open to the resizer only.
set vt_flavours   {L R SL}
set vt_synthesis  {L}

# ----------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------

set tech_lef  $kit_lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set sram_lefs    {}
set sram_libs    {}
foreach sram $sram_masters {
  lappend sram_lefs $kit_lef/$sram.lef
  lappend sram_libs $kit_lib/$sram.lib
}

# ----------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------

# Corner names follow the Liberty files: SS 0.63 V 100 C, FF 0.77 V 25 C.
# SIMPLE goes first because ABC takes the merged library's header from the
# first file, and with INVBUF first it crashes (status B).
set corner_tags {slow SS fast FF typical TT}

proc kit_liberty {corner vts} {
  global kit_lib corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vts {
    set flavour [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
    foreach {group release} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120} {
      lappend files $kit_lib/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${release}.lib.gz
    }
    lappend files $kit_lib/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  return $files
}

# ----------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 and become SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*}

set tap_cell      TAPCELL_ASAP7_75t_L
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set scan_masters  {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                   DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                   DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# ----------------------------------------------------------------
# Run control
# ----------------------------------------------------------------

# A fixed count keeps placement and repair repeatable from run to run.
set flow_threads 8
