if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# LIBRARIES
# LVT is the base flavour, so it comes first and gives the flops and clock buffers.
# RVT is read only for the driver cell of the constraints and is never placed.
set vt_flavours {LVT SLVT}
set corners {SS FF TT}
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {corner flavours} {
    global lib_dir
    set files {}
    foreach vt $flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}

# MACROS
foreach name {fakeram7_64x256 fakeram7_256x32} {
    set macro_lib($name) $lib_dir/$name.lib
    set macro_lef($name) $platform_dir/lef/$name.lef
}

# A macro with views for each corner names them as macro_lib(NAME,CORNER).
# The RAMs have one typical view, which serves every corner.
proc macro_corner_lib {name corner} {
    global macro_lib
    if {[info exists macro_lib($name,$corner)]} {
        return $macro_lib($name,$corner)
    }
    return $macro_lib($name)
}
