source flow/mlse_top/eco.tcl

# HOLD MARGIN
# The functional stage has already repaired the new nets with 10 ps of hold
# margin. Here hold is repaired only where it fails: with any margin above
# zero the repair also pads every end that meets hold narrowly, which took 158
# buffers and resized 95 released cells in the first ECO run, none of them on
# a failing path.
set eco_hold_margin -0.001
