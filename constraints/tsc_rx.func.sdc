# Partition tsc_rx, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 8.68 [get_ports clk_core]

# Test pins
# The flow leaves test_mode and scan_en free, so that it repairs hold on the shift paths, while sign-off sets TEST_PINS to
# held in this mode. Both pins are tied low in functional operation and change only with the clock stopped.
if {[info exists ::env(TEST_PINS)] && $::env(TEST_PINS) eq "held"} {
    # Hold test_mode at 0, as in functional operation, so that every reset releases through its synchronizer.
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en at 0, as in functional operation, so that the chains are timed in shift mode only.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Bound the free test pins like the resets, since they change only with the clock stopped.
    set_max_delay 8.68 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
    # See above: static pins, no hold check.
    set_false_path -hold -from [get_ports {test_mode scan_en}]
}

source [file join [file dirname [info script]] tsc_rx.common.sdc]

set core [at_mean_arrival clk_core]

# Every minimum is -0.2 ns: the top's registers may clock up to 0.2 ns before this partition's registers at the fast
# corner, and the partition repairs that hold itself so that every instance sees the same paths.

# ADC stream from the south pins of the top. The path has no top register, so the budget also takes the clock offset
# between the top's reference register and this partition's registers.
set adc [get_ports {adc_data[*] adc_sync}]
set_input_delay {*}$core -max 4.8 $adc
set_input_delay {*}$core -min -0.2 $adc

# References, sequencer and configuration from the top's registers
set broadcast [get_ports {ref_data[*] seq_* cfg_*}]
set_input_delay {*}$core -max 2.0 $broadcast
set_input_delay {*}$core -min -0.2 $broadcast

# Results to the top's registers. res_valid enables the clock gate of the top's result registers, which sits ahead of
# the gated branch's balance buffers: its clock arrives about 1.9 ns before the partition's registers at the slow corner,
# and the top side took up to 2.2 ns in run final2. The partition drives every result from a register
set results [get_ports {res_*}]
set_output_delay {*}$core -max 3.0 $results
set_output_delay {*}$core -min -0.2 $results

# Scan chains, which cross the top from its north edge without a register
set_input_delay {*}$core -max 3.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min -0.2 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -0.2 [get_ports {scan_out[*]}]
