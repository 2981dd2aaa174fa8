source $flow_dir/mlse_tile/bitslice.tcl
