source $flow_dir/mlse_tile/pdn.tcl
