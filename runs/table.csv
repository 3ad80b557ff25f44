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
tile_route_clkpin,bpe_tile,route,0.031,0.000,0.010,0,2,35901,4862.3,-,clock pin 0.048 x 0.192 um on M4 across the die edge; 2 markers left; stage stops
tile_backend_rvt,bpe_tile,final,0.033,0.000,0.008,0,0,35314,4814.8,-,pin redrawn on a copy; RVT tree 224-250 ps; sign-off setup +0.036 hold +0.009; fails port_buffers and sdc
tile_backend_leaf,bpe_tile,final,0.033,0.000,0.007,0,0,34925,4776.4,-,LVT tree; both modes; scan order by leaf; delay cells for hold; sign-off setup +0.035 hold +0.010 ir 0.275%; fails sdc (no timing.port)
top_route_tile_obs,bpe_top,route,,,,0,5086,,,-,placed tile abstract with obstruction 0.024 um past the tile edge; router gave up after 4 rounds
top_route_noise,bpe_top,route,0.082,0.000,0.005,0,0,49175,81084.3,-,routed tile LEF; 14982 buffers against crosstalk into and over the tiles
top_backend_func,bpe_top,final,0.108,0.000,0.010,0,0,39390,80176.6,-,crosstalk cures off; functional mode only; sign-off fails shift hold -0.210 removal -0.092 and 38 slews
top_backend_modes,bpe_top,final,0.011,0.000,0.007,0,0,36535,79656.4,-,both modes in every repair; sign-off timing passes (setup +0.001 SS hold +0.004 FF)
top_backend_leaf,bpe_top,final,0.039,0.000,0.011,0,0,33643,79396.1,-,scan order by leaf; delay cells for hold; setup margin 25; sign-off timing passes (setup +0.049 SS hold +0.011); ir fails 1.63% at the memories
tile_make_final,bpe_tile,final,0.034,0.000,0.004,0,0,34713,4752.7,-,make from the committed scripts; clock pin one track wide on M4 inside the die; M5 straps every 2.7 um; sign-off slack and electrical pass (setup SS; hold FF at an input port); ir not run
top_grid_study,bpe_top,place,0.114,0.000,-0.006,,,33815,79753.3,-,drop of the placed top by OpenROAD's analysis; M8 every 5.4 um and M9 straps 7 um wide took 10.7/13.2 mV to 7.8/9.0 mV (VDD/VSS at SS; estimate)
top_make_final,bpe_top,final,0.072,0.000,0.011,0,0,31033,79181.5,-,make from the committed scripts with the routed tile's views; clock pin 7.9 um above mid-height; M8 every 5.4 um and M9 7 um; sign-off slack and electrical pass (setup SS; hold FF); ir estimated 1.1-1.15%; area includes tiles and macros
signoff_tile_final,bpe_tile,signoff,0.034,0.000,0.004,0,0,34713,4752.7,990037e,whole sign-off PASS from a clean build; hold at FF; ir 0.161% VDD 0.159% VSS; 8.57 mW
signoff_top_m9_wide,bpe_top,signoff,0.107,0.000,0.008,0,4,,4039.0,990037e,whole sign-off FAIL on drc only: M9.W.5 on the 7 um M9 straps; ir 1.089% VDD 1.148% VSS; area of the top's own cells
top_m9_split,bpe_top,final,0.114,0.000,0.011,0,,31374,79459.9,8db5841,three 2 um M9 straps a net 1.2 um apart under each of 2 bump columns; placed drop estimate 8.48 / 9.71 mV
signoff_top_m9_split,bpe_top,signoff,,,,,,,,8db5841,stopped in drc; ir passed with 1.208% VDD and 1.400% VSS (limit 1.4) read from its drop maps
top_bumps_three,bpe_top,final,0.117,0.000,0.010,0,,31120,79420.4,cb415ab,three bump columns of 22; VDD and VSS straps in turn; placed drop estimate 5.89 / 7.17 mV
signoff_top_final,bpe_top,signoff,0.112,0.000,0.010,0,0,31100,4383.8,1b9ba2c,whole sign-off PASS; ir 1.008% VDD 0.890% VSS; 153.5 mW; area of the top's own cells
checks_final,both,checks,0.026,0.000,0.007,,,,,1b9ba2c,project checks on the routed layouts pass; flat timing setup SS func and hold FF shift; insertion 457.7 ps; block skew 66.5 ps; clock-cell drop 0.421%
equiv_probe_provable,bpe_tile,final,0.036,0.000,,,,35363,4789.5,665dacb,synthesis without the rewrites hardest to prove; sign-off RTL check alone leaves 475 of 11968 points undecided (476 with the committed settings)
top_balance_aim60,bpe_top,final,0.082,0.000,0.010,,0,30852,79426.5,-,tree aimed at 60 ps then early tile pins delayed; flat at SS: tile pins 23.0 ps apart; tiles' earliest flops 12.9 ps; block skew 53.1 ps; area includes tiles and macros
top_balance_global_route,bpe_top,final,0.077,0.000,0.010,,0,30852,79426.2,-,as top_balance_aim60 and the tile pins' drivers sized again on global routes; flat at SS: tiles' earliest flops 23.1 ps apart; block skew 65.2 ps; dropped
top_balance_aim30,bpe_top,final,0.033,0.000,0.012,,0,30433,79167.5,4919a27,tree aimed at 30 ps then early tile pins delayed; flat at SS / TT / FF: tile pins 13.4 / 9.4 / 7.0 ps apart; block skew 34.8 / 26.2 / 24.0 ps; area includes tiles and macros
signoff_top_balanced,bpe_top,signoff,0.047,0.000,0.012,0,0,30413,4130.9,4919a27,whole sign-off PASS with --record; ir 1.076% VDD 0.886% VSS; 152.0 mW; area of the top's own cells
checks_balanced,both,checks,0.033,0.000,0.010,,,,,4919a27,project checks on the routed layouts pass and every planted fault is rejected; flat timing on sign-off parasitics setup SS func and hold FF; insertion 478.6 ps; block skew 33.7 ps; clock-cell drop 1.071%
handoff_balanced,both,handoff,,,,,,,,4919a27,hand-off views read back in OpenSTA against sign-off: top within 0.5 ps and tile within 0.8 ps at SS and FF in both modes; top model within 1.2 ps of flat port timing; LEF pins equal the DEF; three planted views rejected
release_1_0,both,signoff,0.034,0.000,0.004,0,0,,,c8afb9f,fresh clone: make signoff SIGNOFF_ARGS=--release; SIGNOFF PASS at both levels with the release bars; top setup +0.047 ns and hold +0.012 ns; layouts and figures equal to signoff_tile_final and signoff_top_balanced; checks and hand-off read-back pass; 75 min
synth_trial_1_1,bpe_tile,synth,0.004,,,,,30130,3847.2,3997116,stage A on the lanes' multipliers and one result delay line; product sum and fused sum rebuilt; longer search; 10.04% below release 1.0's 4276.3 um2; slack by synthesis's layout estimate
place_tile_1_1,bpe_tile,place,0.053,0.000,,,,30933,,6868916,stage A region level with lane 1 and a free column beside the bands; 192-bit crossing +107 ps at SS
signoff_tile_1_1,bpe_tile,signoff,0.034,0.000,0.010,0,0,31980,4323.3,507782f,whole sign-off PASS with --record; ir 0.162% VDD 0.172% VSS at a clock leaf buffer; 7.84 mW; die 7552.7 um2
signoff_top_1_1,bpe_top,signoff,0.066,0.000,0.012,0,0,31659,4189.0,507782f,whole sign-off PASS with --record; ir 0.975% VDD 0.924% VSS; 145.8 mW; die 124043.3 um2; tile views on sign-off's parasitics
checks_1_1,both,checks,0.033,0.000,0.011,,,,,507782f,project checks on the routed layouts pass; flat setup SS +33.2 ps and hold FF +11.1 ps; insertion 463.7 ps; tile pins 18.7 / 17.2 / 19.6 ps apart at SS / TT / FF; block skew 53.3 ps; clock-cell drop 0.390% in a tile and 0.955% at the top
handoff_1_1,both,handoff,,,,,,,,507782f,hand-off views read back in OpenSTA against sign-off at SS and FF in both modes; top model within 1.4 ps (SS) and 4.2 ps (FF) of flat port timing; tile model within 0.8 ps and 0.6 ps; LEF pins equal the DEF
release_1_1,both,signoff,0.034,0.000,0.010,0,0,,,9738797,fresh clone: make signoff SIGNOFF_ARGS=--release; SIGNOFF PASS at both levels with the release bars; top setup +0.066 ns and hold +0.012 ns; layouts and figures equal to signoff_tile_1_1 and signoff_top_1_1; checks and hand-off read-back pass; 70 min
signoff_tile_1_2,bpe_tile,signoff,0.034,0.000,0.010,0,0,31980,4323.3,2d3fb98,whole sign-off PASS with --record; figures equal signoff_tile_1_1; ir 0.162% VDD 0.172% VSS; 7.84 mW
signoff_top_1_2,bpe_top,signoff,0.044,0.000,-0.001,0,0,26724,3786.5,2d3fb98,whole sign-off FAIL on slack alone: hold shift FF -1.2 ps on 3 register-file ends; ir 0.944% VDD 0.841% VSS; 144.9 mW; hold buffers 2074
checks_1_2,both,checks,0.031,0.000,-0.002,,,,,2d3fb98,flat setup SS +30.5 ps; flat hold FF func +4.4 ps and shift -2.3 ps (FAIL); tile pins 17.5 / 17.2 / 18.7 ps apart at SS / TT / FF; earliest flops 17.5 / 17.2 / 18.9 ps; block skew 54.9 ps; clock-cell drop not run
extraction_probe_1_2,bpe_top,timing,,,-0.001,,,,,2d3fb98,final layout of signoff_top_1_2 timed in the layout tool on its own extraction and on sign-off's SPEF: worst shift hold at FF +10.9 ps against -0.8 ps; tile pins 5.6 to 17.0 ps later on sign-off's; OpenROAD's extraction of the final DEF equals sign-off's SPEF line for line
signoff_top_1_2a,bpe_top,signoff,0.032,0.000,0.006,0,0,26767,3788.9,c2dc3f2,whole sign-off PASS (no --record); pin stage and last hold stage on OpenROAD's extraction; 42 hold cells for 53 ends
checks_1_2a,both,checks,0.032,0.000,-0.003,,,,,c2dc3f2,tile pins 10.2 / 10.6 / 12.1 ps apart at SS / TT / FF; earliest flops 10.2 / 10.5 / 12.3 ps; flat hold FF func +7.1 ps and shift -3.0 ps (FAIL: register port outputs; 19 ports under +5 ps)
repeaters_1_1,bpe_top,repeaters,,,,,,31659,4189.0,9738797,"release 1.1's top rebuilt; make repeater-report: 12963 repeaters on 3994 links, 7656 on 1020 links over 200 um; hops median 71.3 um; estimate 32.3 ohm/um against 23.9 on the long links' layers"
signoff_tile_1_2b,bpe_tile,signoff,0.034,0.000,0.010,0,0,31980,4323.3,eb5577a,whole sign-off PASS with --record; figures equal signoff_tile_1_1
signoff_top_1_2b,bpe_top,signoff,0.032,0.000,0.006,0,0,26789,3790.5,eb5577a,whole sign-off PASS with --record; hold FF func +7.0 ps shift +6.1 ps; ir 0.944% VDD 0.841% VSS; 144.9 mW; hold buffers 2138; mutants 28/30 and 20/20
checks_1_2b,both,checks,0.032,0.000,0.006,,,,,eb5577a,layouts of eb5577a built at df099ff; every check passes; pins 10.2 / 10.6 / 12.1 ps; flat setup SS +31.6 ps; flat hold FF +7.1 (func) +6.4 (shift) ps; clock-cell drop top 0.897%; checks-rejects and handoff-readback-rejects reject every planted fault
handoff_1_2b,both,handoff,,,,,,,,eb5577a,hand-off views read back against sign-off at SS and FF in both modes; top within 1.3 ps; top model within 1.2 ps (SS) and 0.6 ps (FF) of flat port timing; tile model within 0.8 and 0.6 ps; LEF pins equal the DEF
rebuild_1_0,bpe_top,flow,,,,,,30413,4130.9,c8afb9f,release 1.0 rebuilt from its commit in a fresh clone: make top-final; top's own cells 30413 as release 1.0
release_1_2,both,signoff,0.034,0.000,0.010,0,0,,,8956256,fresh clone: make signoff SIGNOFF_ARGS=--release; SIGNOFF PASS at both levels with the release bars; top setup +0.032 ns and hold +0.006 ns; layouts byte for byte as signoff_tile_1_2b and signoff_top_1_2b; checks and hand-off read-back pass; 42 min
spares_1_3a,both,flow,0.026,0.000,0.009,0,0,27514,3906.5,-,first layout with spares (flow of 30e0bbb with the spare flops built into the tree); top 27514 non-spare cells; 653 spares; 72 cells serving spares alone; tile east port registers 26 ps later
spares_1_3b,both,flow,0.046,0.000,0.009,0,0,26031,3745.4,30e0bbb,spare flops hung on the nearest leaf after the tree; top 26031 non-spare cells; sign-off: tile PASS; top FAIL clock slew 109.8 ps at spare_74_flop0/CLK (11 pins); check-clock_tree: tile skew 82.9 ps and block skew 206.6 ps
spares_1_3c,both,flow,0.026,0.000,0.009,0,0,26180,3770.9,6606742,spare flops on leaves that drive flops; top flops beside release 1.2's leaves (5 core and 1 register); top 26180 non-spare cells; 578 spares
signoff_tile_1_3a,bpe_tile,signoff,0.040,0.000,0.007,0,0,31768,4349.2,6606742,whole sign-off PASS with --record; hold FF +7.2 ps; ir 0.173% VDD 0.161% VSS; 7.82 mW; 343 spares
signoff_top_1_3a,bpe_top,signoff,0.024,0.000,0.003,0,0,26180,3810.5,6606742,whole sign-off PASS with --record; hold FF func +7.1 ps shift +3.3 ps (under the +5 ps target); ir 0.937% VDD 0.822% VSS; 144.9 mW
checks_1_3a,both,checks,0.024,0.000,0.003,,,,,6606742,flat hold FF shift +1.0 ps (under +5); pins 16.8 / 12.9 / 20.0 ps; earliest flops 16.2 / 13.3 / 20.0 ps; spare report PASS (tile 14.1 / 28.4 um; top 23.7 um); hand-off read-back FAIL: tile model grad_valid hold at SS 5.8 ps from flat (tolerance 5)
spares_1_3d,both,flow,0.026,0.000,0.009,0,0,26467,3787.3,e911293,last hold stage settles the port constraints on each extraction and keeps 9 ps; +9.1 ps at FF in both modes on sign-off's extraction; 287 more hold cells
signoff_tile_1_3,bpe_tile,signoff,0.040,0.000,0.007,0,0,31768,4349.2,e911293,whole sign-off PASS with --record; hold FF +7.2 ps; hold SS +22.6 ps; ir 0.173% VDD 0.161% VSS; 7.82 mW; 343 spares; mutants 29/30 and 19/20
signoff_top_1_3,bpe_top,signoff,0.024,0.000,0.009,0,0,26467,3826.8,e911293,whole sign-off PASS with --record; hold FF func +9.1 ps shift +8.6 ps; ir 0.944% VDD 0.822% VSS; 144.9 mW; 578 spares; mutants 28/30 and 20/20
checks_1_3,both,checks,0.024,0.000,0.009,,,,,e911293,every check passes; flat setup SS +23.9 ps; flat hold FF +8.5 (func) +6.6 (shift) ps; pins 16.8 / 12.9 / 20.0 ps (target 12.5 missed); earliest flops 16.2 / 13.3 / 20.0 ps; spare report tile 14.1 / 28.4 um top 23.7 um; checks-rejects unit-table-rejects check-flow-faults reject every planted fault
handoff_1_3,both,handoff,,,,,,,,e911293,read-back FAIL on one of 894 tile model port checks at SS: grad_valid hold 51.0 ps through the model against 56.9 ps flat (tolerance 5 ps); tile views 3.3 ps from sign-off at SS; top within 0.3 ps; handoff-readback-rejects rejects its three faults
tree_1_3a,bpe_top,route,0.004,0.000,0.010,0,0,,,-,tiles' clock pins on a balanced tree of their own (LVT; single-width wires); pin stage 6.0 / 6.6 ps at SS / FF but pins 340 to 346 ps at SS (top's share 320 ps)
tree_1_3b,bpe_top,route,0.025,0.000,0.009,0,0,,,-,balanced tree on double-width double-spaced wires; pin stage 6.2 / 5.3 ps; flat 6.2 / 5.7 / 5.4 ps at SS / TT / FF; latest pin 320.8 ps at SS (0.8 ps over the top's share)
tree_1_3c,bpe_top,route,0.030,0.000,0.009,0,0,,,-,as tree_1_3b with triple width on M6 and M7; pin stage 9.1 / 7.8 ps; southern pins later; six threads
tree_1_3d,bpe_top,route,0.026,0.000,0.009,0,0,,,-,as tree_1_3b with SLVT tree cells but the pin drivers; routes changed; pin stage 12.8 / 7.7 ps
tree_1_3e,bpe_top,route,0.015,0.000,0.009,0,0,,,-,as tree_1_3b with an SLVT root; pin stage 13.1 / 5.9 ps; seven threads
tree_1_3f,bpe_top,route,0.029,0.000,0.010,0,0,,,-,as tree_1_3b with SLVT root repeaters and group nodes; pin stage 14.6 / 6.5 ps; seven threads
tree_1_3g,bpe_top,route,0.025,0.000,0.009,0,0,,,-,tree_1_3b's tree with SLVT pin drivers at the pin stage; pin stage 8.4 / 5.2 ps; pins 306.5 to 314.9 ps at SS; kept; seven threads
spares_1_3e,both,flow,0.025,0.000,0.009,0,0,27147,3850.0,e0b7e18,tree_1_3g built by the whole flow at eight threads; tile byte for byte as e911293; top 27147 non-spare cells (over 26910)
signoff_tile_1_3b,bpe_tile,signoff,0.040,0.000,0.007,0,0,31768,4349.2,e0b7e18,whole sign-off PASS with --record; the tile's layout of e911293; ir 0.173% VDD 0.161% VSS; 7.82 mW
signoff_top_1_3b,bpe_top,signoff,0.034,0.000,0.009,0,0,27147,3889.5,e0b7e18,whole sign-off PASS with --record; hold FF func +9.2 ps shift +9.3 ps; ir 0.979% VDD 0.942% VSS; 145.2 mW; 2369 hold buffers; not kept (cells over 26910); runs/signoff.csv returned to signoff_top_1_3's figures
checks_1_3b,both,checks,0.034,0.000,0.009,,,,,e0b7e18,pins 8.3 / 5.5 / 5.3 ps; earliest flops 8.0 / 5.5 / 5.3 ps; top's part 318.1 ps at SS; skew of the top's registers 53.3 ps at SS; flat setup SS +28.2 ps hold FF +9.2 ps; spare report FAIL: guides cover 94.8% of the top's nets
handoff_1_3b,both,handoff,,,,,,,,e0b7e18,read-back FAIL: tile model grad_valid hold at SS 5.8 ps from flat; top model m_axis_tready hold at FF 41.3 ps against 47.8 ps flat
tree_1_3h,bpe_top,route,,,,,1,,,-,tile pins kept out of the builder's build; four cells in front of the builder's root align the trees by estimate; pin stage 8.6 / 5.9 ps; one marker left after the pin stage (an M1 loop on clknet_leaf_7__06218_) also after a second round on that net; stopped
release_1_3,both,signoff,0.024,0.000,0.009,0,0,26467,3826.8,f57e1d3,fresh clone: make signoff SIGNOFF_ARGS=--release; SIGNOFF PASS at both levels with the release bars; record 18 of 18 (every figure equal to runs/signoff.csv); layouts byte for byte as the checkout's build of 2621f85; every check passes; hand-off read-back FAIL on the tile model's grad_valid hold at SS (5.8 ps; exit 2); 54 min
models_1_4a,both,handoff,,,,,,,,906d269,release 1.3's models on release 1.3's layouts read back at SS / TT / FF in a scratch folder: tile model grad_valid hold -5.8 / -3.5 / -2.5 ps; top model m_axis_tready hold -2.9 / +0.0 / -1.9 ps; AO221x1 B2 fall 38.9 ps in the layout tool against 44.8 ps in OpenSTA (fastest when group)
slack_top_1_4a,bpe_top,signoff,0.024,,0.009,,,,,ae570ce,signoff --only slack on release 1.3's top with the tile models written with each input timed alone; SIGNOFF PARTIAL; setup SS +24.3 ps; hold FF func +9.1 ps shift +8.6 ps (as signoff_top_1_3)
handoff_1_4a,both,handoff,,,,,,,,634f383,tile-views handoff handoff-readback at THREADS=4 with TT; every check within 5 ps; tile model 0.8 / 0.6 / 0.6 ps; top model 1.0 / 0.6 / 0.5 ps; tile views 3.3 / 1.9 / 0.8 ps; top views 0.3 ps against slack_top_1_4a; rejects reject four faults; tile layout unchanged
tree_1_4a,bpe_top,route,,,,,0,,,-,third form rebuilt: pins out of the builder's build; own tree with double-width rule; branch chosen by placement estimate; stopped first on the ring on M1 in clknet_leaf_7__06218_ through an ICGx8DC CLK pin; routed again without the rule it came out clean; flat pins 17.5 / 12.4 / 9.5 ps; gap -60.6 / -57.8 / -56.5 ps; top's part 340.0 ps; the rule was written as taper over the whole pins' tree
tree_1_4c,bpe_top,route,,,,,0,26940,,-,no rule on the pins' tree; LVT tree; branch wire and cell chosen on routed wires; flat pins 1.7 / 1.5 / 1.5 ps; flops 1.7 / 1.6 / 1.5 ps; gap +6.9 / +0.9 / -3.1 ps; top's part 334.5 ps (over 320); block skew 32.7 / 35.8 / 39.9 ps
tree_1_4f,bpe_top,route,,,,,0,,,-,two SLVT levels in the pins' tree; alignment by the midpoint of early and late edges; flat pins 4.4 / 4.5 / 5.1 ps; gap +12.2 / +1.7 / -4.9 ps (the pin stage read +6.0 / -8.3); top's part 308.7 ps
tree_1_4g,bpe_top,route,,,,,0,,,-,as f with the late edge and derates off; 41 top spare flops (one per cluster among registers) with 29 own clock buffers fed from leaves up to 282 um away; gap +11.5 / -1.6 / -10.4 ps; block skew 322.1 / 292.0 / 278.2 ps (spare_50_flop0); not kept
tree_1_4i,bpe_top,route,0.004,0.000,0.009,,0,27415,,-,LVT tree with SLVT root and multiplexer; release 1.3's spares; flat pins 3.2 / 2.7 / 3.2 ps; gap +4.0 / -1.6 / -4.6 ps; top's part 323.1 ps (over 320); top cells over 26910
tree_1_4j,bpe_top,route,-0.014,-0.035,0.009,,0,26781,,-,branch fed from the pins' tree's root (BUFx16f SLVT); pin stage pins 3.2 / 4.3 ps; latest pin 311.1 ps; gap read +12.0 / -0.6 ps once routed again against +6.2 in its trial (the tiles' flops moved with the branch's load)
spares_1_4a,bpe_top,final,,,,,0,27403,,-,THREADS=4 stage by stage: top clusters and flops chosen among cells from release 1.3's routed top; 77 clusters; 41 spare flops hung on nets into clock gates or own buffers; reach to gates 27.2 um (miss); clk flop reach 48.9 um (miss); sign-off timing: clock slew 48.3 ps; not kept
spares_1_4b,bpe_top,final,,,0.0075,,0,27014,,-,THREADS=4: grid from spares_1_4a's layout; 70 clusters; 51 spare flops (18 on leaves; 17 on nets into clock gates; 16 on own buffers); reach to gates 29.0 um (miss); clk flop reach 65.0 um (miss); block skew 219.6 / 171.3 / 147.4 ps (fail; nets into gates 20 to 230 ps early); not kept
tree_1_4k,bpe_top,route,0.032,0.000,0.009,,0,26743,,c51b3cd,release 1.4's flow: the pin stage reads the tiles' mean again for every trial and routes the best trials in turn; branch 64 um with BUFx16f SLVT; pin stage pins 3.2 / 4.3 ps; gap +5.7 / -5.7 ps
signoff_tile_1_4,bpe_tile,signoff,0.040,0.000,0.0072,0,0,31768,4349.2,c51b3cd,whole sign-off PASS with --record; layout byte for byte release 1.3's
signoff_top_1_4,bpe_top,signoff,0.038,0.000,0.0093,0,0,26743,3842.7,c51b3cd,whole sign-off PASS with --record; hold FF func +9.6 ps shift +9.3 ps; ir 0.961% (VSS); 144.8 mW; 2017 hold cells; 325 clock cells; clock slew 32.1 ps
checks_1_4,both,checks,0.038,0.000,0.0093,,,,,c51b3cd,"make signoff's checks: pins 5.5 / 5.7 / 6.3 ps; flops 4.8 / 5.2 / 6.0 ps; gap +6.3 / -1.5 / -5.2 ps; top's part 309.0 ps; block skew 34.2 / 39.8 / 43.9 ps; flat setup SS +37.6 ps hold FF +9.0 / +9.3 ps; spare report FAIL on the top's flop reach (clk 510.0 um, reg_clk 34.8 um); every other check PASS; rejects of clock_tree, spare_report and handoff reject their faults"
handoff_1_4b,both,handoff,,,,,,,,c51b3cd,"read-back at SS / TT / FF: every model check within 1.0 ps; tile views 3.3 / 1.9 / 0.8 ps, top views within 1.6 ps of sign-off; PASS"
release_1_4,both,signoff,0.038,0.000,0.0093,0,0,26743,3842.7,bc56548,fresh clone: make signoff SIGNOFF_ARGS=--release; SIGNOFF PASS at both levels with the release bars; record 18 of 18 at each; layouts byte for byte as the checkout's build of c51b3cd; every check passes but the spare report's top flop reach (exit 2); read-back PASS at SS / TT / FF; 48.7 min
eco_1_5a,bpe_top_eco,eco,0.025,0.000,-0.1302,0,0,26743,3842.7,06dfb9c,first metal-only form: select undelayed; hold in shift mode -130.2 ps at FF from access_data[3] to the flag; 17 changed nets
eco_1_5b,bpe_top_eco,eco,-0.1918,,0.0574,0,0,26743,3842.7,-,hold cell and five inverter pairs after the flag's AOI22; flat setup at SS -191.8 ps from the core reset through the chain; not kept
eco_1_5c,bpe_top_eco,eco,0.0001,,0.0322,0,0,26743,3842.7,-,delay on the select alone with the first perform and reset nets tapped; flat setup at SS +0.1 ps; not kept
eco_1_5d,bpe_top_eco,eco,0.0327,,0.0334,0,0,26743,3842.7,-,as kept with clock wires above M2 held 0.1 um wider in the scratch route; alignment at SS still +6.4 ps; not kept
eco_1_5e,bpe_top_eco,eco,,,,,13,26743,3842.7,-,as kept with clock wires above M2 held 0.3 um wider; 13 routing violations in the scratch route
signoff_eco_1_5,bpe_top_eco,signoff,0.033,0.000,0.0093,0,0,26743,3842.7,a9d0eec,"whole sign-off with --record; SIGNOFF PASS 31 passed; frozen: 0 cells added removed resized or moved, 30 nets rerouted = 30 changed nets; equiv and rtl 5616 of 5616 registers; DEF 5ac15647 GDS f5f06f5b netlist 9418e388"
checks_eco_1_5,bpe_top_eco,checks,0.0338,0.000,0.0091,,,,,26cd01d,project checks on the ECO top: pins 5.5 / 5.7 / 6.3 ps; alignment +6.4 / -1.5 / -5.2 ps; insertion 482.8 ps; block skew 34.2 / 39.8 / 43.8 ps; flat setup SS +33.8 ps hold FF +9.1 / +9.3 ps; four-state netlist 0 unknown; scan 8 chains; spare report OPEN on flop reach only; read-back within 1.1 ps; every check PASS
eco_paths_1_5,bpe_top_eco,eco,0.0338,,0.0323,,,,,26cd01d,slack through the 30 changed nets flat: setup SS +33.8 ps (read leg); hold FF +44.5 ps func and +32.3 ps shift
ci_1_5,both,ci,,,,,,,,26cd01d,.ci/run on a clean clone with an empty home: make test passed; 14.9 min while the release run shared the cores
release_1_5,both,signoff,0.033,0.000,0.0093,0,0,26743,3842.7,26cd01d,"fresh clone: make signoff SIGNOFF_ARGS=--release; bpe_tile SIGNOFF PASS 28; bpe_top_eco SIGNOFF PASS 32; record 18 of 18 each; frozen 0 cells changed 30 nets rerouted; release 1.4 layouts and the ECO's byte for byte; every check PASS, spare flop reach OPEN (signoff/pending); exit 0; 82.0 min"
hold_bars_1_5,both,build,,,,,,,,6db6cdf,release 1.5's layouts at 8 threads: release 1.4's tile and top byte for byte (release_1_4.sha256); ECO DEF 5ac15647 GDS f5f06f5b netlist 9418e388; signoff --only parasitics on bpe_tile (202 s) and bpe_top_eco (737 s): SIGNOFF PARTIAL with 3 of 3 items each
hold_bars_flat_1_5,bpe_top_eco,checks,0.0338,0.000,0.0091,,,,,6db6cdf,make check-flat_timing TOP_SIGNOFF=bpe_top_eco with hold at FF held to +5 ps: setup SS +33.8 ps; hold FF +9.1 ps func and +9.3 ps shift; PASS; planted stronger port buffer rejected at hold FF +2.9 ps
hold_bars_eco_paths_1_5,bpe_top_eco,eco,0.0338,,0.0323,,,,,85e9f6e,make eco-paths with setup 0 and hold at FF +5 ps and no untimed net but ties: setup SS +33.8 ps; hold FF +44.5 ps func and +32.3 ps shift; 9 tie nets untimed; PASS; planted faults rejected: setup SS -87.2 ps; hold FF shift +3.4 ps; open read leg
rtl_fault_1_6,both,bench,,,,,,,,245dadf,"bench runs before and after the mends: tile +test=shift fails on 2926e96 (link_alone at bpe_tile.sv:363) and passes on 9570891; top +test=added_cases fails before the restart mark (output beat 24 in every tile) and passes with it, at LANES 3 and in a scratch copy at LANES 2"
top_1_6,bpe_top,final,0.066,0.000,0.006,0,0,26887,3879.2,64b5be6,"top laid out from the RTL with the flag and the restart mark at 8 threads; layout tool's timing; tile layout unchanged (release 1.4's sums); 589 pins moved by up to 5.6 um; kept"
pins_1_6,bpe_top,final,-0.007,-0.007,0.006,0,0,26660,,64b5be6,"as top_1_6 with release 1.4's pin places read from a file written from its final DEF; setup -7.4 ps at SS on access_data[0] to inverse_length[24] under the 1176 ps crossing bound, 790 ps of buffers; not kept"
signoff_tile_1_6,bpe_tile,signoff,0.040,0.000,0.0072,0,0,31768,4349.2,64b5be6,"whole sign-off PASS with --record (27 passed); figures equal release 1.4's; 14 bench items with +test=shift; coverage 100% lines and branches; mutants 29 of 30 and 19 of 20"
signoff_top_1_6a,bpe_top,signoff,0.048,0.000,0.0084,0,0,26887,3879.2,688775c,"whole sign-off without --record on top_1_6: every check PASS but record (excepted endpoints 374 against 372); replaced by signoff_top_1_6"
signoff_top_1_6,bpe_top,signoff,0.048,0.000,0.0084,0,0,26887,3879.2,688775c,"whole sign-off PASS with --record (30 passed) on top_1_6; hold FF func +9.2 ps shift +8.4 ps; ir 0.964% (VDD) 0.899% (VSS); 145.5 mW; 1782 hold cells; 506 clock cells; clock slew 29.0 ps; mutants 28 of 30 and 20 of 20; coverage 100% and 99.7%"
checks_1_6,both,checks,0.0407,0.000,0.0092,,,,,688775c,"make checks on top_1_6: pins 11.1 / 10.3 / 10.4 ps; flops 10.9 / 10.2 / 10.5 ps; gap +7.4 / +1.3 / -1.7 ps; top's part 315.3 ps; insertion 488.9 ps; block skew 39.3 / 37.1 / 38.5 ps; flat setup SS +40.7 ps hold FF +9.2 / +9.2 ps; x after reset 0 of 61; scan 8 chains of 4330 to 4331; spare report OPEN on the flop reach only (clk 509.5 um, reg_clk 30.7 um); every other check PASS"
checks_rejects_1_6,both,checks,,,,,,,,4add711,make checks-rejects on top_1_6: 17 planted faults rejected; the flat margin fault leaves +0.9 ps at FF
handoff_1_6,both,handoff,,,,,,,,688775c,"make handoff-readback on top_1_6: top's model within 2.2 ps, top's views within 1.5 ps, tile's views 3.3 / 1.9 / 0.8 ps; PASS"
ci_1_6a,both,ci,,,,,,,,f7f90df,.ci/run on a clean clone with an empty home: make test passed; 22.4 min while a sign-off shared the cores
ci_1_6,both,ci,,,,,,,,f0ffbfe,.ci/run on a clean clone with an empty home: make test passed; 19.9 min while the release run shared the cores
release_1_6,both,signoff,0.048,0.000,0.0084,0,0,26887,3879.2,f0ffbfe,"fresh clone: make signoff SIGNOFF_ARGS=--release; bpe_tile SIGNOFF PASS 28; bpe_top SIGNOFF PASS 31; record 18 of 18 each; tile layout release 1.4 byte for byte; top DEF ed1ba4a8 GDS 00875f87 netlist c71c5c22 as the checkout; every check PASS, spare flop reach OPEN (signoff/pending); exit 0; 105 min"
