# Top level tsc_top, functional mode

source /opt/signoff/sdc.tcl

# Core and APB clocks
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Test pins
# The flow leaves test_mode and scan_en free, so that it repairs hold on the shift paths, while sign-off sets TEST_PINS to
# held in this mode. Both pins are tied low in functional operation and change only with the clocks stopped.
if {[info exists ::env(TEST_PINS)] && $::env(TEST_PINS) eq "held"} {
    # Hold test_mode at 0, as in functional operation, so that every reset releases through its synchronizer.
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en at 0, as in functional operation, so that the chains are timed in shift mode only.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Bound the free test pins like the resets, since they change only with the clocks stopped.
    set_max_delay 8.68 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
    # See above: static pins, no hold check.
    set_false_path -hold -from [get_ports {test_mode scan_en}]
}

source [file join [file dirname [info script]] tsc_top.common.sdc]

set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# ADC buses from the AFE
set adc [get_ports {adc*_data[*] adc*_sync}]
set_input_delay {*}$core -max 3.9 $adc
set_input_delay {*}$core -min 0.0 $adc

# TX drive to the AFE
set drive [get_ports {tx_code[*] tx_sel[*] tx_en}]
set_output_delay {*}$core -max 3.5 $drive
set_output_delay {*}$core -min 0.0 $drive

# DMA stream
set_input_delay {*}$core -max 4.7 [get_ports dma_ready]
set_input_delay {*}$core -min 0.0 [get_ports dma_ready]
set stream [get_ports {dma_data[*] dma_valid dma_last}]
set_output_delay {*}$core -max 4.7 $stream
set_output_delay {*}$core -min 0.0 $stream

# APB and the frame interrupt
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq_frame}]
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan chains
# Chains 0 to 8 shift on clk_core and chain 9 on pclk.
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 1.7 $core_chains_in
set_input_delay {*}$core -min 0.0 $core_chains_in
set_output_delay {*}$core -max 1.7 $core_chains_out
set_output_delay {*}$core -min 0.0 $core_chains_out
set_input_delay {*}$apb -max 4.0 [get_ports {scan_in[9]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb -max 4.0 [get_ports {scan_out[9]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[9]}]
