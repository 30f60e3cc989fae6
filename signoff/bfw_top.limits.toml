kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 0.1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["sbus_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "engine_rotator_cycles"
value = "bench_matrix_interval_cycles * bench_rotators"
max = 1100

[[goal]]
figure = "bench_sbus_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 212752
