include = "signoff/mlse_top.limits.toml"
design = "designs/mlse_top.json"

[files]
synth = "build/mlse_top/synth.v"
def = "build/mlse_top/final.def"
gds = "build/mlse_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mlse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/mlse_tile.lef"
gds = "build/mlse_tile/final.gds"
lib = { slow = "build/mlse_tile/mlse_tile_SS.lib", typical = "build/mlse_tile/mlse_tile_TT.lib", fast = "build/mlse_tile/mlse_tile_FF.lib" }

# SCAN PORTS
# The scan ports take the tile's shares of their clock's period.
[[timing.port]]
name = ["scan_in*", "scan_en"]
input_pct = [0, 60]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the top's own flops are stitched into the chains after the first global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only two-flop synchronizers of its own domain (u_sync_rst_n and, for the output gating at the east edge, u_sequencer.u_sync_rst_n; u_sync_reg_rst_n)"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizers' flops shift the chain, and the resets are held inactive by the tester"

# HANDSHAKE LEVELS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.commit_req*", "u_reg_port.snap_req*"]
reason = "commit and snapshot requests, four-phase levels of reg_clk taken into clk by u_sync_to_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_builder.commit_ack*", "u_status_snapshot.snap_ack*"]
reason = "commit and snapshot acknowledges, four-phase levels of clk taken into reg_clk by u_sync_to_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.core_in_reset*", "u_table_builder.tables_valid*"]
reason = "the core's reset state and tables-valid levels, taken into reg_clk by u_sync_to_reg"

# HELD DATA
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.holding_taps*"]
reason = "the holding copy changes only while no commit request is pending, and the table builder captures it behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_snapshot.snapshot*"]
reason = "the snapshot is loaded before snap_ack rises and holds until the next request, and the register port copies it behind the synchronized acknowledge"

# SCAN ENABLE
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan_en is set before the shift clocks start and held while they run"

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/early_ready.patch"
fails = "bench"
