# ============================================================================
# finish.tcl  Fill, final views, GDS and routed timing
# ============================================================================

# The routed picture is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_design $build_dir/6_hold.odb

set block [ord::get_db_block]
set stage_start [clock seconds]

proc report_runtime {step} {
  global stage_start
  puts [format "finish: %-22s done after %5d s" $step [expr {[clock seconds] - $stage_start}]]
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps of the ECO
# ----------------------------------------------------------------------------
set channel [open $build_dir/6_eco_swaps.txt]
set swap_count 0
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "finish: no cell $name to swap"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr swap_count
}
close $channel
puts "finish: $swap_count cells swapped by the ECO"

# ----------------------------------------------------------------------------
# Grid via spacing
# ----------------------------------------------------------------------------
# The grid's V6 arrays come from the power grid generator with their two
# cuts 34 nm apart, and the deck wants 45 nm (V6.S.1-2-3). Each such via
# definition gets 46 nm, with the M6 pad kept and the M7 pad 12 nm longer.
set v6_minimum 46
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V6" || [$params getNumCutCols] < 2 || [$params getXCutSpacing] >= $v6_minimum} {
    continue
  }
  set widen [expr {$v6_minimum - [$params getXCutSpacing]}]
  if {$widen % 2 || [$params getXBottomEnclosure] < $widen / 2} {
    error "finish: [$via getName] cannot take $v6_minimum nm between its cuts"
  }
  $params setXCutSpacing $v6_minimum
  $params setXBottomEnclosure [expr {[$params getXBottomEnclosure] - $widen / 2}]
  $via setViaParams $params
  puts "finish: [$via getName] cuts now $v6_minimum nm apart"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only. The decap cells carry M1 shapes that can sit too close
# to the router's wires once it has finished. The placer matches each gap
# to the Vt implant beside it, so every flavour is offered.
set fillers {}
foreach vt_tag {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt_tag FILLER_ASAP7_75t_$vt_tag
}
filler_placement $fillers
check_placement -verbose

# Fill and every cell that the tree and repair added join the supplies.
join_supplies finish
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_runtime "fill"

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# These are written before extraction, which drops the router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Taps and fill have no logic and stay out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
report_runtime "views"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
exec klayout -zz -r flow/stream_gds.py \
  -rd def_file=[file normalize $build_dir/6_final.def] \
  -rd gds_file=[file normalize $build_dir/6_final.gds] \
  -rd top=psprx \
  -rd platform_dir=$platform_dir \
  >@ stdout 2>@ stderr
report_runtime "GDS"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The supply rails and straps would hide the signal wiring.
save_image -width 600 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  [file normalize $report_dir/route.png]
report_runtime "picture"

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# One SPEF is read into each scene on its own. Read once for both, the fast
# scene's hold came out a few picoseconds away from sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/6_final.spef
}
report_runtime "extraction"

foreach scene {ss ff} {
  set found [sta::find_scene $scene]
  puts [format "finish: %s  setup %7.1f ps (TNS %9.1f)  hold %7.1f ps (TNS %9.1f)" $scene \
    [expr {[sta::worst_slack_scene $found max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
    [expr {[sta::worst_slack_scene $found min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e12}]]
}

# Hold at FF on the SRAM inputs
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      lappend macro_inputs $pin
    }
  }
}
sta::worst_slack_scene [sta::find_scene ff] min
set macro_worst 1e9
foreach pin $macro_inputs {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF"} {
    set macro_worst [expr {min($macro_worst, $slack)}]
  }
}
puts [format "finish: SRAM inputs, worst hold %.1f ps over %d pins" $macro_worst [llength $macro_inputs]]

# Register clock arrivals as the port budgets count them, midway between
# early and late, with the SRAMs and clock gates left out
lassign [::clock_arrival::measure clk] name registers means
set port_pins [get_fanin -to [all_outputs] -startpoints_only -flat]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend port_pins [get_pins [$inst getName]/CLK]
  }
}
foreach scene {ss ff} {
  set mean [expr {[dict get $means $scene] * 1e12}]
  set arrivals [lmap {pin corners} $registers {expr {[dict get $corners $scene] * 1e12}}]
  set port_offset 0.0
  foreach pin [lsort -unique $port_pins] {
    if {[dict exists $registers $pin]} {
      set port_offset [expr {max($port_offset, abs([dict get $registers $pin $scene] * 1e12 - $mean))}]
    }
  }
  puts [format "finish: %s  register clock arrival %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps, port registers within %5.1f ps" \
    $scene [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $port_offset]
}

utl::redirectFileBegin $report_dir/final_timing.rpt
foreach scene {ss ff} {
  report_clock_latency -scenes $scene
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
utl::redirectFileEnd
report_design_area
report_runtime "finish stage"
