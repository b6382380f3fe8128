# ============================================================================
# scan_swap.tcl  Replace every DFFHQN flop by its SDFH scan twin
# ============================================================================
# The platform's scan_replace fails on ASAP7, so the swap is done in the
# database. SDFH has the same QN output, the same drive and the same Vt as
# the flop it replaces. SI is tied to the flop's own QN until the chains are
# stitched after global placement.

set block         [ord::get_db_block]
set db            [ord::get_db]
set scan_enable   [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set flop_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$flop_master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for [$flop_master getName]"
  }

  # Pin nets of the old flop
  set name       [$inst getName]
  set clock_net  [[$inst findITerm CLK] getNet]
  set data_net   [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]

  # A flop whose output nobody reads has no net, and gets its own for SI.
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D]   connect $data_net
  [$scan_flop findITerm QN]  connect $output_net
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm SI]  connect $output_net
  incr swapped
}

# Every other flop must be one of the reset synchronizer's two, which stay
# out of the chains because of their asynchronous clear.
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend left_out "[$inst getName] ($master_name)"
  }
}
puts "scan_swap: $swapped flops replaced by scan flops"
puts "scan_swap: [llength $left_out] flops left out: [join $left_out {, }]"
if {[llength $left_out] > 2} {
  error "scan_swap: flops other than the reset synchronizer are left out"
}
