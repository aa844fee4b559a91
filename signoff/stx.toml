include = "signoff/stx.limits.toml"
design = "design.json"

[files]
synth = "build/stx/synth.v"
def = "build/stx/final.def"
gds = "build/stx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# The bridge's data-phase flops load the hresetn pin as a synchronous input (AHB-Lite releases it on an hclk
# edge), so it carries the budget of the AHB-Lite inputs beside it.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 4.5]
