# ============================================================================
# common.tcl  Technology, libraries and settings for every OpenROAD stage
# ============================================================================

set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set build_dir    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/psprx"}]
set report_dir   $build_dir/reports
file mkdir $report_dir

set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views, slow corner
# ----------------------------------------------------------------------------
# Liberty arcs from output ports (STA-1212) are a known fault of the kit.
suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The macros have a typical view only, so the SDC derates them by 10 percent.
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

source flow/supplies.tcl

# ----------------------------------------------------------------------------
# Design loading
# ----------------------------------------------------------------------------
# Wire parasitics and barred cells need a linked design, and read_db replaces
# the technology, so every stage loads its input through this procedure.
proc load_design {path} {
  global platform_dir

  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_verilog $path
    link_design psprx
  }

  # Wire parasitics
  source $platform_dir/setRC.tcl

  # Clock nets are routed on M5, whose resistance is well under the
  # platform's blended clock estimate.
  set_wire_rc -clock -layer M5

  # The platform leaves the power layers without resistance, which stops the
  # power grid analysis. These values are those of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # Barred cells
  # DFFHQx4 has no scan twin, so flops must stay DFFHQN for the scan swap.
  # The x1p and xp sizes are the platform's usual bar. Scan flops and clock
  # gates are placed by script only.
  foreach pattern {
    DFFHQx4_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
  } {
    set_dont_use [get_lib_cells */$pattern]
  }

  # Functional constraints
  # A constraint that matches nothing is only a warning in STA, so the
  # messages of read_sdc are kept and any warning stops the stage.
  utl::teeStringBegin
  read_sdc constraints/psprx_func.sdc
  set messages [utl::teeStringEnd]
  if {[string match "*WARNING*" $messages]} {
    error "constraints/psprx_func.sdc has warnings"
  }
}

# ----------------------------------------------------------------------------
# Cells used by the flow
# ----------------------------------------------------------------------------
set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell  TIELOx1_ASAP7_75t_R
set buffer_cell   BUFx2_ASAP7_75t_R
set fill_cells    {
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
  DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4
