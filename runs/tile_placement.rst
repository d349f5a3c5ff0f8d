Tile placement
==============

Runs T1 to T5 take ``che_tile`` through synthesis, floorplan with scan flip-flops and
clock gates, global placement and detailed placement. Timing is at SS with 5% derates
on cells and nets, 25 ps setup uncertainty and ideal clocks, and the ports are budgeted
at 60% of the period outside the tile.

T1: repair daisy-chains scan_en
-------------------------------

Placed WNS was -121 ps. ``scan_en`` drives the SE pin of all 7,052 scan flip-flops,
and ``repair_design`` had strung about 50 buffers in series on it. The flow now keeps
``scan_en`` and ``scan_mode`` out of timing during global placement and builds its own
location-clustered buffer trees afterwards (307 and 6 buffers). T2 and T3 then reached
-9.0 and -3.8 ps with RTL fixes to the operand read selects and the threshold mask.

T4: scan_mode to the clock gates
--------------------------------

::

   Startpoint: scan_mode (input port clocked by clk)
   Endpoint: u_pilot_buffer.frame[1].slot[38].u_clock_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                         488.3  488.3 ^ input external delay
   ...
                                831.2   data arrival time
                                717.3   data required time
                               -114.0   slack (VIOLATED)

Every failing endpoint was the SE pin of one of the 140 clock gates, reached from the
``scan_mode`` pin after the 488 ps outside budget, with a multicycle exception on
``scan_en``. Both pins are static in the functional mode, so the functional SDC now
holds them at 0 by case analysis, and the shift mode holds them at 1 and times the
chain at 10 ns. The multicycle exception is gone.

T5: tile reshaped for the 2.2:1 outline
---------------------------------------

The tile was 54 x 245.7 um, which made the node 753.84 x 514.08 um (1.47:1). With
seven columns at pitch p = w + 11.7 um in 60% of the node's width W, W = 11.67 p and
H = W / 2.2 = 2h + 22.7 um, and at the same tile area this gives w = 67.1 um. The tile
is now 67.12 x 196.56 um, and the node outline is 909.8 x 414.7 um (2.19:1).

::

   tile size: synthesized area 6098.4 um2 x 1.2 / 0.58 = 12617.4 um2 of core
   tile size: die 67.12 x 196.56 um with 1.08 um margins
   3_global_place: setup WNS 41.1 ps, TNS 0.0 ps
   3_place: setup WNS 42.0 ps, TNS 0.0 ps
   utilization: 46715 cells, 6474.7 um2 of cells, 63.0 um2 of taps, core 12618.1 um2, 51.3%

The worst path is now the pilot write decode (``pilot_valid_q`` to a frame entry,
+42.0 ps), whose fan-out of 52 loads is buffered once. A first placement of the same
database gave +75.4 ps, so the placement noise is about 30 ps.

.. image:: pictures/che_tile_place.png

.. table:: Before and after

   =====  ================  ==========  ==========  =========
   run    die (um)          WNS (ps)    TNS (ps)    placed
   =====  ================  ==========  ==========  =========
   T1     54 x 230.85       -121.0                  
   T4     54 x 245.70       -26.5       -677        51.2%
   T5     67.12 x 196.56    +42.0       0           51.3%
   =====  ================  ==========  ==========  =========

Not run: clock tree, hold repair in both modes, routing. The utilization of 51.3% is
before the clock tree and repair, against the 58% target.

T6: clock tree and hold
-----------------------

The clock tree stage builds the tree from LVT buffers with the clock wires
estimated on M5, reads the constraints again so that the port budgets follow the
real clock arrival, and repairs setup, then hold at the slow and the fast corner
together. The tool's dummy loads are left out, because it looked for them among
masters that the database lacks (CTS-0118).

::

   [INFO RSZ-0046] Found 2552 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3615 hold buffers.
   4_cts: setup WNS 6.9 ps, TNS 0.0 ps
   4_cts: hold WNS 5.0 ps over both corners
   utilization: 51263 cells, 6950.4 um2 of cells, 63.0 um2 of taps, core 12618.1 um2, 55.1%

Hold repair took the utilization from 51.3% to 55.1%, which is still under the 58%
target. Most hold buffers sit on the scan paths (SI pins) and on the short paths
into the update engine's operand registers. Not run yet: the shift mode's hold,
routing and extraction.
