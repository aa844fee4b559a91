include = ["signoff/stx.limits.toml", "signoff/stx_feeds.toml", "signoff/stx_common.toml"]
name = "stx_eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO starts from the routed base revision.
[frozen]
start = "build/stx/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_echo.echo_rejects[*]$_DFF_PP0_", "rebuffer17065"]
reason = "the reject counter's eight new flops hang on existing clock-tree leaves, as the ECO requires, and the repair on extracted wires resized eight cells, one of which (rebuffer17065) legalization moved by one site"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 300
