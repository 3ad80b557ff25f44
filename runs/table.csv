run,level,stage,WNS_ns,TNS_ns,hold_ns,overflow,drc,cells,area_um2,commit,note
synth_lane_trial,bpe_lane,synth,0.005,,,,,5113,635.5,-,trial of one lane alone; slack by synthesis's layout estimate
synth_elementwise_trial,bpe_elementwise,synth,0.004,,,,,15502,1982.9,-,trial of the elementwise unit alone; slack by synthesis's layout estimate
synth_first,bpe_tile,synth,0.013,,,,,33227,4276.3,-,first synthesis; LVT and RVT; slack by synthesis's layout estimate
synth_first,bpe_top,synth,0.002,,,,,11876,10112.9,-,first synthesis; tile a black box; area includes 12 macros
tile_place_free,bpe_tile,place,0.015,0.000,-0.007,,,33057,4556.1,-,no lane bands; ideal clocks
tile_place_bands,bpe_tile,place,0.009,0.000,0.005,,,33081,4559.6,-,lane bands; ideal clocks
tile_place_repair,bpe_tile,place,0.041,0.000,0.004,,,33891,4639.9,-,lane bands and setup repair; ideal clocks
top_place_first,bpe_top,place,-0.233,-10.176,-0.006,,,35148,79751.6,-,no setup repair; misses on the tiles' inputs; area includes tiles and macros
top_place_repair,bpe_top,place,0.121,0.000,-0.006,,,34005,79770.0,-,setup repair at placement; area includes tiles and macros
