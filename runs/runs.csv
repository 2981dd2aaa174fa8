run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record
001,04f99db,mlse_tile,synth,8,0,,,,2056,14818,,001_tile_states.rst
001,04f99db,mlse_tile (STATES 4),synth,,,,,,1396,9583,,001_tile_states.rst
002,f5860c3,mlse_tile,place,14.5,0,-0.1,,,2409,,62,002_first_placement.rst
002,f5860c3,mlse_top,place,-1257.9,-1291535,-0.3,,,,,69,002_first_placement.rst
004,dfa0aca,mlse_tile,place,36.0,0,-0.1,,,,16303,62.3,004_top_place_timing.rst
004,dfa0aca,mlse_top,place,315.2,0,0.4,,,,19316,67.9,004_top_place_timing.rst
005,9f33516,mlse_top,place,182.4,0,0.1,,,2988.7,20309,68,005_top_clock.rst
005,9f33516,mlse_top,cts,57.8,0,8.4,,,3218.5,23082,68,005_top_clock.rst
005,9f33516,mlse_top,global_route,93.8,0,7.5,0,,3444.8,24874,68,005_top_clock.rst
005,9f33516,mlse_top,route,178.9,0,4.5,0,0,3444.8,24874,68,005_top_clock.rst
003,8714a4e,mlse_tile,route (hold margin 5),48.1,0,-2.9,0,0,2544,17771,65,003_tile_route.rst
003,7f7fadd,mlse_tile,cts,24.1,0,10.0,,,2583,17860,66,003_tile_route.rst
003,7f7fadd,mlse_tile,route,37.1,0,6.9,0,0,2592,17992,66,003_tile_route.rst
006,b49acca,mlse_tile,route,40.4,0,-1.9,0,0,2553.6,17951,65.9,006_first_signoff.rst
006,b49acca,mlse_top,place,282.4,0,3.7,,,,19860,68,006_first_signoff.rst
006,b49acca,mlse_top,cts,198.1,0,7.6,,,,22843,68,006_first_signoff.rst
006,b49acca,mlse_top,global_route (first),-77.3,-139.0,10.2,0,,,23987,68,006_first_signoff.rst
006,b49acca,mlse_top,global_route,2.5,0,10.2,0,,,23987,68,006_first_signoff.rst
006,b49acca,mlse_top,route,138.2,0,4.2,0,0,,23987,68,006_first_signoff.rst
007,0435996,mlse_tile,signoff,46.2,0,11.2,0,0,2616.1,18736,67.5,007_tile_hold.rst
008,e848480,mlse_top,place,46.7,0,4.5,,,,,,008_top_signoff.rst
008,e848480,mlse_top,cts,81.5,0,7.1,,,,23158,,008_top_signoff.rst
008,e848480,mlse_top,global_route (first),-74.2,-173.3,-2.4,542,,,,,008_top_signoff.rst
008,e848480,mlse_top,global_route,146.3,0,9.1,527,,,,68.4,008_top_signoff.rst
008,e848480,mlse_top,route,189.6,0,6.4,,0,,24575,68.4,008_top_signoff.rst
008,e848480,mlse_top,signoff,183.4,0,6.6,,0,3480.6,,,008_top_signoff.rst
008,e848480,mlse_tile,signoff,46.2,0,11.2,0,0,2616.1,18736,67.5,008_top_signoff.rst
009,5782f0c,mlse_tile,eco (hold margin 7),63.6,0,7.2,0,0,,17853,,009_hold_and_eco.rst
010,9b4a18f,mlse_top,global_route (first),99.5,0,-12.6,0,,,22552,,010_top_congestion.rst
010,9b4a18f,mlse_top,global_route,121.5,0,7.7,0,,,22552,,010_top_congestion.rst
011,9b4a18f,mlse_tile,eco,63.6,0,7.2,0,0,2542.5,17853,65.6,011_signoff.rst
011,9b4a18f,mlse_top,eco,193.0,0,11.3,0,0,3244.2,23176,68.1,011_signoff.rst
011,9b4a18f,mlse_tile,signoff,63.7,0,7.2,0,0,2542.5,17853,65.6,011_signoff.rst
011,9b4a18f,mlse_top,signoff,192.9,0,11.4,0,0,3244.2,23176,68.1,011_signoff.rst
012,c6ac2f7,mlse_tile,eco,63.6,0,7.2,0,0,2542.5,17853,65.6,012_release.rst
012,c6ac2f7,mlse_top,eco,193.0,0,11.3,0,0,3244.2,23176,68.1,012_release.rst
012,c6ac2f7,mlse_tile,signoff,63.7,0,7.2,0,0,2542.5,17853,65.6,012_release.rst
012,c6ac2f7,mlse_top,signoff,192.9,0,11.4,0,0,3244.2,23176,68.1,012_release.rst
013,2318e35,mlse_top_eco1,eco,193.7,0,11.3,0,0,3254.3,23281,68.1,013_eco.rst
013,2318e35,mlse_tile,signoff,63.7,0,7.2,0,0,2542.5,17853,65.6,013_eco.rst
013,2318e35,mlse_top,signoff,192.9,0,11.4,0,0,3244.2,23176,68.1,013_eco.rst
013,2318e35,mlse_top_eco1,signoff,193.1,0,11.4,0,0,3254.3,23281,68.1,013_eco.rst
014,b2bbb5c,mlse_tile_1g,trial,30.5,0,8.0,0,0,2646.0,19940,,014_grade.rst
014,c941ae8,mlse_tile_1g,signoff,41.9,0,8.5,0,0,2511.2,18123,64.8,014_grade.rst
014,c941ae8,mlse_top_1g,signoff,101.2,0,12.3,0,0,3450.0,25183,68.2,014_grade.rst
015,7c3d948,mlse_tile,signoff,63.7,0,7.2,0,0,2542.5,17853,65.6,015_release.rst
015,7c3d948,mlse_top,signoff,192.9,0,11.4,0,0,3244.2,23176,68.1,015_release.rst
015,7c3d948,mlse_top_eco1,signoff,193.1,0,11.4,0,0,3254.3,23281,68.1,015_release.rst
015,7c3d948,mlse_tile_1g,signoff,41.9,0,8.5,0,0,2511.2,18123,64.8,015_release.rst
015,7c3d948,mlse_top_1g,signoff,101.2,0,12.3,0,0,3450.0,25183,68.2,015_release.rst
016,eb0e3a9,mlse_tile,signoff,63.7,0,7.2,0,0,2542.5,17853,65.6,016_release.rst
016,eb0e3a9,mlse_top,signoff,192.9,0,11.4,0,0,3244.2,23176,68.1,016_release.rst
016,eb0e3a9,mlse_top_eco1,signoff,193.1,0,11.4,0,0,3254.3,23281,68.1,016_release.rst
016,eb0e3a9,mlse_tile_1g,signoff,41.9,0,8.5,0,0,2511.2,18123,64.8,016_release.rst
016,eb0e3a9,mlse_top_1g,signoff,101.2,0,12.3,0,0,3450.0,25183,68.2,016_release.rst
017,9700909,mlse_top_1g_eco1,eco,20.3,0,12.3,0,0,3450.0,25183,68.2,017_eco.rst
017,2415317,mlse_top_1g_eco1,signoff,20.4,0,12.3,0,0,3450.0,25183,68.2,017_eco.rst
018,633eb43,mlse_tile,signoff,63.7,0,7.2,0,0,2542.5,17853,65.6,018_release.rst
018,633eb43,mlse_top,signoff,192.9,0,11.4,0,0,3244.2,23176,68.1,018_release.rst
018,633eb43,mlse_top_eco1,signoff,193.1,0,11.4,0,0,3254.3,23281,68.1,018_release.rst
018,633eb43,mlse_tile_1g,signoff,41.9,0,8.5,0,0,2511.2,18123,64.8,018_release.rst
018,633eb43,mlse_top_1g,signoff,101.2,0,12.3,0,0,3450.0,25183,68.2,018_release.rst
018,633eb43,mlse_top_1g_eco1,signoff,20.4,0,12.3,0,0,3450.0,25183,68.2,018_release.rst
