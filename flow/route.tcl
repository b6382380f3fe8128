# ============================================================================
# route.tcl  Global and detailed routing on M2 to M7
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_design $build_dir/5_cts.odb


set block [ord::get_db_block]
set stage_start [clock seconds]

proc report_runtime {step} {
  global stage_start
  puts [format "route: %-22s done after %5d s" $step [expr {[clock seconds] - $stage_start}]]
}

proc report_slacks {step} {
  foreach scene {ss ff} {
    set found [sta::find_scene $scene]
    puts [format "route: %-22s %s  setup %7.1f ps (TNS %9.1f)  hold %7.1f ps (TNS %9.1f)" $step $scene \
      [expr {[sta::worst_slack_scene $found max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
      [expr {[sta::worst_slack_scene $found min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e12}]]
  }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# M1 holds the cell pins only, and M8 and M9 the supply straps.
set_routing_layers \
  -signal $min_signal_layer-$max_signal_layer \
  -clock  $min_clock_layer-$max_signal_layer

# The lower layers lose the most capacity to pin access and the rails' via
# stacks, so they are reserved more heavily than the upper ones.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-$max_signal_layer 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# global_route stops with an error if any overflow is left.
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/congestion.rpt \
  -verbose
report_runtime "global route"

estimate_parasitics -global_routing
report_slacks "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The routes replace the placement estimate, so setup and hold are repaired
# once more, and only the nets that changed are routed again.
global_route -start_incremental

# Slew and capacitance first. After routing, the GHASH digit nets of 128
# loads each drove 41 pins over Liberty's 320 ps slew (run f01).
# The margins of 10 ps keep sign-off on extracted parasitics clear of the
# edge: run f02 met hold at FF by 0.1 ps after a repair to 5 ps.
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
# The incremental reroute of the repaired nets cannot rip up the others, and
# in run g01 it ended with overflow in a few rows of M4 and M6 over the banks,
# which the first route had cleared with its extra passes. It is therefore
# allowed to end congested, and a full global route (under a minute) with
# the same passes follows, which must end without overflow.
global_route -end_incremental -allow_congestion
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/congestion_repair.rpt \
  -verbose
estimate_parasitics -global_routing
report_runtime "setup repair"
report_slacks "setup repair"

# Hold is repaired on the final global routes. The full route above also
# moves the clock trunks: in run rel1 it made one gated branch 11 ps later
# and took the hold margin of a repair made before it. The hold buffers
# change few nets, so their incremental reroute must end without overflow.
global_route -start_incremental
# As in the tree stage, scan_en is freed for hold repair only.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_runtime "hold repair"
report_slacks "hold repair"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules, so this normally finds
# nothing and leaves the guides alone.
if {[check_antennas -report_file $report_dir/antenna_global.rpt]} {
  repair_antennas -iterations 3
  check_placement -verbose
}
report_runtime "antennas"

write_guides $build_dir/route.guide

# A trial of placement or tree changes stops here and is judged on the
# global routes, before two hours of detailed routing.
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  join_supplies route
  write_db $build_dir/6_groute.odb
  report_runtime "route stage, global only"
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The layers come from set_routing_layers above. The router runs on its own
# pinned thread count, and stops after 40 passes with whatever markers are
# left, so that a design that does not converge still reaches sign-off.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
detailed_route \
  -droute_end_iter      40 \
  -output_drc           $report_dir/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
report_runtime "detailed route"

check_antennas -report_file $report_dir/antenna_detailed.rpt

# The router's checker writes one "violation type" entry a marker.
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set report [open $report_dir/route_drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
  close $report
}
puts "route: $markers DRC markers left after detailed routing"

estimate_parasitics -global_routing
report_slacks "detailed route"

join_supplies route
write_db $build_dir/6_route.odb
report_runtime "route stage"
