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

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_0.scan_in"]
modes = ["func"]
reason = "the first tile's scan inputs come straight from the ports, as in the RTL, and with scan_en held at 0 in functional mode they feed only scan multiplexers that select the functional data"

# ADDITIONAL BENCH
# Register-port resets at each cycle of a commit transfer, each held past the
# rebuild limit, with STATUS read at the first request after the release.
[[extra_bench]]
top = "mlse_commit_reset_tb"
files = ["tests/mlse_commit_reset_tb.sv"]

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/early_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_bit1.patch"
fails = "bench"

# The fault below passes every run of the main bench; the additional bench
# catches it.
[[fault]]
patch = "tests/faults/commit_req_no_reset.patch"
command = "make check-commit-reset"
says = "at the first read after a register-port reset"

# The table below is written by make mlse_top-power-sources from the feed
# points that the top's grid script puts under each bump pad, and make
# mlse_top-power-check fails when the two differ. It is not edited by hand.
# POWER SOURCES
[power]
sources.VDD = [
    ["M9", 9.492, 18.255],
    ["M9", 9.492, 24.255],
    ["M9", 9.492, 30.255],
    ["M9", 13.492, 18.255],
    ["M9", 13.492, 24.255],
    ["M9", 13.492, 30.255],
    ["M9", 17.492, 18.255],
    ["M9", 17.492, 24.255],
    ["M9", 17.492, 30.255],
    ["M9", 21.492, 18.255],
    ["M9", 21.492, 24.255],
    ["M9", 21.492, 30.255],
    ["M9", 9.492, 68.255],
    ["M9", 9.492, 74.255],
    ["M9", 9.492, 80.255],
    ["M9", 13.492, 68.255],
    ["M9", 13.492, 74.255],
    ["M9", 13.492, 80.255],
    ["M9", 17.492, 68.255],
    ["M9", 17.492, 74.255],
    ["M9", 17.492, 80.255],
    ["M9", 21.492, 68.255],
    ["M9", 21.492, 74.255],
    ["M9", 21.492, 80.255],
    ["M9", 9.492, 118.255],
    ["M9", 9.492, 124.255],
    ["M9", 9.492, 130.255],
    ["M9", 13.492, 118.255],
    ["M9", 13.492, 124.255],
    ["M9", 13.492, 130.255],
    ["M9", 17.492, 118.255],
    ["M9", 17.492, 124.255],
    ["M9", 17.492, 130.255],
    ["M9", 21.492, 118.255],
    ["M9", 21.492, 124.255],
    ["M9", 21.492, 130.255],
    ["M9", 9.492, 168.255],
    ["M9", 9.492, 174.255],
    ["M9", 9.492, 180.255],
    ["M9", 13.492, 168.255],
    ["M9", 13.492, 174.255],
    ["M9", 13.492, 180.255],
    ["M9", 17.492, 168.255],
    ["M9", 17.492, 174.255],
    ["M9", 17.492, 180.255],
    ["M9", 21.492, 168.255],
    ["M9", 21.492, 174.255],
    ["M9", 21.492, 180.255],
    ["M9", 9.492, 218.255],
    ["M9", 9.492, 224.255],
    ["M9", 9.492, 230.255],
    ["M9", 13.492, 218.255],
    ["M9", 13.492, 224.255],
    ["M9", 13.492, 230.255],
    ["M9", 17.492, 218.255],
    ["M9", 17.492, 224.255],
    ["M9", 17.492, 230.255],
    ["M9", 21.492, 218.255],
    ["M9", 21.492, 224.255],
    ["M9", 21.492, 230.255],
    ["M9", 59.492, 18.255],
    ["M9", 59.492, 24.255],
    ["M9", 59.492, 30.255],
    ["M9", 63.492, 18.255],
    ["M9", 63.492, 24.255],
    ["M9", 63.492, 30.255],
    ["M9", 67.492, 18.255],
    ["M9", 67.492, 24.255],
    ["M9", 67.492, 30.255],
    ["M9", 71.492, 18.255],
    ["M9", 71.492, 24.255],
    ["M9", 71.492, 30.255],
    ["M9", 59.492, 68.255],
    ["M9", 59.492, 74.255],
    ["M9", 59.492, 80.255],
    ["M9", 63.492, 68.255],
    ["M9", 63.492, 74.255],
    ["M9", 63.492, 80.255],
    ["M9", 67.492, 68.255],
    ["M9", 67.492, 74.255],
    ["M9", 67.492, 80.255],
    ["M9", 71.492, 68.255],
    ["M9", 71.492, 74.255],
    ["M9", 71.492, 80.255],
    ["M9", 59.492, 118.255],
    ["M9", 59.492, 124.255],
    ["M9", 59.492, 130.255],
    ["M9", 63.492, 118.255],
    ["M9", 63.492, 124.255],
    ["M9", 63.492, 130.255],
    ["M9", 67.492, 118.255],
    ["M9", 67.492, 124.255],
    ["M9", 67.492, 130.255],
    ["M9", 71.492, 118.255],
    ["M9", 71.492, 124.255],
    ["M9", 71.492, 130.255],
    ["M9", 59.492, 168.255],
    ["M9", 59.492, 174.255],
    ["M9", 59.492, 180.255],
    ["M9", 63.492, 168.255],
    ["M9", 63.492, 174.255],
    ["M9", 63.492, 180.255],
    ["M9", 67.492, 168.255],
    ["M9", 67.492, 174.255],
    ["M9", 67.492, 180.255],
    ["M9", 71.492, 168.255],
    ["M9", 71.492, 174.255],
    ["M9", 71.492, 180.255],
    ["M9", 59.492, 218.255],
    ["M9", 59.492, 224.255],
    ["M9", 59.492, 230.255],
    ["M9", 63.492, 218.255],
    ["M9", 63.492, 224.255],
    ["M9", 63.492, 230.255],
    ["M9", 67.492, 218.255],
    ["M9", 67.492, 224.255],
    ["M9", 67.492, 230.255],
    ["M9", 71.492, 218.255],
    ["M9", 71.492, 224.255],
    ["M9", 71.492, 230.255],
    ["M9", 109.492, 18.255],
    ["M9", 109.492, 24.255],
    ["M9", 109.492, 30.255],
    ["M9", 113.492, 18.255],
    ["M9", 113.492, 24.255],
    ["M9", 113.492, 30.255],
    ["M9", 117.492, 18.255],
    ["M9", 117.492, 24.255],
    ["M9", 117.492, 30.255],
    ["M9", 121.492, 18.255],
    ["M9", 121.492, 24.255],
    ["M9", 121.492, 30.255],
    ["M9", 109.492, 68.255],
    ["M9", 109.492, 74.255],
    ["M9", 109.492, 80.255],
    ["M9", 113.492, 68.255],
    ["M9", 113.492, 74.255],
    ["M9", 113.492, 80.255],
    ["M9", 117.492, 68.255],
    ["M9", 117.492, 74.255],
    ["M9", 117.492, 80.255],
    ["M9", 121.492, 68.255],
    ["M9", 121.492, 74.255],
    ["M9", 121.492, 80.255],
    ["M9", 109.492, 118.255],
    ["M9", 109.492, 124.255],
    ["M9", 109.492, 130.255],
    ["M9", 113.492, 118.255],
    ["M9", 113.492, 124.255],
    ["M9", 113.492, 130.255],
    ["M9", 117.492, 118.255],
    ["M9", 117.492, 124.255],
    ["M9", 117.492, 130.255],
    ["M9", 121.492, 118.255],
    ["M9", 121.492, 124.255],
    ["M9", 121.492, 130.255],
    ["M9", 109.492, 168.255],
    ["M9", 109.492, 174.255],
    ["M9", 109.492, 180.255],
    ["M9", 113.492, 168.255],
    ["M9", 113.492, 174.255],
    ["M9", 113.492, 180.255],
    ["M9", 117.492, 168.255],
    ["M9", 117.492, 174.255],
    ["M9", 117.492, 180.255],
    ["M9", 121.492, 168.255],
    ["M9", 121.492, 174.255],
    ["M9", 121.492, 180.255],
    ["M9", 109.492, 218.255],
    ["M9", 109.492, 224.255],
    ["M9", 109.492, 230.255],
    ["M9", 113.492, 218.255],
    ["M9", 113.492, 224.255],
    ["M9", 113.492, 230.255],
    ["M9", 117.492, 218.255],
    ["M9", 117.492, 224.255],
    ["M9", 117.492, 230.255],
    ["M9", 121.492, 218.255],
    ["M9", 121.492, 224.255],
    ["M9", 121.492, 230.255],
    ["M9", 159.492, 18.255],
    ["M9", 159.492, 24.255],
    ["M9", 159.492, 30.255],
    ["M9", 163.492, 18.255],
    ["M9", 163.492, 24.255],
    ["M9", 163.492, 30.255],
    ["M9", 167.492, 18.255],
    ["M9", 167.492, 24.255],
    ["M9", 167.492, 30.255],
    ["M9", 171.492, 18.255],
    ["M9", 171.492, 24.255],
    ["M9", 171.492, 30.255],
    ["M9", 159.492, 68.255],
    ["M9", 159.492, 74.255],
    ["M9", 159.492, 80.255],
    ["M9", 163.492, 68.255],
    ["M9", 163.492, 74.255],
    ["M9", 163.492, 80.255],
    ["M9", 167.492, 68.255],
    ["M9", 167.492, 74.255],
    ["M9", 167.492, 80.255],
    ["M9", 171.492, 68.255],
    ["M9", 171.492, 74.255],
    ["M9", 171.492, 80.255],
    ["M9", 159.492, 118.255],
    ["M9", 159.492, 124.255],
    ["M9", 159.492, 130.255],
    ["M9", 163.492, 118.255],
    ["M9", 163.492, 124.255],
    ["M9", 163.492, 130.255],
    ["M9", 167.492, 118.255],
    ["M9", 167.492, 124.255],
    ["M9", 167.492, 130.255],
    ["M9", 171.492, 118.255],
    ["M9", 171.492, 124.255],
    ["M9", 171.492, 130.255],
    ["M9", 159.492, 168.255],
    ["M9", 159.492, 174.255],
    ["M9", 159.492, 180.255],
    ["M9", 163.492, 168.255],
    ["M9", 163.492, 174.255],
    ["M9", 163.492, 180.255],
    ["M9", 167.492, 168.255],
    ["M9", 167.492, 174.255],
    ["M9", 167.492, 180.255],
    ["M9", 171.492, 168.255],
    ["M9", 171.492, 174.255],
    ["M9", 171.492, 180.255],
    ["M9", 159.492, 218.255],
    ["M9", 159.492, 224.255],
    ["M9", 159.492, 230.255],
    ["M9", 163.492, 218.255],
    ["M9", 163.492, 224.255],
    ["M9", 163.492, 230.255],
    ["M9", 167.492, 218.255],
    ["M9", 167.492, 224.255],
    ["M9", 167.492, 230.255],
    ["M9", 171.492, 218.255],
    ["M9", 171.492, 224.255],
    ["M9", 171.492, 230.255],
    ["M9", 209.492, 18.255],
    ["M9", 209.492, 24.255],
    ["M9", 209.492, 30.255],
    ["M9", 213.492, 18.255],
    ["M9", 213.492, 24.255],
    ["M9", 213.492, 30.255],
    ["M9", 217.492, 18.255],
    ["M9", 217.492, 24.255],
    ["M9", 217.492, 30.255],
    ["M9", 221.492, 18.255],
    ["M9", 221.492, 24.255],
    ["M9", 221.492, 30.255],
    ["M9", 209.492, 68.255],
    ["M9", 209.492, 74.255],
    ["M9", 209.492, 80.255],
    ["M9", 213.492, 68.255],
    ["M9", 213.492, 74.255],
    ["M9", 213.492, 80.255],
    ["M9", 217.492, 68.255],
    ["M9", 217.492, 74.255],
    ["M9", 217.492, 80.255],
    ["M9", 221.492, 68.255],
    ["M9", 221.492, 74.255],
    ["M9", 221.492, 80.255],
    ["M9", 209.492, 118.255],
    ["M9", 209.492, 124.255],
    ["M9", 209.492, 130.255],
    ["M9", 213.492, 118.255],
    ["M9", 213.492, 124.255],
    ["M9", 213.492, 130.255],
    ["M9", 217.492, 118.255],
    ["M9", 217.492, 124.255],
    ["M9", 217.492, 130.255],
    ["M9", 221.492, 118.255],
    ["M9", 221.492, 124.255],
    ["M9", 221.492, 130.255],
    ["M9", 209.492, 168.255],
    ["M9", 209.492, 174.255],
    ["M9", 209.492, 180.255],
    ["M9", 213.492, 168.255],
    ["M9", 213.492, 174.255],
    ["M9", 213.492, 180.255],
    ["M9", 217.492, 168.255],
    ["M9", 217.492, 174.255],
    ["M9", 217.492, 180.255],
    ["M9", 221.492, 168.255],
    ["M9", 221.492, 174.255],
    ["M9", 221.492, 180.255],
    ["M9", 209.492, 218.255],
    ["M9", 209.492, 224.255],
    ["M9", 209.492, 230.255],
    ["M9", 213.492, 218.255],
    ["M9", 213.492, 224.255],
    ["M9", 213.492, 230.255],
    ["M9", 217.492, 218.255],
    ["M9", 217.492, 224.255],
    ["M9", 217.492, 230.255],
    ["M9", 221.492, 218.255],
    ["M9", 221.492, 224.255],
    ["M9", 221.492, 230.255],
    ["M9", 259.492, 18.255],
    ["M9", 259.492, 24.255],
    ["M9", 259.492, 30.255],
    ["M9", 263.492, 18.255],
    ["M9", 263.492, 24.255],
    ["M9", 263.492, 30.255],
    ["M9", 267.492, 18.255],
    ["M9", 267.492, 24.255],
    ["M9", 267.492, 30.255],
    ["M9", 271.492, 18.255],
    ["M9", 271.492, 24.255],
    ["M9", 271.492, 30.255],
    ["M9", 259.492, 68.255],
    ["M9", 259.492, 74.255],
    ["M9", 259.492, 80.255],
    ["M9", 263.492, 68.255],
    ["M9", 263.492, 74.255],
    ["M9", 263.492, 80.255],
    ["M9", 267.492, 68.255],
    ["M9", 267.492, 74.255],
    ["M9", 267.492, 80.255],
    ["M9", 271.492, 68.255],
    ["M9", 271.492, 74.255],
    ["M9", 271.492, 80.255],
    ["M9", 259.492, 118.255],
    ["M9", 259.492, 124.255],
    ["M9", 259.492, 130.255],
    ["M9", 263.492, 118.255],
    ["M9", 263.492, 124.255],
    ["M9", 263.492, 130.255],
    ["M9", 267.492, 118.255],
    ["M9", 267.492, 124.255],
    ["M9", 267.492, 130.255],
    ["M9", 271.492, 118.255],
    ["M9", 271.492, 124.255],
    ["M9", 271.492, 130.255],
    ["M9", 259.492, 168.255],
    ["M9", 259.492, 174.255],
    ["M9", 259.492, 180.255],
    ["M9", 263.492, 168.255],
    ["M9", 263.492, 174.255],
    ["M9", 263.492, 180.255],
    ["M9", 267.492, 168.255],
    ["M9", 267.492, 174.255],
    ["M9", 267.492, 180.255],
    ["M9", 271.492, 168.255],
    ["M9", 271.492, 174.255],
    ["M9", 271.492, 180.255],
    ["M9", 259.492, 218.255],
    ["M9", 259.492, 224.255],
    ["M9", 259.492, 230.255],
    ["M9", 263.492, 218.255],
    ["M9", 263.492, 224.255],
    ["M9", 263.492, 230.255],
    ["M9", 267.492, 218.255],
    ["M9", 267.492, 224.255],
    ["M9", 267.492, 230.255],
    ["M9", 271.492, 218.255],
    ["M9", 271.492, 224.255],
    ["M9", 271.492, 230.255],
    ["M9", 309.492, 18.255],
    ["M9", 309.492, 24.255],
    ["M9", 309.492, 30.255],
    ["M9", 313.492, 18.255],
    ["M9", 313.492, 24.255],
    ["M9", 313.492, 30.255],
    ["M9", 317.492, 18.255],
    ["M9", 317.492, 24.255],
    ["M9", 317.492, 30.255],
    ["M9", 321.492, 18.255],
    ["M9", 321.492, 24.255],
    ["M9", 321.492, 30.255],
    ["M9", 309.492, 68.255],
    ["M9", 309.492, 74.255],
    ["M9", 309.492, 80.255],
    ["M9", 313.492, 68.255],
    ["M9", 313.492, 74.255],
    ["M9", 313.492, 80.255],
    ["M9", 317.492, 68.255],
    ["M9", 317.492, 74.255],
    ["M9", 317.492, 80.255],
    ["M9", 321.492, 68.255],
    ["M9", 321.492, 74.255],
    ["M9", 321.492, 80.255],
    ["M9", 309.492, 118.255],
    ["M9", 309.492, 124.255],
    ["M9", 309.492, 130.255],
    ["M9", 313.492, 118.255],
    ["M9", 313.492, 124.255],
    ["M9", 313.492, 130.255],
    ["M9", 317.492, 118.255],
    ["M9", 317.492, 124.255],
    ["M9", 317.492, 130.255],
    ["M9", 321.492, 118.255],
    ["M9", 321.492, 124.255],
    ["M9", 321.492, 130.255],
    ["M9", 309.492, 168.255],
    ["M9", 309.492, 174.255],
    ["M9", 309.492, 180.255],
    ["M9", 313.492, 168.255],
    ["M9", 313.492, 174.255],
    ["M9", 313.492, 180.255],
    ["M9", 317.492, 168.255],
    ["M9", 317.492, 174.255],
    ["M9", 317.492, 180.255],
    ["M9", 321.492, 168.255],
    ["M9", 321.492, 174.255],
    ["M9", 321.492, 180.255],
    ["M9", 309.492, 218.255],
    ["M9", 309.492, 224.255],
    ["M9", 309.492, 230.255],
    ["M9", 313.492, 218.255],
    ["M9", 313.492, 224.255],
    ["M9", 313.492, 230.255],
    ["M9", 317.492, 218.255],
    ["M9", 317.492, 224.255],
    ["M9", 317.492, 230.255],
    ["M9", 321.492, 218.255],
    ["M9", 321.492, 224.255],
    ["M9", 321.492, 230.255],
    ["M9", 359.492, 18.255],
    ["M9", 359.492, 24.255],
    ["M9", 359.492, 30.255],
    ["M9", 363.492, 18.255],
    ["M9", 363.492, 24.255],
    ["M9", 363.492, 30.255],
    ["M9", 367.492, 18.255],
    ["M9", 367.492, 24.255],
    ["M9", 367.492, 30.255],
    ["M9", 371.492, 18.255],
    ["M9", 371.492, 24.255],
    ["M9", 371.492, 30.255],
    ["M9", 359.492, 68.255],
    ["M9", 359.492, 74.255],
    ["M9", 359.492, 80.255],
    ["M9", 363.492, 68.255],
    ["M9", 363.492, 74.255],
    ["M9", 363.492, 80.255],
    ["M9", 367.492, 68.255],
    ["M9", 367.492, 74.255],
    ["M9", 367.492, 80.255],
    ["M9", 371.492, 68.255],
    ["M9", 371.492, 74.255],
    ["M9", 371.492, 80.255],
    ["M9", 359.492, 118.255],
    ["M9", 359.492, 124.255],
    ["M9", 359.492, 130.255],
    ["M9", 363.492, 118.255],
    ["M9", 363.492, 124.255],
    ["M9", 363.492, 130.255],
    ["M9", 367.492, 118.255],
    ["M9", 367.492, 124.255],
    ["M9", 367.492, 130.255],
    ["M9", 371.492, 118.255],
    ["M9", 371.492, 124.255],
    ["M9", 371.492, 130.255],
    ["M9", 359.492, 168.255],
    ["M9", 359.492, 174.255],
    ["M9", 359.492, 180.255],
    ["M9", 363.492, 168.255],
    ["M9", 363.492, 174.255],
    ["M9", 363.492, 180.255],
    ["M9", 367.492, 168.255],
    ["M9", 367.492, 174.255],
    ["M9", 367.492, 180.255],
    ["M9", 371.492, 168.255],
    ["M9", 371.492, 174.255],
    ["M9", 371.492, 180.255],
    ["M9", 359.492, 218.255],
    ["M9", 359.492, 224.255],
    ["M9", 359.492, 230.255],
    ["M9", 363.492, 218.255],
    ["M9", 363.492, 224.255],
    ["M9", 363.492, 230.255],
    ["M9", 367.492, 218.255],
    ["M9", 367.492, 224.255],
    ["M9", 367.492, 230.255],
    ["M9", 371.492, 218.255],
    ["M9", 371.492, 224.255],
    ["M9", 371.492, 230.255],
    ["M9", 409.492, 18.255],
    ["M9", 409.492, 24.255],
    ["M9", 409.492, 30.255],
    ["M9", 413.492, 18.255],
    ["M9", 413.492, 24.255],
    ["M9", 413.492, 30.255],
    ["M9", 417.492, 18.255],
    ["M9", 417.492, 24.255],
    ["M9", 417.492, 30.255],
    ["M9", 421.492, 18.255],
    ["M9", 421.492, 24.255],
    ["M9", 421.492, 30.255],
    ["M9", 409.492, 68.255],
    ["M9", 409.492, 74.255],
    ["M9", 409.492, 80.255],
    ["M9", 413.492, 68.255],
    ["M9", 413.492, 74.255],
    ["M9", 413.492, 80.255],
    ["M9", 417.492, 68.255],
    ["M9", 417.492, 74.255],
    ["M9", 417.492, 80.255],
    ["M9", 421.492, 68.255],
    ["M9", 421.492, 74.255],
    ["M9", 421.492, 80.255],
    ["M9", 409.492, 118.255],
    ["M9", 409.492, 124.255],
    ["M9", 409.492, 130.255],
    ["M9", 413.492, 118.255],
    ["M9", 413.492, 124.255],
    ["M9", 413.492, 130.255],
    ["M9", 417.492, 118.255],
    ["M9", 417.492, 124.255],
    ["M9", 417.492, 130.255],
    ["M9", 421.492, 118.255],
    ["M9", 421.492, 124.255],
    ["M9", 421.492, 130.255],
    ["M9", 409.492, 168.255],
    ["M9", 409.492, 174.255],
    ["M9", 409.492, 180.255],
    ["M9", 413.492, 168.255],
    ["M9", 413.492, 174.255],
    ["M9", 413.492, 180.255],
    ["M9", 417.492, 168.255],
    ["M9", 417.492, 174.255],
    ["M9", 417.492, 180.255],
    ["M9", 421.492, 168.255],
    ["M9", 421.492, 174.255],
    ["M9", 421.492, 180.255],
    ["M9", 409.492, 218.255],
    ["M9", 409.492, 224.255],
    ["M9", 409.492, 230.255],
    ["M9", 413.492, 218.255],
    ["M9", 413.492, 224.255],
    ["M9", 413.492, 230.255],
    ["M9", 417.492, 218.255],
    ["M9", 417.492, 224.255],
    ["M9", 417.492, 230.255],
    ["M9", 421.492, 218.255],
    ["M9", 421.492, 224.255],
    ["M9", 421.492, 230.255],
    ["M9", 459.492, 18.255],
    ["M9", 459.492, 24.255],
    ["M9", 459.492, 30.255],
    ["M9", 463.492, 18.255],
    ["M9", 463.492, 24.255],
    ["M9", 463.492, 30.255],
    ["M9", 467.492, 18.255],
    ["M9", 467.492, 24.255],
    ["M9", 467.492, 30.255],
    ["M9", 471.492, 18.255],
    ["M9", 471.492, 24.255],
    ["M9", 471.492, 30.255],
    ["M9", 459.492, 68.255],
    ["M9", 459.492, 74.255],
    ["M9", 459.492, 80.255],
    ["M9", 463.492, 68.255],
    ["M9", 463.492, 74.255],
    ["M9", 463.492, 80.255],
    ["M9", 467.492, 68.255],
    ["M9", 467.492, 74.255],
    ["M9", 467.492, 80.255],
    ["M9", 471.492, 68.255],
    ["M9", 471.492, 74.255],
    ["M9", 471.492, 80.255],
    ["M9", 459.492, 118.255],
    ["M9", 459.492, 124.255],
    ["M9", 459.492, 130.255],
    ["M9", 463.492, 118.255],
    ["M9", 463.492, 124.255],
    ["M9", 463.492, 130.255],
    ["M9", 467.492, 118.255],
    ["M9", 467.492, 124.255],
    ["M9", 467.492, 130.255],
    ["M9", 471.492, 118.255],
    ["M9", 471.492, 124.255],
    ["M9", 471.492, 130.255],
    ["M9", 459.492, 168.255],
    ["M9", 459.492, 174.255],
    ["M9", 459.492, 180.255],
    ["M9", 463.492, 168.255],
    ["M9", 463.492, 174.255],
    ["M9", 463.492, 180.255],
    ["M9", 467.492, 168.255],
    ["M9", 467.492, 174.255],
    ["M9", 467.492, 180.255],
    ["M9", 471.492, 168.255],
    ["M9", 471.492, 174.255],
    ["M9", 471.492, 180.255],
    ["M9", 459.492, 218.255],
    ["M9", 459.492, 224.255],
    ["M9", 459.492, 230.255],
    ["M9", 463.492, 218.255],
    ["M9", 463.492, 224.255],
    ["M9", 463.492, 230.255],
    ["M9", 467.492, 218.255],
    ["M9", 467.492, 224.255],
    ["M9", 467.492, 230.255],
    ["M9", 471.492, 218.255],
    ["M9", 471.492, 224.255],
    ["M9", 471.492, 230.255],
    ["M9", 509.492, 18.255],
    ["M9", 509.492, 24.255],
    ["M9", 509.492, 30.255],
    ["M9", 513.492, 18.255],
    ["M9", 513.492, 24.255],
    ["M9", 513.492, 30.255],
    ["M9", 517.492, 18.255],
    ["M9", 517.492, 24.255],
    ["M9", 517.492, 30.255],
    ["M9", 521.492, 18.255],
    ["M9", 521.492, 24.255],
    ["M9", 521.492, 30.255],
    ["M9", 509.492, 68.255],
    ["M9", 509.492, 74.255],
    ["M9", 509.492, 80.255],
    ["M9", 513.492, 68.255],
    ["M9", 513.492, 74.255],
    ["M9", 513.492, 80.255],
    ["M9", 517.492, 68.255],
    ["M9", 517.492, 74.255],
    ["M9", 517.492, 80.255],
    ["M9", 521.492, 68.255],
    ["M9", 521.492, 74.255],
    ["M9", 521.492, 80.255],
    ["M9", 509.492, 118.255],
    ["M9", 509.492, 124.255],
    ["M9", 509.492, 130.255],
    ["M9", 513.492, 118.255],
    ["M9", 513.492, 124.255],
    ["M9", 513.492, 130.255],
    ["M9", 517.492, 118.255],
    ["M9", 517.492, 124.255],
    ["M9", 517.492, 130.255],
    ["M9", 521.492, 118.255],
    ["M9", 521.492, 124.255],
    ["M9", 521.492, 130.255],
    ["M9", 509.492, 168.255],
    ["M9", 509.492, 174.255],
    ["M9", 509.492, 180.255],
    ["M9", 513.492, 168.255],
    ["M9", 513.492, 174.255],
    ["M9", 513.492, 180.255],
    ["M9", 517.492, 168.255],
    ["M9", 517.492, 174.255],
    ["M9", 517.492, 180.255],
    ["M9", 521.492, 168.255],
    ["M9", 521.492, 174.255],
    ["M9", 521.492, 180.255],
    ["M9", 509.492, 218.255],
    ["M9", 509.492, 224.255],
    ["M9", 509.492, 230.255],
    ["M9", 513.492, 218.255],
    ["M9", 513.492, 224.255],
    ["M9", 513.492, 230.255],
    ["M9", 517.492, 218.255],
    ["M9", 517.492, 224.255],
    ["M9", 517.492, 230.255],
    ["M9", 521.492, 218.255],
    ["M9", 521.492, 224.255],
    ["M9", 521.492, 230.255],
]
sources.VSS = [
    ["M9", 34.492, 43.255],
    ["M9", 34.492, 49.255],
    ["M9", 34.492, 55.255],
    ["M9", 38.492, 43.255],
    ["M9", 38.492, 49.255],
    ["M9", 38.492, 55.255],
    ["M9", 42.492, 43.255],
    ["M9", 42.492, 49.255],
    ["M9", 42.492, 55.255],
    ["M9", 46.492, 43.255],
    ["M9", 46.492, 49.255],
    ["M9", 46.492, 55.255],
    ["M9", 34.492, 93.255],
    ["M9", 34.492, 99.255],
    ["M9", 34.492, 105.255],
    ["M9", 38.492, 93.255],
    ["M9", 38.492, 99.255],
    ["M9", 38.492, 105.255],
    ["M9", 42.492, 93.255],
    ["M9", 42.492, 99.255],
    ["M9", 42.492, 105.255],
    ["M9", 46.492, 93.255],
    ["M9", 46.492, 99.255],
    ["M9", 46.492, 105.255],
    ["M9", 34.492, 143.255],
    ["M9", 34.492, 149.255],
    ["M9", 34.492, 155.255],
    ["M9", 38.492, 143.255],
    ["M9", 38.492, 149.255],
    ["M9", 38.492, 155.255],
    ["M9", 42.492, 143.255],
    ["M9", 42.492, 149.255],
    ["M9", 42.492, 155.255],
    ["M9", 46.492, 143.255],
    ["M9", 46.492, 149.255],
    ["M9", 46.492, 155.255],
    ["M9", 34.492, 193.255],
    ["M9", 34.492, 199.255],
    ["M9", 34.492, 205.255],
    ["M9", 38.492, 193.255],
    ["M9", 38.492, 199.255],
    ["M9", 38.492, 205.255],
    ["M9", 42.492, 193.255],
    ["M9", 42.492, 199.255],
    ["M9", 42.492, 205.255],
    ["M9", 46.492, 193.255],
    ["M9", 46.492, 199.255],
    ["M9", 46.492, 205.255],
    ["M9", 34.492, 243.255],
    ["M9", 34.492, 249.255],
    ["M9", 34.492, 255.255],
    ["M9", 38.492, 243.255],
    ["M9", 38.492, 249.255],
    ["M9", 38.492, 255.255],
    ["M9", 42.492, 243.255],
    ["M9", 42.492, 249.255],
    ["M9", 42.492, 255.255],
    ["M9", 46.492, 243.255],
    ["M9", 46.492, 249.255],
    ["M9", 46.492, 255.255],
    ["M9", 84.492, 43.255],
    ["M9", 84.492, 49.255],
    ["M9", 84.492, 55.255],
    ["M9", 88.492, 43.255],
    ["M9", 88.492, 49.255],
    ["M9", 88.492, 55.255],
    ["M9", 92.492, 43.255],
    ["M9", 92.492, 49.255],
    ["M9", 92.492, 55.255],
    ["M9", 96.492, 43.255],
    ["M9", 96.492, 49.255],
    ["M9", 96.492, 55.255],
    ["M9", 84.492, 93.255],
    ["M9", 84.492, 99.255],
    ["M9", 84.492, 105.255],
    ["M9", 88.492, 93.255],
    ["M9", 88.492, 99.255],
    ["M9", 88.492, 105.255],
    ["M9", 92.492, 93.255],
    ["M9", 92.492, 99.255],
    ["M9", 92.492, 105.255],
    ["M9", 96.492, 93.255],
    ["M9", 96.492, 99.255],
    ["M9", 96.492, 105.255],
    ["M9", 84.492, 143.255],
    ["M9", 84.492, 149.255],
    ["M9", 84.492, 155.255],
    ["M9", 88.492, 143.255],
    ["M9", 88.492, 149.255],
    ["M9", 88.492, 155.255],
    ["M9", 92.492, 143.255],
    ["M9", 92.492, 149.255],
    ["M9", 92.492, 155.255],
    ["M9", 96.492, 143.255],
    ["M9", 96.492, 149.255],
    ["M9", 96.492, 155.255],
    ["M9", 84.492, 193.255],
    ["M9", 84.492, 199.255],
    ["M9", 84.492, 205.255],
    ["M9", 88.492, 193.255],
    ["M9", 88.492, 199.255],
    ["M9", 88.492, 205.255],
    ["M9", 92.492, 193.255],
    ["M9", 92.492, 199.255],
    ["M9", 92.492, 205.255],
    ["M9", 96.492, 193.255],
    ["M9", 96.492, 199.255],
    ["M9", 96.492, 205.255],
    ["M9", 84.492, 243.255],
    ["M9", 84.492, 249.255],
    ["M9", 84.492, 255.255],
    ["M9", 88.492, 243.255],
    ["M9", 88.492, 249.255],
    ["M9", 88.492, 255.255],
    ["M9", 92.492, 243.255],
    ["M9", 92.492, 249.255],
    ["M9", 92.492, 255.255],
    ["M9", 96.492, 243.255],
    ["M9", 96.492, 249.255],
    ["M9", 96.492, 255.255],
    ["M9", 134.492, 43.255],
    ["M9", 134.492, 49.255],
    ["M9", 134.492, 55.255],
    ["M9", 138.492, 43.255],
    ["M9", 138.492, 49.255],
    ["M9", 138.492, 55.255],
    ["M9", 142.492, 43.255],
    ["M9", 142.492, 49.255],
    ["M9", 142.492, 55.255],
    ["M9", 146.492, 43.255],
    ["M9", 146.492, 49.255],
    ["M9", 146.492, 55.255],
    ["M9", 134.492, 93.255],
    ["M9", 134.492, 99.255],
    ["M9", 134.492, 105.255],
    ["M9", 138.492, 93.255],
    ["M9", 138.492, 99.255],
    ["M9", 138.492, 105.255],
    ["M9", 142.492, 93.255],
    ["M9", 142.492, 99.255],
    ["M9", 142.492, 105.255],
    ["M9", 146.492, 93.255],
    ["M9", 146.492, 99.255],
    ["M9", 146.492, 105.255],
    ["M9", 134.492, 143.255],
    ["M9", 134.492, 149.255],
    ["M9", 134.492, 155.255],
    ["M9", 138.492, 143.255],
    ["M9", 138.492, 149.255],
    ["M9", 138.492, 155.255],
    ["M9", 142.492, 143.255],
    ["M9", 142.492, 149.255],
    ["M9", 142.492, 155.255],
    ["M9", 146.492, 143.255],
    ["M9", 146.492, 149.255],
    ["M9", 146.492, 155.255],
    ["M9", 134.492, 193.255],
    ["M9", 134.492, 199.255],
    ["M9", 134.492, 205.255],
    ["M9", 138.492, 193.255],
    ["M9", 138.492, 199.255],
    ["M9", 138.492, 205.255],
    ["M9", 142.492, 193.255],
    ["M9", 142.492, 199.255],
    ["M9", 142.492, 205.255],
    ["M9", 146.492, 193.255],
    ["M9", 146.492, 199.255],
    ["M9", 146.492, 205.255],
    ["M9", 134.492, 243.255],
    ["M9", 134.492, 249.255],
    ["M9", 134.492, 255.255],
    ["M9", 138.492, 243.255],
    ["M9", 138.492, 249.255],
    ["M9", 138.492, 255.255],
    ["M9", 142.492, 243.255],
    ["M9", 142.492, 249.255],
    ["M9", 142.492, 255.255],
    ["M9", 146.492, 243.255],
    ["M9", 146.492, 249.255],
    ["M9", 146.492, 255.255],
    ["M9", 184.492, 43.255],
    ["M9", 184.492, 49.255],
    ["M9", 184.492, 55.255],
    ["M9", 188.492, 43.255],
    ["M9", 188.492, 49.255],
    ["M9", 188.492, 55.255],
    ["M9", 192.492, 43.255],
    ["M9", 192.492, 49.255],
    ["M9", 192.492, 55.255],
    ["M9", 196.492, 43.255],
    ["M9", 196.492, 49.255],
    ["M9", 196.492, 55.255],
    ["M9", 184.492, 93.255],
    ["M9", 184.492, 99.255],
    ["M9", 184.492, 105.255],
    ["M9", 188.492, 93.255],
    ["M9", 188.492, 99.255],
    ["M9", 188.492, 105.255],
    ["M9", 192.492, 93.255],
    ["M9", 192.492, 99.255],
    ["M9", 192.492, 105.255],
    ["M9", 196.492, 93.255],
    ["M9", 196.492, 99.255],
    ["M9", 196.492, 105.255],
    ["M9", 184.492, 143.255],
    ["M9", 184.492, 149.255],
    ["M9", 184.492, 155.255],
    ["M9", 188.492, 143.255],
    ["M9", 188.492, 149.255],
    ["M9", 188.492, 155.255],
    ["M9", 192.492, 143.255],
    ["M9", 192.492, 149.255],
    ["M9", 192.492, 155.255],
    ["M9", 196.492, 143.255],
    ["M9", 196.492, 149.255],
    ["M9", 196.492, 155.255],
    ["M9", 184.492, 193.255],
    ["M9", 184.492, 199.255],
    ["M9", 184.492, 205.255],
    ["M9", 188.492, 193.255],
    ["M9", 188.492, 199.255],
    ["M9", 188.492, 205.255],
    ["M9", 192.492, 193.255],
    ["M9", 192.492, 199.255],
    ["M9", 192.492, 205.255],
    ["M9", 196.492, 193.255],
    ["M9", 196.492, 199.255],
    ["M9", 196.492, 205.255],
    ["M9", 184.492, 243.255],
    ["M9", 184.492, 249.255],
    ["M9", 184.492, 255.255],
    ["M9", 188.492, 243.255],
    ["M9", 188.492, 249.255],
    ["M9", 188.492, 255.255],
    ["M9", 192.492, 243.255],
    ["M9", 192.492, 249.255],
    ["M9", 192.492, 255.255],
    ["M9", 196.492, 243.255],
    ["M9", 196.492, 249.255],
    ["M9", 196.492, 255.255],
    ["M9", 234.492, 43.255],
    ["M9", 234.492, 49.255],
    ["M9", 234.492, 55.255],
    ["M9", 238.492, 43.255],
    ["M9", 238.492, 49.255],
    ["M9", 238.492, 55.255],
    ["M9", 242.492, 43.255],
    ["M9", 242.492, 49.255],
    ["M9", 242.492, 55.255],
    ["M9", 246.492, 43.255],
    ["M9", 246.492, 49.255],
    ["M9", 246.492, 55.255],
    ["M9", 234.492, 93.255],
    ["M9", 234.492, 99.255],
    ["M9", 234.492, 105.255],
    ["M9", 238.492, 93.255],
    ["M9", 238.492, 99.255],
    ["M9", 238.492, 105.255],
    ["M9", 242.492, 93.255],
    ["M9", 242.492, 99.255],
    ["M9", 242.492, 105.255],
    ["M9", 246.492, 93.255],
    ["M9", 246.492, 99.255],
    ["M9", 246.492, 105.255],
    ["M9", 234.492, 143.255],
    ["M9", 234.492, 149.255],
    ["M9", 234.492, 155.255],
    ["M9", 238.492, 143.255],
    ["M9", 238.492, 149.255],
    ["M9", 238.492, 155.255],
    ["M9", 242.492, 143.255],
    ["M9", 242.492, 149.255],
    ["M9", 242.492, 155.255],
    ["M9", 246.492, 143.255],
    ["M9", 246.492, 149.255],
    ["M9", 246.492, 155.255],
    ["M9", 234.492, 193.255],
    ["M9", 234.492, 199.255],
    ["M9", 234.492, 205.255],
    ["M9", 238.492, 193.255],
    ["M9", 238.492, 199.255],
    ["M9", 238.492, 205.255],
    ["M9", 242.492, 193.255],
    ["M9", 242.492, 199.255],
    ["M9", 242.492, 205.255],
    ["M9", 246.492, 193.255],
    ["M9", 246.492, 199.255],
    ["M9", 246.492, 205.255],
    ["M9", 234.492, 243.255],
    ["M9", 234.492, 249.255],
    ["M9", 234.492, 255.255],
    ["M9", 238.492, 243.255],
    ["M9", 238.492, 249.255],
    ["M9", 238.492, 255.255],
    ["M9", 242.492, 243.255],
    ["M9", 242.492, 249.255],
    ["M9", 242.492, 255.255],
    ["M9", 246.492, 243.255],
    ["M9", 246.492, 249.255],
    ["M9", 246.492, 255.255],
    ["M9", 284.492, 43.255],
    ["M9", 284.492, 49.255],
    ["M9", 284.492, 55.255],
    ["M9", 288.492, 43.255],
    ["M9", 288.492, 49.255],
    ["M9", 288.492, 55.255],
    ["M9", 292.492, 43.255],
    ["M9", 292.492, 49.255],
    ["M9", 292.492, 55.255],
    ["M9", 296.492, 43.255],
    ["M9", 296.492, 49.255],
    ["M9", 296.492, 55.255],
    ["M9", 284.492, 93.255],
    ["M9", 284.492, 99.255],
    ["M9", 284.492, 105.255],
    ["M9", 288.492, 93.255],
    ["M9", 288.492, 99.255],
    ["M9", 288.492, 105.255],
    ["M9", 292.492, 93.255],
    ["M9", 292.492, 99.255],
    ["M9", 292.492, 105.255],
    ["M9", 296.492, 93.255],
    ["M9", 296.492, 99.255],
    ["M9", 296.492, 105.255],
    ["M9", 284.492, 143.255],
    ["M9", 284.492, 149.255],
    ["M9", 284.492, 155.255],
    ["M9", 288.492, 143.255],
    ["M9", 288.492, 149.255],
    ["M9", 288.492, 155.255],
    ["M9", 292.492, 143.255],
    ["M9", 292.492, 149.255],
    ["M9", 292.492, 155.255],
    ["M9", 296.492, 143.255],
    ["M9", 296.492, 149.255],
    ["M9", 296.492, 155.255],
    ["M9", 284.492, 193.255],
    ["M9", 284.492, 199.255],
    ["M9", 284.492, 205.255],
    ["M9", 288.492, 193.255],
    ["M9", 288.492, 199.255],
    ["M9", 288.492, 205.255],
    ["M9", 292.492, 193.255],
    ["M9", 292.492, 199.255],
    ["M9", 292.492, 205.255],
    ["M9", 296.492, 193.255],
    ["M9", 296.492, 199.255],
    ["M9", 296.492, 205.255],
    ["M9", 284.492, 243.255],
    ["M9", 284.492, 249.255],
    ["M9", 284.492, 255.255],
    ["M9", 288.492, 243.255],
    ["M9", 288.492, 249.255],
    ["M9", 288.492, 255.255],
    ["M9", 292.492, 243.255],
    ["M9", 292.492, 249.255],
    ["M9", 292.492, 255.255],
    ["M9", 296.492, 243.255],
    ["M9", 296.492, 249.255],
    ["M9", 296.492, 255.255],
    ["M9", 334.492, 43.255],
    ["M9", 334.492, 49.255],
    ["M9", 334.492, 55.255],
    ["M9", 338.492, 43.255],
    ["M9", 338.492, 49.255],
    ["M9", 338.492, 55.255],
    ["M9", 342.492, 43.255],
    ["M9", 342.492, 49.255],
    ["M9", 342.492, 55.255],
    ["M9", 346.492, 43.255],
    ["M9", 346.492, 49.255],
    ["M9", 346.492, 55.255],
    ["M9", 334.492, 93.255],
    ["M9", 334.492, 99.255],
    ["M9", 334.492, 105.255],
    ["M9", 338.492, 93.255],
    ["M9", 338.492, 99.255],
    ["M9", 338.492, 105.255],
    ["M9", 342.492, 93.255],
    ["M9", 342.492, 99.255],
    ["M9", 342.492, 105.255],
    ["M9", 346.492, 93.255],
    ["M9", 346.492, 99.255],
    ["M9", 346.492, 105.255],
    ["M9", 334.492, 143.255],
    ["M9", 334.492, 149.255],
    ["M9", 334.492, 155.255],
    ["M9", 338.492, 143.255],
    ["M9", 338.492, 149.255],
    ["M9", 338.492, 155.255],
    ["M9", 342.492, 143.255],
    ["M9", 342.492, 149.255],
    ["M9", 342.492, 155.255],
    ["M9", 346.492, 143.255],
    ["M9", 346.492, 149.255],
    ["M9", 346.492, 155.255],
    ["M9", 334.492, 193.255],
    ["M9", 334.492, 199.255],
    ["M9", 334.492, 205.255],
    ["M9", 338.492, 193.255],
    ["M9", 338.492, 199.255],
    ["M9", 338.492, 205.255],
    ["M9", 342.492, 193.255],
    ["M9", 342.492, 199.255],
    ["M9", 342.492, 205.255],
    ["M9", 346.492, 193.255],
    ["M9", 346.492, 199.255],
    ["M9", 346.492, 205.255],
    ["M9", 334.492, 243.255],
    ["M9", 334.492, 249.255],
    ["M9", 334.492, 255.255],
    ["M9", 338.492, 243.255],
    ["M9", 338.492, 249.255],
    ["M9", 338.492, 255.255],
    ["M9", 342.492, 243.255],
    ["M9", 342.492, 249.255],
    ["M9", 342.492, 255.255],
    ["M9", 346.492, 243.255],
    ["M9", 346.492, 249.255],
    ["M9", 346.492, 255.255],
    ["M9", 384.492, 43.255],
    ["M9", 384.492, 49.255],
    ["M9", 384.492, 55.255],
    ["M9", 388.492, 43.255],
    ["M9", 388.492, 49.255],
    ["M9", 388.492, 55.255],
    ["M9", 392.492, 43.255],
    ["M9", 392.492, 49.255],
    ["M9", 392.492, 55.255],
    ["M9", 396.492, 43.255],
    ["M9", 396.492, 49.255],
    ["M9", 396.492, 55.255],
    ["M9", 384.492, 93.255],
    ["M9", 384.492, 99.255],
    ["M9", 384.492, 105.255],
    ["M9", 388.492, 93.255],
    ["M9", 388.492, 99.255],
    ["M9", 388.492, 105.255],
    ["M9", 392.492, 93.255],
    ["M9", 392.492, 99.255],
    ["M9", 392.492, 105.255],
    ["M9", 396.492, 93.255],
    ["M9", 396.492, 99.255],
    ["M9", 396.492, 105.255],
    ["M9", 384.492, 143.255],
    ["M9", 384.492, 149.255],
    ["M9", 384.492, 155.255],
    ["M9", 388.492, 143.255],
    ["M9", 388.492, 149.255],
    ["M9", 388.492, 155.255],
    ["M9", 392.492, 143.255],
    ["M9", 392.492, 149.255],
    ["M9", 392.492, 155.255],
    ["M9", 396.492, 143.255],
    ["M9", 396.492, 149.255],
    ["M9", 396.492, 155.255],
    ["M9", 384.492, 193.255],
    ["M9", 384.492, 199.255],
    ["M9", 384.492, 205.255],
    ["M9", 388.492, 193.255],
    ["M9", 388.492, 199.255],
    ["M9", 388.492, 205.255],
    ["M9", 392.492, 193.255],
    ["M9", 392.492, 199.255],
    ["M9", 392.492, 205.255],
    ["M9", 396.492, 193.255],
    ["M9", 396.492, 199.255],
    ["M9", 396.492, 205.255],
    ["M9", 384.492, 243.255],
    ["M9", 384.492, 249.255],
    ["M9", 384.492, 255.255],
    ["M9", 388.492, 243.255],
    ["M9", 388.492, 249.255],
    ["M9", 388.492, 255.255],
    ["M9", 392.492, 243.255],
    ["M9", 392.492, 249.255],
    ["M9", 392.492, 255.255],
    ["M9", 396.492, 243.255],
    ["M9", 396.492, 249.255],
    ["M9", 396.492, 255.255],
    ["M9", 434.492, 43.255],
    ["M9", 434.492, 49.255],
    ["M9", 434.492, 55.255],
    ["M9", 438.492, 43.255],
    ["M9", 438.492, 49.255],
    ["M9", 438.492, 55.255],
    ["M9", 442.492, 43.255],
    ["M9", 442.492, 49.255],
    ["M9", 442.492, 55.255],
    ["M9", 446.492, 43.255],
    ["M9", 446.492, 49.255],
    ["M9", 446.492, 55.255],
    ["M9", 434.492, 93.255],
    ["M9", 434.492, 99.255],
    ["M9", 434.492, 105.255],
    ["M9", 438.492, 93.255],
    ["M9", 438.492, 99.255],
    ["M9", 438.492, 105.255],
    ["M9", 442.492, 93.255],
    ["M9", 442.492, 99.255],
    ["M9", 442.492, 105.255],
    ["M9", 446.492, 93.255],
    ["M9", 446.492, 99.255],
    ["M9", 446.492, 105.255],
    ["M9", 434.492, 143.255],
    ["M9", 434.492, 149.255],
    ["M9", 434.492, 155.255],
    ["M9", 438.492, 143.255],
    ["M9", 438.492, 149.255],
    ["M9", 438.492, 155.255],
    ["M9", 442.492, 143.255],
    ["M9", 442.492, 149.255],
    ["M9", 442.492, 155.255],
    ["M9", 446.492, 143.255],
    ["M9", 446.492, 149.255],
    ["M9", 446.492, 155.255],
    ["M9", 434.492, 193.255],
    ["M9", 434.492, 199.255],
    ["M9", 434.492, 205.255],
    ["M9", 438.492, 193.255],
    ["M9", 438.492, 199.255],
    ["M9", 438.492, 205.255],
    ["M9", 442.492, 193.255],
    ["M9", 442.492, 199.255],
    ["M9", 442.492, 205.255],
    ["M9", 446.492, 193.255],
    ["M9", 446.492, 199.255],
    ["M9", 446.492, 205.255],
    ["M9", 434.492, 243.255],
    ["M9", 434.492, 249.255],
    ["M9", 434.492, 255.255],
    ["M9", 438.492, 243.255],
    ["M9", 438.492, 249.255],
    ["M9", 438.492, 255.255],
    ["M9", 442.492, 243.255],
    ["M9", 442.492, 249.255],
    ["M9", 442.492, 255.255],
    ["M9", 446.492, 243.255],
    ["M9", 446.492, 249.255],
    ["M9", 446.492, 255.255],
    ["M9", 484.492, 43.255],
    ["M9", 484.492, 49.255],
    ["M9", 484.492, 55.255],
    ["M9", 488.492, 43.255],
    ["M9", 488.492, 49.255],
    ["M9", 488.492, 55.255],
    ["M9", 492.492, 43.255],
    ["M9", 492.492, 49.255],
    ["M9", 492.492, 55.255],
    ["M9", 496.492, 43.255],
    ["M9", 496.492, 49.255],
    ["M9", 496.492, 55.255],
    ["M9", 484.492, 93.255],
    ["M9", 484.492, 99.255],
    ["M9", 484.492, 105.255],
    ["M9", 488.492, 93.255],
    ["M9", 488.492, 99.255],
    ["M9", 488.492, 105.255],
    ["M9", 492.492, 93.255],
    ["M9", 492.492, 99.255],
    ["M9", 492.492, 105.255],
    ["M9", 496.492, 93.255],
    ["M9", 496.492, 99.255],
    ["M9", 496.492, 105.255],
    ["M9", 484.492, 143.255],
    ["M9", 484.492, 149.255],
    ["M9", 484.492, 155.255],
    ["M9", 488.492, 143.255],
    ["M9", 488.492, 149.255],
    ["M9", 488.492, 155.255],
    ["M9", 492.492, 143.255],
    ["M9", 492.492, 149.255],
    ["M9", 492.492, 155.255],
    ["M9", 496.492, 143.255],
    ["M9", 496.492, 149.255],
    ["M9", 496.492, 155.255],
    ["M9", 484.492, 193.255],
    ["M9", 484.492, 199.255],
    ["M9", 484.492, 205.255],
    ["M9", 488.492, 193.255],
    ["M9", 488.492, 199.255],
    ["M9", 488.492, 205.255],
    ["M9", 492.492, 193.255],
    ["M9", 492.492, 199.255],
    ["M9", 492.492, 205.255],
    ["M9", 496.492, 193.255],
    ["M9", 496.492, 199.255],
    ["M9", 496.492, 205.255],
    ["M9", 484.492, 243.255],
    ["M9", 484.492, 249.255],
    ["M9", 484.492, 255.255],
    ["M9", 488.492, 243.255],
    ["M9", 488.492, 249.255],
    ["M9", 488.492, 255.255],
    ["M9", 492.492, 243.255],
    ["M9", 492.492, 249.255],
    ["M9", 492.492, 255.255],
    ["M9", 496.492, 243.255],
    ["M9", 496.492, 249.255],
    ["M9", 496.492, 255.255],
    ["M9", 534.492, 43.255],
    ["M9", 534.492, 49.255],
    ["M9", 534.492, 55.255],
    ["M9", 538.492, 43.255],
    ["M9", 538.492, 49.255],
    ["M9", 538.492, 55.255],
    ["M9", 542.492, 43.255],
    ["M9", 542.492, 49.255],
    ["M9", 542.492, 55.255],
    ["M9", 546.492, 43.255],
    ["M9", 546.492, 49.255],
    ["M9", 546.492, 55.255],
    ["M9", 534.492, 93.255],
    ["M9", 534.492, 99.255],
    ["M9", 534.492, 105.255],
    ["M9", 538.492, 93.255],
    ["M9", 538.492, 99.255],
    ["M9", 538.492, 105.255],
    ["M9", 542.492, 93.255],
    ["M9", 542.492, 99.255],
    ["M9", 542.492, 105.255],
    ["M9", 546.492, 93.255],
    ["M9", 546.492, 99.255],
    ["M9", 546.492, 105.255],
    ["M9", 534.492, 143.255],
    ["M9", 534.492, 149.255],
    ["M9", 534.492, 155.255],
    ["M9", 538.492, 143.255],
    ["M9", 538.492, 149.255],
    ["M9", 538.492, 155.255],
    ["M9", 542.492, 143.255],
    ["M9", 542.492, 149.255],
    ["M9", 542.492, 155.255],
    ["M9", 546.492, 143.255],
    ["M9", 546.492, 149.255],
    ["M9", 546.492, 155.255],
    ["M9", 534.492, 193.255],
    ["M9", 534.492, 199.255],
    ["M9", 534.492, 205.255],
    ["M9", 538.492, 193.255],
    ["M9", 538.492, 199.255],
    ["M9", 538.492, 205.255],
    ["M9", 542.492, 193.255],
    ["M9", 542.492, 199.255],
    ["M9", 542.492, 205.255],
    ["M9", 546.492, 193.255],
    ["M9", 546.492, 199.255],
    ["M9", 546.492, 205.255],
    ["M9", 534.492, 243.255],
    ["M9", 534.492, 249.255],
    ["M9", 534.492, 255.255],
    ["M9", 538.492, 243.255],
    ["M9", 538.492, 249.255],
    ["M9", 538.492, 255.255],
    ["M9", 542.492, 243.255],
    ["M9", 542.492, 249.255],
    ["M9", 542.492, 255.255],
    ["M9", 546.492, 243.255],
    ["M9", 546.492, 249.255],
    ["M9", 546.492, 255.255],
]
