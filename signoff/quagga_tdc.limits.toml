# Quagga-TDC: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # ceiling: twice the planned 30,000 cells

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# functional mode: 120.24, 40.08, 80.16 and 20 MHz; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.2495]

[[timing.clock]]
name = "clk_bx"
modes = ["func"]
period_ns = 24.9501
uncertainty_ns = [0.05, 0.7485]

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.3743]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift: every clock port at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# hit bus: valid 3.3 ns after the clk_core edge
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# readout: outputs required 5.6 ns before the clk_ro edge; ro_ready held to the same rule
[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 6.875]
output_ns = [0.0, 5.6]

# level-1 accept, bunch and event counter resets: valid 11.2 ns after the clk_bx edge
[[timing.port]]
name = "trg_*"
modes = ["func"]
input_ns = [0.0, 11.2]

# APB: 25 ns input and output delay on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# scan ports: half the period each way, in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# clock generators
[[timing.port]]
name = ["clk_core", "clk_bx", "clk_ro", "pclk"]
driver = "sg13g2_buf_8"

# every other port, in both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload: readout rate and level-1 accept latency
[[goal]]
figure = "bench_ro_mwords_per_s"
min = 40.08

[[goal]]
figure = "bench_l1a_latency_cycles"
max = 10

# outline frozen with the RTL: 2,537.76 x 1,160.46 um die from the 53% starting-utilization formula
[[goal]]
figure = "die_area_um2"
max = 2945000
