# Common constraints of tsc_top

# Clock quality
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Leave the drivers out while timing views are written, because write_timing_model counts the clock port's driver into
# every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Resets
# core_rst_n and presetn are asynchronous at the pins and enter the reset synchronizers. The bound of one clk_core period
# keeps the bypass path of test_mode short enough for every register to leave reset on one edge.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# The resets have no hold requirement, since they release through the synchronizers or, in test, with the clocks stopped.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Crossings between pclk and clk_core
# The two clocks are asynchronous. Every path between them enters a tsc_sync first stage or is a data word held by a
# four-phase handshake until the synchronized request or acknowledge takes it, so it is bounded by one clk_core period,
# without clock latency, and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# See above: bounded crossing from clk_core to pclk.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# See above: no hold check on a crossing, in either direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
