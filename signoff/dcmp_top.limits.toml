# Link decompressor, top level: lane deskew, frame CRC, link FIFO, deaggregator,
# register port and memory BIST control around four dcmp_slice instances.
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                      # twice the top's own estimate of 15,500 cells

[limits]
ir_drop_pct = 1.0                  # top's share of 2% at 1.25x peak, read at the workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks in functional and memory BIST modes
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.51                   # 117.5 MHz
uncertainty_ns = [0.05, 0.256]     # setup: 3% of the period

[[timing.clock]]
name = "clk_link"
modes = ["func", "bist"]
period_ns = 8.0                    # 125 MHz from the PHY
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 40.0                   # 25 MHz register port
uncertainty_ns = [0.05, 1.2]

# Clocks in scan shift: every clock port at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports in scan shift: 50% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Lanes from the PHY, west edge
[[timing.port]]
name = "link_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Slice streams to the beamformer, east edge
[[timing.port]]
name = "bf_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Register port, south edge
[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Test pins, south edge
[[timing.port]]
name = "test_*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks and resets
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 20

# Slice throughput, printed by the testbench's workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# Outline set at RTL freeze from 56% utilization: 4,315.20 x 2,668.68 um
[[goal]]
figure = "die_area_um2"
max = 11516000
