# ============================================================================
# picture.tcl  Placement picture of the block
# ============================================================================

# The image is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen

source flow/common.tcl
load_design $build_dir/4_place.odb

set block [ord::get_db_block]

# The M8 and M9 straps and their pins would hide the cells, so they are
# removed in this session. Nothing is written back.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

# At 600 pixels a cell is under one pixel, so cells are shown as placement
# density in 2 um bins.
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
save_image -width 600 -display_option {{Heat Maps/Placement Density} true} \
  [file normalize $report_dir/place.png]
