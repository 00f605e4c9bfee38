kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_dirty_gbps"
min = 12.8

[[goal]]
figure = "bench_snoop_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_upgrades_per_cycle"
min = 1.0

[[goal]]
figure = "bench_snoop_miss_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
min = 32462
max = 32465
