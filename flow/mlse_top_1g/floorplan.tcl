source $flow_dir/mlse_top/floorplan.tcl
