kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.50]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.50]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_mark_cycles"
max = 26000

[[goal]]
figure = "die_area_um2"
max = 3890332
