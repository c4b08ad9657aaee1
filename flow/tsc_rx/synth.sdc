# Clock for mapping; the flow stages read the mode constraints
create_clock -name clk_core -period 8.68 [get_ports clk_core]
