# Whole block: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.903

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.903
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 0.361]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.452]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.452]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power.macro_mw]
fakeram7_128x64 = 4.0
fakeram_256x64 = 4.0

[[goal]]
figure = "bench_codes_per_cycle"
min = 1536

[[goal]]
figure = "bench_lane_latency_cycles"
max = 11

[[goal]]
figure = "bench_reenable_cycles"
max = 32

# Outline at RTL freeze: sixteen tiles at 58% utilization and 2:1, one row, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 184411
