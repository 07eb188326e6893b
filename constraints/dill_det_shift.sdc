# ============================================================================
# dill_det_shift.sdc : scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock pins at 25 MHz while shifting.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]

create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
set_clock_uncertainty -setup 0.375 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.04 [get_clocks sample_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan enable and test mode asserted, which opens every clock
# gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while shifting.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports sample_rst_n]

# ----------------------------------------------------------------------------
# Variation and electrical limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_max_transition 1.2 [current_design]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk sample_clk}]
set data_inputs [get_ports {
  rst_n sample_rst_n scan_en test_mode scan_in[*]
  sample_valid sample_ctrl sample_i[*] sample_q[*]
  ext_ready apr_valid apr_llr[*] apr_last apr_tag
}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# sample_clk: front end and its chain
# ----------------------------------------------------------------------------

set sample_arrival [at_mean_arrival sample_clk]
set sample_inputs [get_ports {sample_valid sample_ctrl sample_i[*] sample_q[*] scan_in[8]}]
set_input_delay  {*}$sample_arrival -max 10.0 $sample_inputs
set_input_delay  {*}$sample_arrival -min 0.0  $sample_inputs
set_output_delay {*}$sample_arrival -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$sample_arrival -min 0.0  [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# clk: decoder exchange, status and the core chains
# ----------------------------------------------------------------------------

set core_arrival [at_mean_arrival clk]
set core_inputs [get_ports {
  ext_ready apr_valid apr_llr[*] apr_last apr_tag
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set core_outputs [get_ports {
  ext_valid ext_llr[*] ext_last ext_tag ext_final apr_ready
  status_pass status_drop status_cfg_err status_tag_err status_overflow
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set_input_delay  {*}$core_arrival -max 10.0 $core_inputs
set_input_delay  {*}$core_arrival -min 0.0  $core_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0  $core_outputs
