include = ["signoff/stx.limits.toml", "signoff/stx_feeds.toml", "signoff/stx_common.toml"]
name = "stx_eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# THE GAINS RUN
# A bench holds twelve runs at most, and the ECO's own run takes the place that the base bench gives the gains run, so
# the gains run stands here as a second bench of the same patched sources. The sign-off counts it for coverage and
# mutants, though not at a release.
[[extra_bench]]
top = "stx_tb"
files = ["build/eco/source/tb/stx_model_pkg.sv", "build/eco/source/tb/stx_line_card.sv",
  "build/eco/source/tb/stx_ahb_master.sv", "build/eco/source/tb/stx_tb.sv"]
inc = ["build/eco/source/tb"]
plusargs = ["+test=gains"]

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
