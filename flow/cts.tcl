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

# Clock pins of the registers on port paths
proc port_clock_pins {} {
  set pins [get_fanin -to [all_outputs] -startpoints_only -flat]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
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
# SRAM clock offset
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own at its clock pin, fed from the ungated
# tree where its clock then arrives about 30 ps at SS ahead of the mean of
# the registers that drive its inputs. That covers most of its 50 ps hold at
# FF, and the read path gains the same time. The pin's 25 fF would slow a
# tree net that drove it directly.
set macro_lead   30.0
set macro_buffer BUFx12f_ASAP7_75t_L

# Tree nets, found from the clock port through buffers and gates. Each is
# tagged with its domain, the clock gate above it or "clk" where none is.
set tree_nets {}
set pending [list [list $clock_net clk]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net domain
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
    if {[$output getNet] ne "NULL"} {
      lappend tree_nets [list [$output getNet] [get_pins [$inst getName]/[[$output getMTerm] getName]] [$inst getLocation] $below]
      lappend pending [list [$output getNet] $below]
    }
  }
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

report_slacks "after the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF. The setup margin covers the 20 to
# 40 ps that global routing takes back, and the hold margin the few
# picoseconds by which sign-off's extraction differs.
repair_timing -setup -setup_margin 25
report_runtime "setup repair"
report_slacks "after setup repair"

repair_timing -hold -hold_margin 10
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
# Registers on port paths must lie within 5 percent of the period of the
# mean arrival at each corner.
set port_window [expr {0.05 * 909.0}]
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

global_connect
write_db $build_dir/5_cts.odb
report_runtime "cts stage"
