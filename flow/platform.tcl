# ------------------------------------------------------------------------------
# platform.tcl : ASAP7 views, libraries and cells for layout
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM

# ==============================================================================
# Physical views
# ==============================================================================

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set sram_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram_256x128.lef]

set tracks_file $platform_dir/openRoad/make_tracks.tcl
set rc_file     $platform_dir/setRC.tcl
set rcx_rules   $platform_dir/rcx_patterns.rules
set layer_map   $platform_dir/KLayout/asap7.lyt

# ==============================================================================
# Liberty by corner
# ==============================================================================

# LVT is listed first so that it gives the flops and the clock tree
set corner_files {
  slow    {SS nldm}
  typical {TT nldm}
  fast    {FF nldm}
}
set corner_libs [dict create]
foreach {corner_name spec} $corner_files {
  set tag [lindex $spec 0]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  dict set corner_libs $corner_name $files
}

# The SRAM views are typical only and serve every corner
set sram_libs [list \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram_256x128.lib]

# ==============================================================================
# Cells
# ==============================================================================

set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_cell      TAPCELL_ASAP7_75t_L
set tie_high      TIEHIx1_ASAP7_75t_L
set tie_low       TIELOx1_ASAP7_75t_L
set lockup_latch  DLLx1_ASAP7_75t_L
set hold_buffer   BUFx2_ASAP7_75t_L

# Plain flops and their scan twins, pin for pin but for SE and SI
set scan_twins {
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L  SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L  SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L  SDFLx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
  DFFLQNx1_ASAP7_75t_SL SDFLx1_ASAP7_75t_SL
  DFFLQNx2_ASAP7_75t_SL SDFLx2_ASAP7_75t_SL
  DFFLQNx3_ASAP7_75t_SL SDFLx3_ASAP7_75t_SL
}

# Barred cells: the smallest drives crowd the pins, and DFFHQx4 has no scan
# twin. The delay cells among them are freed for hold repair alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set delay_cells    {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill of both Vt flavours, as a gap beside an SLVT cell takes an SLVT filler
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
  DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
