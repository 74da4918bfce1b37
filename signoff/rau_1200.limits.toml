kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for static IR drop: the specification's figures at 943 ps, scaled by 943/833 and rounded up
[power]
macro_mw.fakeram_256x128 = 1.36
macro_mw.fakeram7_256x256 = 2.04
macro_mw.fakeregfile_64x64 = 0.46

# CORE CLOCK
# 1.2 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
# The neighbour's clock-to-output and the abutment wire do not scale with the period.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "step_time_ratio"
value = "bench_step_cycles * bench_lanes / 262144"
max = 1.04

[[goal]]
figure = "bench_masked_step_cycles"
max = 256

[[goal]]
figure = "bench_lanes"
min = 8
max = 16

# POWER
# Release 1.1's 24.13 pJ a cycle on the workload at 1.2005 GHz is 28.97 mW; 10% more for lower thresholds.
[[goal]]
figure = "power_mw"
max = 32.0

# OUTLINE
# The footprint of release 1.1: die 287.172 x 144.720 um.
[[goal]]
figure = "die_area_um2"
max = 41560
