# Core clock ports

set core_clock [at_mean_arrival clk]

# Core reset
# It is asserted asynchronously, so no clock launches it; fulton_eq_crossings.sdc bounds its paths.
set_input_delay 0 [get_ports rst_n]

# Antenna bins
set bin_ports [get_ports {bin_valid bin_sym bin_prb bin_tag[*] bin_data[*]}]
set_input_delay {*}$core_clock -max $bin_input $bin_ports
set_input_delay {*}$core_clock -min 0 $bin_ports

# Weights
set weight_inputs [get_ports {wgt_valid wgt_last wgt_data[*]}]
set_input_delay {*}$core_clock -max $weight_input $weight_inputs
set_input_delay {*}$core_clock -min 0 $weight_inputs
set_output_delay {*}$core_clock -max $weight_output [get_ports wgt_ready]
set_output_delay {*}$core_clock -min 0 [get_ports wgt_ready]

# LLRs
set_input_delay {*}$core_clock -max $llr_input [get_ports llr_ready]
set_input_delay {*}$core_clock -min 0 [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_layer llr_last llr_data[*]}]
set_output_delay {*}$core_clock -max $llr_output $llr_outputs
set_output_delay {*}$core_clock -min 0 $llr_outputs

# Scan chains 0 to 15
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max $other_input $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $other_output $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
