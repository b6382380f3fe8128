# ============================================================================
# scan_stitch.tcl  Eight balanced scan chains ordered by placement
# ============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 8

# ----------------------------------------------------------------------------
# Scan flops in serpentine order
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}

# The band height is 1.4 times the mean spacing of the flops, which keeps
# the hops within a band short without long returns between bands.
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set band      [expr {max(1, int(sqrt(2.0 * $core_area / $flop_count)))}]

set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set row [expr {($y - [$core yMin]) / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst $x $y]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

# ----------------------------------------------------------------------------
# Balanced segments
# ----------------------------------------------------------------------------
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend segments [lrange $ordered $first $last]
}

# ----------------------------------------------------------------------------
# Segments to port pairs
# ----------------------------------------------------------------------------
proc pin_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each pair of scan_in and scan_out takes the segment, in either direction,
# that adds the least wire to its two ports, cheapest pairs first.
set choices {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_pin  [pin_center $block "scan_in\[$chain\]"]
  set output_pin [pin_center $block "scan_out\[$chain\]"]
  for {set index 0} {$index < $chain_count} {incr index} {
    set segment [lindex $segments $index]
    set head [lrange [lindex $segment 0] 3 4]
    set tail [lrange [lindex $segment end] 3 4]
    set forward [expr {[distance $input_pin $head] + [distance $tail $output_pin]}]
    set reverse [expr {[distance $input_pin $tail] + [distance $head $output_pin]}]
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
set total_wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segment [dict get $chain_segment $chain]
  set scan_in_net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $scan_in_net
  }
  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]

  # Chain head
  set previous_net $scan_in_net
  set previous_place [pin_center $block "scan_in\[$chain\]"]
  set wire 0
  foreach entry $segment {
    lassign $entry row along inst x y
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous_net
    set wire [expr {$wire + [distance $previous_place [list $x $y]]}]
    set previous_net [[$inst findITerm QN] getNet]
    set previous_place [list $x $y]
  }

  # The port is tied low in the RTL, through a tie cell and possibly a
  # buffer. Those cells go and the port moves to the last flop's output,
  # where the port buffers of the placement stage give it its buffer.
  set driven_net $scan_out_net
  while {$driven_net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$driven_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName], not by a constant"
    }
    set input [$driver findITerm A]
    set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$driven_net ne $scan_out_net} {
      odb::dbNet_destroy $driven_net
    }
    if {$next_net ne "NULL" && [llength [$next_net getITerms]] != 1} {
      break
    }
    set driven_net $next_net
  }
  set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
  $scan_out_port connect $previous_net
  odb::dbNet_destroy $scan_out_net
  lassign [pin_center $block "scan_out\[$chain\]"] pin_x pin_y
  set wire [expr {$wire + [distance $previous_place [list $pin_x $pin_y]]}]
  set total_wire [expr {$total_wire + $wire}]

  puts [format "scan_stitch: chain %d  %5d flops  %8.1f um" $chain [llength $segment] [expr {double($wire) / $dbu}]]
}
puts [format "scan_stitch: %d flops in %d chains, %.1f um of chain wire" $flop_count $chain_count [expr {double($total_wire) / $dbu}]]
