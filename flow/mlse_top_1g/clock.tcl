source $flow_dir/mlse_top/clock.tcl
