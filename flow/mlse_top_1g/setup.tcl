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

# SPARE CELLS
# Groups of 16 cells, about 1% of the placed top's 23,300 cells. The library
# has no multiplexer, so AO22 with one of the inverters on its select serves
# as a 2:1 mux. XOR2 is kept for polarity changes such as release 1.1's.
set spare_groups {register_port 1 framer 2 stream_inputs 2 sequencer 2 channels 7}
set spare_mix {
    SDFHx1_ASAP7_75t_L  2
    INVx2_ASAP7_75t_L   3
    BUFx2_ASAP7_75t_L   2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L  2
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L  1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L

# CLOCK TREE AND ROUTING
# The release repaired its port paths for the 200 ps that they had in its
# last signed-off layout. At 1 GHz the top's own paths keep about 57 ps.
set setup_margin 60
