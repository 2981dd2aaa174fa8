source $flow_dir/mlse_top/eco.tcl

# MARGINS
# At 1 GHz the top's own paths keep about 57 ps of setup.
set eco_setup_margin 60
