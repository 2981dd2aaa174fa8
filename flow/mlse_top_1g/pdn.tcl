source $flow_dir/mlse_top/pdn.tcl
