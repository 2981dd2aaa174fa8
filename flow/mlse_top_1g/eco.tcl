source $flow_dir/mlse_top/eco.tcl

# MARGINS
# At 1 GHz the top's own paths keep about 57 ps of setup. Hold is repaired
# to 12 ps, so that the grade keeps at least the release's 11.4 ps at FF,
# which its first layout missed by 0.9 ps at the ECO's 7 ps.
set eco_setup_margin 60
set eco_hold_margin 12.0
