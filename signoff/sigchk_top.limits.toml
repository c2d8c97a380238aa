# Checker top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_chk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Taps, driven by the ISP's last stage on clk_pix
[[timing.port]]
name = "cam*"
modes = ["func"]
input_ns = [0.0, 6.5]
driver = "sg13g2_buf_2"
load_ff = 10

# AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Fault outputs on clk_chk
[[timing.port]]
name = "fault_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan chains on clk_test
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained throughput of the workload run
[[goal]]
figure = "bench_pixels_per_clock"
min = 2.0

# Outline fixed at RTL freeze: 3720 x 1880 um (6.99 mm2), within the 7.0 mm2 of the specification
[[goal]]
figure = "die_area_um2"
max = 6994000

# Density of the filled block, measured over the whole outline with the partitions' layout in it
[decks]
density = true
