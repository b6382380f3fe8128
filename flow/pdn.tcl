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

# M9 straps under 0.5 um keep the minimum spacing, so they run to within
# 0.04 um of the notch and feed the rows along its south edge. Each strap
# drops a via stack onto every rail of its net, so the strap pitch sets the
# stack pitch along a rail. At 5.4 um a net (run f02) the stacks blocked
# tracks near every row edge while the drop was 0.83%, far inside the
# budget derived in the specification, so the pitch is 10.8 um a net.
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 4.92 -pitch 10.8 -offset 2.0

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
