source flow/common/session.tcl

# NETLIST AND CONSTRAINTS
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# SCAN FLOPS
source $flow_dir/common/scan_swap.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# OUTLINE, MACROS AND TAPS
source $level_dir/floorplan.tcl
source $level_dir/pins.tcl
source $level_dir/pdn.tcl
global_connect

# SPARE CELLS
# Only a level whose settings ask for them gets spare cells. They are fixed
# here, before the first global placement.
if {[info exists spare_groups]} {
    source $flow_dir/common/spares.tcl
}

# RESULTS
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
