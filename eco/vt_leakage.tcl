# ============================================================================
# vt_leakage.tcl  Leakage of one database at TT, no activity
# ============================================================================

set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set database     $::env(LEAKAGE_DB)

suppress_message STA 1212

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}
read_db $database

# Leakage needs no clock, activity or parasitics. design_power lists
# internal, switching, leakage and total power for the design and then for
# each group, the macros fifth.
set power [sta::design_power [sta::find_scene default]]
set sequential    [lindex $power 6]
set combinational [lindex $power 10]
set macro         [lindex $power 18]
set cells         [expr {[lindex $power 2] - $macro}]

puts [format "%-36s standard cells %8.2f uW (sequential %7.2f, combinational %7.2f), SRAMs left out %7.2f uW" \
  $database [expr {$cells * 1e6}] [expr {$sequential * 1e6}] [expr {$combinational * 1e6}] [expr {$macro * 1e6}]]
