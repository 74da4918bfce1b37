kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for static IR drop
[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_256x256 = 1.8
macro_mw.fakeregfile_64x64 = 0.4

# CORE CLOCK
# The compact derivative runs at the base part's clock.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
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
# Release 1.1 drew 25.59 mW on the workload at TT; the compact part may add a little for its spare cells.
[[goal]]
figure = "power_mw"
max = 26.0

# OUTLINE
# 80% of release 1.1's die (41,560 um2): standard cells and macros fill about 68% of the core.
[[goal]]
figure = "die_area_um2"
max = 33250
