source $flow_dir/mlse_tile/clock.tcl
