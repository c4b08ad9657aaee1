# Receive partition tsc_rx: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 16,000 cells
cells = 32000

# Share of the 3% static drop per rail; the top level holds the other 1.0%
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5; grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.30]

# Scan capture and shift at 20 MHz
[[timing.clock]]
name = "clk_core"
modes = ["capture", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.30]

# Outline at RTL freeze: 944.64 x 1,330.56 um, the size at which the routed partition meets 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1257000
