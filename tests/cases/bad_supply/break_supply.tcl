# ============================================================================
# break_supply.tcl  Placed databases with one supply pin off its net
# ============================================================================

set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/psprx"}]
set bad_dir   $build_dir/bad_supply
file mkdir $bad_dir

# A spare gate's VDD pin on no net
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set victim NULL
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match "spare_*" [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  error "break_supply: no spare cell in $build_dir/4_place.odb"
}
$victim setDoNotTouch 0
[$victim findITerm VDD] disconnect
$victim setDoNotTouch 1
puts "break_supply: [$victim getName]/VDD left on no net"
write_db $bad_dir/open.odb

$victim setDoNotTouch 0
[$victim findITerm VDD] connect [$block findNet VDD]
$victim setDoNotTouch 1

# A logic cell's VSS pin on VDD
set victim NULL
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE" && [$inst findITerm VSS] ne "NULL"} {
    set victim $inst
    break
  }
}
[$victim findITerm VSS] connect [$block findNet VDD]
puts "break_supply: [$victim getName]/VSS put on VDD"
write_db $bad_dir/wrong.odb
