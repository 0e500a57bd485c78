# Top level, revision a0: the base port budgets
[[mode]]
name = "func"
sdc = ["flow/sdc/gpc_top_func.sdc"]
