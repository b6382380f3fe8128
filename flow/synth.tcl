# ============================================================================
# synth.tcl  Flat synthesis of psprx at the slow corner
# ============================================================================
yosys -import

set start_time  [clock milliseconds]
set lib_dir     /opt/orfs/flow/platforms/asap7/lib/NLDM
set build_dir   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/psprx"}]
set report_dir  $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# All three Vt flavours are mapped from the start, so that the Vt recovery can
# swap masters in place later.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

# Flops are LVT. A scan flop's clock-to-output plus setup at SS is 79 ps in
# LVT, 109 ps in RVT and 67 ps in SLVT. The AES rounds and the GHASH loop
# need the 30 ps over RVT, while SLVT would spend much of its share of the
# cells on flops for 12 ps more. The Vt recovery moves flops with slack to
# RVT in place.
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The macros and the clock gate cells stay black boxes.
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
set design_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set include_dirs [exec python3 -c {import json; print(" ".join(json.load(open("design.json")).get("inc") or []))}]
set include_args {}
foreach dir $include_dirs {
  lappend include_args -I $dir
}

# The RTL's assertions serve simulation and proofs, and build no logic.
read_slang --top psprx --ignore-assertions {*}$include_args {*}$design_files
hierarchy -check -top psprx

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No adder map is given: the kit's full and half adders make slow carry
# chains at the slow corner, and ABC builds faster ones from plain gates.
synth -top psprx -flatten -noabc
opt

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Each flop takes the name of the single-bit net that it drives, so that the
# netlist and the layout name registers as the RTL does.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# DFFHQx4 is the only flop with a true output and has no scan twin.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4_ASAP7_75t_L
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
# The delay target is the logic budget of a register path: 909 ps less the
# clock-to-output, setup, uncertainty and derates.
set abc_target 700

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.9"
close $channel

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern {DFFHQx4_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG*} {
  lappend dont_use_args -dont_use $pattern
}
abc -D $abc_target -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped -noinit

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stat_file $report_dir/synth_stat.txt
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $stat_file.cells stat {*}$stat_args

# Cell counts by type, flavour and kind, from the cell list of stat.
set type_counts [dict create]
set type_areas  [dict create]
set chip_area 0
set channel [open $stat_file.cells r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\S+|fakeram_\S+)\s*$} $line -> count area type]} {
    dict incr type_counts $type $count
    dict set type_areas $type $area
  }
  regexp {Chip area for module .*: ([\d.]+)} $line -> chip_area
}
close $channel

set vt_counts [dict create L 0 R 0 SL 0 macro 0]
set flop_count 0
set gate_count 0
set total_cells 0
dict for {type count} $type_counts {
  incr total_cells $count
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> vt]} {
    dict incr vt_counts $vt $count
  } else {
    dict incr vt_counts macro $count
  }
  if {[regexp {^(DFF|SDF)} $type]} {
    incr flop_count $count
  } elseif {[regexp {^ICG} $type]} {
    incr gate_count $count
  }
}

set runtime [expr {([clock milliseconds] - $start_time) / 1000.0}]

set channel [open $stat_file w]
puts $channel "psprx synthesis, slow corner (SS, 0.63 V, 100 C)"
puts $channel ""
puts $channel [format "%-28s %10d" "cells" $total_cells]
puts $channel [format "%-28s %10d" "flops" $flop_count]
puts $channel [format "%-28s %10d" "clock gates" $gate_count]
puts $channel [format "%-28s %10.1f" "area (um2)" $chip_area]
puts $channel [format "%-28s %10.1f" "runtime (s)" $runtime]
puts $channel ""
puts $channel "Cells by threshold voltage"
foreach {vt label} {L LVT R RVT SL SLVT macro macro} {
  set count [dict get $vt_counts $vt]
  puts $channel [format "  %-26s %10d %9.1f%%" $label $count [expr {100.0 * $count / max($total_cells, 1)}]]
}
puts $channel ""
puts $channel "Cells by type"
puts $channel [format "  %-26s %10s %10s" type count "area (um2)"]
foreach type [lsort [dict keys $type_counts]] {
  puts $channel [format "  %-26s %10d %10.1f" $type [dict get $type_counts $type] [dict get $type_areas $type]]
}
close $channel
file delete $stat_file.cells
