# ============================================================================
# setup.tcl : ldm design settings
# ============================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set design  ldm
set build   build/ldm
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set reports $build/reports
set logs    $build/logs
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# core_clk period in ps, for mapping
set clock_period 889

# Synthesis gates flops that share an enable with a register-level clock
# gate. Set to 1, the flops that face an SRAM keep their enable multiplexers
# instead and sit at the SRAMs' gate depth (trial run 011, not signed off).
set sram_facing_ungated 0

# Outline, fixed at RTL freeze: core 5,107 sites x 1,328 rows
# (275.78 x 358.56 um) and a 2.16 um margin, die 280.10 x 362.88 um
set core_sites  5107
set core_rows   1328
set core_margin 2.16

set rtl_files [list rtl/ldm_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}

# ---------------------------------------------------------------------------
# Platform
# ---------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# the first Vt gives the flops, tie cells and clock buffers
set vt_list  {LVT RVT SLVT}
set vt_tags  {LVT L RVT R SLVT SL}
set flop_vt  [lindex $vt_list 0]
set flop_tag [dict get $vt_tags $flop_vt]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

set macros     {fakeram7_2048x39 fakeram7_256x256}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# SRAM views are typical only and serve every corner. The kit gives one fast
# library under two names (one a link to the other), so the first match of
# each group is read.
set corners {slow SS typical TT fast FF}

foreach {corner suffix} $corners {
  set cell_libs($corner) {}
  foreach vt $vt_list {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend cell_libs($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*]] 0]
    }
  }
}

set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_*]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Flops are DFFHQNx1 and x2 only, whose scan twins SDFHx1 and x2 replace them
# after the floorplan. DFFASRHQNx1 stays for the reset synchronizers.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  ICG*
  SDF*
  DFFHQx*
  DFFHQNx3*
  DFFL*
  DHL*
  DLL*
}

set place_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  ICG*
  SDFL*
  SDFHx3*
  SDFHx4*
  DFFHQx*
  DFFHQNx3*
  DFFL*
  DHL*
  DLL*
}

# Setup repair covers every failing endpoint, but stops after a number of
# endpoint repairs and leaves out the last-gasp pass. At the trial netlist's
# 5,700 failing endpoints a full repair took 40 minutes at placement, and
# the last-gasp pass on one endpoint ran for over 20 more, while the
# remaining paths need RTL changes rather than sizing.
set setup_repair_tns        100
set setup_repair_iterations 1500
foreach {name variable} {REPAIR_TNS setup_repair_tns REPAIR_ITERATIONS setup_repair_iterations} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

set tie_high  TIEHIx1_ASAP7_75t_$flop_tag
set tie_low   TIELOx1_ASAP7_75t_$flop_tag
set buffer    BUFx2_ASAP7_75t_$flop_tag
set tap_cell  TAPCELL_ASAP7_75t_$flop_tag
set site      asap7sc7p5t

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
set signal_layers   M2-M7
set pin_layer_north M5
set pin_layer_side  M4
set supply_layer    M9
