# Maritsa-VAF block specification: sign-off limits of the level maritsa_vaf

kind = "block"
kit = "asap7"

# estimated 50,000 cells; the bar is twice that, since synthesis settings alone move the count by half
# (the frozen netlist synthesizes to 67,154 cells with the miss table at 16 entries, within the bar)
cells = 100000

[limits]
# static drop at most 3% per rail at 1.25 times peak power; drop is linear in current, so 3 / 1.25 at the workload's power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for power and drop analysis
[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_64x28 = 0.8
macro_mw.fakeregfile_64x64 = 1.2

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["tap"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
optional = true

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# TAP clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# request port, adjacent neighbour
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# return port, adjacent neighbour
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# L2 read port, across the GPU
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# hit throughput: one line lookup a cycle, and 32 bytes a cycle when a half-warp's lanes share a line
[[goal]]
figure = "bench_hit_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_bytes_per_cycle"
min = 32.0

# outline at RTL freeze: 54% starting utilization of the frozen netlist gives a die of
# 268.70 x 166.32 um (44,690 um2), a rectangle of about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 44700

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
