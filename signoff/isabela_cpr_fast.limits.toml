kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dr_*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_symbols_per_cycle"
min = 128

[[goal]]
figure = "bench_latency_cycles"
max = 28

[[goal]]
figure = "throughput_gbd"
value = "bench_symbols_per_cycle / period_clk_dsp_ns"
min = 144

[[goal]]
figure = "die_area_um2"
max = 142100

[[goal]]
figure = "power_mw"
max = 285
