set design $::env(LEVEL)
set flow_dir [file normalize flow]
set level_dir $flow_dir/$design
set build_dir [file normalize build/$design]
source $flow_dir/common/platform.tcl
source $level_dir/setup.tcl
if {![info exists sdc_file]} {
    set sdc_file constraints/$design.sdc
}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
}
set_thread_count $thread_count

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach name $macro_names {
    read_lef $macro_lef($name)
}

# TIMING LIBRARIES
# The driver named by the constraints is an RVT cell, so that one file is read too.
define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_libs $corner $vt_flavours] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
    foreach name $macro_names {
        read_liberty -corner $corner [macro_corner_lib $name $corner]
    }
}
