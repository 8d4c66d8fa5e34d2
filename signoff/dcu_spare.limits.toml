kind = "block"
kit = "asap7"

# Spare-cell base of the same design: the limits of release 1.0 at 850 MHz in
# its outline, with the function of release 1.1 and spare cells for metal-only changes

# twice the planned 48,000 cells
cells = 96000

# 3% at 1.25 times the virus power; static drop is linear in current
[limits]
ir_drop_pct = 2.4

[power]
macro_mw.fakeram_256x128 = 3.2
macro_mw.fakeram7_128x64 = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# core port, with 80 ps of hold toward the core
[[timing.port]]
name = "core_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.645]
output_ns = [-0.080, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# l2 port
[[timing.port]]
name = "l2_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# apb
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the bench
[[goal]]
figure = "bench_load_hits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_store_hits_per_kcycle"
min = 500

[[goal]]
figure = "bench_load_hit_latency_cycles"
max = 5

# the outline of release 1.0, which the chip keeps
[[goal]]
figure = "die_area_um2"
max = 35936

[[goal]]
figure = "die_width_um"
min = 372.81
max = 372.82

[[goal]]
figure = "die_height_um"
min = 96.38
max = 96.40
