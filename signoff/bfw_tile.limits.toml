kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "rotator_cycles"
value = "bench_decomposition_cycles * bench_rotators"
max = 8800

[[goal]]
figure = "bench_sbus_latency_cycles"
min = 1
max = 1

[[goal]]
figure = "die_area_um2"
max = 18275
