# ============================================================================
# dill_det_func.sdc : functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]

create_clock -name sample_clk -period 12.5 [get_ports sample_clk]
set_clock_uncertainty -setup 0.375 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.04 [get_clocks sample_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# sample_clk: front end
# ----------------------------------------------------------------------------

set sample_arrival [at_mean_arrival sample_clk]
set front_end [get_ports {sample_valid sample_ctrl sample_i[*] sample_q[*]}]
set_input_delay {*}$sample_arrival -max 5.6 $front_end
set_input_delay {*}$sample_arrival -min 0.0 $front_end

set_input_delay  {*}$sample_arrival -max 3.5 [get_ports {scan_in[8]}]
set_input_delay  {*}$sample_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$sample_arrival -max 3.5 [get_ports {scan_out[8]}]
set_output_delay {*}$sample_arrival -min 0.0 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# clk: decoder exchange and status
# ----------------------------------------------------------------------------

set core_arrival [at_mean_arrival clk]
set decoder_in [get_ports {ext_ready apr_valid apr_llr[*] apr_last apr_tag}]
set decoder_out [get_ports {
  ext_valid ext_llr[*] ext_last ext_tag ext_final apr_ready
  status_pass status_drop status_cfg_err status_tag_err status_overflow
}]
set_input_delay  {*}$core_arrival -max 3.5 $decoder_in
set_input_delay  {*}$core_arrival -min 0.0 $decoder_in
set_output_delay {*}$core_arrival -max 3.5 $decoder_out
set_output_delay {*}$core_arrival -min 0.0 $decoder_out

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max 3.5 $core_scan_in
set_input_delay  {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 3.5 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both reset pins are asynchronous. In this mode rst_n reaches only the
# core's reset synchronizer and the synchronizer into the sample domain, and
# sample_rst_n only its synchronizers into both domains. Their delay is
# bounded so that the reset nets stay well inside one core cycle.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n sample_rst_n}]
# Hold is meaningless on an asynchronous pin, so only the bound above applies.
set_false_path -hold -from [get_ports {rst_n sample_rst_n}]
