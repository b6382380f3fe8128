# ============================================================================
# vt_recovery.tcl  Leakage recovery by Vt swaps on the frozen database
# ============================================================================

source flow/common.tcl

# Some fast cells carry arcs that their slow twins lack (STA-1111).
suppress_message STA 1111

set frozen_db   [expr {[info exists ::env(FROZEN)] ? $::env(FROZEN) : "build/psprx/6_final.odb"}]
set frozen_spef [file rootname $frozen_db].spef
foreach path [list $frozen_db $frozen_spef] {
  if {![file exists $path]} {
    error "vt_recovery: $path is missing"
  }
}

set stage_start [clock seconds]

proc report_runtime {step} {
  global stage_start
  puts [format "vt: %-26s done after %5d s" $step [expr {[clock seconds] - $stage_start}]]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# A swap stands only if no endpoint ends below these margins (ps) or below
# its slack in the frozen database, whichever is lower, in any mode and
# corner. Setup at SS binds, hold at FF binds. The hold margin is the
# specification's 5 ps for flat timing in the parent. The setup margin lies
# 0.5 ps over the specification's 10 ps, since sign-off read a register path
# that this session held at 10.0 ps at 9.996 ps (r13).
set setup_margin 10.5
set hold_margin  5.0

# Cells are tried in passes, from the most slack down. A pass takes every
# cell whose worst slack over all scenes is at least its threshold (ps) and
# moves it one flavour up. At 300 ps a path cannot lose its margin even if
# every cell on it moves from LVT to RVT, about 30% slower.
set thresholds {300 220 160 120 90 70 55 44 35 28 22 17}

# Delay added by one step up, as a fraction of the cell's delay at SS
set step_slowdown {SL 0.15 L 0.30}

# ----------------------------------------------------------------------------
# Typical and fast libraries
# ----------------------------------------------------------------------------
set slow_libraries [lmap library [get_libs *] {get_name $library}]

foreach corner {TT FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# The macros have one typical view, which serves every scene under the
# SDC's 10 percent derate.
set corner_libraries [dict create \
  ss $slow_libraries \
  tt [concat [lmap library [get_libs *_TT_*] {get_name $library}] fakeram_256x128 fakeram_256x64] \
  ff [concat [lmap library [get_libs *_FF_*] {get_name $library}] fakeram_256x128 fakeram_256x64]]

# ----------------------------------------------------------------------------
# Frozen database, modes and scenes
# ----------------------------------------------------------------------------
read_db $frozen_db
set block [ord::get_db_block]
set db    [ord::get_db]
set ::clock_tree_built 1

# This OpenSTA creates a mode on its first read_sdc and cannot return to it
# by name afterwards, so both modes are created empty here, and each SDC is
# read later with a scene of its mode made current.
#
# In shift, OpenSTA passes no clock through a clock gate whose test enable
# is held at 1, so the gated registers, and the port delays that refer to
# one of them, are not timed in that mode here. Sign-off times them. Their
# hold checks are the same in func, where they are timed.
set modes {func shift}
foreach mode $modes {
  read_sdc -mode $mode /dev/null
}
set scenes {}
foreach mode $modes {
  foreach corner {ss tt ff} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    lappend scenes ${mode}_$corner
  }
}

# Parasitics, read into each scene on its own as in the finishing stage
proc read_parasitics {} {
  global scenes frozen_spef
  foreach scene $scenes {
    read_spef -corner $scene $frozen_spef
  }
}
read_parasitics
report_runtime "parasitics"

# The port delays refer to the register nearest the mean clock arrival, so
# the SDC is read on the extracted tree, and the parasitics once more after
# it because set_load is timed wrongly until they are. The helper that the
# SDC sources refuses a second input delay with a reference pin on a port,
# which the second mode would give, so its record is cleared between modes.
# The helper also records the register that it chose; that record is
# cleared before each mode too, so that each mode's reference is known.
set reference_pins {}
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_ss]
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
    array unset ::clock_arrival::chosen
  }
  source constraints/psprx_$mode.sdc
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "vt_recovery: the $mode constraints chose [llength $chosen] reference registers for clk, not one"
  }
  dict set reference_pins $mode $::clock_arrival::chosen([lindex $chosen 0])
}
read_parasitics
report_runtime "constraints"

# ----------------------------------------------------------------------------
# Port guard
# ----------------------------------------------------------------------------
# The helper takes the register nearest the mean arrival over the corners
# loaded: three per mode here, one in each of sign-off's sessions. Registers
# at the same mean differ in their early and late arrivals, since their
# branches differ in derated delay and slew, so sign-off's reference can
# arrive a few ps earlier or later than this session's, and a port path then
# loses up to that much slack (r11: the recovery read m_axis_tready to
# egress.m_axis_tdata[20]_reg/D at 10.3 ps, sign-off at 6.6 ps). Port paths
# therefore keep a guard on top of the margins, for each scene: the most by
# which the early arrival of a register within 1 ps of the scene's mean
# precedes the reference's early arrival, or its late arrival follows the
# reference's late one.
set guard_window 1.0
source flow/port_guard.tcl
set port_guard {}
dict for {scene entry} [port_guards vt_recovery $modes {ss tt ff} $reference_pins $guard_window] {
  lassign $entry guard count
  dict set port_guard $scene $guard
  if {$count} {
    puts [format "vt: port guard %-9s %5.2f ps over %4d registers within %.1f ps of the mean" $scene $guard $count $guard_window]
  } else {
    puts [format "vt: port guard %-9s none, the reference register has no clock in this scene" $scene]
  }
}
dict for {mode pin} $reference_pins {
  puts "vt: port reference of $mode: [get_full_name $pin]"
}
report_runtime "port guard"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc scene_slacks {} {
  global scenes
  set slacks {}
  foreach scene $scenes {
    set found [sta::find_scene $scene]
    dict set slacks $scene [list \
      [expr {[sta::worst_slack_scene $found max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
      [expr {[sta::worst_slack_scene $found min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e12}]]
  }
  return $slacks
}

proc report_slacks {step slacks} {
  dict for {scene values} $slacks {
    lassign $values setup setup_tns hold hold_tns
    puts [format "vt: %-18s %-9s setup %8.1f ps (TNS %8.1f)  hold %7.1f ps (TNS %8.1f)" \
      $step $scene $setup $setup_tns $hold $hold_tns]
  }
}

# Leakage of one scene with no activity set, in uW. design_power gives
# internal, switching, leakage and total for the design, then for each
# group, the macros fifth, so the SRAMs' typical-view leakage can be taken
# out.
proc leakage {scene} {
  set power [sta::design_power [sta::find_scene $scene]]
  set total [lindex $power 2]
  set macro [lindex $power 18]
  return [list [expr {($total - $macro) * 1e6}] [expr {$macro * 1e6}]]
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}

# Cells by flavour, counted as eco/vt_mix.py counts them: taps, fill, decap
# and tie cells and the macros left out
proc vt_counts {} {
  global block
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} {
      continue
    }
    set vt [flavour $master]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc format_mix {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set text [format "%d cells:" $total]
  foreach {vt label} {SL SLVT L LVT R RVT} {
    append text [format "  %s %6d (%5.1f%%)" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  return $text
}

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------
set frozen_slacks [scene_slacks]
report_slacks "frozen" $frozen_slacks
set frozen_leakage    [leakage func_tt]
set frozen_leakage_ss [leakage func_ss]
set frozen_mix [vt_counts]
puts "vt: frozen mix [format_mix $frozen_mix]"
report_runtime "frozen timing"

# The searches of one scene and side: every endpoint's worst path below the
# margin, and every port path below the margin and the port guard, each
# with the key of its floor. A port path's floor is kept apart from its
# endpoint's, which a register path may set.
proc searches {scene side} {
  global setup_margin hold_margin port_guard
  set limit [expr {$side eq "max" ? $setup_margin : $hold_margin}]
  set port_limit [expr {$limit + [dict get $port_guard $scene]}]
  return [list \
    [list $limit register [list -slack_max $limit]] \
    [list $port_limit input [list -from [all_inputs -no_clocks] -slack_max $port_limit]] \
    [list $port_limit output [list -to [all_outputs] -slack_max $port_limit]]]
}

# Endpoints already inside a margin keep at least their frozen slack.
proc near_endpoints {} {
  global scenes
  set near {}
  foreach scene $scenes {
    foreach side {max min} {
      foreach search [searches $scene $side] {
        lassign $search limit kind options
        foreach path_end [find_timing_paths -scenes $scene -path_delay $side {*}$options \
                            -group_path_count 1000000 -endpoint_path_count 1] {
          lappend near [list $scene $side [get_full_name [$path_end pin]] $kind [expr {[$path_end slack] * 1e12}]]
        }
      }
    }
  }
  return $near
}

set floors {}
foreach entry [near_endpoints] {
  lassign $entry scene side pin kind slack
  dict set floors [list $scene $side $pin $kind] $slack
}
puts "vt: [dict size $floors] endpoints lie inside the margins in the frozen database"

# Slew and capacitance over their limits, by check and pin, worst slack
proc electrical_misses {} {
  global report_dir
  set file $report_dir/vt_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set misses {}
  set check ""
  set lines 0
  set read_lines 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> check]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      incr lines
    }
    if {$check ne "" && [regexp {^(\S+)\s+\S+\s+\S+\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      incr read_lines
      set key [list $check $pin]
      if {![dict exists $misses $key] || $slack < [dict get $misses $key]} {
        dict set misses $key $slack
      }
    }
  }
  close $channel
  if {$read_lines != $lines} {
    error "vt_recovery: read $read_lines of the $lines misses in $file"
  }
  return $misses
}
set frozen_electrical [electrical_misses]
puts "vt: [dict size $frozen_electrical] slew and capacitance misses in the frozen database"

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Every SLVT and LVT cell with a slower twin, except the clock network:
# every cell reached from the clock port through buffers, inverters and
# clock gates, up to the register clock pins and the SRAMs, which takes in
# the tree's dummy loads too. Slowing any of them would move the clock
# arrivals that hold, the port budgets and the views rest on.
proc clock_network {} {
  global block
  set cells {}
  set seen {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      dict set cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}
set clock_cells [clock_network]

# The port delays refer to the clock pin of one register in each mode. A
# swapped register on the same leaf net would move that pin's arrival and
# shift every port budget a little, so those registers stay as they are.
set reference_leaves {}
foreach pin [dict values $reference_pins] {
  set pin [sta::sta_to_db_pin $pin]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    foreach iterm [[$pin getNet] getITerms] {
      dict set reference_leaves [$iterm getInst] 1
    }
  }
}

set next_flavour {SL L L R}
set sta_of  {}
# The reset synchronizer keeps its flavour, since a slower flop resolves
# metastability more slowly.
set skipped [dict create clock 0 reference 0 synchronizer 0 twin 0]
foreach cell [get_cells *] {
  set inst   [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set vt     [flavour $master]
  if {$vt ni {SL L} || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} {
    continue
  }
  if {[dict exists $clock_cells $inst]} {
    dict incr skipped clock
    continue
  }
  if {[dict exists $reference_leaves $inst]} {
    dict incr skipped reference
    continue
  }
  if {[string match reset_sync.* [$inst getName]]} {
    dict incr skipped synchronizer
    continue
  }
  regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_[dict get $next_flavour $vt] up
  if {[$db findMaster $up] eq "NULL"} {
    dict incr skipped twin
    continue
  }
  dict set sta_of $inst $cell
}
set original {}
foreach inst [dict keys $sta_of] {
  dict set original $inst [[$inst getMaster] getName]
}
puts "vt: [dict size $sta_of] candidates; [dict size $clock_cells] cells in the clock network ([dict get $skipped clock] of them SLVT or LVT), [dict get $skipped reference] on the leaf nets of the port reference pins, [dict get $skipped synchronizer] in the reset synchronizer and [dict get $skipped twin] without a slower twin left out"
report_runtime "candidates"

# ----------------------------------------------------------------------------
# Swap, check and undo
# ----------------------------------------------------------------------------
proc cell_slack {cell} {
  set worst 1e30
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set slack [sta::pin_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
}

proc step_up {inst} {
  global db next_flavour
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_[dict get $next_flavour [flavour $master]] up
  $inst swapMaster [$db findMaster $up]
}

# Instances of the pins on a path end's data and clock paths, and the loads
# of every net that those pins drive, since a swapped load changes the
# driver's delay through its pin capacitance. The drivers of the path
# cells' other inputs, and the registers that share a leaf clock net with
# the path's first and last register, count too.
proc path_instances {path_end} {
  set on_path {}
  set beside  {}
  set paths [list [$path_end path]]
  set target [$path_end target_clk_path]
  if {$target ne "NULL"} {
    lappend paths $target
  }
  foreach path $paths {
    foreach pin [$path pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      dict set on_path [sta::sta_to_db_inst [$pin instance]] 1
      if {[$pin is_driver]} {
        set net [$pin net]
        if {$net ne "NULL"} {
          foreach load [sta::net_load_pins $net] {
            if {![$load is_top_level_port]} {
              dict set beside [sta::sta_to_db_inst [$load instance]] 1
            }
          }
        }
      }
    }
  }

  # A slower side input also slows a path cell, since the timer carries the
  # worst slew of all inputs to a cell's output.
  foreach inst [dict keys $on_path] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          dict set beside [$driver getInst] 1
        }
      }
    }
  }

  set ends {}
  foreach point [list [lindex [get_property $path_end points] 0] [lindex [get_property $path_end points] end]] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      lappend ends [sta::sta_to_db_inst [$pin instance]]
    }
  }
  foreach inst $ends {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        foreach load [$net getITerms] {
          dict set beside [$load getInst] 1
        }
      }
    }
  }
  return [list [dict keys $on_path] [dict keys $beside]]
}

# Delay at SS of each cell on a path end's data path, from its arrivals.
# The path starts at the launching register's output, so that register is
# given a typical clock-to-output instead.
set register_delay 60.0

proc path_cell_delays {path_end} {
  global register_delay
  set delays {}
  set last_inst ""
  set last_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_top_level_port]} {
      set last_inst ""
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$last_inst eq "" && [$pin is_driver]} {
      dict set delays $inst $register_delay
    } elseif {$inst eq $last_inst && [$pin is_driver]} {
      dict set delays $inst [expr {$arrival - $last_arrival}]
    }
    set last_inst $inst
    set last_arrival $arrival
  }
  return $delays
}

# Endpoints below their floor, and slew or capacitance worse than frozen.
# A timing miss keeps what its paths touch, read at once, since the next
# search frees the path ends of the last.
proc misses {} {
  global scenes floors frozen_electrical
  set timing {}
  foreach scene $scenes {
    foreach side {max min} {
      foreach search [searches $scene $side] {
        lassign $search limit kind options
        foreach path_end [find_timing_paths -scenes $scene -path_delay $side {*}$options \
                            -group_path_count 1000000 -endpoint_path_count 1] {
          set pin [get_full_name [$path_end pin]]
          set slack [expr {[$path_end slack] * 1e12}]
          set floor $limit
          if {[dict exists $floors [list $scene $side $pin $kind]]} {
            set floor [dict get $floors [list $scene $side $pin $kind]]
          }
          if {$slack < $floor - 0.01} {
            lassign [path_instances $path_end] on_path beside
            lappend timing [list $side [expr {$floor - $slack}] $scene $pin $slack \
              $on_path $beside [path_cell_delays $path_end]]
          }
        }
      }
    }
  }
  set electrical {}
  dict for {key slack} [electrical_misses] {
    if {![dict exists $frozen_electrical $key] || $slack < [dict get $frozen_electrical $key] - 0.01} {
      lappend electrical [lindex $key 1]
    }
  }
  return [list $timing $electrical]
}

# The swaps of this pass that a miss can be traced to. A setup miss gives
# back the slowest swapped cells on its path until the estimated delay
# covers the deficit; a hold miss, and a setup miss without such cells,
# gives back every swapped cell on or beside its paths. A slew or
# capacitance miss gives back the pin's driver, or else its swapped loads.
proc undo_set {timing electrical swapped} {
  global step_slowdown
  set undo {}
  foreach miss $timing {
    lassign $miss side deficit scene pin slack on_path beside delays
    set taken 0
    if {$side eq "max"} {
      set ranked {}
      dict for {inst delay} $delays {
        if {[dict exists $swapped $inst]} {
          set from [flavour [dict get $swapped $inst]]
          lappend ranked [list $inst [expr {$delay * [dict get $step_slowdown $from]}]]
        }
      }
      set covered 0.0
      foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lassign $entry inst gain
        dict set undo $inst 1
        set covered [expr {$covered + $gain}]
        incr taken
        if {$covered >= 1.2 * $deficit + 1.0} {
          break
        }
      }
    }
    if {!$taken} {
      foreach inst [concat $on_path $beside] {
        if {[dict exists $swapped $inst]} {
          dict set undo $inst 1
        }
      }
    }
  }
  foreach name $electrical {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "vt_recovery: no pin $name"
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set drivers [lmap driver [sta::net_driver_pins $net] {sta::sta_to_db_inst [$driver instance]}]
    set found 0
    foreach inst $drivers {
      if {[dict exists $swapped $inst]} {
        dict set undo $inst 1
        incr found
      }
    }
    if {!$found} {
      foreach load [sta::net_load_pins $net] {
        if {![$load is_top_level_port]} {
          set inst [sta::sta_to_db_inst [$load instance]]
          if {[dict exists $swapped $inst]} {
            dict set undo $inst 1
          }
        }
      }
    }
  }
  return [dict keys $undo]
}

set blocked {}
set pass_log {}
foreach threshold $thresholds {
  set pass_start [clock seconds]

  # Cells with slack, one flavour up
  set swapped {}
  dict for {inst cell} $sta_of {
    if {[dict exists $blocked $inst] || [flavour [[$inst getMaster] getName]] eq "R"} {
      continue
    }
    if {[cell_slack $cell] >= $threshold} {
      dict set swapped $inst [[$inst getMaster] getName]
    }
  }
  foreach inst [dict keys $swapped] {
    step_up $inst
  }

  # Checks, giving back what misses, until clean. Where a miss traces to no
  # swap of this pass, or after eight rounds, the rest of the pass is given
  # back. A cell given back is not tried again.
  set undone 0
  set round 0
  while 1 {
    lassign [misses] timing electrical
    if {![llength $timing] && ![llength $electrical]} {
      break
    }
    if {![dict size $swapped]} {
      foreach miss $timing {
        lassign $miss side deficit scene pin slack
        puts [format "vt: pass %3d ps, %s %s at %s is %.2f ps with no swap left to give back" $threshold $scene $side $pin $slack]
      }
      error "vt_recovery: the pass at $threshold ps leaves [llength $timing] timing and [llength $electrical] electrical misses"
    }
    set undo [undo_set $timing $electrical $swapped]
    set rest ""
    if {![llength $undo] || $round >= 8} {
      set undo [dict keys $swapped]
      set rest ", the rest of the pass"
      foreach miss $timing {
        lassign $miss side deficit scene pin slack
        puts [format "vt: pass %3d ps  %s %s at %s left %.2f ps short" $threshold $scene $side $pin $deficit]
      }
    }
    foreach inst $undo {
      $inst swapMaster [$db findMaster [dict get $swapped $inst]]
      dict unset swapped $inst
      dict set blocked $inst 1
    }
    incr undone [llength $undo]
    incr round
    puts [format "vt: pass %3d ps  round %d: %d timing and %d electrical misses, %d swaps given back%s" \
      $threshold $round [llength $timing] [llength $electrical] [llength $undo] $rest]
  }

  set kept [dict size $swapped]
  lappend pass_log [list $threshold [expr {$kept + $undone}] $undone $kept [expr {[clock seconds] - $pass_start}]]
  puts [format "vt: pass %3d ps  %6d swapped, %5d given back in %d rounds, %6d kept, %4d s  %s" \
    $threshold [expr {$kept + $undone}] $undone $round $kept [expr {[clock seconds] - $pass_start}] [format_mix [vt_counts]]]
}
report_runtime "swaps"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set final_slacks [scene_slacks]
report_slacks "recovered" $final_slacks
set final_leakage    [leakage func_tt]
set final_leakage_ss [leakage func_ss]
set final_mix [vt_counts]
lassign [misses] timing electrical
if {[llength $timing] || [llength $electrical]} {
  error "vt_recovery: [llength $timing] timing and [llength $electrical] electrical misses remain"
}

# Swaps against the frozen masters. A Vt twin has the same size and pins,
# so no cell moves and every wire still lands on its pin.
set swaps {}
dict for {inst master} $original {
  set now [$inst getMaster]
  if {[$now getName] eq $master} {
    continue
  }
  set before [$db findMaster $master]
  if {[$now getWidth] != [$before getWidth] || [$now getHeight] != [$before getHeight]} {
    error "vt_recovery: [$inst getName] changed footprint from $master to [$now getName]"
  }
  lappend swaps [list [$inst getName] $master [$now getName]]
}
set channel [open $build_dir/vt_swaps.txt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel

set kinds {}
foreach swap $swaps {
  dict incr kinds "[flavour [lindex $swap 1]] to [flavour [lindex $swap 2]]"
}

# Which paths bind: the worst setup paths at SS and their cells below RVT
proc binding_paths {count} {
  set lines {}
  foreach path_end [find_timing_paths -scenes func_ss -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set low [dict create SL 0 L 0]
    set cells 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || ![$pin is_driver]} {
        continue
      }
      incr cells
      set vt [flavour [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]
      if {[dict exists $low $vt]} {
        dict incr low $vt
      }
    }
    lappend lines [format "  %8.1f ps  %-60s %3d cells, %3d SLVT, %3d LVT" \
      [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]] $cells [dict get $low SL] [dict get $low L]]
  }
  return $lines
}

set total [tcl::mathop::+ {*}[dict values $final_mix]]
set slvt_share [expr {100.0 * [dict get $final_mix SL] / $total}]
set rvt_share  [expr {100.0 * [dict get $final_mix R] / $total}]
set closed [expr {$slvt_share <= 28.0 && $rvt_share >= 33.0}]

set channel [open $report_dir/vt_recovery.txt w]
puts $channel "Vt recovery of $frozen_db"
puts $channel ""
puts $channel "Margins: setup $setup_margin ps, hold $hold_margin ps, or the frozen slack where lower"
puts $channel "Port paths: the margins plus the port guard (ps), or the frozen slack where lower"
dict for {scene guard} $port_guard {
  puts $channel [format "  %-9s %5.2f" $scene $guard]
}
dict for {mode pin} $reference_pins {
  puts $channel "  reference register of $mode: [get_full_name $pin]"
}
puts $channel "Candidates: [dict size $sta_of] SLVT and LVT cells ([dict get $skipped clock] in the clock network, [dict get $skipped reference] beside the port reference pins and [dict get $skipped synchronizer] in the reset synchronizer left out)"
puts $channel ""
puts $channel "Passes (threshold ps, swapped, given back, kept, seconds)"
foreach entry $pass_log {
  puts $channel [format "  %5d %8d %8d %8d %6d" {*}$entry]
}
puts $channel ""
puts $channel "Swaps kept: [llength $swaps]"
dict for {kind count} $kinds {
  puts $channel [format "  %-10s %8d" $kind $count]
}
puts $channel ""
puts $channel "Mix before: [format_mix $frozen_mix]"
puts $channel "Mix after:  [format_mix $final_mix]"
puts $channel [format "Limits: SLVT at most 28%%, RVT at least 33%%: %s" [expr {$closed ? "met" : "missed"}]]
puts $channel ""
puts $channel "Worst slack by scene (ps), frozen and recovered"
puts $channel [format "  %-9s %9s %9s %9s %9s" scene "setup" "setup" "hold" "hold"]
dict for {scene values} $final_slacks {
  puts $channel [format "  %-9s %9.1f %9.1f %9.1f %9.1f" $scene \
    [lindex [dict get $frozen_slacks $scene] 0] [lindex $values 0] \
    [lindex [dict get $frozen_slacks $scene] 2] [lindex $values 2]]
}
puts $channel ""
puts $channel "Leakage, standard cells only, no activity, estimate (uW)"
puts $channel [format "  TT  %9.2f  to %9.2f  (%.1f%% less)" [lindex $frozen_leakage 0] [lindex $final_leakage 0] \
  [expr {100.0 * (1.0 - [lindex $final_leakage 0] / [lindex $frozen_leakage 0])}]]
puts $channel [format "  SS  %9.2f  to %9.2f  (%.1f%% less)" [lindex $frozen_leakage_ss 0] [lindex $final_leakage_ss 0] \
  [expr {100.0 * (1.0 - [lindex $final_leakage_ss 0] / [lindex $frozen_leakage_ss 0])}]]
puts $channel [format "  SRAM leakage left out: %.2f uW from the typical-only views of fakeram_256x128 and fakeram_256x64" \
  [lindex $final_leakage 1]]
puts $channel ""
puts $channel "Worst setup paths at SS and their cells below RVT"
foreach line [binding_paths 20] {
  puts $channel $line
}
close $channel

puts [format "vt: mix %s" [format_mix $final_mix]]
puts [format "vt: TT leakage of the standard cells %.2f uW to %.2f uW (estimate, SRAMs left out)" \
  [lindex $frozen_leakage 0] [lindex $final_leakage 0]]
if {!$closed} {
  puts "vt: the mix misses its limits; these setup paths at SS bind:"
  foreach line [binding_paths 20] {
    puts "vt: $line"
  }
}
report_runtime "result"

utl::redirectFileBegin $report_dir/vt_timing.rpt
foreach scene {func_ss func_ff shift_ss shift_ff func_tt shift_tt} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1
}
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# Database, DEF, netlist and GDS
# ----------------------------------------------------------------------------
# The fill of the frozen database stays as it is. Flavours may abut, since
# the kit's implant layers have no width or spacing rule between them.
join_supplies vt
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

set physical_only {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

exec klayout -zz -r flow/stream_gds.py \
  -rd def_file=[file normalize $build_dir/6_final.def] \
  -rd gds_file=[file normalize $build_dir/6_final.gds] \
  -rd top=psprx \
  -rd platform_dir=$platform_dir \
  >@ stdout 2>@ stderr
report_runtime "views"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction comes last, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
report_runtime "extraction"
