# Balta-IBUF release 1.6, flat ASAP7 block: the specification's limits of the
# 1.2 GHz grade, unchanged, for the change that follows release 1.5
kind = "block"
kit = "asap7"

# ceiling: twice the planned 78,000 placed cells
cells = 156000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.fakeregfile_64x64 = 1.2

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "dispatch_*"
modes = ["func"]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# clocks, resets and scan ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the testbench
[[goal]]
figure = "bench_dispatch_uops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_fetch_to_dispatch_cycles"
max = 7

# outline at RTL freeze: the synthesized cells and macros at 62% starting
# utilization in a 2.2:1 rectangle give a die of about 20,200 um2; the bounds
# allow about one point of utilization either way
[[goal]]
figure = "die_area_um2"
min = 19800
max = 20600

# power in the workload run with FULL_READ at 0: the 1.1 GHz bound of 95 mW
# with its dynamic part scaled by the clock, (95 - 43.2) x 1.2 / 1.1 + 43.2,
# where 43.2 mW is the fixed 1.2 mW per macro
[[goal]]
figure = "power_mw"
max = 100
