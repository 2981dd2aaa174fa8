# Equalizer tile, 1 GHz grade: the release's outline and budgets at a faster clock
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
period_ns = 1.000                  # 1 GHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# OUTLINE of release 1.0, kept exactly so that the grade drops into the same top
[[goal]]
figure = "die_area_um2"
min = 4192.0
max = 4192.3                       # 4,192.16 um2 in release 1.0
