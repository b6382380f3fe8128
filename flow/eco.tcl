# ============================================================================
# eco.tcl  Threshold-voltage swaps on the routed database
# ============================================================================

# The ECO changes no wire: every cell keeps its footprint and only its
# threshold voltage changes, so the routing stands. Extraction drops the
# router's patches from the database in memory, so this stage writes only
# the list of swaps, which the finishing stage applies to the routed
# database.

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_design $build_dir/6_hold.odb

set block [ord::get_db_block]
set stage_start [clock seconds]

proc report_runtime {step} {
  global stage_start
  puts [format "eco: %-22s done after %5d s" $step [expr {[clock seconds] - $stage_start}]]
}

proc report_slacks {step} {
  foreach scene {ss ff} {
    set found [sta::find_scene $scene]
    puts [format "eco: %-22s %s  setup %7.1f ps (TNS %9.1f)  hold %7.1f ps (TNS %9.1f)" $step $scene \
      [expr {[sta::worst_slack_scene $found max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
      [expr {[sta::worst_slack_scene $found min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e12}]]
  }
}

# Cell name without its threshold-voltage suffix
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/6_eco.spef
}
report_runtime "extraction"
report_slacks "routed"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Only threshold-voltage swaps are allowed toward faster cells. The global
# router watches every cell change, and crashes on one unless it has been
# started in incremental mode.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
report_runtime "setup swaps"
report_slacks "setup swaps"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The hold misses at FF are short paths from a register straight into the
# next one's SI pin. The launching register moves from LVT to RVT, which
# slows its clock-to-output, where its own setup paths keep 30 ps at SS.
set hold_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set starts {}
  foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    dict set starts [sta::sta_to_db_inst [$start instance]] 1
  }
  set swapped 0
  foreach inst [dict keys $starts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} {
      continue
    }
    set slow [[ord::get_db] findMaster [footprint $master]_ASAP7_75t_R]
    if {$slow eq "NULL"} {
      continue
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
    if {$slack < 30.0} {
      continue
    }
    $inst swapMaster $slow
    incr swapped
  }
  incr hold_swaps $swapped
  puts "eco: hold round $round, $swapped registers to RVT"
  if {!$swapped} {
    break
  }
}
report_runtime "hold swaps"
report_slacks "hold swaps"

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Sign-off allows 60 ps of slew at a register's clock pin at the typical
# corner. Slew at SS is higher, so a pin over 60 ps at SS has its driver
# moved to SLVT.
set clock_swaps 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set driver [[[$inst findITerm [get_name $pin]] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  set fast [[ord::get_db] findMaster [footprint $master]_ASAP7_75t_SL]
  if {$fast ne "NULL" && $master ne [$fast getName]} {
    puts "eco: clock pin [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps, $master to SLVT"
    $driver_inst swapMaster $fast
    incr clock_swaps
  }
}
report_runtime "clock slew swaps"

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "eco: $name was added, which the routing cannot take"
  }
  if {[dict get $before $name] eq $master} {
    continue
  }
  if {[footprint [dict get $before $name]] ne [footprint $master]} {
    error "eco: $name changed from [dict get $before $name] to $master, a new footprint"
  }
  lappend swaps [list $name $master]
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: cells were removed, which the routing cannot take"
}

set channel [open $build_dir/6_eco_swaps.txt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
puts "eco: [llength $swaps] cells swapped, $hold_swaps of them for hold"

utl::redirectFileBegin $report_dir/eco_timing.rpt
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1
}
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
report_runtime "eco stage"
