# Top level, revision b0: the moved AXI4 bus and the raised budgets, on the
# layout that the b0 ECO made from the a0 final database. a0_layout names
# the folder of that start and of the netlist synthesised from the frozen
# RTL.
# Recorded apart from a0, which measures no ECO disturbance
name = "gpc_top-b0"

[vars]
a0_layout = "build/gpc_top"

[files]
synth = "$a0_layout/1_synth.v"
odb = "build/gpc_top/b0/$stage.odb"
gds = "build/gpc_top/b0/$stage.gds"

[frozen]
start = "$a0_layout/6_final.odb"
keep = ["logic", "clock_tree", "outline"]

[[mode]]
name = "func_b0"
sdc = ["flow/sdc/gpc_top_func_b0.sdc"]

# Cells added, resized or moved, as a share of the start's placed cells
# (the specification's ECO limit)
[[goal]]
figure = "eco_cells_changed"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.05
