include = ["signoff/stx_dpll3.toml"]

[power]
workload = "test=dpll"
