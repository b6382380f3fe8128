# ============================================================================
# report_sram_checks.tcl  Setup and hold of one SRAM input pin
# ============================================================================
# openroad -exit -no_init flow/report_sram_checks.tcl with SRAM_DB (database),
# SRAM_SPEF (extracted parasitics, or empty for placement estimates), SRAM_SDC
# (functional constraints) and SRAM_PIN (instance pin) set.

source flow/common.tcl
source flow/corners.tcl

read_db $::env(SRAM_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)

if {$::env(SRAM_SPEF) ne ""} {
  foreach scene {ss ff} {
    read_spef -corner $scene $::env(SRAM_SPEF)
  }
} else {
  estimate_parasitics -placement
}

puts "sram_checks: $::env(SRAM_PIN) under $::env(SRAM_SDC)"
report_checks -scenes ss -path_delay max -to [get_pins $::env(SRAM_PIN)] -digits 2
report_checks -scenes ff -path_delay min -to [get_pins $::env(SRAM_PIN)] -digits 2
