# ============================================================================
# pdn.tcl  Power grid on M1, M2, M8 and M9
# ============================================================================

source flow/common.tcl
load_design $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M3 to M7 carry signals only, so the straps sit on M8 and M9 and reach the
# rails through via stacks. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# ----------------------------------------------------------------------------
# M9 strap positions
# ----------------------------------------------------------------------------
# The straps are placed from the floorplan in the database. A strap that
# straddles the end of a row drops no via stack onto most of its rails
# (run f03 fed only 7 of 37 rails at the west edge of the B2-B3 channel), so
# each row end gets a VDD and a VSS strap just inside it, and the rest are
# spread evenly between them at 10.8 um a net or less, clear of every row
# end and macro edge.
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set strap_w    0.48
set max_pitch  10.8
set edge_inset 0.20
set edge_gap   0.36
set keep_clear 0.50

set core      [[ord::get_db_block] getCoreArea]
set core_x0   [expr {double([$core xMin]) / $dbu}]
set core_x1   [expr {double([$core xMax]) / $dbu}]

set row_starts {}
set row_ends   {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  lappend row_starts [expr {double([$box xMin]) / $dbu}]
  lappend row_ends   [expr {double([$box xMax]) / $dbu}]
}
set row_starts [lsort -real -unique $row_starts]
set row_ends   [lsort -real -unique $row_ends]

set edges [concat $row_starts $row_ends]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
set edges [lsort -real -unique $edges]

# Straps just inside each row end, VDD outermost
set fixed {VDD {} VSS {}}
foreach x $row_starts {
  dict lappend fixed VDD [expr {$x + $edge_inset + $strap_w / 2}]
  dict lappend fixed VSS [expr {$x + $edge_inset + 1.5 * $strap_w + $edge_gap}]
}
foreach x $row_ends {
  dict lappend fixed VDD [expr {$x - $edge_inset - $strap_w / 2}]
  dict lappend fixed VSS [expr {$x - $edge_inset - 1.5 * $strap_w - $edge_gap}]
}

# A strap is clear when it keeps off every edge and every other strap.
proc strap_clear {x taken} {
  global edges strap_w keep_clear edge_gap
  foreach edge $edges {
    if {abs($x - $edge) < $strap_w / 2 + $keep_clear} {
      return 0
    }
  }
  foreach other $taken {
    if {abs($x - $other) < $strap_w + $edge_gap} {
      return 0
    }
  }
  return 1
}

# Even fill between the fixed straps of each net, each moved in 0.04 um
# steps to the nearest clear position. A gap that the moves leave wider than
# the pitch gets one strap more.
proc fill_gap {left right count taken} {
  set filled {}
  for {set index 1} {$index < $count} {incr index} {
    set ideal [expr {$left + ($right - $left) * $index / $count}]
    set placed 0
    for {set step 0} {$step <= 50 && !$placed} {incr step} {
      foreach x [list [expr {$ideal + 0.04 * $step}] [expr {$ideal - 0.04 * $step}]] {
        if {[strap_clear $x [concat $taken $filled]]} {
          lappend filled $x
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "pdn: no clear position for a strap near x = $ideal um"
    }
  }
  return $filled
}

set straps {}
foreach net {VDD VSS} {
  dict set straps $net [lsort -real -unique [dict get $fixed $net]]
}
foreach net {VDD VSS} {
  set positions [dict get $straps $net]
  foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
    set count [expr {int(ceil(($right - $left) / $max_pitch - 1e-6))}]
    while 1 {
      set filled [fill_gap $left $right $count [concat {*}[dict values $straps]]]
      set spread [lsort -real [concat $left $filled $right]]
      set widest 0.0
      foreach a [lrange $spread 0 end-1] b [lrange $spread 1 end] {
        set widest [expr {max($widest, $b - $a)}]
      }
      if {$widest <= $max_pitch} {
        break
      }
      incr count
    }
    dict set straps $net [lsort -real [concat [dict get $straps $net] $filled]]
  }
}

foreach net {VDD VSS} {
  set positions [dict get $straps $net]
  set widest 0.0
  foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
    set widest [expr {max($widest, $right - $left)}]
  }
  puts [format "pdn: %s has %d M9 straps, at most %.2f um apart" $net [llength $positions] $widest]
  # pdngen takes the offset to a strap's centre, but wants offset plus width
  # inside the core, which the straps at its east edge are not.
  foreach x $positions {
    set outside [expr {$x - $core_x0 + $strap_w > $core_x1 - $core_x0 ? "-allow_out_of_core" : ""}]
    add_pdn_stripe -grid core -layer M9 -width $strap_w -nets $net -number_of_straps 1 {*}$outside \
      -pitch [expr {$core_x1 - $core_x0}] -offset [format %.3f [expr {$x - $core_x0}]]
  }
}

# M8 runs parallel to the rails, and a rail under an M8 strap can no longer
# be reached from M9. The straps are therefore 0.144 um wide and centred
# between two rails (offsets of 0.135 + n x 0.27 from the core edge).
add_pdn_stripe -grid core -layer M8 -width 0.144 -spacing 2.556 -pitch 5.4 -offset 2.835 \
  -starts_with POWER

# Two cuts a level keep a rail's via stack 0.14 um wide, so each stack takes
# only two or three tracks from M3 to M7. The M8 to M9 arrays are given a
# cut pitch of 0.114 um, as the default arrays streamed with faults.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAMs' supply stripes run east-west on M4 and are crossed by M9.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M9} -max_columns 2

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
