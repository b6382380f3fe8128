# ============================================================================
# floorplan.tcl  L-shaped outline, macros, pins and taps
# ============================================================================

source flow/common.tcl
load_design $build_dir/1_synth.v

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Flops become scan flops before the outline is sized, because the scan
# flop is a quarter larger than the flop it replaces.
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is W x H less the north-east notch (0.40 W by 0.45 H), which holds
# the transmit engine's key cache. W = H, because the west and south edges
# carry about the same number of pins and both the bank row (107 um) and
# the bank height (84 um) fit a square of this size with room to spare.
set notch_width   0.40
set notch_height  0.45

# The core margin is a multiple of both the row height (0.27) and the M4
# pitch (0.048), so that a macro flush with the core has its pins on track.
set row_height    0.27
set site_width    0.054
set core_margin   2.16
set macro_grid    2.16

# The outline was fixed at RTL freeze, when a square of 193.05 um (715 rows)
# held the L's core at 48 percent, and the chip's floorplan is built around
# it. The die is no longer sized from the cell area: utilization follows the
# netlist and is reported below.
set side 193.05

proc l_core_area {side margin notch_width notch_height} {
  set core [expr {($side - 2 * $margin) ** 2}]
  set notch [expr {($notch_width * $side - $margin) * ($notch_height * $side - $margin)}]
  return [expr {$core - $notch}]
}
set die_width  $side
set die_height $side

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Read the outline back, so that every later figure follows the database.
set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]
set core_x1    [expr {double([$core xMax]) / $dbu}]
set core_y1    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The corner is rounded down to the site and row grid, so that the notch is
# never smaller than its share of the die.
set notch_x [expr {floor((1 - $notch_width) * $die_width / $site_width) * $site_width}]
set notch_y [expr {floor((1 - $notch_height) * $die_height / $row_height) * $row_height}]
set notch_box [list \
  [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [$die xMax] [$die yMax]]

odb::dbBlockage_create $block {*}$notch_box

# Rows that reach into the notch are shortened to end at its west edge. So
# is the row just below it, whose top rail would lie on the notch's edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $notch_box 1] || [$box xMax] <= [lindex $notch_box 0]} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {([lindex $notch_box 0] - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# ----------------------------------------------------------------------------
# Packet banks
# ----------------------------------------------------------------------------
# Banks are ordered by the index in their hierarchical name (the last number
# in it), not by the order in which the netlist lists them.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    regexp {.*?(\d+)\D*$} [$inst getName] -> index
    lappend banks [list $index [$inst getName]]
  }
}
set indices [lsort -unique [lmap bank $banks {lindex $bank 0}]]
if {[llength $banks] != 4 || [llength $indices] != 4} {
  error "expected 4 fakeram_256x128 banks with distinct indices, found: $banks"
}
set banks [lsort -integer -index 0 $banks]

# B0 and B2 are mirrored so that each pair faces a 20 um channel with its
# pins. B1 and B2 stand back to back, where neither has pins.
set channel 20.0
set bank_x  $core_x0
set bank_y  $core_y0
foreach bank $banks orientation {MY R0 MY R0} gap [list $channel 0.0 $channel 0.0] {
  set name [lindex $bank 1]
  set bank_x [expr {ceil($bank_x / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name $name -location [list $bank_x $bank_y] -orientation $orientation -exact
  set master [[$block findInst $name] getMaster]
  set bank_x [expr {$bank_x + double([$master getWidth]) / $dbu + $gap}]
}
set bank_top [expr {$bank_y + double([$master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Cookie table
# ----------------------------------------------------------------------------
# North-west corner, pins east towards the header logic. It sits above the
# ingress pins, which end below its halo.
set cookies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend cookies $inst
  }
}
if {[llength $cookies] != 1} {
  error "expected one fakeram_256x64 cookie table, found [llength $cookies]"
}
set cookie_name   [[lindex $cookies 0] getName]
set cookie_height [expr {double([[[lindex $cookies 0] getMaster] getHeight]) / $dbu}]
set cookie_y [expr {floor(($core_y1 - $cookie_height) / $macro_grid) * $macro_grid}]
place_macro -macro_name $cookie_name -location [list $core_x0 $cookie_y] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Rows and channel mouths
# ----------------------------------------------------------------------------
# Rows are cut 2 um around every macro. Segments under 14 um would get no
# tap, so they are dropped.
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# The top 10 um of each bank channel is kept free of logic by a soft
# blockage, so that the buses into the channel can turn north there.
set mouth_depth 10.0
foreach pair {{0 1} {2 3}} {
  set west_bank [$block findInst [lindex $banks [lindex $pair 0] 1]]
  set east_bank [$block findInst [lindex $banks [lindex $pair 1] 1]]
  set x0 [expr {double([[$west_bank getBBox] xMax]) / $dbu + $macro_halo}]
  set x1 [expr {double([[$east_bank getBBox] xMin]) / $dbu - $macro_halo}]
  create_blockage -region [list $x0 [expr {$bank_top - $mouth_depth}] $x1 [expr {$bank_top + $macro_halo}]] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports are spread evenly over an edge span, in the order given, bus bits in
# ascending order, each on a routing track of its layer.
proc place_edge_pins {ports layer_name edge low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu   [$block getDbUnitsPerMicron]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set depth [expr {max(4 * double([$layer getPitch]) / $dbu, double([$layer getArea]) / $width)}]

  set tracks [$block findTrackGrid $layer]
  set lines  [expr {$edge eq "west" ? [$tracks getGridY] : [$tracks getGridX]}]
  set origin [expr {double([lindex $lines 0]) / $dbu}]
  set pitch  [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]

  set step [expr {($high - $low) / [llength $ports]}]
  if {$step < 2 * $pitch} {
    error "[llength $ports] pins do not fit on the $edge edge between $low and $high um"
  }
  set position [expr {$low + $step / 2}]
  foreach port $ports {
    set on_track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    if {$edge eq "west"} {
      place_pin -pin_name $port -layer $layer_name -location [list [expr {$depth / 2}] $on_track] \
        -pin_size [list $depth $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer_name -location [list $on_track [expr {$depth / 2}]] \
        -pin_size [list $width $depth] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set ingress_ports [ports_in_order {scan_en scan_in* rst_n clk s_axis_tvalid s_axis_tlast s_axis_tuser* s_axis_tready s_axis_tkeep* s_axis_tdata*}]
set egress_ports  [ports_in_order {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready scan_out*}]

set port_count [llength [get_ports *]]
if {[llength $ingress_ports] + [llength $egress_ports] != $port_count} {
  error "pin groups hold [expr {[llength $ingress_ports] + [llength $egress_ports]}] of $port_count ports"
}

# Ingress on the west edge from 0.55 H, up to 0.85 H or the cookie table's
# halo. The clock sits at the south end of the span, nearest the core.
set ingress_low  [expr {0.55 * $die_height}]
set ingress_high [expr {min(0.85 * $die_height, $cookie_y - $macro_halo)}]
place_edge_pins $ingress_ports M4 west $ingress_low $ingress_high

# Egress on the south edge from 0.65 W to the south-east corner, clear of
# the corner by the core margin.
set egress_low  [expr {0.65 * $die_width}]
set egress_high [expr {$die_width - $core_margin}]
place_edge_pins $egress_ports M5 south $egress_low $egress_high

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Taps stand 50 um apart in each row and are staggered by 25 um from one row
# to the next, so every cell is within 25 um of a tap in its own row.
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  14

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
set l_area [l_core_area $die_width $core_margin $notch_width $notch_height]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die           %8.3f x %8.3f um" $die_width $die_height]
puts $report [format "notch from    %8.3f , %8.3f um" $notch_x $notch_y]
puts $report [format "L core area   %10.1f um2" $l_area]
puts $report [format "cell area     %10.1f um2" $cell_area]
puts $report [format "macro area    %10.1f um2" $macro_area]
puts $report [format "utilization   %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $l_area}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-16s %-4s %8.3f %8.3f  %s" [[$inst getMaster] getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getName]]
  }
}
close $report

write_db $build_dir/2_floorplan.odb
