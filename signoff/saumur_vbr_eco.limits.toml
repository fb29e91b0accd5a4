# Saumur-VBR limits of the ECO level, equal to the block's
kind = "block"
kit = "asap7"
# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[timing]
# every crossing and asynchronous input settles within one clk period
max_delay_ns = 0.909

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "run_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "req_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "ret_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "pix_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "attr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[limits]
# 3% at 1.25 times full load; static drop is linear in current, so 2.4% at full load
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power accessed every cycle, for the drop analysis
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 6.0

# rates inside a tile, from the workload run's FIGURE lines
[[goal]]
figure = "bench_runs_per_kcycle"
min = 2000

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 8000

[[goal]]
figure = "bench_returns_per_kcycle"
min = 1000

# outline fixed at RTL freeze: 264.87 x 176.58 um, 3:2 at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 46800

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
