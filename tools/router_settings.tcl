# On the top's global routes the first setup repair works on every failing end
# at once, and took its whole result back when full timing came out worse
# (RSZ-9930), which left -82.6 ps. With close_reachable it then repairs the
# ends within reach one by one, and ended at +2.5 ps.
set_opt_config -close_reachable 1

# The top's own cells take about 3,200 um2 of a core with 50,000 um2 free, so
# cell area counts for little there. At the default price of 1.2% of area for
# 1% of period, repair on global routes stopped 55 ps short on the sample bus
# from the framer to the farthest slices (RSZ-9933, run 008).
set_opt_config -area_per_period 20
