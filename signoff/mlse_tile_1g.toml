include = "signoff/mlse_tile_1g.limits.toml"
design = "designs/mlse_tile_1g.json"

[files]
synth = "build/mlse_tile_1g/synth.v"
def = "build/mlse_tile_1g/final.def"
gds = "build/mlse_tile_1g/final.gds"

# FROZEN RELEASE 1.0
# The grade's tile takes the place of the released one in the same top, so
# its ports, pin shapes, pin order and outline stay release 1.0's. Its
# placement and clock tree are new.
[frozen]
start = "build/mlse_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mlse_tile_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile_1g.sdc"]

# PORT BUDGETS
# Every input is captured by a flop beside its pin and every output leaves a
# flop, so the top gets 60% of the period up to an input pin and 40% of it
# from an output pin.
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after the first global placement"
