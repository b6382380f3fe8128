# ============================================================================
# scan_restitch.tcl  Scan chains reordered by clock leaf group
# ============================================================================

# A shift hop between two leaf buffers sees their skew, and at FF most such
# hops needed a hold buffer. The chains are therefore stitched again on the
# built tree, so that each runs through one leaf group after another and
# crosses between groups as seldom as the balance of the chains allows.

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 8

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop_length {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# The head net of a chain is the buffered scan_in net that reaches an SI
# pin. The tail is the load (port or output buffer input) that the last
# flop's QN drives toward scan_out.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head "NULL"
  while {$net ne "NULL" && $head eq "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[output_of [$iterm getInst]] getNet]
      }
    }
    set net $next
  }
  if {$head eq "NULL"} {
    error "scan_restitch: no SI pin found behind scan_in\[$chain\]"
  }
  lappend heads $head

  # Walk back from the port through buffers to the net that a flop drives
  set load [$block findBTerm "scan_out\[$chain\]"]
  set net  [$load getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_restitch: scan_out\[$chain\] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match SDFH* [$master getName]]} {
      break
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      error "scan_restitch: scan_out\[$chain\] is driven through [[$driver getInst] getName]"
    }
    set load [[$driver getInst] findITerm A]
    set net  [$load getNet]
  }
  lappend tails $load
}

# ----------------------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------------------
set groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  incr flop_count
}

# Groups in serpentine order of their centres, with bands as high as the
# mean spacing between groups allows.
set core      [$block getCoreArea]
set band      [expr {max(1, int(sqrt(2.0 * [$core dx] * [$core dy] / [dict size $groups])))}]
set keyed {}
dict for {name members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set row [expr {($y - [$core yMin]) / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
}
set group_order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

# Within a group, nearest neighbour from where the previous group ended
set ordered {}
set place [list [$core xMin] [$core yMin]]
foreach entry $group_order {
  set left [dict get $groups [lindex $entry 2]]
  while {[llength $left]} {
    set best 0
    set best_length -1
    set index 0
    foreach inst $left {
      set length [hop_length $place [inst_center $inst]]
      if {$best_length < 0 || $length < $best_length} {
        set best $index
        set best_length $length
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    set place [inst_center $inst]
    lappend ordered $inst
  }
}

# ----------------------------------------------------------------------------
# Balanced segments to port pairs
# ----------------------------------------------------------------------------
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend segments [lrange $ordered $first $last]
}

set choices {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_pin  [port_center $block "scan_in\[$chain\]"]
  set output_pin [port_center $block "scan_out\[$chain\]"]
  for {set index 0} {$index < $chain_count} {incr index} {
    set segment [lindex $segments $index]
    set head [inst_center [lindex $segment 0]]
    set tail [inst_center [lindex $segment end]]
    set forward [expr {[hop_length $input_pin $head] + [hop_length $tail $output_pin]}]
    set reverse [expr {[hop_length $input_pin $tail] + [hop_length $head $output_pin]}]
    lappend choices [list [expr {min($forward, $reverse)}] $chain $index [expr {$reverse < $forward}]]
  }
}

set chain_segment [dict create]
set used_segments {}
foreach choice [lsort -integer -index 0 $choices] {
  lassign $choice cost chain index reversed
  if {[dict exists $chain_segment $chain] || $index in $used_segments} {
    continue
  }
  set segment [lindex $segments $index]
  dict set chain_segment $chain [expr {$reversed ? [lreverse $segment] : $segment}]
  lappend used_segments $index
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Every SI pin is moved first, so that a QN net that loses its old SI load
# keeps its functional loads and gains its new one.
set total_wire 0
set total_crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segment [dict get $chain_segment $chain]
  set previous_net  [lindex $heads $chain]
  set previous_leaf ""
  set crossings 0
  set wire 0
  set place ""
  foreach inst $segment {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous_net
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    if {$place ne ""} {
      set wire [expr {$wire + [hop_length $place [inst_center $inst]]}]
    }
    set previous_leaf $leaf
    set place [inst_center $inst]
    set previous_net [[$inst findITerm QN] getNet]
  }

  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous_net
  set total_wire [expr {$total_wire + $wire}]
  incr total_crossings $crossings
  puts [format "scan_restitch: chain %d  %5d flops  %8.1f um  %4d leaf crossings" \
    $chain [llength $segment] [expr {double($wire) / $dbu}] $crossings]
}
puts [format "scan_restitch: %d flops in %d leaf groups, %d chains, %.1f um between flops, %d leaf crossings" \
  $flop_count [dict size $groups] $chain_count [expr {double($total_wire) / $dbu}] $total_crossings]

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------
# Placement repair buffered some QN nets, and a buffer that fed only an old
# SI pin now drives nothing. Spare buffers drive nothing by design and are
# dont_touch.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set out [output_of $inst]
    set net [$out getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan_restitch: $removed buffers without loads removed"
