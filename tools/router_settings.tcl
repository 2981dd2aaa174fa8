# On the top's global routes the first setup repair works on every failing end
# at once, and took its whole result back when full timing came out worse
# (RSZ-9930), which left -82.6 ps. With close_reachable it then repairs the
# ends within reach one by one, and ended at +2.5 ps.
set_opt_config -close_reachable 1
