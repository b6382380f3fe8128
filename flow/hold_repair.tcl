# ============================================================================
# hold_repair.tcl  Hold repair at FF on extracted routed parasitics
# ============================================================================

source flow/common.tcl

# Some fast cells carry arcs that their slow twins lack (STA-1111).
suppress_message STA 1111

set stage_start [clock seconds]

proc report_runtime {step} {
  global stage_start
  puts [format "hold: %-22s done after %5d s" $step [expr {[clock seconds] - $stage_start}]]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Values in ps. Hold is repaired to 8 ps on the extraction of the routed
# database, so that 5 ps remain at FF after the ECO route has changed the
# nets of the new buffers. Setup is repaired to 12 ps, 2 ps over the 10 ps
# that the release aims at, for the same reason; a hold swap must leave a
# cell's setup slack at 10 ps or more.
set hold_margin  8.0
set hold_floor   5.0
set setup_target 12.0
set setup_margin 10.0

# ----------------------------------------------------------------------------
# Fast libraries, modes and scenes
# ----------------------------------------------------------------------------
set slow_libraries [lmap library [get_libs *] {get_name $library}]

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set fast_libraries [lmap library [get_libs *_FF_*] {get_name $library}]
lappend fast_libraries fakeram_256x128 fakeram_256x64

# This OpenSTA cannot return by name to the mode of a first read_sdc, so
# both modes are created empty and each SDC is read with a scene of its
# mode made current.
set modes {func shift}
foreach mode $modes {
  read_sdc -mode $mode /dev/null
}
set scenes {}
foreach mode $modes {
  define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
  define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
  lappend scenes ${mode}_ss ${mode}_ff
}

# ----------------------------------------------------------------------------
# Routed database and constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene func_ss]
load_design $build_dir/6_route.odb

# The functional port delays refer to the register that the SDC's helper
# chose, which the port guard below measures against.
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  error "hold: the func constraints chose [llength $chosen] reference registers for clk, not one"
}
set reference_pins [dict create func $::clock_arrival::chosen([lindex $chosen 0])]

# The helper that the SDC sources refuses a second input delay with a
# reference pin on a port, which the second mode gives, so its record is
# cleared first.
sta::set_cmd_scene [sta::find_scene shift_ss]
set ::clock_arrival::referenced {}
read_sdc constraints/psprx_shift.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers \
  -signal $min_signal_layer-$max_signal_layer \
  -clock  $min_clock_layer-$max_signal_layer

proc report_slacks {step} {
  global scenes
  foreach scene $scenes {
    set found [sta::find_scene $scene]
    puts [format "hold: %-22s %-9s setup %7.1f ps (TNS %8.1f)  hold %7.1f ps (TNS %8.1f)" $step $scene \
      [expr {[sta::worst_slack_scene $found max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
      [expr {[sta::worst_slack_scene $found min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e12}]]
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# extract_parasitics drops the router's patches from the database in
# memory, so each database is extracted by a session of its own and only
# its SPEF is read here. Each scene takes the SPEF on its own.
proc child_session {script} {
  exec openroad -no_init << "if {\[catch {$script} message\]} {puts \$message; exit 1}" >@ stdout 2>@ stderr
}

proc extract {odb spef} {
  global platform_dir threads scenes
  file delete $spef
  child_session [string map [list @odb@ $odb @spef@ $spef @threads@ $threads @rules@ $platform_dir/rcx_patterns.rules] {
    read_db @odb@
    set_thread_count @threads@
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file @rules@
    write_spef @spef@
  }]
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

extract $build_dir/6_route.odb $build_dir/6_hold_before.spef
report_runtime "extraction"
report_slacks "routed"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Setup swaps
# ----------------------------------------------------------------------------
# The global router watches every cell change and crashes on one unless it
# runs in incremental mode. Setup is brought to its target by swaps toward
# faster cells first, which keep every footprint, so the routing stands.
# On r11 the swaps stopped at +8.7 ps with six endpoints short, whose cells
# were already of the fastest flavour, so larger cells follow; a new
# footprint is legalized and its nets are routed again below.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
# This session times SS and FF together and sign-off one corner a session,
# so each may count the port delays from another register (flow/port_guard.tcl).
# Input port paths are therefore held to the setup target plus the guard at
# SS. The route stage repairs hold on global routes, and may put a hold
# buffer straight after an input pin, which then delays every path from the
# pin (r12: hold7265 after m_axis_tready, 17.8 ps at SS, left the egress data
# registers at +3.9 ps in sign-off). Such a buffer is removed where a port
# path below the limit runs through it and every path through it keeps the
# hold floor at FF without its delay.
source flow/port_guard.tcl
lassign [dict get [port_guards hold func ss $reference_pins 1.0] func_ss] port_guard guard_count
set port_limit [expr {$setup_target + $port_guard}]
puts [format "hold: port guard func_ss %.2f ps over %d registers, port paths held to %.1f ps" \
  $port_guard $guard_count $port_limit]

# Path ends are read out before any cell changes, which frees them.
set port_paths {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes func_ss \
                    -slack_max $port_limit -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_paths [list [get_name [lindex [[$path_end path] pins] end]] [get_property $path_end slack]]
}

set port_nets {}
foreach port_path $port_paths {
  lassign $port_path port slack
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  if {[dict exists $port_nets $port_net] || [llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set name [$buffer getName]
  if {![string match hold* $name] || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set input  [get_pins $name/A]
  set output [get_pins $name/Y]
  set hold   [get_property $output slack_min]
  set delay  [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
                        [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  if {$hold - $delay < $hold_floor} {
    puts [format "hold: %s kept after %s, hold %.1f ps less its %.1f ps" $name $port $hold $delay]
    continue
  }
  puts [format "hold: %s removed after %s, setup %.1f ps, hold %.1f ps less its %.1f ps" \
    $name $port $slack $hold $delay]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  dict set port_nets $port_net 1
}
report_runtime "port paths"
report_slacks "port paths"

repair_timing -setup -setup_margin $setup_target -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
report_runtime "setup swaps"
report_slacks "setup swaps"
if {[sta::worst_slack_scene [sta::find_scene func_ss] max] * 1e12 < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -sequence vt_swap,sizeup \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  report_runtime "setup sizing"
  report_slacks "setup sizing"
}

# ----------------------------------------------------------------------------
# Hold swaps
# ----------------------------------------------------------------------------
# Cells on the data path of a hold miss at FF move one flavour slower
# (SLVT to LVT, LVT to RVT) where their setup slack at SS allows it. A swap
# that leaves the cell under the setup margin is taken back. Clock cells are
# never swapped, and the reset synchronizer keeps its flavour, because a
# slower flop resolves metastability more slowly.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

proc slower {master} {
  global db
  if {![regexp {_ASAP7_75t_(L|SL)$} $master -> vt]} {
    return NULL
  }
  return [$db findMaster [footprint $master]_ASAP7_75t_[dict get {SL L L R} $vt]]
}

proc setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Register swaps for setup
# Where a register-to-register path stays below the setup target after the
# swaps and sizing, whose moves leave registers alone, its launching
# register moves to SLVT, with the shorter clock-to-output. The swap is
# taken back if any path from the register would fall below the hold
# margin at FF.
set register_swaps 0
set launchers {}
foreach path_end [find_timing_paths -path_delay max -scenes func_ss -slack_max $setup_target \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    dict set launchers [sta::sta_to_db_inst [$start instance]] 1
  }
}
foreach inst [dict keys $launchers] {
  set master [$inst getMaster]
  if {![regexp {^SDF.*_ASAP7_75t_(L|R)$} [$master getName]]} {
    continue
  }
  $inst swapMaster [$db findMaster [footprint [$master getName]]_ASAP7_75t_SL]
  set hold 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set hold [expr {min($hold, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min])}]
    }
  }
  if {$hold < $hold_margin} {
    $inst swapMaster $master
    puts [format "hold: %s kept, hold %.1f ps as SLVT" [$inst getName] $hold]
    continue
  }
  incr register_swaps
}
puts "hold: $register_swaps launching registers to SLVT"
report_runtime "register swaps"
report_slacks "register swaps"

set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set candidates {}
  foreach scene {func_ff shift_ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
                        -group_path_count 10000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set net  [[$inst findITerm [get_name $pin]] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match reset_sync.* [$inst getName]]} {
          continue
        }
        dict set candidates $inst 1
      }
    }
  }

  set swapped {}
  foreach inst [dict keys $candidates] {
    set master [$inst getMaster]
    set twin [slower [$master getName]]
    if {$twin eq "NULL" || [setup_slack $inst] < $setup_margin} {
      continue
    }
    $inst swapMaster $twin
    lappend swapped [list $inst $master]
  }

  set kept 0
  foreach swap $swapped {
    lassign $swap inst master
    if {[setup_slack $inst] < $setup_margin} {
      $inst swapMaster $master
    } else {
      incr kept
    }
  }
  incr hold_swaps $kept
  puts "hold: swap round $round, [llength $swapped] cells swapped, $kept kept"
  if {!$kept} {
    break
  }
}
report_runtime "hold swaps"
report_slacks "hold swaps"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Where the swaps leave a path below the specification's 5 ps, the resizer
# adds delay buffers up to the full margin. Buffers cost a detailed route
# over the whole die (about an hour and 26 GB at 12 threads), and every run
# of the resizer routes the nets of the cells changed so far again in the
# incremental global route, which takes their detailed wires off (84 nets on
# rel1), so it is left out when the swaps reach the floor.
set short 0
foreach scene $scenes {
  if {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12 < $hold_floor} {
    set short 1
  }
}
if {$short} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  report_runtime "hold buffers"
  report_slacks "hold buffers"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Only new cells and cells with a new footprint may move, so every other
# cell is locked around the legalizer and given its status back after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_runtime "legalization"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# A net loses its wires when one of its cells is new, moved or of a new
# footprint. Threshold-voltage twins share their footprint and pin shapes.
set changed_insts 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets $net 1
    }
  }
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach net [dict keys $port_nets] {
  dict set changed_nets $net 1
}
puts "hold: $changed_insts cells new, moved or resized, [dict size $port_nets] port buffers removed,\
  [dict size $changed_nets] nets to route again"

# ----------------------------------------------------------------------------
# ECO route
# ----------------------------------------------------------------------------
# Swaps alone change no wire, and are applied to the routed database by a
# session of their own as in the finishing stage, since the setup repair
# above has taken wires off in this one.
#
# The detailed router runs on its pinned thread count as in the route
# stage. Note that it rips up and routes the whole die however few nets
# changed (rel1: the same track assignment as the first route, and 12 GB at
# 4 threads ten minutes into its first pass).
#
# An ECO route can stop with DRT-1231 (a pin without access point) on nets
# that the ECO never touched. The wires of the nets that it names are then
# destroyed as well and the route runs again.
set route_log  $report_dir/hold_route.log
set drc_report $report_dir/hold_route_drc.rpt
file delete $drc_report
set routed [dict size $changed_nets]
if {$routed} {
  destroy_wires [dict keys $changed_nets]
  global_route -end_incremental
  report_runtime "global route"

  # The clock trunks' double-spacing rule is taken off for the ECO route
  # and given back after it. Read back from the database, the trunks'
  # routed pin connections break that rule against the M1 and M2 rails,
  # which the router cannot mend: on r11's routed database, with no edit,
  # pass 0 left 973 markers, each a spacing marker on M1 or M2 with one of
  # the 346 trunks on one side, and the ECO route kept them pass after pass.
  set trunk_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend trunk_rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "hold: trunk rule taken off [llength $trunk_rules] nets for the ECO route"

  set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    utl::teeFileBegin $route_log
    set failed [catch {
      detailed_route \
        -droute_end_iter      40 \
        -output_drc           $drc_report \
        -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }

    set channel [open $route_log]
    set named {}
    foreach line [split [read $channel] "\n"] {
      if {![string match "*DRT-1231*" $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s(),]+} $line] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $word]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL"} {
          dict set named $net 1
        }
      }
    }
    close $channel
    if {![dict size $named] || $attempt == 3} {
      error "hold: detailed route failed ($message), see $route_log"
    }
    puts "hold: route attempt $attempt stopped with DRT-1231 on [dict size $named] nets, routing them again"
    destroy_wires [dict keys $named]
  }
  set_thread_count $threads
  foreach entry $trunk_rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  report_runtime "detailed route"
  check_antennas -report_file $report_dir/hold_antenna.rpt

  # The router's checker writes one "violation type" entry a marker.
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
  }
  puts "hold: $markers DRC markers left after the ECO route"
  if {$markers} {
    error "hold: the ECO route left $markers DRC markers, see $drc_report"
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set swap_file $build_dir/6_hold_swaps.txt
set channel [open $swap_file w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    puts $channel [list $name [[$inst getMaster] getName]]
  }
}
close $channel

if {$routed} {
  join_supplies hold
  write_db $build_dir/6_hold.odb
} else {
  child_session [string map [list @odb@ $build_dir/6_route.odb @swaps@ $swap_file @out@ $build_dir/6_hold.odb] {
    read_db @odb@
    set block [ord::get_db_block]
    set channel [open @swaps@]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign $line name master
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "hold: no cell $name to swap"
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    close $channel
    source flow/supplies.tcl
    join_supplies hold
    write_db @out@
  }]
}
report_runtime "database"

# ----------------------------------------------------------------------------
# Repaired timing
# ----------------------------------------------------------------------------
extract $build_dir/6_hold.odb $build_dir/6_hold.spef
report_runtime "extraction"
report_slacks "repaired"
puts "hold: $hold_swaps cells swapped to a slower flavour"

utl::redirectFileBegin $report_dir/hold_timing.rpt
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1
}
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
report_runtime "hold stage"
