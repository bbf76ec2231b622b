include = ["signoff/aml_b.limits.toml", "signoff/aml_common.toml", "signoff/aml_b_sources.toml"]
design = "design.json"
patience = 4

# The block's share of the 3% static drop that the chip allows; the chip's TopMetal2 grid takes the rest
[[goal]]
figure = "ir_drop_pct"
max = 0.5

[vars]
build = "build/aml_b"                 # revision B's build folder
base = "build/aml"                    # revision A's, whose final database B is cut from

# Revision B is proved equivalent to A's final netlist
[files]
synth = "$base/6_final.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# SCAN
# A's final netlist holds the chains already, so equivalence compares them too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the chains are stitched by location after placement; the RTL declares the scan ports and ties scan_out low"

# A'S DATABASE
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "pin_order", "pins"]
except = ["trig_*"]
reason = "the south pins move up with the south edge by the height of the ceded strip, at the same x, on the same layer and in the same order"
