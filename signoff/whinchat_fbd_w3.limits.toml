kind = "block"
kit = "asap7"
cells = 30000                   # ceiling: twice the planned 15,000 at three ways

[[corner]]
name = "SS"
[[corner]]
name = "TT"
[[corner]]
name = "FF"

# three-way derivative, taped out on the revised aging guard band of the B0 stepping
[timing]
max_slew_ns = 0.16              # data nets, revised guard band
max_delay_ns = 1.25             # crossings and reset inputs: one clk period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_records_per_cycle"
min = 1.0
[[goal]]
figure = "bench_max_latency_cycles"
max = 9
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
