# ============================================================================
# cts.tcl  Clock tree, SRAM clock offset and timing repair
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
load_design $build_dir/4_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

proc report_runtime {step} {
  global stage_start
  puts [format "cts: %-26s done after %5d s" $step [expr {[clock seconds] - $stage_start}]]
}

# Clock arrival in ps at a pin in one scene, midway between early and late,
# as the port budgets count it.
proc clock_arrival {pin scene} {
  sta::worst_slack_scene [sta::find_scene $scene] max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $scene] * 1e12}]
}

# Clock pins of the registers on port paths. The scan inputs are left out,
# because shift paths are timed at 10 ns.
proc port_clock_pins {} {
  set pins [get_fanin -to [all_outputs] -startpoints_only -flat]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  set registers {}
  foreach pin [lsort -unique $pins] {
    if {![$pin is_top_level_port]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc report_slacks {step} {
  foreach scene {ss ff} {
    set found [sta::find_scene $scene]
    puts [format "cts: %-26s %s  setup %7.1f ps (TNS %9.1f)  hold %7.1f ps (TNS %9.1f)" $step $scene \
      [expr {[sta::worst_slack_scene $found max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
      [expr {[sta::worst_slack_scene $found min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e12}]]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them far
# ahead of their registers. Their clock pins leave the clock net here and
# join the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend macro_clock_pins $iterm
    }
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins held back"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers keep the tree a few hundred cells, outside the SLVT budget.
# The builder balances each gated branch against the free registers with
# delay buffers of its own. Its default rule on the root nets is left off,
# because the trunk rule below replaces it.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none
report_runtime "clock tree"

# The port delays refer to the register nearest the mean arrival, so the
# SDC is read again on the built tree.
set ::clock_tree_built 1
read_sdc constraints/psprx_func.sdc

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------
# Tree nets are found from the clock port through buffers and gates. Each is
# kept with its driver pin, the driver's location, its domain (the clock
# gate above it, or "clk" where none is) and the nets above it.
proc collect_tree {clock_net} {
  set tree {}
  set pending [list [list $clock_net clk {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net domain above
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        set below  $domain
      } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
        set below  [$inst getName]
      } else {
        continue
      }
      set out_net [$output getNet]
      if {$out_net ne "NULL"} {
        dict set tree $out_net [dict create \
          pin [get_pins [$inst getName]/[[$output getMTerm] getName]] \
          inst $inst location [$inst getLocation] domain $below above [list $net {*}$above]]
        lappend pending [list $out_net $below [list $net {*}$above]]
      }
    }
  }
  return $tree
}

# Arrival in ps at SS of every register clock pin, by database instance.
# Macros are left out, as sign-off leaves them out of the mean.
proc register_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::sta_to_db_inst [$pin instance]] [expr {[dict get $corners ss] * 1e12}]
  }
  return $arrivals
}

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
# The builder leaves some branches late: in the first full tree, the
# register groups beside the south-west and south-east SRAMs arrived 25 to
# 45 ps after the mean at SS. Their leaf buffers hang far from a driver that
# carries up to 23 of them. Where a tree net has three or more leaf buffers
# whose registers arrive over 10 ps after the mean, those buffers move to a
# new buffer at their centre, fed from the net above. A round that leaves
# the registers' RMS distance from the mean larger than before is undone.
set split_tolerance 10.0
set split_buffer    BUFx12f_ASAP7_75t_L
set split_count     0
set clock_net [[$block findBTerm clk] getNet]

proc spread {arrivals target} {
  set sum 0.0
  dict for {inst arrival} $arrivals {
    set sum [expr {$sum + ($arrival - $target) ** 2}]
  }
  return [expr {sqrt($sum / [dict size $arrivals])}]
}

proc split_round {round target} {
  global block dbu clock_net split_tolerance split_buffer split_count
  set tree     [collect_tree $clock_net]
  set arrivals [register_arrivals]
  set before   [spread $arrivals $target]

  # Register arrivals below every tree net
  set subtree {}
  dict for {net entry} $tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [dict exists $arrivals $inst]} {
        foreach owner [list $net {*}[dict get $entry above]] {
          dict lappend subtree $owner [dict get $arrivals $inst]
        }
      }
    }
  }

  set added {}
  dict for {net entry} $tree {
    set driver [dict get $entry inst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }

    # Late leaf buffers on this net
    set late {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set child_net [[$inst findITerm Y] getNet]
      if {![dict exists $subtree $child_net]} {
        continue
      }
      set is_leaf 0
      foreach sink [$child_net getITerms] {
        if {[dict exists $arrivals [$sink getInst]]} {
          set is_leaf 1
          break
        }
      }
      set values [dict get $subtree $child_net]
      if {$is_leaf && [tcl::mathop::+ {*}$values] / [llength $values] - $target > $split_tolerance} {
        lappend late $iterm
      }
    }
    if {[llength $late] < 3} {
      continue
    }

    set sum_x 0
    set sum_y 0
    foreach iterm $late {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    incr split_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] clkbuf_split_$split_count]
    $buffer setLocation [expr {$sum_x / [llength $late]}] [expr {$sum_y / [llength $late]}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block clknet_split_$split_count]
    $new_net setSigType CLOCK
    [$buffer findITerm Y] connect $new_net
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    foreach iterm $late {
      $iterm disconnect
      $iterm connect $new_net
    }
    lappend added [list $buffer $new_net $late $net]
  }
  estimate_parasitics -placement
  set after [spread [register_arrivals] $target]

  if {$after > $before} {
    foreach entry $added {
      lassign $entry buffer new_net late net
      foreach iterm $late {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
    }
    estimate_parasitics -placement
    puts [format "cts: split round %d, RMS %5.1f ps would become %5.1f ps with %d buffers, undone" \
      $round $before $after [llength $added]]
    return 0
  }
  puts [format "cts: split round %d, RMS %5.1f ps to %5.1f ps with %d buffers" $round $before $after [llength $added]]
  return [llength $added]
}

proc report_spread {step} {
  set values [dict values [register_arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set sorted [lsort -real $values]
  set count [llength $sorted]
  puts [format "cts: %-26s registers at SS: mean %6.1f ps, min %6.1f, 1%% %6.1f, 99%% %6.1f, max %6.1f" $step $mean \
    [lindex $sorted 0] [lindex $sorted [expr {$count / 100}]] [lindex $sorted [expr {$count * 99 / 100}]] [lindex $sorted end]]
  return $mean
}

set balance_target [report_spread "tree as built"]
for {set round 0} {$round < 3} {incr round} {
  if {![split_round $round $balance_target]} {
    break
  }
}
report_spread "balanced"
report_runtime "branch balancing"

# ----------------------------------------------------------------------------
# Far registers
# ----------------------------------------------------------------------------
# A leaf net can reach a few registers that the placer put far from the
# others: two key.capture registers 40 um away from their leaf buffer had
# 63 ps of clock slew at TT in run f01, against 60 ps. Registers more than
# 30 um from their leaf buffer move to a new buffer at their centre, fed
# from the net above.
set far_reach 30.0
set far_count 0
dict for {net entry} [collect_tree $clock_net] {
  set driver [dict get $entry inst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [dict get $entry location] dx dy
  set far {}
  set sinks 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] ne "INPUT" || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    incr sinks
    lassign [$inst getLocation] x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $far_reach} {
      lappend far $iterm
    }
  }
  if {![llength $far] || [llength $far] == $sinks} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  incr far_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] clkbuf_far_$far_count]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block clknet_far_$far_count]
  $new_net setSigType CLOCK
  [$buffer findITerm Y] connect $new_net
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  puts "cts: [llength $far] of $sinks registers on [$net getName] moved to clkbuf_far_$far_count"
}
estimate_parasitics -placement
report_spread "far registers"
report_runtime "far registers"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers on port paths must lie within 5 percent of the period (45.5 ps)
# of the mean arrival at each corner. One that is still more than 30 ps
# away at SS or FF after balancing moves its clock pin to a tree net of its
# own domain, driven from within 40 um, where it is predicted nearest the
# mean at both corners. The prediction keeps its delay from its driver's
# output at each corner.
set port_window [expr {0.05 * 909.0}]
set port_limit  30.0
set port_reach  40.0

proc port_round {} {
  global block dbu clock_net port_limit port_reach
  set tree [collect_tree $clock_net]
  set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]
  set driver_arrival {}
  dict for {net entry} $tree {
    foreach scene {ss ff} {
      dict set driver_arrival $net $scene [clock_arrival [dict get $entry pin] $scene]
    }
  }
  # Arrivals are read before any move, since each query after a change
  # would time the whole design again.
  set offsets {}
  foreach pin [port_clock_pins] {
    foreach scene {ss ff} {
      dict set offsets $pin $scene [expr {[clock_arrival $pin $scene] - [dict get $means $scene]}]
    }
  }

  set moves 0
  set taken {}
  dict for {pin offset} $offsets {
    set off [expr {max(abs([dict get $offset ss]), abs([dict get $offset ff]))}]
    if {$off <= $port_limit} {
      continue
    }
    set inst  [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_name $pin]]
    set from_net [$iterm getNet]
    if {![dict exists $tree $from_net]} {
      continue
    }
    set domain [dict get $tree $from_net domain]
    lassign [$inst getLocation] x y
    set best [list [expr {$off - 3.0}] NULL]
    dict for {candidate other} $tree {
      if {$candidate eq $from_net || [dict get $other domain] ne $domain} {
        continue
      }
      if {[dict exists $taken $candidate] && [dict get $taken $candidate] >= 2} {
        continue
      }
      lassign [dict get $other location] cx cy
      if {(abs($cx - $x) + abs($cy - $y)) / double($dbu) > $port_reach} {
        continue
      }
      set miss 0.0
      foreach scene {ss ff} {
        set predicted [expr {[dict get $offset $scene] + [dict get $driver_arrival $candidate $scene] \
          - [dict get $driver_arrival $from_net $scene]}]
        set miss [expr {max($miss, abs($predicted))}]
      }
      if {$miss < [lindex $best 0]} {
        set best [list $miss $candidate]
      }
    }
    if {[lindex $best 1] ne "NULL"} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      dict incr taken [lindex $best 1]
      incr moves
    }
  }
  estimate_parasitics -placement
  return $moves
}

for {set round 0} {$round < 3} {incr round} {
  puts "cts: port round $round, [port_round] registers moved"
}
report_runtime "port registers"

# ----------------------------------------------------------------------------
# SRAM clock offset
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own at its clock pin, fed from the ungated
# tree where its clock then arrives about 30 ps at SS ahead of the mean of
# the registers that drive its inputs. That covers most of its 50 ps hold at
# FF, and the read path gains the same time. The pin's 25 fF would slow a
# tree net that drove it directly.
set macro_lead   30.0
set macro_buffer BUFx12f_ASAP7_75t_L

set tree_nets {}
dict for {net entry} [collect_tree $clock_net] {
  lappend tree_nets [list $net [dict get $entry pin] [dict get $entry location] [dict get $entry domain]]
}

# The buffer stands at the pin, so its delay hardly changes with the net
# that feeds it. That net is chosen among tree nets driven from within 120 um
# over four rounds. Each round predicts the arrival from the delay measured
# on the last net, and the closest net seen is kept.
set macro_offsets {}
foreach iterm $macro_clock_pins {
  set inst     [$iterm getInst]
  set macro    [get_cells [$inst getName]]
  set pin_name [[$iterm getMTerm] getName]
  set pin_box  [$iterm getBBox]
  set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_name $pin] ne $pin_name} {
      lappend data_pins $pin
    }
  }
  set arrivals [lmap pin [get_fanin -to $data_pins -startpoints_only -flat] {clock_arrival $pin ss}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net driver_pin location domain
    lassign $location driver_x driver_y
    if {$domain eq "clk" && (abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu) <= 120.0} {
      lappend candidates [list $net $driver_pin]
    }
  }
  if {![llength $candidates]} {
    error "cts: no ungated clock net drives from within 120 um of [$inst getName]"
  }

  set name   [string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] ${name}_clock_buffer]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}_clock]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf

  set pin [get_pins [$inst getName]/$pin_name]
  dict set macro_offsets $pin [dict create buffer $buffer target [expr {$mean - $macro_lead}] \
    mean $mean candidates $candidates delay 25.0 tried {} seen {}]
}

# Two SRAMs never share a tree net within a round, so that each measured
# arrival holds for the final choice too.
for {set round 0} {$round < 4} {incr round} {
  set taken {}
  dict for {pin offset} $macro_offsets {
    set best {}
    foreach candidate [dict get $offset candidates] {
      lassign $candidate net driver_pin
      if {$net in [dict get $offset tried] || $net in $taken} {
        continue
      }
      set miss [expr {abs([clock_arrival $driver_pin ss] + [dict get $offset delay] - [dict get $offset target])}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $net $driver_pin]
      }
    }
    if {![llength $best]} {
      continue
    }
    set input [[dict get $offset buffer] findITerm A]
    $input disconnect
    $input connect [lindex $best 1]
    lappend taken [lindex $best 1]
    dict set macro_offsets $pin driver [lindex $best 2]
    dict set macro_offsets $pin tried [list {*}[dict get $macro_offsets $pin tried] [lindex $best 1]]
  }
  estimate_parasitics -placement

  dict for {pin offset} $macro_offsets {
    set arrival [clock_arrival $pin ss]
    set net [[[dict get $offset buffer] findITerm A] getNet]
    dict set macro_offsets $pin delay [expr {$arrival - [clock_arrival [dict get $offset driver] ss]}]
    set seen [list [expr {abs($arrival - [dict get $offset target])}] $net]
    dict set macro_offsets $pin seen [list {*}[dict get $macro_offsets $pin seen] $seen]
  }
}

# Each SRAM takes the closest net that it has seen. Nets are shared only
# here, where the few femtofarads of a second buffer input move little.
dict for {pin offset} $macro_offsets {
  set input [[dict get $offset buffer] findITerm A]
  $input disconnect
  $input connect [lindex [lsort -real -index 0 [dict get $offset seen]] 0 1]
}
estimate_parasitics -placement

dict for {pin offset} $macro_offsets {
  set arrival [clock_arrival $pin ss]
  puts [format "cts: %-34s from %-24s arrival %6.1f ps, %5.1f ps ahead of its registers" \
    [get_full_name [$pin instance]] [[[[dict get $offset buffer] findITerm A] getNet] getName] $arrival \
    [expr {[dict get $offset mean] - $arrival}]]
}
report_runtime "SRAM clock offset"

# ----------------------------------------------------------------------------
# Scan chains by leaf group
# ----------------------------------------------------------------------------
source flow/scan_restitch.tcl
estimate_parasitics -placement
report_runtime "scan restitch"

report_slacks "after the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF. The setup margin covers the 20 to
# 40 ps that global routing takes back. The hold margin of 10 ps covers the
# few picoseconds by which sign-off's extraction differs, which left run f02
# at +0.1 ps with a margin of 5.
repair_timing -setup -setup_margin 25
report_runtime "setup repair"
report_slacks "after setup repair"

# The functional SDC holds scan_en low, which hides the shift paths into
# the SI pins. It is freed for hold repair only, since its own paths to the
# SE pins have a shift cycle of 10 ns and are no setup concern here.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
report_runtime "hold repair"
report_slacks "after hold repair"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_runtime "detailed placement"
report_slacks "legalized"

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------
# Trunks get double spacing at the minimum width. ASAP7 forbids wires of an
# even multiple of the minimum width on M4 to M7 (M4.W.3 and the technology
# LEF's width table), so a double-width rule would fail DRC.
create_ndr -name clock_trunk -width *1 -spacing *2

# A trunk is a clock net that reaches no register or SRAM directly.
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: clock_trunk rule on $trunks nets"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Registers on port paths against the window, at each corner
foreach scene {ss ff} {
  set mean [mean_clock_arrival clk $scene]
  set worst 0.0
  set worst_pin none
  set outside 0
  foreach pin [port_clock_pins] {
    set offset [expr {[clock_arrival $pin $scene] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
    if {abs($offset) > $port_window} {
      incr outside
    }
  }
  puts [format "cts: %s mean arrival %6.1f ps, port registers up to %+6.1f ps off (%s), %d outside %.1f ps" \
    $scene $mean $worst $worst_pin $outside $port_window]
}

# Hold at FF on the SRAM inputs
set macro_inputs {}
foreach iterm $macro_clock_pins {
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == input"] {
    lappend macro_inputs $pin
  }
}
set macro_worst  1e9
set macro_failed 0
foreach pin $macro_inputs {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF"} {
    continue
  }
  set macro_worst [expr {min($macro_worst, $slack)}]
  if {$slack < 0} {
    incr macro_failed
  }
}
puts [format "cts: SRAM inputs, worst hold %.1f ps, %d of %d below zero" $macro_worst $macro_failed [llength $macro_inputs]]

utl::redirectFileBegin $report_dir/cts_timing.rpt
foreach scene {ss ff} {
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
  report_clock_latency -scenes $scene
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1
}
report_checks -scenes ff -path_delay min -to $macro_inputs -group_path_count 20 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd

join_supplies cts
write_db $build_dir/5_cts.odb
report_runtime "cts stage"
