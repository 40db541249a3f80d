kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.85

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.849
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 13.698
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 13.698
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = ["lane*_data", "lane*_frame"]
modes = ["func"]
input_ns = [1.0, 5.5]
against = "pin"

[[timing.port]]
name = ["sync"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_output_interval_cycles"
max = 64.0

[[goal]]
figure = "bench_latency_ns"
max = 12000.0

[[goal]]
figure = "bench_deskew_latency_cycles"
max = 14.0

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0.0

[[goal]]
figure = "die_area_um2"
max = 3028000.0
