# Top level tsc_top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic: twice the estimate of 11,000 cells
cells = 22000

# Share of the 3% static drop per rail; each partition holds the other 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.30]

# Scan capture and shift at 20 MHz
[[timing.clock]]
name = ["clk_core", "pclk"]
modes = ["capture", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.30]

# AFE: four ADC buses
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 3.9]

# AFE: TX DAC code and line select
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# SoC DMA stream
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# APB and the frame interrupt
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq_frame"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Throughput: 32 steps of 8 cycles a sample, with no stall
[[goal]]
figure = "frame_cycles_per_step_sample"
value = "bench_frame_cycles / bench_step_samples"
max = 256

# Outline at RTL freeze: 4,038.72 x 1,833.30 um (2.2:1), four partitions at 53% with 40 um channels
[[goal]]
figure = "die_area_um2"
max = 7404200
