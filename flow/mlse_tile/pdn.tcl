# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the tile's supply pins, and the top joins them from M7.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}

pdngen
