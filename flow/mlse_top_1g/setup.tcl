source flow/mlse_top/setup.tcl
set sdc_file constraints/mlse_top_1g.sdc

# SYNTHESIS
# The grade is release 1.1's function, so it synthesizes the patched copy of
# the RTL that make writes for the ECO.
set rtl_source build/mlse_top_eco1/src
set rtl_files [concat $rtl_source/rtl/mlse_pkg.sv [lsearch -all -inline -not -exact [lsort [glob -nocomplain $rtl_source/rtl/*.sv]] $rtl_source/rtl/mlse_pkg.sv]]

# FLOORPLAN
# The grade keeps release 1.0's outline, tile and RAM places, pins and grid,
# and its tiles are the grade's.
set outline_def build/mlse_top/final.def
set tile_lef [file normalize build/mlse_tile_1g/mlse_tile.lef]
set macro_lef(mlse_tile) $tile_lef
foreach corner {SS FF TT} {
    set macro_lib(mlse_tile,$corner) [file normalize build/mlse_tile_1g/mlse_tile_$corner.lib]
}

# CLOCK TREE AND ROUTING
# The release repaired its port paths for the 200 ps that they had in its
# last signed-off layout. At 1 GHz the top's own paths keep about 57 ps.
set setup_margin 60
