# ============================================================================
# corners.tcl  Fast corner libraries and the ss and ff scenes
# ============================================================================

# Source this after common.tcl and before load_design. The libraries read
# so far are the slow ones, and the scenes must exist before the SDC and the
# wire parasitics are set, or estimate_parasitics fails on the second scene.

# Some fast cells carry arcs that their slow twins lack (STA-1111). Each
# scene times a cell from its own library, so the warning is dropped.
suppress_message STA 1111

set slow_libraries [lmap library [get_libs *] {get_name $library}]

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# The macros have one typical view, which serves both scenes under the
# SDC's 10 percent derate.
set fast_libraries [lmap library [get_libs *_FF_*] {get_name $library}]
lappend fast_libraries fakeram_256x128 fakeram_256x64

define_scene ss -mode default -liberty $slow_libraries
define_scene ff -mode default -liberty $fast_libraries
