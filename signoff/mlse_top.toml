include = "signoff/mlse_top.limits.toml"
design = "designs/mlse_top.json"
patience = 2                       # the top simulates all 16 tiles as RTL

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

# POWER SOURCES
[power]
sources.VDD = [
    ["M9", 20.000, 19.000],
    ["M9", 20.000, 25.000],
    ["M9", 20.000, 31.000],
    ["M9", 25.000, 19.000],
    ["M9", 25.000, 25.000],
    ["M9", 25.000, 31.000],
    ["M9", 30.000, 19.000],
    ["M9", 30.000, 25.000],
    ["M9", 30.000, 31.000],
    ["M9", 20.000, 69.000],
    ["M9", 20.000, 75.000],
    ["M9", 20.000, 81.000],
    ["M9", 25.000, 69.000],
    ["M9", 25.000, 75.000],
    ["M9", 25.000, 81.000],
    ["M9", 30.000, 69.000],
    ["M9", 30.000, 75.000],
    ["M9", 30.000, 81.000],
    ["M9", 20.000, 119.000],
    ["M9", 20.000, 125.000],
    ["M9", 20.000, 131.000],
    ["M9", 25.000, 119.000],
    ["M9", 25.000, 125.000],
    ["M9", 25.000, 131.000],
    ["M9", 30.000, 119.000],
    ["M9", 30.000, 125.000],
    ["M9", 30.000, 131.000],
    ["M9", 20.000, 169.000],
    ["M9", 20.000, 175.000],
    ["M9", 20.000, 181.000],
    ["M9", 25.000, 169.000],
    ["M9", 25.000, 175.000],
    ["M9", 25.000, 181.000],
    ["M9", 30.000, 169.000],
    ["M9", 30.000, 175.000],
    ["M9", 30.000, 181.000],
    ["M9", 20.000, 219.000],
    ["M9", 20.000, 225.000],
    ["M9", 20.000, 231.000],
    ["M9", 25.000, 219.000],
    ["M9", 25.000, 225.000],
    ["M9", 25.000, 231.000],
    ["M9", 30.000, 219.000],
    ["M9", 30.000, 225.000],
    ["M9", 30.000, 231.000],
    ["M9", 70.000, 19.000],
    ["M9", 70.000, 25.000],
    ["M9", 70.000, 31.000],
    ["M9", 75.000, 19.000],
    ["M9", 75.000, 25.000],
    ["M9", 75.000, 31.000],
    ["M9", 80.000, 19.000],
    ["M9", 80.000, 25.000],
    ["M9", 80.000, 31.000],
    ["M9", 70.000, 69.000],
    ["M9", 70.000, 75.000],
    ["M9", 70.000, 81.000],
    ["M9", 75.000, 69.000],
    ["M9", 75.000, 75.000],
    ["M9", 75.000, 81.000],
    ["M9", 80.000, 69.000],
    ["M9", 80.000, 75.000],
    ["M9", 80.000, 81.000],
    ["M9", 70.000, 119.000],
    ["M9", 70.000, 125.000],
    ["M9", 70.000, 131.000],
    ["M9", 75.000, 119.000],
    ["M9", 75.000, 125.000],
    ["M9", 75.000, 131.000],
    ["M9", 80.000, 119.000],
    ["M9", 80.000, 125.000],
    ["M9", 80.000, 131.000],
    ["M9", 70.000, 169.000],
    ["M9", 70.000, 175.000],
    ["M9", 70.000, 181.000],
    ["M9", 75.000, 169.000],
    ["M9", 75.000, 175.000],
    ["M9", 75.000, 181.000],
    ["M9", 80.000, 169.000],
    ["M9", 80.000, 175.000],
    ["M9", 80.000, 181.000],
    ["M9", 70.000, 219.000],
    ["M9", 70.000, 225.000],
    ["M9", 70.000, 231.000],
    ["M9", 75.000, 219.000],
    ["M9", 75.000, 225.000],
    ["M9", 75.000, 231.000],
    ["M9", 80.000, 219.000],
    ["M9", 80.000, 225.000],
    ["M9", 80.000, 231.000],
    ["M9", 120.000, 19.000],
    ["M9", 120.000, 25.000],
    ["M9", 120.000, 31.000],
    ["M9", 125.000, 19.000],
    ["M9", 125.000, 25.000],
    ["M9", 125.000, 31.000],
    ["M9", 130.000, 19.000],
    ["M9", 130.000, 25.000],
    ["M9", 130.000, 31.000],
    ["M9", 120.000, 69.000],
    ["M9", 120.000, 75.000],
    ["M9", 120.000, 81.000],
    ["M9", 125.000, 69.000],
    ["M9", 125.000, 75.000],
    ["M9", 125.000, 81.000],
    ["M9", 130.000, 69.000],
    ["M9", 130.000, 75.000],
    ["M9", 130.000, 81.000],
    ["M9", 120.000, 119.000],
    ["M9", 120.000, 125.000],
    ["M9", 120.000, 131.000],
    ["M9", 125.000, 119.000],
    ["M9", 125.000, 125.000],
    ["M9", 125.000, 131.000],
    ["M9", 130.000, 119.000],
    ["M9", 130.000, 125.000],
    ["M9", 130.000, 131.000],
    ["M9", 120.000, 169.000],
    ["M9", 120.000, 175.000],
    ["M9", 120.000, 181.000],
    ["M9", 125.000, 169.000],
    ["M9", 125.000, 175.000],
    ["M9", 125.000, 181.000],
    ["M9", 130.000, 169.000],
    ["M9", 130.000, 175.000],
    ["M9", 130.000, 181.000],
    ["M9", 120.000, 219.000],
    ["M9", 120.000, 225.000],
    ["M9", 120.000, 231.000],
    ["M9", 125.000, 219.000],
    ["M9", 125.000, 225.000],
    ["M9", 125.000, 231.000],
    ["M9", 130.000, 219.000],
    ["M9", 130.000, 225.000],
    ["M9", 130.000, 231.000],
    ["M9", 170.000, 19.000],
    ["M9", 170.000, 25.000],
    ["M9", 170.000, 31.000],
    ["M9", 175.000, 19.000],
    ["M9", 175.000, 25.000],
    ["M9", 175.000, 31.000],
    ["M9", 180.000, 19.000],
    ["M9", 180.000, 25.000],
    ["M9", 180.000, 31.000],
    ["M9", 170.000, 69.000],
    ["M9", 170.000, 75.000],
    ["M9", 170.000, 81.000],
    ["M9", 175.000, 69.000],
    ["M9", 175.000, 75.000],
    ["M9", 175.000, 81.000],
    ["M9", 180.000, 69.000],
    ["M9", 180.000, 75.000],
    ["M9", 180.000, 81.000],
    ["M9", 170.000, 119.000],
    ["M9", 170.000, 125.000],
    ["M9", 170.000, 131.000],
    ["M9", 175.000, 119.000],
    ["M9", 175.000, 125.000],
    ["M9", 175.000, 131.000],
    ["M9", 180.000, 119.000],
    ["M9", 180.000, 125.000],
    ["M9", 180.000, 131.000],
    ["M9", 170.000, 169.000],
    ["M9", 170.000, 175.000],
    ["M9", 170.000, 181.000],
    ["M9", 175.000, 169.000],
    ["M9", 175.000, 175.000],
    ["M9", 175.000, 181.000],
    ["M9", 180.000, 169.000],
    ["M9", 180.000, 175.000],
    ["M9", 180.000, 181.000],
    ["M9", 170.000, 219.000],
    ["M9", 170.000, 225.000],
    ["M9", 170.000, 231.000],
    ["M9", 175.000, 219.000],
    ["M9", 175.000, 225.000],
    ["M9", 175.000, 231.000],
    ["M9", 180.000, 219.000],
    ["M9", 180.000, 225.000],
    ["M9", 180.000, 231.000],
    ["M9", 220.000, 19.000],
    ["M9", 220.000, 25.000],
    ["M9", 220.000, 31.000],
    ["M9", 225.000, 19.000],
    ["M9", 225.000, 25.000],
    ["M9", 225.000, 31.000],
    ["M9", 230.000, 19.000],
    ["M9", 230.000, 25.000],
    ["M9", 230.000, 31.000],
    ["M9", 220.000, 69.000],
    ["M9", 220.000, 75.000],
    ["M9", 220.000, 81.000],
    ["M9", 225.000, 69.000],
    ["M9", 225.000, 75.000],
    ["M9", 225.000, 81.000],
    ["M9", 230.000, 69.000],
    ["M9", 230.000, 75.000],
    ["M9", 230.000, 81.000],
    ["M9", 220.000, 119.000],
    ["M9", 220.000, 125.000],
    ["M9", 220.000, 131.000],
    ["M9", 225.000, 119.000],
    ["M9", 225.000, 125.000],
    ["M9", 225.000, 131.000],
    ["M9", 230.000, 119.000],
    ["M9", 230.000, 125.000],
    ["M9", 230.000, 131.000],
    ["M9", 220.000, 169.000],
    ["M9", 220.000, 175.000],
    ["M9", 220.000, 181.000],
    ["M9", 225.000, 169.000],
    ["M9", 225.000, 175.000],
    ["M9", 225.000, 181.000],
    ["M9", 230.000, 169.000],
    ["M9", 230.000, 175.000],
    ["M9", 230.000, 181.000],
    ["M9", 220.000, 219.000],
    ["M9", 220.000, 225.000],
    ["M9", 220.000, 231.000],
    ["M9", 225.000, 219.000],
    ["M9", 225.000, 225.000],
    ["M9", 225.000, 231.000],
    ["M9", 230.000, 219.000],
    ["M9", 230.000, 225.000],
    ["M9", 230.000, 231.000],
    ["M9", 270.000, 19.000],
    ["M9", 270.000, 25.000],
    ["M9", 270.000, 31.000],
    ["M9", 275.000, 19.000],
    ["M9", 275.000, 25.000],
    ["M9", 275.000, 31.000],
    ["M9", 280.000, 19.000],
    ["M9", 280.000, 25.000],
    ["M9", 280.000, 31.000],
    ["M9", 270.000, 69.000],
    ["M9", 270.000, 75.000],
    ["M9", 270.000, 81.000],
    ["M9", 275.000, 69.000],
    ["M9", 275.000, 75.000],
    ["M9", 275.000, 81.000],
    ["M9", 280.000, 69.000],
    ["M9", 280.000, 75.000],
    ["M9", 280.000, 81.000],
    ["M9", 270.000, 119.000],
    ["M9", 270.000, 125.000],
    ["M9", 270.000, 131.000],
    ["M9", 275.000, 119.000],
    ["M9", 275.000, 125.000],
    ["M9", 275.000, 131.000],
    ["M9", 280.000, 119.000],
    ["M9", 280.000, 125.000],
    ["M9", 280.000, 131.000],
    ["M9", 270.000, 169.000],
    ["M9", 270.000, 175.000],
    ["M9", 270.000, 181.000],
    ["M9", 275.000, 169.000],
    ["M9", 275.000, 175.000],
    ["M9", 275.000, 181.000],
    ["M9", 280.000, 169.000],
    ["M9", 280.000, 175.000],
    ["M9", 280.000, 181.000],
    ["M9", 270.000, 219.000],
    ["M9", 270.000, 225.000],
    ["M9", 270.000, 231.000],
    ["M9", 275.000, 219.000],
    ["M9", 275.000, 225.000],
    ["M9", 275.000, 231.000],
    ["M9", 280.000, 219.000],
    ["M9", 280.000, 225.000],
    ["M9", 280.000, 231.000],
    ["M9", 320.000, 19.000],
    ["M9", 320.000, 25.000],
    ["M9", 320.000, 31.000],
    ["M9", 325.000, 19.000],
    ["M9", 325.000, 25.000],
    ["M9", 325.000, 31.000],
    ["M9", 330.000, 19.000],
    ["M9", 330.000, 25.000],
    ["M9", 330.000, 31.000],
    ["M9", 320.000, 69.000],
    ["M9", 320.000, 75.000],
    ["M9", 320.000, 81.000],
    ["M9", 325.000, 69.000],
    ["M9", 325.000, 75.000],
    ["M9", 325.000, 81.000],
    ["M9", 330.000, 69.000],
    ["M9", 330.000, 75.000],
    ["M9", 330.000, 81.000],
    ["M9", 320.000, 119.000],
    ["M9", 320.000, 125.000],
    ["M9", 320.000, 131.000],
    ["M9", 325.000, 119.000],
    ["M9", 325.000, 125.000],
    ["M9", 325.000, 131.000],
    ["M9", 330.000, 119.000],
    ["M9", 330.000, 125.000],
    ["M9", 330.000, 131.000],
    ["M9", 320.000, 169.000],
    ["M9", 320.000, 175.000],
    ["M9", 320.000, 181.000],
    ["M9", 325.000, 169.000],
    ["M9", 325.000, 175.000],
    ["M9", 325.000, 181.000],
    ["M9", 330.000, 169.000],
    ["M9", 330.000, 175.000],
    ["M9", 330.000, 181.000],
    ["M9", 320.000, 219.000],
    ["M9", 320.000, 225.000],
    ["M9", 320.000, 231.000],
    ["M9", 325.000, 219.000],
    ["M9", 325.000, 225.000],
    ["M9", 325.000, 231.000],
    ["M9", 330.000, 219.000],
    ["M9", 330.000, 225.000],
    ["M9", 330.000, 231.000],
    ["M9", 370.000, 19.000],
    ["M9", 370.000, 25.000],
    ["M9", 370.000, 31.000],
    ["M9", 375.000, 19.000],
    ["M9", 375.000, 25.000],
    ["M9", 375.000, 31.000],
    ["M9", 380.000, 19.000],
    ["M9", 380.000, 25.000],
    ["M9", 380.000, 31.000],
    ["M9", 370.000, 69.000],
    ["M9", 370.000, 75.000],
    ["M9", 370.000, 81.000],
    ["M9", 375.000, 69.000],
    ["M9", 375.000, 75.000],
    ["M9", 375.000, 81.000],
    ["M9", 380.000, 69.000],
    ["M9", 380.000, 75.000],
    ["M9", 380.000, 81.000],
    ["M9", 370.000, 119.000],
    ["M9", 370.000, 125.000],
    ["M9", 370.000, 131.000],
    ["M9", 375.000, 119.000],
    ["M9", 375.000, 125.000],
    ["M9", 375.000, 131.000],
    ["M9", 380.000, 119.000],
    ["M9", 380.000, 125.000],
    ["M9", 380.000, 131.000],
    ["M9", 370.000, 169.000],
    ["M9", 370.000, 175.000],
    ["M9", 370.000, 181.000],
    ["M9", 375.000, 169.000],
    ["M9", 375.000, 175.000],
    ["M9", 375.000, 181.000],
    ["M9", 380.000, 169.000],
    ["M9", 380.000, 175.000],
    ["M9", 380.000, 181.000],
    ["M9", 370.000, 219.000],
    ["M9", 370.000, 225.000],
    ["M9", 370.000, 231.000],
    ["M9", 375.000, 219.000],
    ["M9", 375.000, 225.000],
    ["M9", 375.000, 231.000],
    ["M9", 380.000, 219.000],
    ["M9", 380.000, 225.000],
    ["M9", 380.000, 231.000],
    ["M9", 420.000, 19.000],
    ["M9", 420.000, 25.000],
    ["M9", 420.000, 31.000],
    ["M9", 425.000, 19.000],
    ["M9", 425.000, 25.000],
    ["M9", 425.000, 31.000],
    ["M9", 430.000, 19.000],
    ["M9", 430.000, 25.000],
    ["M9", 430.000, 31.000],
    ["M9", 420.000, 69.000],
    ["M9", 420.000, 75.000],
    ["M9", 420.000, 81.000],
    ["M9", 425.000, 69.000],
    ["M9", 425.000, 75.000],
    ["M9", 425.000, 81.000],
    ["M9", 430.000, 69.000],
    ["M9", 430.000, 75.000],
    ["M9", 430.000, 81.000],
    ["M9", 420.000, 119.000],
    ["M9", 420.000, 125.000],
    ["M9", 420.000, 131.000],
    ["M9", 425.000, 119.000],
    ["M9", 425.000, 125.000],
    ["M9", 425.000, 131.000],
    ["M9", 430.000, 119.000],
    ["M9", 430.000, 125.000],
    ["M9", 430.000, 131.000],
    ["M9", 420.000, 169.000],
    ["M9", 420.000, 175.000],
    ["M9", 420.000, 181.000],
    ["M9", 425.000, 169.000],
    ["M9", 425.000, 175.000],
    ["M9", 425.000, 181.000],
    ["M9", 430.000, 169.000],
    ["M9", 430.000, 175.000],
    ["M9", 430.000, 181.000],
    ["M9", 420.000, 219.000],
    ["M9", 420.000, 225.000],
    ["M9", 420.000, 231.000],
    ["M9", 425.000, 219.000],
    ["M9", 425.000, 225.000],
    ["M9", 425.000, 231.000],
    ["M9", 430.000, 219.000],
    ["M9", 430.000, 225.000],
    ["M9", 430.000, 231.000],
    ["M9", 470.000, 19.000],
    ["M9", 470.000, 25.000],
    ["M9", 470.000, 31.000],
    ["M9", 475.000, 19.000],
    ["M9", 475.000, 25.000],
    ["M9", 475.000, 31.000],
    ["M9", 480.000, 19.000],
    ["M9", 480.000, 25.000],
    ["M9", 480.000, 31.000],
    ["M9", 470.000, 69.000],
    ["M9", 470.000, 75.000],
    ["M9", 470.000, 81.000],
    ["M9", 475.000, 69.000],
    ["M9", 475.000, 75.000],
    ["M9", 475.000, 81.000],
    ["M9", 480.000, 69.000],
    ["M9", 480.000, 75.000],
    ["M9", 480.000, 81.000],
    ["M9", 470.000, 119.000],
    ["M9", 470.000, 125.000],
    ["M9", 470.000, 131.000],
    ["M9", 475.000, 119.000],
    ["M9", 475.000, 125.000],
    ["M9", 475.000, 131.000],
    ["M9", 480.000, 119.000],
    ["M9", 480.000, 125.000],
    ["M9", 480.000, 131.000],
    ["M9", 470.000, 169.000],
    ["M9", 470.000, 175.000],
    ["M9", 470.000, 181.000],
    ["M9", 475.000, 169.000],
    ["M9", 475.000, 175.000],
    ["M9", 475.000, 181.000],
    ["M9", 480.000, 169.000],
    ["M9", 480.000, 175.000],
    ["M9", 480.000, 181.000],
    ["M9", 470.000, 219.000],
    ["M9", 470.000, 225.000],
    ["M9", 470.000, 231.000],
    ["M9", 475.000, 219.000],
    ["M9", 475.000, 225.000],
    ["M9", 475.000, 231.000],
    ["M9", 480.000, 219.000],
    ["M9", 480.000, 225.000],
    ["M9", 480.000, 231.000],
    ["M9", 520.000, 19.000],
    ["M9", 520.000, 25.000],
    ["M9", 520.000, 31.000],
    ["M9", 525.000, 19.000],
    ["M9", 525.000, 25.000],
    ["M9", 525.000, 31.000],
    ["M9", 530.000, 19.000],
    ["M9", 530.000, 25.000],
    ["M9", 530.000, 31.000],
    ["M9", 520.000, 69.000],
    ["M9", 520.000, 75.000],
    ["M9", 520.000, 81.000],
    ["M9", 525.000, 69.000],
    ["M9", 525.000, 75.000],
    ["M9", 525.000, 81.000],
    ["M9", 530.000, 69.000],
    ["M9", 530.000, 75.000],
    ["M9", 530.000, 81.000],
    ["M9", 520.000, 119.000],
    ["M9", 520.000, 125.000],
    ["M9", 520.000, 131.000],
    ["M9", 525.000, 119.000],
    ["M9", 525.000, 125.000],
    ["M9", 525.000, 131.000],
    ["M9", 530.000, 119.000],
    ["M9", 530.000, 125.000],
    ["M9", 530.000, 131.000],
    ["M9", 520.000, 169.000],
    ["M9", 520.000, 175.000],
    ["M9", 520.000, 181.000],
    ["M9", 525.000, 169.000],
    ["M9", 525.000, 175.000],
    ["M9", 525.000, 181.000],
    ["M9", 530.000, 169.000],
    ["M9", 530.000, 175.000],
    ["M9", 530.000, 181.000],
    ["M9", 520.000, 219.000],
    ["M9", 520.000, 225.000],
    ["M9", 520.000, 231.000],
    ["M9", 525.000, 219.000],
    ["M9", 525.000, 225.000],
    ["M9", 525.000, 231.000],
    ["M9", 530.000, 219.000],
    ["M9", 530.000, 225.000],
    ["M9", 530.000, 231.000],
]
sources.VSS = [
    ["M9", 45.000, 44.000],
    ["M9", 45.000, 50.000],
    ["M9", 45.000, 56.000],
    ["M9", 50.000, 44.000],
    ["M9", 50.000, 50.000],
    ["M9", 50.000, 56.000],
    ["M9", 55.000, 44.000],
    ["M9", 55.000, 50.000],
    ["M9", 55.000, 56.000],
    ["M9", 45.000, 94.000],
    ["M9", 45.000, 100.000],
    ["M9", 45.000, 106.000],
    ["M9", 50.000, 94.000],
    ["M9", 50.000, 100.000],
    ["M9", 50.000, 106.000],
    ["M9", 55.000, 94.000],
    ["M9", 55.000, 100.000],
    ["M9", 55.000, 106.000],
    ["M9", 45.000, 144.000],
    ["M9", 45.000, 150.000],
    ["M9", 45.000, 156.000],
    ["M9", 50.000, 144.000],
    ["M9", 50.000, 150.000],
    ["M9", 50.000, 156.000],
    ["M9", 55.000, 144.000],
    ["M9", 55.000, 150.000],
    ["M9", 55.000, 156.000],
    ["M9", 45.000, 194.000],
    ["M9", 45.000, 200.000],
    ["M9", 45.000, 206.000],
    ["M9", 50.000, 194.000],
    ["M9", 50.000, 200.000],
    ["M9", 50.000, 206.000],
    ["M9", 55.000, 194.000],
    ["M9", 55.000, 200.000],
    ["M9", 55.000, 206.000],
    ["M9", 45.000, 244.000],
    ["M9", 45.000, 250.000],
    ["M9", 45.000, 256.000],
    ["M9", 50.000, 244.000],
    ["M9", 50.000, 250.000],
    ["M9", 50.000, 256.000],
    ["M9", 55.000, 244.000],
    ["M9", 55.000, 250.000],
    ["M9", 55.000, 256.000],
    ["M9", 95.000, 44.000],
    ["M9", 95.000, 50.000],
    ["M9", 95.000, 56.000],
    ["M9", 100.000, 44.000],
    ["M9", 100.000, 50.000],
    ["M9", 100.000, 56.000],
    ["M9", 105.000, 44.000],
    ["M9", 105.000, 50.000],
    ["M9", 105.000, 56.000],
    ["M9", 95.000, 94.000],
    ["M9", 95.000, 100.000],
    ["M9", 95.000, 106.000],
    ["M9", 100.000, 94.000],
    ["M9", 100.000, 100.000],
    ["M9", 100.000, 106.000],
    ["M9", 105.000, 94.000],
    ["M9", 105.000, 100.000],
    ["M9", 105.000, 106.000],
    ["M9", 95.000, 144.000],
    ["M9", 95.000, 150.000],
    ["M9", 95.000, 156.000],
    ["M9", 100.000, 144.000],
    ["M9", 100.000, 150.000],
    ["M9", 100.000, 156.000],
    ["M9", 105.000, 144.000],
    ["M9", 105.000, 150.000],
    ["M9", 105.000, 156.000],
    ["M9", 95.000, 194.000],
    ["M9", 95.000, 200.000],
    ["M9", 95.000, 206.000],
    ["M9", 100.000, 194.000],
    ["M9", 100.000, 200.000],
    ["M9", 100.000, 206.000],
    ["M9", 105.000, 194.000],
    ["M9", 105.000, 200.000],
    ["M9", 105.000, 206.000],
    ["M9", 95.000, 244.000],
    ["M9", 95.000, 250.000],
    ["M9", 95.000, 256.000],
    ["M9", 100.000, 244.000],
    ["M9", 100.000, 250.000],
    ["M9", 100.000, 256.000],
    ["M9", 105.000, 244.000],
    ["M9", 105.000, 250.000],
    ["M9", 105.000, 256.000],
    ["M9", 145.000, 44.000],
    ["M9", 145.000, 50.000],
    ["M9", 145.000, 56.000],
    ["M9", 150.000, 44.000],
    ["M9", 150.000, 50.000],
    ["M9", 150.000, 56.000],
    ["M9", 155.000, 44.000],
    ["M9", 155.000, 50.000],
    ["M9", 155.000, 56.000],
    ["M9", 145.000, 94.000],
    ["M9", 145.000, 100.000],
    ["M9", 145.000, 106.000],
    ["M9", 150.000, 94.000],
    ["M9", 150.000, 100.000],
    ["M9", 150.000, 106.000],
    ["M9", 155.000, 94.000],
    ["M9", 155.000, 100.000],
    ["M9", 155.000, 106.000],
    ["M9", 145.000, 144.000],
    ["M9", 145.000, 150.000],
    ["M9", 145.000, 156.000],
    ["M9", 150.000, 144.000],
    ["M9", 150.000, 150.000],
    ["M9", 150.000, 156.000],
    ["M9", 155.000, 144.000],
    ["M9", 155.000, 150.000],
    ["M9", 155.000, 156.000],
    ["M9", 145.000, 194.000],
    ["M9", 145.000, 200.000],
    ["M9", 145.000, 206.000],
    ["M9", 150.000, 194.000],
    ["M9", 150.000, 200.000],
    ["M9", 150.000, 206.000],
    ["M9", 155.000, 194.000],
    ["M9", 155.000, 200.000],
    ["M9", 155.000, 206.000],
    ["M9", 145.000, 244.000],
    ["M9", 145.000, 250.000],
    ["M9", 145.000, 256.000],
    ["M9", 150.000, 244.000],
    ["M9", 150.000, 250.000],
    ["M9", 150.000, 256.000],
    ["M9", 155.000, 244.000],
    ["M9", 155.000, 250.000],
    ["M9", 155.000, 256.000],
    ["M9", 195.000, 44.000],
    ["M9", 195.000, 50.000],
    ["M9", 195.000, 56.000],
    ["M9", 200.000, 44.000],
    ["M9", 200.000, 50.000],
    ["M9", 200.000, 56.000],
    ["M9", 205.000, 44.000],
    ["M9", 205.000, 50.000],
    ["M9", 205.000, 56.000],
    ["M9", 195.000, 94.000],
    ["M9", 195.000, 100.000],
    ["M9", 195.000, 106.000],
    ["M9", 200.000, 94.000],
    ["M9", 200.000, 100.000],
    ["M9", 200.000, 106.000],
    ["M9", 205.000, 94.000],
    ["M9", 205.000, 100.000],
    ["M9", 205.000, 106.000],
    ["M9", 195.000, 144.000],
    ["M9", 195.000, 150.000],
    ["M9", 195.000, 156.000],
    ["M9", 200.000, 144.000],
    ["M9", 200.000, 150.000],
    ["M9", 200.000, 156.000],
    ["M9", 205.000, 144.000],
    ["M9", 205.000, 150.000],
    ["M9", 205.000, 156.000],
    ["M9", 195.000, 194.000],
    ["M9", 195.000, 200.000],
    ["M9", 195.000, 206.000],
    ["M9", 200.000, 194.000],
    ["M9", 200.000, 200.000],
    ["M9", 200.000, 206.000],
    ["M9", 205.000, 194.000],
    ["M9", 205.000, 200.000],
    ["M9", 205.000, 206.000],
    ["M9", 195.000, 244.000],
    ["M9", 195.000, 250.000],
    ["M9", 195.000, 256.000],
    ["M9", 200.000, 244.000],
    ["M9", 200.000, 250.000],
    ["M9", 200.000, 256.000],
    ["M9", 205.000, 244.000],
    ["M9", 205.000, 250.000],
    ["M9", 205.000, 256.000],
    ["M9", 245.000, 44.000],
    ["M9", 245.000, 50.000],
    ["M9", 245.000, 56.000],
    ["M9", 250.000, 44.000],
    ["M9", 250.000, 50.000],
    ["M9", 250.000, 56.000],
    ["M9", 255.000, 44.000],
    ["M9", 255.000, 50.000],
    ["M9", 255.000, 56.000],
    ["M9", 245.000, 94.000],
    ["M9", 245.000, 100.000],
    ["M9", 245.000, 106.000],
    ["M9", 250.000, 94.000],
    ["M9", 250.000, 100.000],
    ["M9", 250.000, 106.000],
    ["M9", 255.000, 94.000],
    ["M9", 255.000, 100.000],
    ["M9", 255.000, 106.000],
    ["M9", 245.000, 144.000],
    ["M9", 245.000, 150.000],
    ["M9", 245.000, 156.000],
    ["M9", 250.000, 144.000],
    ["M9", 250.000, 150.000],
    ["M9", 250.000, 156.000],
    ["M9", 255.000, 144.000],
    ["M9", 255.000, 150.000],
    ["M9", 255.000, 156.000],
    ["M9", 245.000, 194.000],
    ["M9", 245.000, 200.000],
    ["M9", 245.000, 206.000],
    ["M9", 250.000, 194.000],
    ["M9", 250.000, 200.000],
    ["M9", 250.000, 206.000],
    ["M9", 255.000, 194.000],
    ["M9", 255.000, 200.000],
    ["M9", 255.000, 206.000],
    ["M9", 245.000, 244.000],
    ["M9", 245.000, 250.000],
    ["M9", 245.000, 256.000],
    ["M9", 250.000, 244.000],
    ["M9", 250.000, 250.000],
    ["M9", 250.000, 256.000],
    ["M9", 255.000, 244.000],
    ["M9", 255.000, 250.000],
    ["M9", 255.000, 256.000],
    ["M9", 295.000, 44.000],
    ["M9", 295.000, 50.000],
    ["M9", 295.000, 56.000],
    ["M9", 300.000, 44.000],
    ["M9", 300.000, 50.000],
    ["M9", 300.000, 56.000],
    ["M9", 305.000, 44.000],
    ["M9", 305.000, 50.000],
    ["M9", 305.000, 56.000],
    ["M9", 295.000, 94.000],
    ["M9", 295.000, 100.000],
    ["M9", 295.000, 106.000],
    ["M9", 300.000, 94.000],
    ["M9", 300.000, 100.000],
    ["M9", 300.000, 106.000],
    ["M9", 305.000, 94.000],
    ["M9", 305.000, 100.000],
    ["M9", 305.000, 106.000],
    ["M9", 295.000, 144.000],
    ["M9", 295.000, 150.000],
    ["M9", 295.000, 156.000],
    ["M9", 300.000, 144.000],
    ["M9", 300.000, 150.000],
    ["M9", 300.000, 156.000],
    ["M9", 305.000, 144.000],
    ["M9", 305.000, 150.000],
    ["M9", 305.000, 156.000],
    ["M9", 295.000, 194.000],
    ["M9", 295.000, 200.000],
    ["M9", 295.000, 206.000],
    ["M9", 300.000, 194.000],
    ["M9", 300.000, 200.000],
    ["M9", 300.000, 206.000],
    ["M9", 305.000, 194.000],
    ["M9", 305.000, 200.000],
    ["M9", 305.000, 206.000],
    ["M9", 295.000, 244.000],
    ["M9", 295.000, 250.000],
    ["M9", 295.000, 256.000],
    ["M9", 300.000, 244.000],
    ["M9", 300.000, 250.000],
    ["M9", 300.000, 256.000],
    ["M9", 305.000, 244.000],
    ["M9", 305.000, 250.000],
    ["M9", 305.000, 256.000],
    ["M9", 345.000, 44.000],
    ["M9", 345.000, 50.000],
    ["M9", 345.000, 56.000],
    ["M9", 350.000, 44.000],
    ["M9", 350.000, 50.000],
    ["M9", 350.000, 56.000],
    ["M9", 355.000, 44.000],
    ["M9", 355.000, 50.000],
    ["M9", 355.000, 56.000],
    ["M9", 345.000, 94.000],
    ["M9", 345.000, 100.000],
    ["M9", 345.000, 106.000],
    ["M9", 350.000, 94.000],
    ["M9", 350.000, 100.000],
    ["M9", 350.000, 106.000],
    ["M9", 355.000, 94.000],
    ["M9", 355.000, 100.000],
    ["M9", 355.000, 106.000],
    ["M9", 345.000, 144.000],
    ["M9", 345.000, 150.000],
    ["M9", 345.000, 156.000],
    ["M9", 350.000, 144.000],
    ["M9", 350.000, 150.000],
    ["M9", 350.000, 156.000],
    ["M9", 355.000, 144.000],
    ["M9", 355.000, 150.000],
    ["M9", 355.000, 156.000],
    ["M9", 345.000, 194.000],
    ["M9", 345.000, 200.000],
    ["M9", 345.000, 206.000],
    ["M9", 350.000, 194.000],
    ["M9", 350.000, 200.000],
    ["M9", 350.000, 206.000],
    ["M9", 355.000, 194.000],
    ["M9", 355.000, 200.000],
    ["M9", 355.000, 206.000],
    ["M9", 345.000, 244.000],
    ["M9", 345.000, 250.000],
    ["M9", 345.000, 256.000],
    ["M9", 350.000, 244.000],
    ["M9", 350.000, 250.000],
    ["M9", 350.000, 256.000],
    ["M9", 355.000, 244.000],
    ["M9", 355.000, 250.000],
    ["M9", 355.000, 256.000],
    ["M9", 395.000, 44.000],
    ["M9", 395.000, 50.000],
    ["M9", 395.000, 56.000],
    ["M9", 400.000, 44.000],
    ["M9", 400.000, 50.000],
    ["M9", 400.000, 56.000],
    ["M9", 405.000, 44.000],
    ["M9", 405.000, 50.000],
    ["M9", 405.000, 56.000],
    ["M9", 395.000, 94.000],
    ["M9", 395.000, 100.000],
    ["M9", 395.000, 106.000],
    ["M9", 400.000, 94.000],
    ["M9", 400.000, 100.000],
    ["M9", 400.000, 106.000],
    ["M9", 405.000, 94.000],
    ["M9", 405.000, 100.000],
    ["M9", 405.000, 106.000],
    ["M9", 395.000, 144.000],
    ["M9", 395.000, 150.000],
    ["M9", 395.000, 156.000],
    ["M9", 400.000, 144.000],
    ["M9", 400.000, 150.000],
    ["M9", 400.000, 156.000],
    ["M9", 405.000, 144.000],
    ["M9", 405.000, 150.000],
    ["M9", 405.000, 156.000],
    ["M9", 395.000, 194.000],
    ["M9", 395.000, 200.000],
    ["M9", 395.000, 206.000],
    ["M9", 400.000, 194.000],
    ["M9", 400.000, 200.000],
    ["M9", 400.000, 206.000],
    ["M9", 405.000, 194.000],
    ["M9", 405.000, 200.000],
    ["M9", 405.000, 206.000],
    ["M9", 395.000, 244.000],
    ["M9", 395.000, 250.000],
    ["M9", 395.000, 256.000],
    ["M9", 400.000, 244.000],
    ["M9", 400.000, 250.000],
    ["M9", 400.000, 256.000],
    ["M9", 405.000, 244.000],
    ["M9", 405.000, 250.000],
    ["M9", 405.000, 256.000],
    ["M9", 445.000, 44.000],
    ["M9", 445.000, 50.000],
    ["M9", 445.000, 56.000],
    ["M9", 450.000, 44.000],
    ["M9", 450.000, 50.000],
    ["M9", 450.000, 56.000],
    ["M9", 455.000, 44.000],
    ["M9", 455.000, 50.000],
    ["M9", 455.000, 56.000],
    ["M9", 445.000, 94.000],
    ["M9", 445.000, 100.000],
    ["M9", 445.000, 106.000],
    ["M9", 450.000, 94.000],
    ["M9", 450.000, 100.000],
    ["M9", 450.000, 106.000],
    ["M9", 455.000, 94.000],
    ["M9", 455.000, 100.000],
    ["M9", 455.000, 106.000],
    ["M9", 445.000, 144.000],
    ["M9", 445.000, 150.000],
    ["M9", 445.000, 156.000],
    ["M9", 450.000, 144.000],
    ["M9", 450.000, 150.000],
    ["M9", 450.000, 156.000],
    ["M9", 455.000, 144.000],
    ["M9", 455.000, 150.000],
    ["M9", 455.000, 156.000],
    ["M9", 445.000, 194.000],
    ["M9", 445.000, 200.000],
    ["M9", 445.000, 206.000],
    ["M9", 450.000, 194.000],
    ["M9", 450.000, 200.000],
    ["M9", 450.000, 206.000],
    ["M9", 455.000, 194.000],
    ["M9", 455.000, 200.000],
    ["M9", 455.000, 206.000],
    ["M9", 445.000, 244.000],
    ["M9", 445.000, 250.000],
    ["M9", 445.000, 256.000],
    ["M9", 450.000, 244.000],
    ["M9", 450.000, 250.000],
    ["M9", 450.000, 256.000],
    ["M9", 455.000, 244.000],
    ["M9", 455.000, 250.000],
    ["M9", 455.000, 256.000],
    ["M9", 495.000, 44.000],
    ["M9", 495.000, 50.000],
    ["M9", 495.000, 56.000],
    ["M9", 500.000, 44.000],
    ["M9", 500.000, 50.000],
    ["M9", 500.000, 56.000],
    ["M9", 505.000, 44.000],
    ["M9", 505.000, 50.000],
    ["M9", 505.000, 56.000],
    ["M9", 495.000, 94.000],
    ["M9", 495.000, 100.000],
    ["M9", 495.000, 106.000],
    ["M9", 500.000, 94.000],
    ["M9", 500.000, 100.000],
    ["M9", 500.000, 106.000],
    ["M9", 505.000, 94.000],
    ["M9", 505.000, 100.000],
    ["M9", 505.000, 106.000],
    ["M9", 495.000, 144.000],
    ["M9", 495.000, 150.000],
    ["M9", 495.000, 156.000],
    ["M9", 500.000, 144.000],
    ["M9", 500.000, 150.000],
    ["M9", 500.000, 156.000],
    ["M9", 505.000, 144.000],
    ["M9", 505.000, 150.000],
    ["M9", 505.000, 156.000],
    ["M9", 495.000, 194.000],
    ["M9", 495.000, 200.000],
    ["M9", 495.000, 206.000],
    ["M9", 500.000, 194.000],
    ["M9", 500.000, 200.000],
    ["M9", 500.000, 206.000],
    ["M9", 505.000, 194.000],
    ["M9", 505.000, 200.000],
    ["M9", 505.000, 206.000],
    ["M9", 495.000, 244.000],
    ["M9", 495.000, 250.000],
    ["M9", 495.000, 256.000],
    ["M9", 500.000, 244.000],
    ["M9", 500.000, 250.000],
    ["M9", 500.000, 256.000],
    ["M9", 505.000, 244.000],
    ["M9", 505.000, 250.000],
    ["M9", 505.000, 256.000],
]
