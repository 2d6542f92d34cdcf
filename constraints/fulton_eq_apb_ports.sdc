# APB clock ports

set apb_clock [at_mean_arrival apb_clk]

# APB reset
set_input_delay {*}$apb_clock -max $apb_input [get_ports apb_rst_n]
set_input_delay {*}$apb_clock -min 0 [get_ports apb_rst_n]

# APB bus
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb_clock -max $apb_input $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_output $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan chain 16
set_input_delay {*}$apb_clock -max $other_input [get_ports {scan_in[16]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_clock -max $other_input -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb_clock -max $other_output [get_ports {scan_out[16]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[16]}]
