# ============================================================================
# kit.tcl
# ASAP7 views and cell names used by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Timing views by corner, LVT first
# ----------------------------------------------------------------------------

set vt_flavors {LVT RVT SLVT}

proc kit_libraries {corner} {
  set files {}
  foreach flavor $::vt_flavors {
    lappend files \
      $::lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $files
}

set slow_libs    [kit_libraries SS]
set typical_libs [kit_libraries TT]
set fast_libs    [kit_libraries FF]

# ----------------------------------------------------------------------------
# Cells with a role
# ----------------------------------------------------------------------------

set site_name      asap7sc7p5t
set row_height     0.270
set site_width     0.054
set tap_cell       TAPCELL_ASAP7_75t_L

# rows stop this far from a macro
set macro_halo     2.16

# flops without a scan twin and weak cells that crowd the pins
set dont_use_cells {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
}

# synthesis leaves scan flops to the flow, and layout adds no plain flops
set synth_dont_use  [concat $dont_use_cells {SDF*_ASAP7_75t_*}]
set layout_dont_use [concat $dont_use_cells {DFFHQN*_ASAP7_75t_* DFFLQN*_ASAP7_75t_*}]

# scan twin of each flop; the pins D, CLK and QN keep their names
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
