# ============================================================================
# psprx_func.sdc  Functional mode, core clock at 1.1 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so at every corner their
# delays and their setup and hold times are derated by 10 percent: the
# clock-to-output by -cell_delay, the 50 ps setup and hold of every input by
# -cell_check. OpenSTA derates a setup time by the late factor and a hold
# time by the early one, so both are 1.10 and either check grows to 55 ps.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low in functional operation, so every scan flop takes
# its D input and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Ingress stream, west edge
# ----------------------------------------------------------------------------
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tuser[*]}]
set_input_delay  {*}$outside -max 410 $ingress_inputs
set_input_delay  {*}$outside -min 0   $ingress_inputs
set_output_delay {*}$outside -max 410 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Egress stream, south edge
# ----------------------------------------------------------------------------
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tuser[*]}]
set_output_delay {*}$outside -max 455 $egress_outputs
set_output_delay {*}$outside -min 0   $egress_outputs
set_input_delay  {*}$outside -max 455 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 410 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max 410 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# rst_n is asynchronous and reaches only the clear pins of the reset
# synchronizer, whose release is retimed to clk. The bound of one period
# replaces its recovery check and leaves about 500 ps from the pin to the
# synchronizer after the 410 ps outside.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]

# The assertion of rst_n has no fixed phase to clk, so it has no removal check.
set_false_path -hold -from [get_ports rst_n]
