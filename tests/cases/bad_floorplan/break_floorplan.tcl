# ============================================================================
# break_floorplan.tcl  Placed database that breaks the floorplan rules
# ============================================================================

set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/psprx"}]
set bad_dir   $build_dir/bad_floorplan
file mkdir $bad_dir
file copy -force $build_dir/2_floorplan.odb $bad_dir/2_floorplan.odb

read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Faults, one for each rule
# ----------------------------------------------------------------------------
# A bank turned R90
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# scan_in[0] moved to the east edge beside the notch
place_pin -pin_name {scan_in[0]} -layer M4 -pin_size {0.192 0.024} \
  -location [list [expr {[$die xMax] / 1000.0 - 0.096}] [expr {0.9 * [$die yMax] / 1000.0}]]

# A cell dropped into the notch
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]
    break
  }
}

# The notch obstruction on M5 removed
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# One scan flop cut out of its chain
foreach inst [$block getInsts] {
  set shift_in [$inst findITerm SI]
  if {$shift_in ne "NULL" && [$shift_in getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    $shift_in disconnect
    break
  }
}

# A spare NAND2 input moved off its tie cell onto an undriven net, and a
# spare inverter moved into a bank's halo
set spare_nand [$block findInst spare_0_NAND2x1_0]
set spare_inv  [$block findInst spare_1_INVx2_0]
if {$spare_nand eq "NULL" || $spare_inv eq "NULL"} {
  error "break_floorplan: the placed database has no spare cells"
}
set loose [odb::dbNet_create $block spare_loose]
[[$spare_nand findITerm A] getNet] setDoNotTouch 0
$spare_nand setDoNotTouch 0
[$spare_nand findITerm A] disconnect
[$spare_nand findITerm A] connect $loose
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank [$inst getBBox]
    $spare_inv setLocation [expr {[$bank xMax] + 500}] [expr {[$bank yMin] + 10000}]
    break
  }
}

# The VDD rails' stacks under the westmost strap removed
set cuts {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] eq "M2"} {
      lappend cuts [list [$box xMin] $box]
    }
  }
}
set west [lindex [lsort -integer -index 0 $cuts] 0 0]
foreach cut $cuts {
  if {[lindex $cut 0] == $west} {
    odb::dbSBox_destroy [lindex $cut 1]
  }
}

write_db $bad_dir/4_place.odb
