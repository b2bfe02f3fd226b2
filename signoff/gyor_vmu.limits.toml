kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 1.2 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["seq_*", "rf_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["ptw_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

[[goal]]
figure = "bench_conflict_free_elements_per_kcycle"
min = 4000

[[goal]]
figure = "bench_conflict_free_store_elements_per_kcycle"
min = 4000

[[goal]]
figure = "die_area_um2"
max = 105700
