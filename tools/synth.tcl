set level [lindex $argv 0]
set build_dir [lindex $argv 1]
source flow/common/platform.tcl
source flow/$level/setup.tcl
if {![info exists sdc_file]} {
    set sdc_file constraints/$design.sdc
}
if {[info exists synth_sdc_file]} {
    set sdc_file $synth_sdc_file
}
set_thread_count $thread_count

# LIBRARIES
# The slow corner goes first and sets the units, and the macros come last.
foreach file [corner_libs SS LVT] {
    read_liberty $file
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
foreach name $ram_names {
    read_liberty $macro_lib($name)
}
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
flow_source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use {SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
set rtl_options {}
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
read_rtl -top $design {*}$rtl_options {*}$rtl_files

# Registers keep their names, polarity and number, so that sign-off's check of
# the netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $build_dir/synth_stages
report_results > $build_dir/synth_results.txt
report_cell_usage > $build_dir/synth_stat.txt
report_checks -path_count 5 > $build_dir/synth_paths.txt
write_netlist $build_dir/synth.v
