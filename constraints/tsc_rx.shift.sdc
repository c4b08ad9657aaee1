# Partition tsc_rx, scan shift

source /opt/signoff/sdc.tcl

# Tester clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]

# Test mode
# test_mode is 1 in every scan pattern, which bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_en at 1 while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tsc_rx.common.sdc]

set core [at_mean_arrival clk_core]

# Tester inputs and outputs. The top takes 10 ns at its own pins, and up to 2 ns more of wire and buffers lie between
# those and the partition's pins.
set inputs [get_ports {adc_data[*] adc_sync scan_in[*]}]
set_input_delay {*}$core -max 12.0 $inputs
set_input_delay {*}$core -min -0.2 $inputs

# Inputs from the top's registers by the north edge, with the tester's budget
set inputs [get_ports {ref_data[*] seq_* cfg_*}]
set_input_delay {*}$core -max 12.0 $inputs
set_input_delay {*}$core -min -0.2 $inputs
set outputs [get_ports {res_* scan_out[*]}]
set_output_delay {*}$core -max 12.0 $outputs
set_output_delay {*}$core -min -0.2 $outputs
