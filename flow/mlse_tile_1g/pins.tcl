source $flow_dir/mlse_tile/pins.tcl
