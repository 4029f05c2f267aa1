kind = "block"
kit = "asap7"
# Twice the estimate of about 75,000 synthesized cells at sixteen banks.
cells = 150000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
# The specification's 4 mW per SRAM, kept for the 64-word macro, whose kit
# view gives the same access energy and leakage as the 128-word one.
macro_mw.fakeregfile_64x64 = 4.0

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
# Sixteen banks lift the workload from release 1.5's 0.629 contributions per
# lane per cycle to about 0.79 in the cycle model with four-entry queues. The
# derivative must reach at least 0.75.
[[goal]]
figure = "bench_lane_throughput"
min = 0.75

# OUTLINE
# Frozen at RTL freeze for 46% starting utilization at sixteen banks: die
# 269.838 x 135.000 um, 2:1, long edge south.
[[goal]]
figure = "die_area_um2"
max = 36430
