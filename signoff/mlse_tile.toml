include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/synth.v"
def = "build/mlse_tile/final.def"
gds = "build/mlse_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.sdc"]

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
