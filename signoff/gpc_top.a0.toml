# Top level, revision a0: the base port budgets on the a0 layout
[files]
synth = "build/gpc_top/1_synth.v"
odb = "build/gpc_top/$stage.odb"
gds = "build/gpc_top/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/gpc_top_func.sdc"]
