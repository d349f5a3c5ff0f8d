Tile routing and sign-off
=========================

Runs T6 to T8 take ``che_tile`` from its placement (T5) through the clock tree,
global routing, detailed routing, fill and streaming to GDS, all at commit f97349c
(RTL of fe90ed2). Run ST1 is the first whole ``signoff run`` of the tile on that GDS.
The timing of T7 and T8 is at SS and FF together with estimated or extracted wires;
ST1 times each mode and corner on its own.

T7: global routing and repair
-----------------------------

Global routing on M2 to M5 with 25% of each layer held back left no overflow. M3
carries the most demand.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              315362        152554           48.37%             0 /  0 /  0
   M3              455597        269835           59.23%             0 /  0 /  0
   M4              345922         66068           19.10%             0 /  0 /  0
   M5              336547        108622           32.28%             0 /  0 /  0
   [INFO RSZ-0094] Found 28 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 197 hold buffers.
   5_1_grt: setup WNS 3.1 ps, TNS 0.0 ps
   5_1_grt: hold WNS 9.8 ps over both corners
   utilization: 51473 cells, 6967.0 um2 of cells, 63.0 um2 of taps, core 12618.1 um2, 55.2% (55.7% with taps)

The 28 setup misses on the routed estimates (worst -28.4 ps) were all enable pins
of the pilot buffer's slot clock gates, and sizing closed them.

T8: detailed routing, fill and GDS
----------------------------------

Detailed routing took 8 iterations and about 80 minutes on 8 threads, with a peak
of 17.7 GB. Most of the first iterations' markers were end-of-line keep-outs on M2,
where the cell pins are reached.

========= ========== ==================================
iteration markers    main kinds
========= ========== ==================================
0         20,517
1         4,965      eolKeepOut M2 1,584, M3 metal spacing 765
2         3,936      eolKeepOut M2 1,293, M3 metal spacing 614
3         340
4         42
5 to 7    17, 15, 15
8         0
========= ========== ==================================

The final stage renamed 313 nets that shared their names with the scan-enable tree
buffers that drive them, since a Verilog netlist can't hold both; the flow's buffer
tree gives both the same name, and the rename keeps the netlist readable. Fill and
decap cells then filled every row, and the extracted SS setup WNS was +88.6 ps in
the flow's own report. The GDS holds 162 cells.

ST1: first sign-off of the tile
-------------------------------

``signoff run signoff/che_tile.toml --record`` ended SIGNOFF OPEN: 24 checks passed,
and ``rtl`` and ``electrical`` stand in ``signoff/pending``.

::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 140 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 71 pins over; worst scan_en_tree_2_0/A 0.6005 ns (at most 0.32)
   FAIL  rtl          4 of 5 items passed
           fail registers: 4037 of 7215 registers' next states differ from the RTL
           note: 33 registers of the RTL have no partner: u_update_engine.part_i[0][0], ...
   figures: setup_slack_ns=0.029771 hold_slack_ns=0.003947 power_mw=13.736 cell_area_um2=6967

.. table:: Tile figures of ST1

   =========================  ==============  ==============
   figure                     measured        limit
   =========================  ==============  ==============
   setup slack, worst mode    +29.8 ps        0
   hold slack, worst mode     +3.9 ps         0
   clock latency, skew        286 ps, 56 ps
   static IR drop             0.26%           0.4%
   power on the workload      13.7 mW
   leakage at TT              0.180 mW
   utilization with taps      55.7%           58% target
   =========================  ==============  ==============

The slew misses are all on the scan-enable tree. Its root is the buffer that
``buffer_ports`` puts on the ``scan_en`` port, and ``repair_design`` leaves that net
alone because case analysis holds it constant in both modes. The next build has to
size that buffer and the first tree level by script.

``equiv`` proves the final netlist equal to the synthesized one, and ``gatesim``
passes every run on both netlists, so the ``rtl`` miss lies in how the check pairs
the synthesized registers with the RTL's. Its ``rtl/points.txt`` lists 678 netlist
registers without a partner, such as ``u_group_averager.averages[100]``. In the RTL
``averages`` is a wire, an assign of the sum registers' upper bits. The synthesis
script renames every flip-flop after a wire that it drives, and for these it took
the alias, so the check finds no such register and every register that they load
compares against unpaired state. The 33 RTL registers without a partner are
constant or duplicated bits that synthesis removed (the sign bit that ``part_i``
repeats, the low bit of ``square_negated``). The rename has to prefer the
register's own name in the next build; this was read from the report and not yet
tried.

The 58% sizing target is missed at 55.7%. The outline for the next build is
derived from this run's routed area, in the specification, section Tile size.


T9: the tile at its set outline, to GDS
---------------------------------------

Run T9 builds the tile from synthesis to GDS on the outline set at 58%
(66.096 x 191.97 um), at commit 3b27c9d with its flow changes: flip-flops keep
their registers' names, and the scan-enable and scan-mode trees hang on one
BUFx12f at their ports (``buffer_ports`` skips a port under case analysis, so in
ST1 the port drove the tree's top directly). The flow reports SS and FF together.

============================  ==============  ==============  ===================
stage                         setup WNS (ps)  hold WNS (ps)   utilization (taps)
============================  ==============  ==============  ===================
placement                     -14.2                           53.8%
clock tree                    +7.7            +8.5            57.3%
global route                  +0.8            +10.0           57.4%
final, extracted SS           +89.5
============================  ==============  ==============  ===================

The clock-tree stage added 2,927 hold buffers, most of them on scan-in pins, and
global routing 87 more, with no overflow. Detailed routing took 58 minutes on 8
threads (peak 17.6 GB) and ended clean after 8 iterations:

::

   [INFO DRT-0199]   Number of violations = 19634.
   [INFO DRT-0199]   Number of violations = 3547.
   [INFO DRT-0199]   Number of violations = 3014.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 6.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   5_2_route: 0 routing markers left
   [INFO ANT-0002] Found 0 net violations.

Its views give the tile's clock pin an insertion delay of 282.5 ps at SS and
172.5 ps at FF; the views from its clock-tree database read 283.4 and 174.2 ps.

ST2: sign-off of T9
-------------------

``signoff run signoff/che_tile.toml --record`` ended SIGNOFF FAIL on ``slack``, with
``rtl`` and ``electrical`` open and 23 checks passed.

::

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.003114 ns (at least 0), pilot_valid_q$_SDFF_PN0_/QN to
                u_pilot_buffer.frame[0].slot[59].u_clock_gate.u_icg/ENA; 2 of 14236 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst scan_en_tree_2_0/A 0.5247 ns (at most 0.32)
   OPEN  rtl          4 of 5 items passed
           fail registers: 4037 of 7211 registers' next states differ from the RTL
   PASS  ir           drop/VDD 0.21943 % (at most 0.4)
   figures: die_area_um2=12688 cell_area_um2=6898.8 power_mw=13.473 setup_slack_ns=-0.003114 hold_slack_ns=0.003997

- Setup misses by 3.1 ps on two enables of the pilot buffer's slot clock gates,
  while the flow's own report on the same extracted database read +89.5 ps. The
  gap is not explained yet, and the miss needs an ECO on the routed tile, which
  would also change the views that the node is built on.
- The port buffer took the slew misses from 71 pins at 0.60 ns to 8 at 0.52 ns:
  that one BUFx12f still drives the 13 top buffers of the tree across the tile, so
  the tree needs a narrower root.
- The ``rtl`` count is unchanged although the flip-flops now carry their own names,
  and all 60 outputs and every register's clock and reset are proved equal. A trial
  that gave each multiplier row register a name of its own (synthesized only, not
  kept) left the count at 4,037, so the 676 unpaired netlist registers are not a
  naming matter.
- Leakage at TT, before Vt recovery: 0.184 mW; power on the workload 13.5 mW.

.. image:: pictures/che_tile_route.png
   :width: 150

The picture shows the routed tile of T9: flip-flops (blue), clock gates (red),
logic (orange) and buffers (green), with fill left out.

T10: the tile rebuilt, with a narrower scan root and a setup margin
-------------------------------------------------------------------

T10 rebuilds the tile from commit 495f168 on 12 threads. The scan-enable tree now
ends in four buffers under the port buffer (311 buffers in 3 levels, against 13
top buffers in T9), and setup repair at the clock tree and at global routing aims
20 ps past zero.

============================  ==============  ==============
stage                         setup WNS (ps)  hold WNS (ps)
============================  ==============  ==============
placement                     -14.2
clock tree                    +17.1           +8.5
global route (no overflow)    +20.6           +10.0
============================  ==============  ==============

Detailed routing ended clean after 6 iterations, in 2 h 05 min on 12 threads
(peak 19.5 GB), against 58 minutes on 8 threads for T9 on another machine:

::

   [INFO DRT-0199]   Number of violations = 19358.
   [INFO DRT-0199]   Number of violations = 3607.
   [INFO DRT-0199]   Number of violations = 2999.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:15:39, elapsed time = 02:04:49, memory = 15617.38 (MB), peak = 19537.93 (MB)

ST3: sign-off of T10
--------------------

``signoff run signoff/che_tile.toml --record -j 3`` ended SIGNOFF OPEN with ``rtl``,
``slack`` and ``electrical`` open and 23 checks passed:

::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 25 pins over; worst _43276_/A2 0.3406 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.000384 ns (at least 0), pilot_valid_q$_SDFF_PN0_/QN to
                u_pilot_buffer.frame[0].slot[59].u_clock_gate.u_icg/ENA; 1 of 14236 endpoints miss
   PASS  ir           drop/VDD 0.23314 % (at most 0.4)
   PASS  power        13.48 mW on the run test=back_to_back,seed=1, mode func, corner TT
   figures: die_area_um2=12688 cell_area_um2=6900.2 power_mw=13.476 setup_slack_ns=-0.000384 hold_slack_ns=0.003451

The scan-enable tree is off the slew list. The 25 pins now over the limit are the
A2 inputs of one net of the pilot buffer's write decode, at 0.34 ns.

The margin gained only 2.7 ps at sign-off, because the flow's final figure was not
comparable with sign-off's. Its final stage timed the database without reading the
SPEF that it had just written, and its extraction gave the vias no resistance,
since the technology LEF has none. Sign-off sets each cut layer's resistance to the
platform's via values (17.2 ohm on V1 to V3) before it extracts. With the same
values and the SPEF read back, the flow's own timing of T10 reads -0.38 ps on the
same endpoint, and the same 25 slew pins at 0.3406 ns.

The final stage now does both, and then swaps to their SLVT twins the cells of
every path within 10 ps of missing setup, and the drivers of nets over the slew
limit. The twins keep footprint and pins, so the routing stands. On T10 that took
18 cells on 3 paths and one driver:

::

   setup swaps, round 1: 3 paths under 10.0 ps, 18 cells to SLVT, worst -0.4 ps before
   slew swaps: 25 pins over the limit, 1 drivers to SLVT
   6_final: setup WNS 56.5 ps, TNS 0.0 ps

Leakage at TT before Vt recovery: 0.184 mW (run ST3, power check), 13.5 mW in all
on the workload.

ST4 and ST5: the swaps are withdrawn
------------------------------------

The final stage first swapped, to their SLVT twins, the cells of every path
within 10 ps of missing setup and the drivers of nets over the slew limit, and
wrote the database again. The twins keep footprint and pins. On T10 that cleared
the setup miss (+36.5 ps in the flow, +38.6 ps at sign-off) and every slew pin,
but sign-off of both versions (runs ST4 and ST5, stopped once these had shown)
then missed hold and found the GDS short of the database:

::

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 1.503 um,
                on M2 at 37.056 1.665 um, on M2 at 37.056 42.165 um, on M2 at 50.736 76.185 um, ...
   fail hold/func/SS: -0.009633 ns (at least 0), u_update_engine.u_imag_multiplier.first_stage[123]$_DFF_P_/QN to
        u_pilot_buffer.frame[0].slot[57].stored[15]$_DFF_P_/SI; 17 of 14236 endpoints miss

ST4 had also swapped six clock buffers on the launch side, and ST5 swapped only
data-path cells (11) and one signal driver, yet both read the same hold miss. The
miss therefore follows the second write, which came after extraction in the same
session, and not the swaps; the six places lie on flip-flops that no swap touched.
The cause is not found. The swaps are withdrawn, the final stage writes its
database before extraction as in T10, and the setup and slew misses of ST3 stand.
A swap as a stage of its own, on a freshly read database, is the next step.

ST6: sign-off of the final tile
-------------------------------

With the swaps withdrawn, the final stage rebuilt the database of T10 as before
(commit bc25350). ``signoff run signoff/che_tile.toml --record -j 3`` ended SIGNOFF
OPEN with the figures of ST3, and its record is the one committed in
runs/signoff.csv:

::

   OPEN  electrical   fail slew/func/SS: 25 pins over; worst _43276_/A2 0.3406 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.000384 ns (at least 0), pilot_valid_q$_SDFF_PN0_/QN to
                           u_pilot_buffer.frame[0].slot[59].u_clock_gate.u_icg/ENA; 1 of 14236 endpoints miss
   OPEN  rtl          fail registers: 4037 of 7211 registers' next states differ from the RTL
   SIGNOFF OPEN che_tile (not signed off): 23 passed; open: rtl, slack, electrical

T11: the tile rebuilt, and a repair stage on the routed tile
------------------------------------------------------------

T11 rebuilds the tile of commit 495f168 from a clean build folder on 12 threads.
Its figures before detailed routing differ a little from T10's (global route
+24.3 ps against +20.6 ps), and detailed routing ended clean after 6 iterations
in 38 minutes, with no other run on the machine for most of it:

============================  ==============  ==============
stage                         setup WNS (ps)  hold WNS (ps)
============================  ==============  ==============
placement                     -14.2
clock tree                    +17.1           +8.5
global route (no overflow)    +24.3           +10.0
detailed route, extracted     +18.2
============================  ==============  ==============

A new stage (``make tile-eco``, ``flow/tile/eco.tcl``) repairs the routed tile
before fill, on its own extraction with the platform's via resistances, read
once for each corner. It repairs slew with a 5 ps margin, then setup and hold past
the stage margins (20 ps and 10 ps), legalizes only the new and resized cells,
and routes again from new guides. On T11 it found 2 slew misses and 79 hold
endpoints under the 10 ps margin, the worst a scan input at +5.7 ps:

::

   5_3_eco: setup WNS 18.2 ps, TNS 0.0 ps
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [INFO RSZ-0032] Inserted 79 hold buffers.

The first version kept the routed wires and took them off only the nets whose
pins had changed. The router's first pass then counted 1.2 million markers
against the kept wires, so that run was stopped. The stage now takes every
signal wire off and routes again in detail from the incremental guides, which
costs one full detailed route.

The repaired tile routed clean again after 6 iterations, and the stage took 71
minutes on 8 threads beside the node's global routing:

::

   5_2_route: 0 routing markers left
   wrote build/che_tile/5_3_eco.odb after 4265 s

ST7: sign-off of T11
--------------------

``signoff run signoff/che_tile.toml --record -j 3`` on the repaired tile took 24
minutes. Setup, hold and slew now pass in every mode and corner, and the rows
that listed their misses came out of the open items:

::

   fail pending/*: nothing fails under the pending row che_tile:slack: remove the row
   fail pending/*: nothing fails under the pending row che_tile:electrical: remove the row
   setup/func/SS: 0.023277 ns, pilot_valid_q$_SDFF_PN0_/QN to u_pilot_buffer.frame[0].slot[55].u_clock_gate.u_icg/ENA
   slew/func/FF: 0 pins over; worst _82132_/A 0.3038 ns (at most 0.32)
   OPEN  rtl          fail registers: 4037 of 7211 registers' next states differ from the RTL
   drop/VDD 0.22314 % (at most 0.4)
   figures: setup_slack_ns=0.023277 hold_slack_ns=0.009318 power_mw=13.479 cell_area_um2=6907.1

=====================  ================  ================
figure                 ST6 (T10)         ST7 (T11, repair)
=====================  ================  ================
setup WNS              -0.4 ps           +23.3 ps
hold WNS               +3.5 ps           +9.3 ps
slew pins over limit   25                0
IR drop, VDD           0.23%             0.22%
leakage at TT          0.184 mW          0.184 mW
=====================  ================  ================

The run's verdict reads SIGNOFF FAIL only because the two rows were still listed.
With them removed, ``rtl`` is the tile's one open check.

Why ``rtl`` stays open
----------------------

A run of the ``rtl`` check alone on the synthesized netlist, and trial runs on
netlists synthesized from changed copies of the flow and the RTL, found the
cause. In the butterfly, ``tail_valid[0]``, ``tail_power[0]`` and
``tail_average[0]`` hold the same first stage as ``x_valid``, ``x_power`` and
``x_average``, and Yosys's ``opt_merge`` folds each pair into one flip-flop named
``x_*``. The check does not pair the merged registers, so every register that
reads ``y_valid``, ``y_power`` or ``y_average`` differs, the pilot buffer's
stored words (3,328) among them. The trials proved every register once the merge
was prevented, either with a ``keep`` attribute on the six flip-flops or with the
tails starting from ``x_*``. The RTL now takes the second way, which leaves the
tile's flip-flop count unchanged and passed the tile's and node's benches (tile
run T12).

T12 and ST8: the tile signed off
--------------------------------

T12 rebuilds the tile from the changed butterfly on 6 to 8 threads beside the
node's run, through the repair stage. Synthesis gives 48,882 cells (49,084
before). Detailed routing took 73 minutes and the repair stage 59, each ending
with 0 markers; the repair added 3 slew buffers and 85 hold buffers:

============================  ==============  ==============
stage                         setup WNS (ps)  hold WNS (ps)
============================  ==============  ==============
placement                     +40.0
clock tree                    +23.5           +8.1
global route (no overflow)    +27.2           +10.0
routed, extracted             +26.6
final                         +24.6
============================  ==============  ==============

``signoff run signoff/che_tile.toml --record -j 4`` took 17 minutes and signed
the tile off:

::

   PASS  rtl          5 of 5 items passed
           registers 7243 of 7243 registers' next states proved equal to the RTL
   setup/func/SS 0.024607 ns, u_threshold.zero_flags[27]$_SDFFE_PP0P_/QN to u_pilot_buffer.read_b[18]$_DFF_P_/D
   hold/func/SS 0.019476 ns; hold over every mode and corner 0.009093 ns
   slew/func/SS 0 pins over; worst _81158_/A 0.3044 ns (at most 0.32)
   drop/VDD 0.28586 % (at most 0.4)
   SIGNOFF PASS che_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Leakage at TT before Vt recovery is 0.178 mW, and the workload draws 13.33 mW.
The Vt mix is SLVT 24.3%, RVT 53.6% and LVT 22.1% of 50,874 cells, and
utilization 57.5% with taps (``make figures-vt-tile figures-utilization``). The
final netlist still holds the five dangling buffers that repair leaves.

.. image:: pictures/che_tile_t12.png
   :width: 150

The picture shows the signed-off tile of T12, drawn from its final database by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.

T14: port hold margin, no cell without a load, Vt recovery
----------------------------------------------------------

T14 rebuilds the tile from synthesis (``make tile-gds tile-views tile-sdc
THREADS=8``, branch commit 1a6bc30) with two changes that the node's closure
needs before the tile's views are frozen.

Every data input and output of the tile now has a hold margin of 25 ps
(``set_input_delay -min -25`` and ``set_output_delay -min -25`` against the mean
clock arrival), because the offset that the node puts in front of each tile clock
pin follows the tile's tree from SS to FF only to within that much (specification,
section Clocking). The reset input is registered at its pin like the data, so it
carries the margin too, and the scan ports keep their budgets. The sign-off port
budgets ask for the same margin (``input_ns`` and ``output_ns`` start at -0.025 for
``rst_n``, ``pilot_*``, ``ctl_*``, ``opd_*``, ``est_*`` and ``delta_*``). On T13's
final database the new constraints give -12.7 ps of hold at FF on
``pilot_data[9]``, so T13 does not meet them. In T14 the clock-tree stage put in
3,465 hold buffers against T13's 3,273.

T13's final database holds four cells that drive nothing (``place1960``,
``place1968``, ``place2142`` and ``wire35``), and all four come from global
placement. Timing-driven placement buffers the
scan chain that the floorplan links by name, and the chain stitched by location
afterwards takes those buffers' loads away. ``flow/common/loads.tcl`` removes every
buffer, inverter or tie whose outputs drive nothing, and then the cells that fed
only those, right after the stitch and again after the repair stage. The final
stage stops when any signal output of a cell has no load (``check_loads``). Taps,
fill and decaps have no signal output, so the rule passes them without a list of
names. ``make tile-loads-bad`` shows the check failing on a DEF with one dangling
buffer (``tests/cases/unloaded``):

::

   no load on u_dangling/Y (BUFx2_ASAP7_75t_L)
   loads: FAIL, 1 cell outputs without a load
   loads: missed on its bad input, as it must

In T14 the removal found the same four buffers after the stitch and none after
repair:

::

   removed place1960 (BUFx2_ASAP7_75t_L), which drove nothing
   removed place1968 (BUFx2_ASAP7_75t_L), which drove nothing
   removed place2142 (BUFx2_ASAP7_75t_L), which drove nothing
   removed wire35 (BUFx12f_ASAP7_75t_R), which drove nothing
   4 cells without a load removed
   ...
   0 cells without a load removed

============================  ==============  ==============  ==============
stage                         setup WNS (ps)  hold WNS (ps)   hold buffers
============================  ==============  ==============  ==============
placement                     +40.0                           
clock tree                    -1.6            +8.1            3,465
global route (no overflow)    +6.3            +9.6            84
routed, extracted             -0.6                            
repaired (stage margins)      +11.4           +9.3            77
after Vt recovery, final      +10.6           +11.6           
============================  ==============  ==============  ==============

Detailed routing took 94 minutes and ended with 0 markers. The machine was
shared with the node's runs, which made it slower than T13's 51 minutes. The
repair stage added one slew buffer and 77 hold buffers.

Vt recovery
~~~~~~~~~~~

A new stage (``make tile-vt``, ``flow/tile/vt_recovery.tcl``) runs on the
repaired, routed tile between the repair stage and the final stage. It first
compares the three flavors of every cell in the platform's LEFs. All 212
families have the same size, pins and routing obstructions in SLVT, LVT and RVT,
and differ only in their implant layers, so a swap needs no new routing and the
extraction of the repaired tile still holds:

::

   vt footprints: 212 of 212 cell families have the same size, pins and routing obstructions in SLVT, LVT and RVT

The stage times the functional mode at SS, TT and FF on that extraction with
each corner read on its own. It swaps SLVT to LVT, and then LVT to RVT, in
batches from the cells with the most slack down (160 ps to 14 ps past the bound).
After each batch it puts back the swapped cells on every path that misses, until
none does. Each figure must stay at its margin (setup 10 ps, hold 10 ps, slew
10 ps) or where it stood if that was lower. Cells that drive the clock network
keep their flavor, since they set the insertion delay in the views, and a cell
whose output slews over 200 ps at SS keeps its flavor too. Separate sessions time
both modes at all three corners before and after the swaps (``flow/tile/vt_check.tcl``),
measure leakage at TT in the same way on both databases, and fail the stage on
any figure that breaks its bound.

The stage was developed on a copy of T13's repaired database, under T14's
constraints:

============  ==========  ==========
figure        before      after
============  ==========  ==========
setup, SS     +24.61 ps   +10.02 ps
setup, TT     +110.71 ps  +97.44 ps
setup, FF     +147.59 ps  +139.52 ps
hold, SS      +19.48 ps   +33.03 ps
hold, TT      +4.98 ps    +10.74 ps
hold, FF      -12.69 ps   -7.27 ps
slew slack    15.63 ps    15.63 ps
============  ==========  ==========

The hold figures at TT and FF are below 10 ps before the swaps because T13 was
not repaired against the new port margin. The swaps took the mix from SLVT
24.3%, LVT 22.1%, RVT 53.6% to SLVT 0.0%, LVT 3.9%, RVT 96.1% of 50,874 cells
(22,369 cells made slower). Leakage at TT in the flow's power report fell from
0.122 mW to 0.011 mW. Apart from the clock network, 885 cells were put back
because a path through them missed setup at SS, 64 were held by the slew ceiling,
and 2,210 had less slack than the last step needed. The worst setup paths at SS
after the swaps run from the pilot buffer's and the threshold unit's control
registers through wide select fan-outs into the pilot buffer's stored words.

On T14 itself the stage ran from the repaired database and held every figure in
both modes (``build/che_tile/reports/5_4_vt.rpt``, functional mode, flow timing):

::

   5_4_vt func setup_ss     before     11.42 after     10.58 bound     10.00 met
   5_4_vt func hold_ff      before      9.25 after     11.62 bound      9.25 met
   5_4_vt shift hold_ff     before     10.61 after     12.78 bound     10.00 met
   5_4_vt func: leakage at TT 0.1230 mW before, 0.0121 mW after

==============  ========================  ========================
tile, TT        before (T14, repaired)    after (T14, Vt stage)
==============  ========================  ========================
SLVT            12,463 (24.4%)            82 (0.2%)
LVT             11,239 (22.0%)            2,220 (4.3%)
RVT             27,355 (53.6%)            48,755 (95.5%)
leakage         0.123 mW                  0.012 mW
==============  ========================  ========================

Both columns count the 51,057 logic cells and measure leakage with the flow's
power report at TT on the same extraction. The stage made 22,284 cells slower.
1,020 cells were put back for setup at SS, one for hold at FF, 79 were held by
the slew ceiling and 2,376 had too little slack for the last step. Utilization is
57.7% with taps and the mix passes ``make figures-vt-tile``.

Timing views of T14
~~~~~~~~~~~~~~~~~~~

The node's clock plan reads the insertion delay and the port timing from the
tile's Liberty views, written one corner a session from the final database
(rise and fall values, 5 fF on the outputs):

======  ===================  ===================  ==================  ==================
corner  min clock tree path  max clock tree path  input setup, worst  clock to output
======  ===================  ===================  ==================  ==================
SS      203.0 to 209.6 ps    286.7 to 294.8 ps    -25.3 ps            391.5 to 425.9 ps
TT      154.6 to 158.9 ps    214.9 to 220.5 ps    -36.8 ps            287.0 to 309.6 ps
FF      126.7 to 130.2 ps    174.4 to 179.2 ps    -38.8 ps            227.5 to 243.3 ps
======  ===================  ===================  ==================  ==================

The input hold constraints run from 70.5 to 115.0 ps at SS, 71.6 to 83.9 ps at
TT and 68.3 to 82.8 ps at FF. The clock-to-output delays are 31 to 36 ps longer
at SS than in T13's views, because the output flip-flops are now RVT, and the
insertion delay is within 1.3 ps of T13's at every corner, because the clock
network keeps its flavor.

.. image:: pictures/che_tile_t14.png
   :width: 150

The picture shows T14's final database, drawn by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``.

ST10 and ST11: sign-off of T14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/che_tile.toml --record -j 8`` on T14's final database
(run ST10) failed three checks:

::

   FAIL  lvs          fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 10.845 um, ...
   FAIL  drc          fail rule/V1.M2.EN.2: 11111 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing      fail rules/Min_Area/M2: 10608 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The recovery session extracted the wires to time its swaps and then wrote its
own database, which had lost the router's patches; KLayout also joined seven
short M2 paths of that database's DEF. The recovery now writes only its list of
swaps, and ``flow/tile/vt_apply.tcl`` applies them (22,284 cells) to the repaired
database as it was routed. The final stage, GDS, views and hand-off SDC were then
made again from it (commit 11604ea), and run ST11 signed it off:

::

   PASS  lvs          7 of 7 items passed, 180 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  routing      6 of 6 items passed, 656 s
   SIGNOFF PASS che_tile: 26 passed

=======================  =========================  =========================
figure                   ST9 on T13                 ST11 on T14
=======================  =========================  =========================
setup at SS              +24.6 ps                   +10.6 ps
hold (worst, FF)         +9.1 ps                    +11.6 ps
IR drop                  0.286%                     0.293%
leakage at TT            0.178 mW                   0.0142 mW
power on the workload    13.33 mW                   13.34 mW
cells placed             50,874                     51,057
=======================  =========================  =========================

The margin of 25 ps on the data ports holds in ``slack`` (30 of 30 items), and the
tile's mean clock arrival at its registers is 280.2 ps at SS, 205.9 ps at TT and
165.4 ps at FF.

T15: the scan enable timed in the shift mode
--------------------------------------------

The shift mode held ``scan_en`` at 1 by case analysis and the functional mode
at 0, so no mode timed a path from ``scan_en``, and the repair stage's hold
repair, which reads the functional constraints, saw no shift path. The shift
constraints now leave ``scan_en`` free at the port budget of ``che_tile.sdc``,
so each flip-flop's scan enable, scan input and functional input are all timed
at the shift clock. The repair stage lifts the case analysis on ``scan_en`` and
``scan_mode`` for its hold repair, as the node's does, and the tile's timing
views are written without the case analysis on ``scan_en``, so that the node can
time its scan enable into the tile (commit cb0075f). The SS view now has
``scan_en`` checks (setup 226.3 ps, hold 42.6 ps against ``clk``).

T15 rebuilds the tile from synthesis on a new machine (``make tile-gds
tile-views tile-sdc THREADS=8``). Every stage came out as in T14: 3,465 hold
buffers at the clock tree, 84 at global routing, 77 in the repair stage, and the
same Vt mix (SLVT 0.2%, LVT 4.3%, RVT 95.5% of 51,057 cells). The shift mode's
hold with ``scan_en`` free was +10.6 ps at FF before recovery and +12.8 ps
after, so the repair had no shift path to mend. Detailed routing took 75
minutes and the repair stage 81 minutes, beside the node's bench and mutant
runs, and both ended with 0 markers.

Run ST12 (``signoff run signoff/che_tile.toml -j 4 --record``) on T15 ends
SIGNOFF PASS with 26 checks passed:

=======================  =========================  =========================
figure                   ST11 on T14                ST12 on T15
=======================  =========================  =========================
setup at SS, functional  +10.6 ps                   +10.6 ps
setup at SS, shift       (``scan_en`` held)         +3,415.3 ps
hold (worst, FF)         +11.6 ps                   +11.6 ps, both modes
timed endpoints          28,594                     35,646
exceptions               4                          3
IR drop                  0.293%                     0.293%
leakage at TT            0.0142 mW                  0.0142 mW
=======================  =========================  =========================

The 7,052 new endpoints are the flip-flops' scan enables, and the exception
that went is the shift mode's case analysis on ``scan_en``.
