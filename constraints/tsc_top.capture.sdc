# Top level tsc_top, scan capture

source /opt/signoff/sdc.tcl

# Tester clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name pclk -period 50.0 [get_ports pclk]

# Test mode
# test_mode is 1 in every scan pattern, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_en at 0 through every capture pattern.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tsc_top.common.sdc]

set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# Tester inputs and outputs on clk_core
set core_inputs [get_ports {adc*_data[*] adc*_sync dma_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {tx_code[*] tx_sel[*] tx_en dma_data[*] dma_valid dma_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Tester inputs and outputs on pclk
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[9]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq_frame scan_out[9]}]
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
