# Link decompressor slice: Rice unpacker, residual unmapping and inverse
# prediction for eight channels, with four 512x64 line SRAMs.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the slice's estimate of 17,000 cells

[limits]
ir_drop_pct = 0.6                  # slice's share of 2% at 1.25x peak, read at the workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clock in functional and memory BIST modes
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.51                   # 117.5 MHz
uncertainty_ns = [0.05, 0.256]     # setup: 3% of the period

# Clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Throughput from the workload run, latency from its own run
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_slice_latency_cycles"
max = 7

# Outline set at RTL freeze from 56% utilization: 3,811.68 x 627.48 um
[[goal]]
figure = "die_area_um2"
max = 2392000
