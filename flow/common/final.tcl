source flow/common/session.tcl
set corner [lindex $corners 0]

# DATABASE, PARASITICS AND CONSTRAINTS
# The views are written without drivers on the ports, since the clock port's
# driver would be counted into every arc of the model.
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set views_without_drivers 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -corner $corner -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
