# Elsinore-GPC check slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis, as the specification states it
[power]
macro_mw.fakeram_256x64 = 3.0

# Core clock, 1.06 GHz, in the functional modes of both revisions
[[timing.clock]]
name = ["clk"]
modes = ["func*"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at the starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 10350
max = 10850
