include = ["signoff/stx_dpll3.limits.toml", "signoff/stx_feeds.toml", "signoff/stx_common.toml"]
design = "designs/stx_dpll3.json"
patience = 3

[files]
synth = "build/dpll3/synth.v"
def = "build/dpll3/final.def"
gds = "build/dpll3/final.gds"
