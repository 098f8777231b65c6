# Bismite-TDR sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned 48,000 cells; ceiling at twice that, since synthesis settings move the count by half
cells = 96000

[limits]
# 3% per rail at 1.25 times peak power; static drop is linear in current,
# so the rail may drop 3% / 1.25 = 2.4% at the measured peak (sustained workload)
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each 128x64 two-port macro counts 2.5 mW (an estimate)
macro_mw.fakeregfile_128x64 = 2.5

[timing]
# reset inputs reach their synchronizers within one core period
max_delay_ns = 0.937

# clocks: core 1.067 GHz, AXI4-Lite 533 MHz divided from it, scan shift 100 MHz
[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "scan_capture"]
period_ns = 1.874
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func", "scan_capture"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# port budgets by interface; each figure applies to its interface in both directions
[[timing.port]]
name = ["ret_*"]
modes = ["func", "scan_capture"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["desc_*"]
modes = ["func", "scan_capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["tex_*"]
modes = ["func", "scan_capture"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "scan_capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: one quad every 16 / LANES cycles, rounded up, with quads of two blocks on average,
# from the sustained workload's steady state; that is 1 cycle with 16 lanes and 2 with 8
[[goal]]
figure = "quad_interval_margin"
value = "1 + min(1, 16 - bench_lanes) - bench_quad_interval"
min = 0.0

# block return to texels out, oldest slot, filter ready
[[goal]]
figure = "bench_max_latency_cycles"
max = 10
