include = ["signoff/aml.limits.toml", "signoff/aml_common.toml", "signoff/aml_sources.toml"]
design = "design.json"
patience = 4

# The block's share of the 3% static drop that the chip allows; the chip's TopMetal2 grid takes the rest
[[goal]]
figure = "ir_drop_pct"
max = 0.5

[vars]
build = "build/aml"                   # the flow's build folder; -D build=... judges another run

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement; the RTL declares the scan ports and ties scan_out low"
