source $flow_dir/mlse_top/route.tcl
