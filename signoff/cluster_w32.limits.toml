# Carson-TM cluster top level, 32-bit memory derivative: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_candidates_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline of release 1.2, kept by the derivative: 254.502 x 302.400 um
[[goal]]
figure = "die_area_um2"
max = 76962
