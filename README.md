# Bilimbi-CHE

Bilimbi-CHE is the channel-estimation and Gram-tracking node of a 64-antenna massive-MIMO receiver, built in the ASAP7 kit for 1228.8 MHz at the slow corner. One node serves 16 antennas. Sixteen identical hardened tiles (`che_tile`) each clean one antenna's least-squares pilot estimates in the delay domain, reduce them to eight subcarrier-group estimates per user and produce that antenna's rank-one update and downdate of the 8x8 Gram matrices. The top (`che_node`) sums the tile deltas, merges them in entry order with the upstream node's chain stream, forwards the result downstream and applies it to the node's partial Gram, which six SRAMs hold.

![Routed node](runs/pictures/che_node_n45_final.png)

The picture shows the final node of run N45 (commit 3061ff6, one repair round), which sign-off run SN8 reads: the sixteen tiles (grey) in the L-shaped outline, the six SRAMs in the hub under the notch, and the top's flip-flops (blue), logic (orange) and buffers (green) in the row channel and the hub. It is drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py` from the final database.

## Status

The tile is signed off. Run T15 rebuilds it from synthesis with the scan enable timed as data in the shift mode, and sign-off run ST12 on it ends SIGNOFF PASS with setup at +10.6 ps and hold at +11.6 ps over both modes and every corner, no slew miss, 0.29% of IR drop and its leakage at TT at 0.0142 mW after Vt recovery (`runs/tile_routing.rst`). The tile is routed to GDS, repaired on its own extraction (`make tile-eco`) and recovered to a Vt mix (`make tile-vt`), and its hand-off views time within 1.57 ps of the flow (run H4).

The node is not signed off. Its top RTL changed at commit e55a31c, which mends three defects at the pilot input, the settings copy and an idle chain head (run V7, `runs/verification.rst`), and at commit 3061ff6, which keeps the first beat 0 after a core reset out while a configuration clear is due (run V8); its shift mode now times the scan enable (commit cb0075f). Run N45 lays out the top of 3061ff6 on T15's views to GDS through one round of the repair stage and Vt recovery, and sign-off run SN8 on it (23 checks passed) passes LVS (no short left), clock slew, capacitance, IR drop, power, the grid, the crossings, the RTL proof, the bench, coverage, gate-level simulation and DRC (nothing on 720 of 3,600 windows), and leaves open setup (-461.4 ps at SS on 70 endpoints), hold (-16.1 ps at FF on 21), slew (379 pins at SS), port skew (42.4 ps against 40.69 ps on 29 port registers), a missing buffer on 9 scan_in ports and one corner-spacing marker between two signal nets (`signoff/pending`, `runs/node_routing.rst`). Its worst paths came from a slew buffer whose split net kept a detoured guide of the incremental router; the repair stage now bridges such nets to their old guides (commit ac72eb7), and its round so on N45's route read setup -71.5 ps at SS, the rest behind clock skew inside the hub's units and the row channel's detoured nets; that round is not signed off. The clock-tree stage now keeps each tile's scan_in behind its port buffer (commit bb1f10f), and run N46 lays the node out again with it on the same RTL and views: its clock tree and global routing repeat N45's figures, its detailed route leaves 3 markers, and its repair round reads setup -132.6 ps at SS, hold -8.1 ps at FF and 366 slew pins on its extraction, with 2 markers (its Vt stage had not ended). A last-repair stage (`make node-fix`) now follows Vt recovery at the node; on N45's bridged round it met setup, hold and port skew on estimates, but its extraction read setup -140.6 ps after 883 changed nets took the incremental router's detours (experiment E22); it now gives them their old guides (E23); its own repair of the slew left on routed nets made its incremental global routing run past 75 minutes (E24) and is off, and the stage is not yet measured on a routed extraction in its present form (`runs/node_routing.rst`). Every node layout up to N43 and its sign-off (SN4 to SN6) is of the RTL before e55a31c; where the table below names those runs, its figures are of that RTL. RTL freeze is declared at commit 3b27c9d (specification, section Floorplan), and the changes after it follow from runs and reviews: commits 8933f7b, 137c5cd, 157c9fa and 960dd55 (runs SN4, N23, N26, N30 and V5), e55a31c (run V7) and 3061ff6 (run V8).

| target | limit | measured | run, commit |
|---|---|---|---|
| slot update (`bench_slot_cycles`) | 4,500 cycles | 4,145 | node bench workload, 3061ff6 (run V8) |
| Gram phase (`bench_gram_cycles`) | 288 cycles | 288 | node bench workload, 3061ff6 (run V8) |
| chain pass-through (`bench_chain_latency_cycles`) | 5 cycles | 5 with the chain-in relay (4 before, run V4) | node bench workload, 3061ff6 (run V8) |
| tile cells (synthesized) | about 49,000 planned (28,000 in the first plan, specification section Tile size), limit 56,000 | 48,882 | run ST8, 2cb85d2 |
| top cells (synthesized) | about 38,000 planned (16,000 in the first plan), limit 32,000 with 1.5 times that allowed in the synthesized netlist | 37,919 in all (37,897 on e55a31c, 38,361 before the sequencer's held-beat stage went) | node synthesis, 3061ff6 (run N45) |
| tile setup and hold, every mode and corner, extracted, 5% OCV | met | setup +10.6 ps, hold +11.6 ps after Vt recovery, with 25 ps of hold margin at every data port, and the scan enable timed in the shift mode (setup +3,415.3 ps there) | run ST12 on T15, cb0075f |
| tile DRC, LVS, routing, placement, grid | clean | clean | run ST12 |
| tile static IR drop | 0.4% (the tile's share of 2.5%) | 0.29% | run ST12 |
| tile slew, capacitance, fanout | Liberty and SDC limits | none over | run ST12 |
| tile netlist against RTL (`rtl` check) | proved | all outputs and registers proved | run ST12 |
| tile Vt mix by cell count | SLVT at most 32%, RVT at least 30% | SLVT 0.2%, RVT 95.5%, LVT 4.3% of 51,057 cells after Vt recovery (SLVT 24.4%, RVT 53.6% before) | runs T14 and T15 (same mix), `make figures-vt-tile` on T14 |
| tile leakage at TT, before Vt recovery | recorded | 0.178 mW (13.33 mW on the workload); 0.123 mW in the flow's power report on T14's repaired database | runs ST8, T14 |
| tile leakage at TT, after Vt recovery | recorded | 0.0142 mW at sign-off (13.34 mW on the workload); 0.012 mW in the flow's power report, measured as before recovery | runs ST11 and ST12, T14 |
| tile utilization | 58% | 57.7% with taps | runs T14 and T15, `make figures-utilization` on T14 |
| outline | L, about 2.2:1, bounding box at most 358,300 um² | tile 66.096 x 191.97 um, node 895.104 x 399.600 um (2.24:1), bounding box 357,684 um², the L 293,478.4 um² | runs T10, N24, `scripts/check_floorplan.py` |
| node after clock tree, SS and FF, estimated wires | setup and hold met | setup -8.9 ps, hold -3.8 ps, 343 hold cells (N44: 1,557); N33 on the RTL before e55a31c: -9.0 ps, +4.9 ps, 203 cells | run N45, 3061ff6 |
| node global routing | no overflow | none, 1,310,533 um of wire, setup +32.8 ps and hold -102.4 ps on routed estimates before any repair | run N45, 3061ff6 |
| node setup and hold, extracted, 5% OCV | met | setup -461.4 ps at SS in the functional mode (70 of 27,084 endpoints), -245.6 ps at TT, -80.5 ps at FF; hold -15.2 ps at SS and -16.1 ps at FF (21 endpoints), after one repair round and Vt recovery; the repair stage of ac72eb7 on the same route read -71.5 ps at SS in the flow (not signed off); SN6 on N43 (RTL before e55a31c, two rounds): -53.4 ps, hold met | run SN8 on N45, 3061ff6 (repair stage of e6fdea7) |
| node slew and capacitance | Liberty and SDC limits | 379 pins over the slew limit at SS (worst 1.324 ns, at inputs behind the detoured split nets), none over the capacitance limit; SN6 on N43: 479 and 4 | run SN8 on N45 |
| node static IR drop | 2.1% (the node's share of 2.5%) | VDD 1.24%, VSS 1.55% (passes); with the tile's share 1.85% at most (`make figures-ir` on SN5) | run SN8 on N45, SN5 on N42 |
| node port skew and clock slew | 40.7 ps; 60 ps at TT | port skew 42.4 ps at SS on 29 of 553 port registers (chain_out_delta[37] at 676.3 ps against a mean of 718.7 ps); clock slew passes with the far-leaf buffers (SN7 on N44: 89.4 ps at TT) | run SN8 on N45 |
| node DRC, LVS, tile view | clean | clean: the deck finds nothing on 720 of the die's 3,600 windows, LVS finds no short, and the tile's LEF matches its layout; the routing check finds 1 M4 corner-spacing marker between two signal nets (SN7 on N44: 95 beside held clock nets, and one short) | run SN8 on N45 |
| node leakage at TT | recorded | in the flow on N45, 0.866 mW before Vt recovery and 0.827 mW after (the Vt stage's report); 0.831 mW at sign-off after recovery on N43 (294.4 mW on the workload, tiles counted by their own run; SN8 on N45: 294.45 mW on the workload) | N45's Vt stage, runs SN6 on N43 and SN8 on N45 |
| node Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 0.7%, LVT 37.8%, RVT 61.6% of the top's 50,494 cells after Vt recovery on N45 (before recovery SLVT 8.0%, RVT 47.6%); N43: 0.5%, 63.0% | the Vt stage's report on N45 (`make node-vt`), `make figures-vt-node` on N42 |
| channels between tiles | at most 12 um | 11.66 um in the rows, row channel 11.34 um (17.82 um up to run N23) | run N24, `scripts/check_floorplan.py`, `scripts/channels.tcl` |
| two chained nodes, shared core reset in mid-traffic | credits and chain flags right | 7 cases pass, among them a release 66 cycles apart with the downstream node first (the bound) and 4,096 with the upstream node first; the 3 bad cases show one credit lost at 67 cycles, the stall at 128 and CHAIN_CREDIT_ERROR | `make two-node-reset`, run V2 |
| coverage, node and tile | 90% of lines and branches | node 100% and 100%, tile 100% and 100% | signoff coverage, 3061ff6 (node, run V8) and f97349c (tile) |
| mutants | 26 of 30, 14 of 20 control | node 27 and 19 with the bench's SRAM access counts, tile 30 and 20; the node's four survivors (1, 12, 21 and 94) proved equivalent on their own units, 12 and 21 together with a proof that the node keeps the condition of their unit's proof | signoff mutants on 3061ff6 (node, run V8) and 729e738 (tile, run V3), `make mutant-proofs` (runs V6 to V8) |
| scan shift through every chain | all chains | tile chain of 7,052 flops on its final netlist (run T12); the node's 17 chains of 80 to 7,753 flops on the final netlists of N21 and T12, 4,364 bits checked, 0 mismatches | `make scan-sim-tile scan-sim-node`, 5b33552 |
| no unknown control output after reset | none | none in 6,502 clk and 526 cfg_clk cycles | `make xprop`, 1bf3fc2 (with the SRAM models that count their accesses) |

The slot figure runs from the later of a slot's first accepted beat and the previous slot's last merged delta to the slot's last merged delta. In back-to-back traffic the pilot source runs ahead of the engine, and the workload run also prints the time from the first accepted beat, which includes that queueing (`bench_slot_beat0_cycles`, 4,944). The specification, section Cycle budget, explains the difference.

## Using the repository

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the installed `signoff` command (lock, design, bench, coverage and mutants of both levels), the two-node reset bench and its bad cases (`make two-node-reset`, `make two-node-reset-bad`), takes the tile through placement and its timing views, takes the node through its floorplan and power grid, runs `signoff run --early` at both levels and holds both databases to the floorplan and scan targets with `scripts/check_floorplan.py`, which `make node-check-bad` first shows missing a 17 um row channel. CI also runs `make node-vt-bad`, the Vt stage's closing check on its bad input.

`make signoff` rebuilds every level from a clean checkout to GDS, collects the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, and SDC per mode and corner with the port references resolved to numbers) of both levels under `build/handoff/`, runs `signoff run` on the tile and then the node, and then the project's own checks: `make handoff-check` (each hand-off SDC reads alone, and OpenSTA on the hand-off views alone gives the flow's worst setup and hold), `make scan-sim` (scan shift through every chain on the final netlists), `make xprop` (four-state reset simulation in Icarus), `make mutant-proofs` (the node's mutant survivors proved equivalent), and `make figures` (Vt mix, tile utilization, channel widths, the IR split between the levels, and flat timing of the node across the hierarchy in OpenSTA). Each own check has a `-bad` target that shows it failing on a bad input from `tests/cases/`. The whole run takes several hours.

`make mutant-proofs` proves the node's mutant survivors equivalent to the RTL on their own units, in Yosys, ABC and SymbiYosys, and takes about 5 minutes. `make signoff` runs it, and CI does not. Survivors 12 and 21 are each settled by two proofs: their unit under the mutant is equivalent to the RTL under a condition, and a property of the RTL shows that the node keeps that condition (run V6). `make mutant-proofs-bad` shows the proofs finding the difference of eight mutations that change an output or break a condition, in about 2 minutes.

`make sram-reset` runs the node bench's reset run with the Gram SRAMs held to the rule that no SRAM is enabled during a core reset (specification, section Memories), which the bench otherwise checks on the estimate SRAMs alone, and `make signoff` runs it among the own checks. `make sram-reset-bad` shows it reporting the reads of a copy of the RTL whose Gram reader issues its read-ahead in every reset cycle, as the RTL did before the fix.

Stages run one by one as `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-eco`, `tile-vt`, `tile-final`, `tile-gds`, `tile-views`, and the same names for `node-`, where `node-fix` runs between `node-vt` and `node-final`. Every stage writes a checkpoint database under `build/` and reruns only when the content of its inputs changes. `make vectors` regenerates the test vectors from the reference model.

The Vt recovery stage (`make tile-vt`, `make node-vt`) runs at each level between the repair stage and the final stage; the tile's final stage reads its database, and at the node the last-repair stage comes between them. It times the functional mode at SS, TT and FF on the routed extraction of the repaired database, and swaps standard cells to slower flavors (SLVT to LVT, then LVT to RVT) in batches from the cells with the most slack down. After each batch it puts back the swapped cells on every path that misses. Every figure must stay at its margin (10 ps of setup, hold and slew) or where it stood if that was lower. Because the node can reach the stage with misses, its stage holds every endpoint to the same rule, and allows 0.1 ps below each bound for the slew that a slower cell passes on through a side input. The tiles, the SRAMs, the clock network (at the node, the designed distribution and its local trees) and dont_touch cells keep their flavor, and so does a cell whose output slews over 200 ps at SS. At the node that counts the far ends of its wires too, and the cells that drive such a cell keep theirs as well. The recovery session writes only its list of swaps (`reports/5_4_vt_swaps.txt`), and a fresh session applies them to the repaired database without extraction, because an extraction drops the router's patches from the database (run ST10). Sessions of their own time both modes at all three corners before and after the swaps, and fail the stage on any figure that breaks its bound. `reports/5_4_vt.rpt` gives the figures and the mix before and after, and at the node also the leakage at TT of the standard cells and of the macros. `make node-vt-bad` shows the stage's closing check missing a setup figure that fell (`tests/cases/vt_bad`). With `NODE_VT_PARASITICS=placement` the node's sessions read placement estimates instead, so that the stage can be tried on a database that is not routed. The flow never sets it.

The node's last-repair stage (`make node-fix`, `flow/node/fix.tcl`) repairs on the Vt stage's extraction what the repair stage's full route left, and routes again only the nets that it changes, around every other wire. Port registers (those that the functional data ports reach through logic) lying more than 5% of the period less 12 ps before the mean clock arrival of all registers at SS or FF get a BUFx2 ahead of their clock pins, since sign-off holds them within 5% of the period of that mean at every corner. A register or clock gate that captures a missed setup path gets pads ahead of its clock pin where the paths that it launches and the hold paths into it (and into the registers behind a gate) leave room at the 10 ps margins. Then slew is repaired; with `NODE_FIX_ROUTED_SLEW=1` the slew that remains on routed nets is taken by a BUFx12f (in place of a weak buffer, beside another weak driver, or halfway to a strong driver's far loads), which the flow leaves off since the stage's incremental global routing then did not end within 75 minutes (experiment E24); then setup (sizing, pin swaps and buffers) and hold of both modes are repaired at 10 ps margins. The new and changed cells are legalized with a site free on each side, the changed nets are routed again globally, take their old guides with bridges where those reach their pins (`flow/node/guides.tcl`, the rule of the repair stage), and are routed in detail, and a session of its own extracts the result and reports it (`reports/5_5_fix_report.rpt`). The final stage and the antenna check read its database.

## Tools

The project needs these installed tools: Yosys with `read_slang`, SymbiYosys with Yices (for `make mutant-proofs`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, which the flow reads at run time. The sign-off of the block is the installed `signoff` command, configured in `signoff/che_tile.toml` and `signoff/che_node.toml`. Its limits files are the specification's and are not edited here.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | node and tile testbenches and their shared package, the two-node reset bench, scan and reset simulations, SRAM simulation models |
| `model/` | bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by the model (generated, do not edit) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review table |
| `runs/` | table of runs, records and pictures |
| `scripts/` | floorplan check, own sign-off figures, scan chain tracing, GDS streaming, layout picture |

## Open items

Every miss of the sign-off command and of the own checks stands in `signoff/pending` with its figure. The main ones:

- The node is not signed off. Run N45 lays out the top of commit 3061ff6 on T15's views: 37,919 cells synthesized, 43,391 placed, 343 hold cells at the clock tree, global routing without overflow (setup +32.8 ps, hold -102.4 ps on routed estimates), a detailed route of 2 markers once the stored pin access points are cleared first (`flow/node/access_points.tcl`; with them the router crashed writing its own back), then one round of the repair stage: 306 slew buffers, 968 hold buffers, 6 far-leaf clock buffers (`flow/node/far_leaves.tcl`) and a full detailed route of every signal and clock net from guides (1 h 52 min, 0 markers). Sign-off run SN8 on it (`runs/node_routing.rst`, `signoff/pending`) shows the clock-net faults of N42 to N44 gone: no short, clock slew met, 1 corner-spacing marker between two signal nets against 95 beside held clock nets in SN7. Setup misses by 461.4 ps at SS: the slew repair put a buffer on the straight line between the pins of a net that the route stage had taken 43 um away, beyond the 20 um bridge to the old guides, and the part behind it kept 558.6 um of the incremental router's guides for pins 147.8 um apart. The repair stage now bridges such nets from up to 100 um and takes the old guides with the bridges unless the new ones are at most 1.25 times as long (commit ac72eb7); its first round so on N45's route (1 h 36 min, 0 markers) read setup -71.5 ps at SS on 84 endpoints and hold -22.1 ps at FF on its extraction, not signed off. What is left lies in the hub: clock arrivals inside one unit spread by up to 90 ps (delta tree 712.5 to 801.2 ps at SS, against a common stem of 125 ps, so the 5% derates add up to 65 ps more between branches), and nets of the row channel that the route stage took round (net19088: 324 um of guide for pins 103 um apart) and that the repair judges on placement estimates once it resizes their drivers. Estimating them from the global router's paths in the repair session (experiment E21) crashed OpenROAD. Hold misses by 16.1 ps at FF on the estimate store's write registers, port skew by 1.7 ps on 29 port registers, and 9 scan_in ports reach their tile without a buffer, which the clock-tree stage's restitch caused and now avoids (commit bb1f10f). Flat timing of N45's and T15's final netlists (`make figures-flat-timing`) also misses across a tile: 69.8 ps at SS from a lane's pilot port register into its tile, which the tile's Liberty view at sign-off does not show. Run N46 (flow of commit 130763f, with the scan_in restitch of bb1f10f) repeats N45 through global routing and leaves 3 markers after detailed routing (the 2 M2 shorts of N45 against a held clock net, and 1 M4 spacing marker at an SRAM pin), which the repair stage's full route replaces by 2 spacing markers against the notch's obstruction; that round reads setup -132.6 ps at SS on 155 endpoints, hold -8.1 ps at FF and 366 slew pins. The last-repair stage (`make node-fix`) comes between Vt recovery and the final stage: port registers early against the mean clock get a pad (73 on N45's bridged round), capture clocks a pad where hold allows (6), routed slew a BUFx12f, then setup and hold repair, and only the changed nets are routed again on their old guides (`flow/node/guides.tcl`). Without old guides it read setup -140.6 ps on N45's bridged round (E22, 0 markers, hold met, 382 slew pins); with them and the routed-slew step its incremental global routing of 1,338 nets had not ended after 75 minutes (E24), and with the congestion iterations bounded to 20 it was still routing when stopped after 11 minutes (E25), and after 15 minutes without the halfway buffers (E26), against about three minutes without the step (E23); so the step is off (`NODE_FIX_ROUTED_SLEW=0`), and the slew misses stay until its nets are routed another way, for instance on their old guides without the incremental router, which it takes anyway for most of them. `flow/node/guides.tcl` repeats the repair stage's inline rule for old guides; the repair stage is to source it once its own stamp changes for another reason, since that change alone would make N46's repair stage run again. In the hub, a slot gate's registers are clocked about 100 ps before the column units' relay registers that feed them (655.0 against 761.8 ps at SS in E22), which the clock-tree stage balanced on placement estimates only, and the relay registers sit about 350 um from the hub. Next: N46's repair and Vt stages, the last-repair stage on it, and a full sign-off with DRC, which takes more than an hour at the top; then the gated registers' clock balance on the routed clock and the relay registers' placement.
- The node bench's runs take about 90 s in all (run V8), over the 40 s at which the sign-off command notes that gatesim and mutants grow slow (the mutants check took 26 minutes on 3 cores).
- The node's clock is a designed distribution (specification, section Clocking): a stem from the clock port on the south edge, equal lines to the tap units, the tiles' clock pins on the line ends and offset chains that track the tile's mean register arrival from SS to FF. Routed with the signals it detoured through the congestion beside the hub (run N30: line ends 483 to 905 ps against about 400 at the clock tree). Its nets above the leaves are now routed first and alone (`make node-clocks`), the lines are trimmed on that routing's extraction, and the nets are held as special wiring through global and detailed routing (review finding R3, in part; run N31: line ends 430 to 459 ps, each tile's clock within -38 to +22 ps of its target). The units and tiles are now trimmed on the same extraction, the gates of a crowded offset stage hang on a small tree of their own, and slow gates are ICGx4 (run N33). Only the clock nets that the trim changed are routed again, which leaves the line ends within 30 ps (run N34; 39 ps in N33 with every net routed again), though the pads' legalization still moves the cells of 1,163 of the 1,350 nets. The groups' gates are padded with 545 BUFx2 cells at the clock tree.
- The node is routed to GDS again: N38 routes globally without overflow (the M6 capacity script, commit 6a19265) and in detail with one marker, and the repair stage now reroutes the repaired node in full from the route stage's guides, where the incremental router had sent the repaired delta-tree nets round the row channel (N38: -478.5 ps; `runs/node_routing.rst`, sections on N38 to N42). N42 is that repair, Vt recovery, the final stage and GDS; its extraction reads setup -104.0 ps and hold +3.8 ps at FF.
- The clock-tree stage stitches the core scan chains again by clock leaf and repairs hold with the platform's HB delay cells before buffers, which took the hold cells from 16,731 (N26) to 347 (N29) and 19 (N30) at the clock tree (`runs/node_clock_tree.rst`).
- The repair stage on the routed node's own extraction (`make node-eco`) and the node's Vt recovery stage (`make node-vt`) are in the flow between detailed routing and the final stage. The repair stage now extracts in sessions of their own that write no database, since an extraction drops the router's patches from every wire it keeps, and the repaired database would have lost them on every net that the repair left alone. Neither stage has run to its end on a routed node. On N32 the repair stage repaired hold but left setup at -418.5 ps on the detoured wires; on N38 it met every endpoint on the routed extraction (setup +0.4 ps, hold +6.1 ps, with 851 new cells). Both times its ECO route, which kept the other nets' wires, stopped on a flip-flop's scan enable pin without an access point beside new cells (DRT-1231), and a retry in the same session only counted more violations. The stage now routes the repaired node in detail from the guides with every signal wire gone (since run E19 the clock nets' too): on N38, with the clock nets held, it met no DRT-1231 and left 2 markers, and hold is met on its extraction (+18.4 ps at SS, +4.4 ps at FF), but setup reads -478.5 ps at SS on 213 endpoints against -90.1 ps before repair, with long wires on the delta tree's paths, whose cause is not yet read (runs/node_routing.rst, N38's repair stage with the full route); legalizes its new and resized cells with a site free on each side, and repairs hold for the shift mode as well (`flow/node/shift_hold.tcl`), since nothing repaired the raw resets' hold in that mode. The Vt stage ran on N32's routed database as a trial (runs VT1 and VT2): it now keeps the registers' flavor, since their clock pins move the mean clock arrival that the port budgets count from (VT1 failed the shift mode's hold at the core reset synchronizer by 2.1 ps), and VT2 then held every figure of both modes at all three corners in 18 minutes.
- The hand-off SDC of each mode and corner is written with the port references resolved to the mean clock arrival at the registers, and the tile's reads alone and times within 0.63 ps of the flow in OpenSTA (run H1 on T13, `runs/handoff.rst`), and within 1.57 ps on the signed-off tile of run T14 (run H2). The node's six files read alone and its hand-off views time within 1.60 ps of the flow on N42's final database (run H3).
- Sign-off reads the node's die as its bounding box: 357,684 um² in run SN5 against the specification's 358,300 um², with a row channel of 11.34 um (run N24, `runs/outline.rst`); SN4 had 363,484 um² with 17.82 um. `scripts/check_floorplan.py` checks the L's own area (293,478.4 um²) and every channel between tiles.
- The node catches 27 of 30 mutants and 19 of 20 in control logic (runs V3 to V6), and `make mutant-proofs` proves its four survivors equivalent (run V6). Survivor 12, a pilot-buffer clock gate's clock inverted, is equivalent because the tile never reads the entry in the cycle of its write under the tile command protocol, which the sequencer is proved to keep when the core reset lasts the integration notes' minimum. Survivor 21 loads the estimate store's capture and operand registers in every cycle, which changes no word that a lane takes but costs power that no check measures. The sign-off still counts 27 of 30, since it does not try the node's survivors itself. The tile has none left.
- Vt recovery has run on the tile (run T14, SLVT 0.2%, RVT 95.5%, leakage at TT 0.123 to 0.012 mW in the flow's power report, 0.0142 mW at sign-off in run ST11) and on the node of run N42 (the top from SLVT 7.6% and RVT 47.1% to 0.5% and 62.9%, the top's own cells from 0.089 to 0.053 mW and the node with its tiles and SRAMs from 0.863 to 0.826 mW in the flow's report, 0.830 mW at sign-off in SN5), with every timing figure held where it stood; the node is not closed, so the recovery runs again on the closed node.
