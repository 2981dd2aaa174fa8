# Turriff-MLSE top level, 1 GHz grade: the release's outline, pins and port budgets at a faster clock
kind = "block"
kit = "asap7"
cells = 35000                      # twice the estimate of 17,500 cells of the top's own

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# RAM power, since the models carry none: the estimates at 880 MHz scaled to 1 GHz
[power]
macro_mw.fakeram7_64x256 = 3.41
macro_mw.fakeram7_256x32 = 1.71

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

# REGISTER PORT CLOCK
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

# SAMPLE BUS FROM THE COMBINER, the same wire across the die
[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"

# DECISIONS TO THE DEMAPPER
[[timing.port]]
name = ["dec_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.455]
load_ff = 10.0

# REGISTER PORT
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# EVERY OTHER PORT
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT, 16 symbols a cycle from the sustained workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 16.0

# OUTLINE of release 1.0, kept exactly so that the grade drops into the same place
[[goal]]
figure = "die_area_um2"
min = 152060.0
max = 152075.0                     # 555.984 x 273.510 um in release 1.0
