source flow/common/session.tcl
set corner [lindex $corners 0]

# DATABASE AND CONSTRAINTS
read_db $build_dir/place.odb
set views_without_drivers 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -corner $corner -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
