source $flow_dir/mlse_top/pins.tcl
