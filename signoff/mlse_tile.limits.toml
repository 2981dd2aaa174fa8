# Equalizer tile, hardened once and placed 16 times in mlse_top
kind = "block"
kit = "asap7"
cells = 52000                      # twice the estimate of 26,000 cells

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.136                  # 880 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# OUTLINE at 58% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4280.0                       # 4,192 um2 as frozen, and 2% for late changes
