# ============================================================================
# check_supplies.tcl  Supply pins of a database on their supply nets
# ============================================================================
# openroad -exit -no_init flow/check_supplies.tcl with SUPPLY_DB set to the
# database. Exit status 1 if any supply pin is on no net or on the wrong one.
source flow/supplies.tcl
read_db $::env(SUPPLY_DB)
if {[catch {check_supplies check_supplies} message]} {
  puts "check_supplies: FAIL, $message"
  exit 1
}
puts "check_supplies: PASS, $::env(SUPPLY_DB)"
