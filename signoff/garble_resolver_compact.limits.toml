kind = "block"
kit = "ihp-sg13g2"
# four lanes and eleven SRAMs, the planned size of about 105,000 instances; ceiling twice that
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = "event_in*"
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = "event_out*"
modes = ["func"]
output_ns = [0.0, 2.8]
load_ff = 20.0
against = "mean"

[[timing.port]]
name = "reply_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_pulse"
max = 50
