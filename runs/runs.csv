run,date,level,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
S1,2026-12-22,che_tile,trial,synthesis,,,,,,4742,32582,BUTTERFLIES=1 RVT-only trial map for the count
S2,2026-12-22,che_tile,trial,synthesis,,,,,,6549,47323,BUTTERFLIES=2 RVT-only trial map for the count
S3,2026-12-22,che_node,trial,synthesis,,,,,,,21379,top alone RVT-only trial map for the count
T1,2026-12-22,che_tile,19:40,placement,-121.0,,,,,5725,45253,scan_en daisy-chained by repair; die 54 x 230.85
T2,2026-12-22,che_tile,20:15,placement,-9.0,-26.7,,,,,48267,own scan_en tree
T3,2026-12-22,che_tile,20:30,placement,-3.8,-24.7,,,,,,
T4,2026-12-22,che_tile,20:36,placement,-26.5,-677,14.5,,,6098,48883,scan_mode to clock-gate SE paths; die 54 x 245.7
T5,2026-12-22,che_tile,20:36,placement,42.0,0,,,,6098,48883,scan held by case analysis in func; die 67.12 x 196.56; 51.3% placed
N1,2026-12-22,che_node,20:36,placement,-528.0,-16566.5,,,,,35147,chain-in and scan-in registers far from their pins
N2,2026-12-22,che_node,20:36,placement,,,,,,,35147,global placement diverged (GPL-0304)
N3,2026-12-22,che_node,20:36,placement,9.3,0,,,,,35147,edge registers fixed at the west edge; die 753.84 x 514.08 (1.47:1)
N4,2026-12-22,che_node,20:36,placement,-269.0,-11700.0,,,,,35147,new 909.8 x 414.7 outline; pilot input registers and register crossing far from their pins
N5,2026-12-22,che_node,20:36,placement,-206.5,-5607.6,,,,,35147,pilot registers fixed under their pins; request synchronizer left at the north pins
N6,2026-12-22,che_node,20:36,placement,-93.6,-6049.9,,,,,35147,request synchronizer fixed in the hub; register read mux spread between hub and pins
N7,2026-12-22,che_node,22:40,placement,-171.9,-3745.6,,,,,34750,registered address decode and read data; access registers drifted north
N8,2026-12-22,che_node,22:40,placement,-16.9,-22.3,,,,,34750,access registers fixed in the hub; chain_in_credit and chain_out_delta[10] left
N9,2026-12-22,che_node,23:00,placement,0.7,0,,,,,34883,credit pulse decided a cycle ahead in the hub; chain-out registers fixed at the east edge
T6,2026-12-22,che_tile,20:36,clock tree,6.9,0,5.0,,,6950,51263,LVT tree; 3615 hold buffers at ss and ff; 55.1% placed
T7,2026-12-23,che_tile,fe90ed2,global route,3.1,0,9.8,0,,6967,51473,no overflow on M2-M5; 197 hold buffers; 55.7% with taps
T8,2026-12-23,che_tile,fe90ed2,GDS,88.6,0,,0,0,6967,51473,8 detailed-route iterations to 0 markers; extracted SS in the flow
ST1,2026-12-23,che_tile,fe90ed2,sign-off,29.8,,3.9,,0,6967,51473,SIGNOFF OPEN: rtl and electrical open; IR 0.26%; leakage at TT 0.180 mW
N10,2026-12-23,che_node,fe90ed2,clock tree,,,,,,,,tiles on the tool's macro tree; 322 delay buffers; hold repair out of buffers (RSZ-0060)
N11,2026-12-23,che_node,fe90ed2,clock tree,-414.2,-18955.5,-178.8,,,,,tiles and SRAMs hung by script; gated branches 495 to 855 ps; 13567 hold buffers
N12,2026-12-23,che_node,fe90ed2,clock tree,-457.3,-65312.2,-139.2,,,,,trial: 91 clock gates moved to matching branches; not kept
N13,2026-12-23,che_node,fe90ed2,clock tree,-424.5,-43352.6,-160.0,,,,,trial: gates moved by register arrival; 40 um clusters; not kept
F1,2026-12-23,che_tile,fe90ed2,placement,-5.4,-33.1,,,,6482,46770,outline at 58%: tile 66.096 x 191.97 um; node 895.104 x 406.080 um floorplan passes the floorplan check
N14,2026-12-23,che_node,fe90ed2,global route,,,,897,,,,on N11; clock nets at default rules; stopped in incremental routing after 45 minutes
T9,2026-12-23,che_tile,3b27c9d,GDS,89.5,0,10.0,0,0,6899,50710,set outline 66.096 x 191.97 um; 57.4% with taps; 2927+87 hold buffers; 0 router markers after 8 iterations
ST2,2026-12-23,che_tile,3b27c9d,sign-off,-3.1,,4.0,,0,6899,50710,SIGNOFF FAIL: setup -3.1 ps on 2 endpoints; rtl and electrical open; IR 0.22%; leakage at TT 0.184 mW
N15,2026-12-23,che_node,3b27c9d,clock tree,-488.5,-13789.2,-200.0,,,,,per-lane hub gates; tile clock lines from the port; 13531 hold buffers (RSZ-0060); not kept
N16,2026-12-23,che_node,3b27c9d,clock tree,-524.8,-15681.0,-146.7,,,,,hub stage fixed in the hub; 153 clock gates hung on the register tree; far scan share and removed repeaters; not kept
N17,2026-12-23,che_node,f53a213,clock tree,-49.4,-230.5,-62.5,,,217954,,shares near their tiles; repeaters kept; 20082 hold buffers; on the routed tile's views
N18,2026-12-23,che_node,5296c55,global route,-274.0,-56736.2,-187.6,859,,,,on N17; routed once without repair (NODE_GRT_REPAIR=0); overflow in the row channel's east end
N18,2026-12-23,che_node,5296c55,GDS,19.7,,,,0,,,final figure timed without parasitics and with via-free extraction; not comparable with sign-off
T10,2026-12-23,che_tile,3b27c9d,GDS,-0.4,0,3.5,0,0,6900,50714,commit 495f168; scan root of four buffers; 20 ps setup margin at CTS (+17.1) and global route (+20.6); 0 markers after 6 iterations in 2 h 05 min; final figure from its own SPEF with via resistance
ST3,2026-12-23,che_tile,3b27c9d,sign-off,-0.4,,3.5,,0,6900,50714,SIGNOFF OPEN: slack -0.4 ps on 1 endpoint; 25 slew pins at 0.3406 ns; rtl open; IR 0.23%; leakage at TT 0.184 mW
ST4,2026-12-23,che_tile,3b27c9d,sign-off,,,-9.6,,,,,SLVT swaps incl. 6 clock buffers; hold -9.6 ps on 17 endpoints; stopped; not kept
ST5,2026-12-23,che_tile,3b27c9d,sign-off,38.6,,-9.6,,,,,SLVT swaps of 11 data cells; setup and slew met; hold -9.6 ps and lvs gds/wires (6 places) after the second write; stopped; not kept
ST6,2026-12-23,che_tile,3b27c9d,sign-off,-0.4,,3.5,,0,6900,50714,T10 final rebuilt without swaps (bc25350); SIGNOFF OPEN as ST3; record committed
N19,2026-12-23,che_node,3b27c9d,GDS,-331.2,-44968.8,,757,0,,61701,commit 6aa3723 on T10's global-route views; CTS -66.9/-69.0 with 20499 hold buffers; grt -326.3/-196.4 without repair; 0 markers after 6 iterations in 2 h 14 min
SN2,2026-12-23,che_node,3b27c9d,sign-off,-331.2,,-231.7,,,,,"partial figures; slack and electrical open (11629 slew pins, scan_en without tree); 16 unlisted scan crossings; later checks not reached"
T11,2026-12-23,che_tile,3b27c9d,GDS,23.3,0.0,9.3,0,0,6907,,commit b6abea4 plus the repair stage; grt +24.3/+10.0; drt 0 markers in 38 min; repair stage 2 slew nets 79 hold buffers then routed again (0 markers)
ST7,2026-12-23,che_tile,3b27c9d,sign-off,23.3,,9.3,,,6907,,"SIGNOFF FAIL only on the listed slack and electrical rows, which are removed; rtl open; IR 0.22%; leakage TT 0.184 mW"
T12,2026-12-24,che_tile,2cb85d2,GDS,24.6,0.0,9.1,0,0,6914,50874,butterfly tails start from x_*; synth 48882 cells; drt 73 min and repair stage 59 min on 6 to 8 threads beside the node; 0 markers
ST8,2026-12-24,che_tile,2cb85d2,sign-off,24.6,,9.1,,,6914,,SIGNOFF PASS; rtl 7243 of 7243 registers proved; IR 0.29%; leakage TT 0.178 mW; power 13.33 mW
N20,2026-12-24,che_node,3b27c9d,GDS,-192.8,-24548.4,,945,1,,64467,commit 81fae55 on T11's global-route views; scan control trees; straps under the bumps; CTS -45.2/-68.9; grt repaired -230.1/-109.6; drt 1 marker after 21 iterations in 71 min
SN3,2026-12-24,che_node,3b27c9d,sign-off,-192.8,,-141.8,,,,,partial figures; slack electrical clocks macros open; crossings now pass; 655 slew pins at the scan_en tree root
E1,2026-12-24,che_node,3b27c9d,global route,,,,,,,,experiment on N20's clock-tree database: 481 BUFx2 pads against the 95th percentile of the register tree's leaf arrivals on routed estimates; p05 to p95 130 -> 110 ps but every arrival about 100 ps later after routing again; not in the flow
N21,2026-12-24,che_node,2cb85d2,GDS,-246.0,-55252.8,,1385,1,,67035,afb1d75 on T12's final views; M6 on the tile pin lines and M7 every 2.7 um; 0.5 um tile halo for the grid; scan control repeaters; CTS -94.4/-104.5; grt repaired -154.2/-84.2; drt 1 marker in 80 min on 12 threads
SN4,2026-12-24,che_node,2cb85d2,sign-off,-246.0,,-111.9,,0,,,SIGNOFF FAIL only on pending rows that now pass (macros drc levels record); open routing (1 M4 marker) ir 3.24% slack clocks electrical goals (tool); leakage TT 0.900 mW; power 293.2 mW
N22,2026-12-24,che_node,2cb85d2,global route,-197.2,,-109.6,,,,,"6163231; trunk stages fixed halfway; CTS leaves 963 ps with 182 delay buffers; worst the rst_n bound; stopped when the machine did, logs lost"
E2,2026-12-24,che_node,2cb85d2,clock tree,-72.7,-307.0,-70.5,,,,,experiment on N22's placement with T13's clock-tree views: 50 um gate clusters (leaves 956 -> 671 ps) and gates padded after branch buffering; -163.8/-135.4 as N22; kept
T13,2026-12-24,che_tile,2cb85d2,GDS,24.6,0.0,9.1,0,0,6914,,"a10aa19 on a new machine, 12 threads; same figures as T12; drt 51 min and repair stage 50 min"
ST9,2026-12-24,che_tile,2cb85d2,sign-off,24.6,,9.1,,,6914,,SIGNOFF PASS; same figures as ST8; IR 0.29%; leakage TT 0.178 mW; power 13.33 mW
N23,2026-12-24,che_node,2cb85d2,global route,-164.1,-22804.4,-139.2,10900,,,,"383d841 on T13's final views; CTS -64.6/-61.3 with leaves at 664 ps and 17,401 hold buffers; 9,703 overflow in the first pass at the packed trunk stages; stopped before detailed routing"
E3,2026-12-24,che_node,2cb85d2,global route,-108.7,-2170.6,-72.9,5352,,,,"experiment: d48f135 trunk stages spread along the channel; first-pass overflow 5,352 (N23: 9,703); CTS figures given; 22,416 hold buffers; stopped before repair"
H1,2026-12-24,che_tile,2cb85d2,hand-off,24.6,0.0,9.1,,,6914,,T13's final database; six hand-off SDCs (func and shift at SS TT FF) with 298 port delays each resolved to the mean register arrival; each reads alone; OpenSTA on the hand-off views alone within 0.63 ps of the flow (tolerance 2 ps); node not run
N24,2026-12-24,che_node,2cb85d2,placement,5.4,0.0,,,,216204,40310,"acb1d84 on T13's final views, 3 threads; outline 895.104 x 399.600 um with an 11.34 um row channel (N23: 17.82); row channel 45.4% used; legalizer 0.2 um mean and 43.0 um at most (N23: 0.3 and 103.2); early sign-off 5 passed; grid rails at the SRAMs all within 4.72 um of a via"
E4,2026-12-24,che_node,2cb85d2,clock tree,-5.9,-24.8,-13.0,,,,,"experiment on N23's placement, clock port moved to the south edge: designed distribution (stem, 14 equal lines of 432.8 um, offsets of BUFx8 at 40 um, local trees); registers 712 to 738 ps at SS; 11,081 hold buffers (N23: 17,401)"
E5,2026-12-24,che_node,2cb85d2,global route,,,,8085,,,,as E4 with tiles padded by BUFx8; first pass of global routing: tile pins 465 to 607 ps on routed estimates against 407 to 430 ps on placement estimates; stopped in the repair
N25,2026-12-24,che_node,8933f7b,global route,-56.5,-825.8,-51.3,95451,,,,"418ee92 on T13's views, 6 threads: launch stages, 11.34 um row channel, designed distribution; placement +12.4 ps; CTS -56.5/-51.3 with 16,761 hold buffers; first-pass overflow 95,451 (M6 66,360 over the tiles of columns 3 to 6); stopped at EST-0104 while padding on routed estimates"
E6,2026-12-24,che_node,8933f7b,clock tree,-5.1,-30.2,-51.0,,,,,"experiment on N25's placement: line and tap pads BUFx4 with an 8 ps tolerance, tiles aimed at the tile's mean arrival; 7,356 hold buffers; tile pins -3.7 to +17.0 ps at SS, -2.0 to +12.3 ps at FF against their lanes"
E7,2026-12-24,che_node,8933f7b,clock tree,-82.5,-1232.4,-67.7,,,,,"as E6 with a second tap trim after the gates moved: the gates on the offset stage nets made every unit about 90 ps later, registers aimed at 787.6 ps; 18,219 hold buffers"
E8,2026-12-24,che_node,8933f7b,global route,,,,91209,,,,"probe: first pass of global routing from N25's clock-tree database with the clock on the default layers M4 to M7: M6 65,816, M4 16,433, so the clock's M6 and M7 range is not the cause"
E9,2026-12-24,che_node,8933f7b,clock tree,-39.7,-435.2,-48.6,,,,,"as E7 with the gates of each offset stage on a shared branch buffer: registers aimed at 730.7 ps after the gates moved (695.7 before); 16,752 hold buffers; taken out again"
T14,2026-12-24,che_tile,2cb85d2,GDS,10.6,0.0,11.6,0,0,,51057,"tile-t14 branch (1a6bc30 flow, 791d737 Vt stage); 25 ps port hold margin; 4 unloaded buffers removed after the scan stitch; drt 94 min and repair stage 94 min on a shared machine; Vt recovery SLVT 24.4 -> 0.2%, RVT 53.6 -> 95.5%, leakage TT 0.123 -> 0.012 mW (flow power report); figures after recovery, flow timing"
ST10,2026-12-24,che_tile,2cb85d2,sign-off,,,,,,,,"on T14: lvs fails gds/wires (6 M2 wires missing from the GDS), drc and routing fail (11,111 V1 enclosure and 10,608 M2 minimum-area markers) since the recovery session's database lost its patches at extraction; the other 23 checks pass"
ST11,2026-12-24,che_tile,2cb85d2,sign-off,10.6,0.0,11.6,0,0,6935,51057,"on T14 with the swaps applied to the repaired database as routed (11604ea): SIGNOFF PASS, 26 passed; IR 0.293%; leakage at TT 0.0142 mW (0.178 mW in ST9 before recovery)"
N26,2026-12-24,che_node,8933f7b,global route,-32.7,-316.3,-55.4,95656,,,,"T14 views, E6's clock-tree stage; 16,731 hold buffers (10,373 on scan inputs); first pass of global routing, M6 65,164; stopped: overflow traced to the lanes' launch buses"
E10,2026-12-24,che_node,8933f7b,clock tree,,,3.6,,,,,"E9's clock-tree database with its hold buffers removed, chains restitched flop by flop in clock order: 11,654 hold buffers (16,697 without the restitch)"
E11,2026-12-24,che_node,8933f7b,clock tree,-40.8,,4.4,,,,,"N26's clock-tree database with its hold buffers removed, chains restitched by clock leaf: 8,270 hold buffers, 1,232 on scan inputs"
E12,2026-12-24,che_node,8933f7b,clock tree,-40.8,,-30.5,,,,,"E11 with the HB delay cells freed for hold repair: 3,439 HB4xp67 and 32 BUFx2; 742 ps of TNS left at the chain credit input"
N27,2026-12-24,che_node,8933f7b,global route,-51.5,-604.6,1.0,93949,,,,"f47deab: restitch by clock leaf and delay cells, 2,452 HB4xp67 and 154 BUFx2 for hold; first pass of global routing, M6 64,729; stopped"
N28,2026-12-24,che_node,137c5cd,global route,-55.5,-1094.0,4.4,26696,,,,"shared command launch stages; 827 HB4xp67 and 75 BUFx2 for hold at the clock tree; first pass of global routing, M6 15,966; stopped"
E13,2026-12-24,che_node,137c5cd,global route,,,-463.7,11607,,,,"N28's clock-tree database routed with M6 and M7 adjustment 0.05 and 20 congestion iterations, no repair; distribution on routed estimates: line ends 561 to 996 ps, units 913 to 1528 ps (detours)"
E14,2026-12-24,che_node,137c5cd,clock tree,,,,,,,,"N28's clock-tree database with every other M7 strap pair removed: drop map VDD 2.30% against 1.59% (node limit 2.1%); straps kept"
N29,2026-12-24,che_node,7f231a8,global route,-26.0,-370.2,6.5,11507,,,,"shared launch, restitch, delay cells, Gram reader reset fix, M6 and M7 adjustment 0.05; 37 HB4xp67 and 310 BUFx2 for hold at the clock tree; first pass of global routing, M6 4,420, M7 5,114"
N30,2026-12-24,che_node,d25d4a6,global route,-40.4,-946.1,6.6,7458,,,,"as N29 with the west launch bands spread over the hub's height, each with its lane's hub stage of the pilot write; 11 HB4xp67 and 8 BUFx2 for hold; first pass of global routing, M6 1,402, M7 4,545; stopped"
E16,2026-12-25,che_node,f9bb191,global route,,,,4975,,,,"N30's clock-tree database with the distribution's 164 nets routed first and held; routed line ends 388 to 434 ps (N30 with the signals: 483 to 905 ps); repair on routed estimates stopped after an hour in its first slew iteration"
E18,2026-12-25,che_node,f9bb191,global route,,,,5908,,,,"every clock net above the leaves (982) routed first and held, resistance-weighted; line ends 394 to 445 ps; placement check failed on the held wiring (DPL-0010), since run with the wiring released"
N31,2026-12-25,che_node,aadedc7,global route,14.6,0.0,-106.4,6377,,,,"N30's clock-tree database, clock nets held, lines trimmed on extraction (17 BUFx4), routed once (NODE_GRT_REPAIR=0); line ends 430 to 459 ps; hold misses at 2,764 endpoints"
N32,2026-12-25,che_node,b4f7931,clock tree,-20.1,-543.9,6.9,,,,,"chain-in relay (review R5) from synthesis on T14's views; 48 HB4xp67 and 731 BUFx2 for hold; worst setup the pilot_ready output"
N32,2026-12-25,che_node,b4f7931,global route,8.7,0.0,-95.7,4586,,,,"clock nets held, 15 line pads, routed line ends 406 to 443 ps; routed once; M6 2,600"
N31,2026-12-25,che_node,2d311f7,detailed route,,,,,49,,,"24 iterations, 1 h 44 min on 11 threads; stopped at the release of the held clock nets, which the router had left without wiring; no database written"
V6,2026-12-25,che_node,4541a58,mutant proofs,,,,,,,,"survivors 12 and 21 proved equivalent: the mutant unit equal under a condition, and the tile, sequencer and lanes (12) or the sequencer (21) keeping it; k-induction with invariants relating the engine's counters to the protocol's count (2 s) where pdr was undecided in run V1; make mutant-proofs 8 of 8 in 5 min 8 s, make mutant-proofs-bad 8 of 8; sign-off mutants on a57ba0a still 27 of 30 and 19 of 20"
N32,2026-12-25,che_node,b4f7931,detailed route,,,,,42,,,"held clock wiring kept through the router (a57ba0a); 1 h 44 min on 12 threads; every marker at the notch's corner"
N32,2026-12-25,che_node,b4f7931,routed extraction,-606.4,-196659.1,-136.0,,,,,"before repair; the router cleared 4,586 overflow by detours, 2,041 nets over twice their pin box; 2,924 slew pins"
N33,2026-12-25,che_node,b4f7931,clock tree,-9.0,-21.4,4.9,,,,,"N32's placement; gates on a crowded stage in groups, 62 ICGx4; 203 hold cells, 545 gate pads (44f77ee)"
N33,2026-12-25,che_node,b4f7931,global route,8.7,0.0,-61.3,3036,,,,"units and tiles trimmed on the routed clock: unit registers 695 to 748 ps; M6 1,242; not routed in detail"
N32,2026-12-25,che_node,b4f7931,repair,-418.5,-73922.4,10.3,,,,,"on the routed extraction, before the ECO route; 3,456 new cells; the ECO route stopped twice on DRT-1231 (scan enable pins beside new cells), run stopped, no database"
N34,2026-12-25,che_node,b4f7931,clock routing,,,,,0,,,"N33's clock tree; only the 1,163 of 1,350 clock nets that the trim changed routed again; line ends 410.8 to 441.2 ps, unit registers 692 to 744 ps"
N34,2026-12-25,che_node,b4f7931,global route,,,,2752,,,,"old M6 capacity over the tiles (3 of 8 tracks); wirelength 1,678,342 um; stopped after its congestion report when its script changed, no database"
N35,2026-12-25,che_node,b4f7931,global route,18.9,0.0,-61.6,1542,,,,"N34's clock stage; M6 over the tiles given back its tracks (7742503); wirelength 1,349,296 um; 1,110 of the overflow on strap rows over the tiles"
VT1,2026-12-25,che_node,b4f7931,vt recovery,-606.4,,-136.0,,,,50654,"trial on N32's routed database before repair; failed the shift mode's hold at u_core_reset_sync.stage1 by 2.1 ps after 327 flip-flops were swapped"
VT2,2026-12-25,che_node,b4f7931,vt recovery,-606.4,,-136.0,,,,50654,"same trial with the registers' flavor kept (9a52343): every figure of both modes held; leakage at TT 0.862 to 0.846 mW (0.773 in the SRAMs); SLVT 4.8%, RVT 58.6%"
N35,2026-12-25,che_node,b4f7931,detailed route,,,,,5247,,,"stopped at the 8th iteration (N32: 45); 5,233 markers in the row channel on M2 to M4, whose M6 the first capacity script had left doubled"
N36,2026-12-25,che_node,b4f7931,global route,18.9,0.0,-61.6,0,,,,"N34's clock stage; M6 capacity by blocks (8cd6d00, 575a5bf); wirelength 1,230,498 um"
N36,2026-12-25,che_node,b4f7931,detailed route,,,,,10246,,,"stopped after the 5th iteration to land (N35: 7,903; N32: 46); no database"
N36,2026-12-26,che_node,b4f7931,detailed route,,,,,27932,,,"routed again with a marker report each iteration, stopped after the first: 24,757 of 27,932 markers in the row channel on M2 to M4; 210 M6 guides across the channel at x = 370 um (N32: 122), from a unit error in the capacity script's track count"
N32,2026-12-26,che_node,b4f7931,repair,-418.5,-73922.4,10.3,,,,,"repair stage again with new cells legalized a site apart: DRT-1231 three times, 136,996 violations at 20% of the third 0th iteration; stopped, no database"
N37,2026-12-26,che_node,b4f7931,global route,18.9,0.0,-61.6,0,,,,"N34's clock stage; M6 boost 1.6 (6 of 8 tracks over the tiles), blocks along the rows; wirelength 1,259,232 um; 174 M6 guides across the row channel at x = 370 um"
N37,2026-12-26,che_node,b4f7931,detailed route,,,,,13691,,,"0th iteration 40,336, first 13,691 (N32: 6,677), 11,658 in the row channel; stopped in the second for N38"
N38,2026-12-26,che_node,b4f7931,global route,18.9,0.0,-61.6,0,,,,"N34's clock stage; capacity script with the mended track count: M6 resource 4,917,881; wirelength 1,307,827 um; 127 M6 guides across the row channel at x = 370 um (N32: 122)"
N38,2026-12-26,che_node,b4f7931,detailed route,,,,,1,,,"24 iterations, 63 min on 14 threads: 31,037, 6,819, 4,534, 428 ... 1; one M2 short against a clock gate pad in the row channel"
N38,2026-12-26,che_node,b4f7931,routed extraction,-90.1,-1251.6,-13.3,,,,,"before repair: 66 setup and 72 hold endpoints, 709 slew pins (N32: -606.4 ps, -136.0 ps, 2,924)"
N38,2026-12-26,che_node,b4f7931,repair,0.4,0.0,6.1,,,,,"on the routed extraction: hold +22.1 ps at SS, 256 slew pins left; 851 new cells, 203 resized or moved; 1,686 neighbours' nets freed for the ECO route"
N38,2026-12-26,che_node,b4f7931,repair route,-478.5,-13316.0,4.4,,2,,,"full detailed route of the repaired node from the guides, clock nets held (fdf3f98): 39,670, 9,778, 7,245, 1,149 ... 2 markers, 1 h 36 min, no DRT-1231; extraction: setup -478.5 ps at SS on 213 endpoints (-90.1 before repair), hold +18.4 and +4.4 ps, 603 slew, 4 capacitance"
H2,2026-12-26,che_tile,b4f7931,hand-off,10.6,0.0,11.6,,,,,"T14 final database (ST11 signed off); make handoff-check-tile: six SDCs read alone; OpenSTA on the hand-off views alone within 1.57 ps of the flow (tolerance 2 ps); nothing rebuilt"
N39,2026-12-26,che_node,b4f7931,repair,6.3,0.0,6.1,,,,,"N38's route and extraction; repair stage with global routing's capacity, clock nets held, 10 ps setup margin: 890 new cells, 229 resized or moved, 2,165 nets rerouted; 23 changed nets more than doubled their guides (net14022 140 -> 450 um); stopped in detailed routing"
E20,2026-12-26,che_node,b4f7931,global route,,,,0,,,,"on N38's route database: nine detoured nets' drivers moved 1 um and routed incrementally: up to 1.4x their guide on the routed database, 1.3 to 2.1x after a full global route again in the session (1,395 s, overflow 0, 1,314,142 um, 12,158 of 49,782 nets with other guides)"
N40,2026-12-26,che_node,b4f7931,repair,,,,,,,,"repair stage with a full global route in its session before the repair; stopped after 10 minutes on E20's reading"
N41,2026-12-26,che_node,b4f7931,repair,6.3,0.0,6.1,,,,,"old guides for 345 changed nets with the same pins; 13 split nets still more than doubled (net13997 349 um); stopped in detailed routing"
N42,2026-12-26,che_node,b4f7931,repair,6.3,0.0,6.1,,,,,"N41's repair with old guides for 387 same-pin and 111 split nets (108 pins bridged), none doubled (da3765c); on the route's extraction"
N42,2026-12-26,che_node,b4f7931,repair route,-104.0,-4176.4,3.8,,2,,,"full detailed route 1 h 20 min on 14 threads: 40,645, 10,087, 7,613 ... 2 markers; extraction: hold +19.6 SS / +3.8 FF, 128 setup endpoints, worst relay_delta[28] into the chain merge store through a BUFx2 from the slew repair (45.4 fF, 129.7 ps of wire); 490 slew, 4 capacitance"
N42,2026-12-26,che_node,b4f7931,vt recovery,-104.0,,3.8,,,,50000,"top SLVT 7.6% -> 0.5%, RVT 47.1% -> 62.9%; leakage at TT 0.863 -> 0.826 mW (0.773 mW in tiles and SRAMs); every figure held where it stood"
SN5,2026-12-26,che_node,b4f7931,sign-off,-103.5,,1.0,,96,,,"SIGNOFF FAIL, 21 checks pass (IR VDD 1.18% VSS 1.55%, die area 357,684 um2, hold); setup at SS on 125 endpoints; corner spacing beside held clock nets (deck 32 M2.S.6, 57 M3.S.6); one short; port skew 47.0 ps on one register; 20 clock pins over at TT; 490 slew and 4 capacitance pins; leakage 0.830 mW"
N43,2026-12-26,che_node,b4f7931,repair,2.4,0.0,5.5,,,,,"second round on N42's database and extraction, sizing and pin swaps for setup, hold buffers: 37 new cells, 83 resized or moved, 256 nets rerouted; first attempt killed by the out-of-memory killer in detailed routing beside SN5"
H3,2026-12-26,che_node,b4f7931,hand-off,-103.5,,1.0,,,,,"N42 final database (SN5): six hand-off SDCs read alone (5,395 and 5,289 commands); OpenSTA on the node hand-off views alone within 1.60 ps of the flow in every mode and corner"
N43,2026-12-26,che_node,b4f7931,repair route,-53.4,-567.4,5.2,,3,,,"second repair round, full detailed route 1 h 30 min on 14 threads: 41,266, 10,024 ... 3 markers; extraction: 28 setup endpoints, worst u_delta_tree.column_im[15] into pair_im[25]; hold +19.3 SS / +5.2 FF; 480 slew, 4 capacitance"
N43,2026-12-26,che_node,b4f7931,vt recovery,-53.4,,5.2,,,,50037,"top SLVT 0.5%, LVT 36.5%, RVT 63.0%; leakage at TT 0.863 -> 0.826 mW in the flow"
SN6,2026-12-26,che_node,b4f7931,sign-off,-53.4,,5.7,,115,,,"SIGNOFF OPEN, 23 checks pass (IR VDD 1.18% VSS 1.55%, die area, hold); open: setup on 25 endpoints of the delta tree, corner spacing beside held clock nets (deck 36 M2.S.6, 64 M3.S.6), one short, port skew 45.8 ps on one register, 20 clock pins at TT, 479 slew and 4 capacitance pins; leakage 0.831 mW"
V7,2026-12-26,che_node,e55a31c,bench,,,,,,,,"ready_limit, config_clear and idle_head fail on cb0075f's RTL (130 beats; beat 0 lost at offsets 27 and 28; 289 entries after a marker, 0 of 16 credits home) and pass on e55a31c; 14 bench runs, coverage 100%, mutants 27 of 30 and 19 of 20, mutant proofs 8 of 8"
T15,2026-12-26,che_tile,2cb85d2,GDS,10.6,0.0,11.6,0,0,,51057,"cb0075f flow: scan_en timed in the shift mode, hold repair with the scan controls free, views keep scan_en's checks; rebuilt from synthesis on a new machine with T14's figures (3,465 / 84 / 77 hold buffers, Vt mix 0.2 / 4.3 / 95.5%); shift hold +10.6 ps at FF before recovery, +12.8 after; route stage 75 min, repair stage 81 min on 8 threads"
ST12,2026-12-26,che_tile,2cb85d2,sign-off,10.6,0.0,11.6,0,0,6935,51057,"on T15: SIGNOFF PASS, 26 passed; shift setup at SS +3,415.3 ps with scan_en timed; 35,646 timed endpoints (28,594 in ST11), 3 exceptions (4); IR 0.293%; leakage at TT 0.0142 mW"
H4,2026-12-26,che_tile,2cb85d2,hand-off,10.6,0.0,11.6,,,,,"T15 final database (ST12 signed off); make handoff-check-tile: six SDCs read alone; within 1.57 ps of the flow; shift input setup at SS 3,433.1 ps on the scan enable's path"
N44,2026-12-26,che_node,e55a31c,synthesis,,,,,,,37897,"the top's new RTL; 38,361 before"
N44,2026-12-26,che_node,e55a31c,placement,6.7,0.0,,,,,43449,"T15's views; 12,471 scan flops"
N44,2026-12-26,che_node,e55a31c,clock tree,-36.1,-498.2,8.5,,,,,"72e75dd: long leaves split by copies of their buffer (pilot input registers 695.7 to 712.5 ps at SS; 693.4 to 776.9 with a BUFx4 stage, first attempt -36.4 ps); 1,557 hold cells (N33: 203), 800 before u_sequencer.input_data and 224 before u_chain_merge.in_delta; worst setup chain_in_delta into the chain-in relay; cause not read; stopped in the clock routing stage"
N44,2026-12-26,che_node,e55a31c,clock routing,,,,,,,,"line ends 437.5 to 461.1 ps, unit registers 706.5 to 766.3 ps on the stage's extraction (N34: 410.8 to 441.2, 692 to 744); first routing 907 s, trim 1,142 s"
N44,2026-12-27,che_node,e55a31c,global route,-18.6,-520.9,-73.1,0,,,,"run again in full on the clock stage's database (THREADS=12, 2,670 s): overflow 0 after 20 extra iterations, wirelength 1,295,179 um; worst setup chain_in_delta into the chain-in relay through 215 ps of hold cells; worst hold g_tile[15].u_lane.trunk_opd_old (routed estimates)"
N44,2026-12-27,che_node,e55a31c,detailed route,,,,,1,,,"24 iterations, 1 h 52 min on 12 threads: 29,836, 6,726, 4,753, 429, 117, 68, 30, 29 ... 1; the 6th to 8th about 5 min each on one busy thread; one M2 short, net16242 against the held clock net clk_gate_pad_2019802 over place16259's output pin"
N44,2026-12-27,che_node,e55a31c,repair,5.9,0.0,10.0,,,,,"first round only (NODE_ECO_ROUNDS=1, 33fc1d9): routed -102.9 ps SS / -25.9 ps FF hold, 665 slew; 84 hold cells trimmed, 277 slew buffers, 134 resized, 1,092 hold buffers; figures on wire load models for the changed nets"
N44,2026-12-27,che_node,e55a31c,repair route,-173.5,-5397.5,-0.2,,1,,,"full detailed route 1 h 51 min on 14 threads: 39,302, 9,736, 7,447, 1,266 ... 1; extraction: 103 setup endpoints, worst through the slew repair's BUFx2 wire23834 on 69.3 fF; 1 hold endpoint; 450 slew, 3 capacitance; the route stage's short again"
N44,2026-12-27,che_node,e55a31c,vt recovery,-173.5,,-0.2,,,,50489,"on the first repair round: top SLVT 5.2% -> 0.4%, LVT 44.3% -> 35.0%, RVT 50.5% -> 64.5%; leakage at TT 0.853 -> 0.825 mW in the flow (0.773 mW in tiles and SRAMs); every figure of both modes held where it stood"
H5,2026-12-27,che_node,e55a31c,hand-off,-184.2,,-0.2,,,,,"N44 final database (one repair round, SN7); make handoff-check-node NODE_ECO_ROUNDS=1: six SDCs read alone (5,395 and 5,293 commands); OpenSTA on the hand-off views alone within 1.65 ps of the flow in every mode and corner"
V8,2026-12-27,che_node,3061ff6,bench,,,,,,,,"config_reset_first fails on a1b71c0's RTL (k = 2 and 3: thresholds cleared, 64 errors each) and passes after the mend (k = 0 to 2 take the settings from before the reset, 3 to 8 wait for CONFIG_VALID); 11 bench runs pass, 89 s; coverage 3 of 3, mutants 2 of 2 (survivors 1, 12, 21, 94), mutant proofs 8 of 8; xprop, two-node reset and SRAM reset pass"
E19,2026-12-27,che_node,e55a31c,repair route,-90.9,-1538.7,1.3,,5,,,"N44's route, repair stage of 2ed2cd7 without far-leaf buffers in a scratch checkout (THREADS=10): estimates under the extraction, clock nets released for the full route (2 h 35 min); 93 hold cells trimmed, 278 slew buffers, 239 hold buffers; 75 setup endpoints, 244 slew pins; 4 shorts and 1 spacing in the row channel, none on a clock wire over a pin or corner spacing; detoured hub-to-lane nets 2.2 to 3.0 times a straight route"
E20,2026-12-27,che_node,e55a31c,repair trial,-730.2,,,,,,,"session outside the flow on N44's route: new nets estimated with 2.5 times the signal wire RC; 1,142 slew buffers on 467 nets, setup repair left 402 endpoints; not taken"
N45,2026-12-27,che_node,3061ff6,global route,32.8,0,-102.4,0,,,,"T15 views; 43,391 cells placed; 2,561 s, 20 extra iterations, overflow 0"
N45,2026-12-27,che_node,3061ff6,detailed route,,,,,,,,"THREADS=14: converged to 2 markers in 1 h 30 min, then signal 11 in drt::io::Writer::updateDbAccessPoints (dbITerm::setAccessPoint); no database written; on 12 threads the same markers in each iteration, stopped; the stored pin access points (12,155) are now cleared ahead of the route, which runs again on 14 threads"
N45,2026-12-27,che_node,3061ff6,detailed route,,,,,2,,,"access points cleared first (f28c824), THREADS=14: same markers per iteration, 2 left, 3,459 s, no crash; 2 M2 shorts at (630.5, 152.1) um against the held clock net clk_gate_pad_39419982 over their pins"
N45,2026-12-27,che_node,3061ff6,repair route,-461.4,-4322.6,-21.5,,0,,,"repair stage of e6fdea7, one round, THREADS=14: routed extraction before repair -114.3 ps (154 endpoints), hold -64.9 ps at FF; 306 slew buffers, 968 hold buffers, 6 far-leaf buffers; full route 1 h 52 min, 0 markers; misses: a split net behind a slew buffer kept 558.6 um of incremental guides for pins 147.8 um apart, and resized drivers of nets that the route stage had taken round the row channel"
N45,2026-12-27,che_node,3061ff6,final,-461.4,-4283.2,,,,,,"Vt recovery (SLVT 0.7%, RVT 61.6% of 50,494 cells), final stage, views and SDC of the first repair round, for sign-off run SN8"
E21,2026-12-27,che_node,3061ff6,repair trial,,,,,,,,"scratch checkout: estimate_parasitics -global_routing after global_route -start_incremental on N45's route, so that changed nets follow the router's paths: signal 11 in grt::GlobalRouter::mergeSegments; not taken"
N45,2026-12-27,che_node,3061ff6,repair route,-71.5,-1423.7,-22.1,,0,,,"repair stage of ac72eb7 (split nets bridged to their old guides), one round, in a second checkout with its own build folder, THREADS=10: same repair; full route 1 h 36 min, 0 markers; 84 setup endpoints (chain merge buffer -67.2 ps, delta tree -71.5 ps) behind clock skew inside the hub's units and nets that the route stage took round the row channel; 14 hold endpoints, 388 slew pins"
N46,2026-12-28,che_node,3061ff6,global route,32.8,0,-102.4,0,,,,"flow of 130763f (clock-tree restitch of bb1f10f, which reran every node stage from the floorplan since the scan script is a common input), T15 views, THREADS=10 in a second checkout on the main build folder: clock tree as N45 (setup -8.9 ps, hold -3.8 ps, 343 hold cells), 2,179 s, overflow 0"
N46,2026-12-28,che_node,3061ff6,detailed route,,,,,3,,,"THREADS=10, 2 h 0 min: the 2 M2 shorts of N45 against the held clock net clk_gate_pad_39419982 at (630.5, 152.1) um and 1 M4 spacing marker at an SRAM pin of u_chain_merge.u_gram_store.g_ram[0]; its extraction before repair: setup -116.7 ps at SS (150 endpoints), hold -66.9 ps at FF (319), 870 slew pins"
E22,2026-12-28,che_node,3061ff6,last repair,-140.6,-5895.9,2.0,,0,,,"last-repair stage without old guides or the routed-slew step, on N45's bridged repair round after Vt recovery, outside make, 5 threads: 73 port pads, 51 capture pads, 20 slew and 12 setup buffers, 99 resized, 245 hold buffers; 883 nets routed again around the other wires, 1 h 29 min, 0 markers; on estimates +5.2 ps, on its extraction -140.6 ps at SS (120 endpoints), 382 slew pins"
E23,2026-12-28,che_node,3061ff6,last repair trial,,,,,,,,"the stage with old guides and bridges, stopped after global routing: of 812 changed nets the incremental router more than doubled 8 to over 100 um (net17630 189.2 to 390.4 um); 195 same-pin and 114 split nets took old guides (104 bridged), and then none had doubled"
E24,2026-12-28,che_node,3061ff6,last repair,,,,,,,,"the stage with old guides and the routed-slew step (120 buffers made BUFx12f, 103 drivers given one beside them, 85 nets one halfway; 29 slew pins left on estimates), setup +5.2 ps and hold -0.8 ps at FF on estimates; 512 new cells, 208 resized or moved; the incremental global routing of 1,338 nets had not ended after 75 min (maze routing, one thread), stopped"
E25,2026-12-28,che_node,3061ff6,last repair trial,,,,,,,,"as E24 with the incremental routing's congestion iterations bounded to 20, stopped after global routing: the same repairs; still in the maze routing when stopped after 11 min"
E26,2026-12-28,che_node,3061ff6,last repair trial,,,,,,,,"as E25 without the halfway buffers (151 slew pins left on estimates, 1,248 nets to route again), stopped after global routing: still in it when stopped after 15 min; the routed-slew step is now off by default (NODE_FIX_ROUTED_SLEW=0)"
N46,2026-12-28,che_node,3061ff6,repair route,-132.6,-6563.6,-8.1,,2,,,"repair stage of 130763f (as ac72eb7), one round, THREADS=10: on estimates setup +3.5 ps, hold -5.5 ps at FF, 261 slew pins; 1,437 new cells, 278 resized or moved, 3,358 nets routed again (717 on old guides); full route 1 h 57 min, 2 spacing markers against the notch's obstruction; extraction 155 setup and 37 hold endpoints, 366 slew pins"
