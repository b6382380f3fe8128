# ============================================================================
# place.tcl  Placement, scan stitching and timing repair at SS
# ============================================================================

source flow/common.tcl
load_design $build_dir/3_pdn.odb

set block [ord::get_db_block]
set stage_start [clock seconds]

proc report_runtime {step} {
  global stage_start
  puts [format "place: %-22s done after %5d s" $step [expr {[clock seconds] - $stage_start}]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macros must be fixed, in R0 or MY so that their M4 pins and stripes keep
# their direction, inside the core, and clear of each other and of every
# hard placement blockage (the notch).
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set core [$block getCoreArea]
set macro_boxes {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend macro_faults "$name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    if {[boxes_overlap $box [$blockage getBBox]]} {
      lappend macro_faults "$name overlaps a placement blockage"
    }
  }
  foreach {other other_box} $macro_boxes {
    if {[boxes_overlap $box $other_box]} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend macro_boxes $name $box
}
if {[llength $macro_faults]} {
  puts [join $macro_faults "\n"]
  error "place: illegal macro placement"
}
puts "place: [expr {[llength $macro_boxes] / 2}] macros legal"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density
report_runtime "global placement"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl
report_runtime "scan stitching"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source flow/spares.tcl
report_runtime "spare cells"

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
# buffer_ports and repair_design leave a net under case analysis alone, so
# scan_en is freed while they run. Its fan-out to every scan flop needs a
# port buffer and a buffer tree in both modes.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_design
set_case_analysis 0 [get_ports scan_en]
report_runtime "repair_design"

# ----------------------------------------------------------------------------
# Setup repair at SS
# ----------------------------------------------------------------------------
# Legalization takes back a few picoseconds of what repair gains, so the
# repair aims 15 ps above zero.
estimate_parasitics -placement
repair_timing -setup -setup_margin 15
report_runtime "repair_timing"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
report_runtime "detailed placement"

# ----------------------------------------------------------------------------
# Timing, ideal clock, OCV and uncertainty from the SDC
# ----------------------------------------------------------------------------
estimate_parasitics -placement

utl::redirectFileBegin $report_dir/place_timing.rpt
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd

report_tns
report_wns
report_design_area

# Every endpoint must be constrained, with no clock, delay or loop fault.
utl::teeStringBegin
check_setup -verbose
set setup_faults [utl::teeStringEnd]
if {[string length [string trim $setup_faults]]} {
  error "place: check_setup reports unconstrained or faulty timing"
}

# The spares, their tie cells, the port buffers and the repair buffers join
# the supplies, and the stage stops on any supply pin left off its net.
join_supplies place

write_db $build_dir/4_place.odb
report_runtime "place stage"
