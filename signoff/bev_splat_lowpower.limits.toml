kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 4.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "dr_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
# A power-only change moves no cycle, so the workload keeps release 1.4's
# measured 0.629 contributions per lane per cycle.
[[goal]]
figure = "bench_lane_throughput"
min = 0.629

# POWER
# Power on the workload at the signed-off period, less the SRAMs' share, which
# rests on the assumed 4 mW each: at most 27.0 mW, 15% below release 1.4's
# 31.8 mW (65.0 mW, of which 33.2 mW in the SRAMs).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.0

# OUTLINE
# Release 1.3's compact outline, which release 1.5 keeps: 2:1, the long edge
# south, at most 85% of release 1.0's die of 235.278 x 117.720 um (27,697 um2).
[[goal]]
figure = "die_area_um2"
max = 23500
