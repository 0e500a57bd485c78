# Elsinore-GPC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.06 GHz, in the functional modes of both revisions
[[timing.clock]]
name = ["clk"]
modes = ["func*"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Register ring clock, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func*"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Base revision budgets. The next stepping times its moved bus in its own
# mode, func_b0, where these match nothing, so they are optional there.
[[timing.port]]
name = ["chk*"]
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
optional = true
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Next stepping budgets, in its own mode, func_b0. The a0 runs have no such
# mode, so these are optional there.
[[timing.port]]
name = ["chk*"]
modes = ["func_b0"]
optional = true
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["axi_*"]
modes = ["func_b0"]
optional = true
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["inv_*"]
modes = ["func*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func*"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every other port in every mode, scan ports in shift among them
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained hit workload of the top-level testbench
[[goal]]
figure = "bench_hit_checks_per_kcycle"
min = 4000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# Outline, fixed at RTL freeze: the partition row at the starting utilization, its channels, the port corridor and the north strip
[[goal]]
figure = "die_area_um2"
min = 68500
max = 72000
