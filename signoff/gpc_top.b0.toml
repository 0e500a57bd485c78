# Top level, revision b0: the moved AXI4 bus and the raised budgets
[[mode]]
name = "func_b0"
sdc = ["flow/sdc/gpc_top_func_b0.sdc"]
