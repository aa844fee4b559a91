include = ["signoff/stx.toml"]

[power]
workload = "test=dpll"
