First synthesis and the butterfly count
=======================================

Runs S1 to S3 map the full-size RTL with Yosys (``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc`` to the RVT slow-corner Liberty) only to count cells. The
flow's own synthesis, which maps for delay over LVT, RVT and SLVT, gives more cells,
and those counts stand in runs T4 and N3.

.. table:: Cell counts

   =====  ==========  ===========  ======  ==========  ====================
   run    level       BUTTERFLIES  cells   flip-flops  area (um²)
   =====  ==========  ===========  ======  ==========  ====================
   S1     che_tile    1            32,582  7,039       4,742
   S2     che_tile    2            47,323  8,499       6,549
   S3     che_node    1            21,379  10,609      top alone, tiles and SRAMs as black boxes
   T4     che_tile    1            48,883  7,052       6,098 (flow, multi-Vt)
   N3     che_node    1            35,147  11,239      top alone (flow, multi-Vt)
   =====  ==========  ===========  ======  ==========  ====================

One butterfly comes nearest to the planned 28,000 cells per tile, so ``BUTTERFLIES``
stays at 1. Both counts meet the 4,500-cycle slot: the specification's cycle budget
gives about 4,142 cycles with one butterfly and 2,606 with two, and the node bench
measured 4,142 with one.

Neither level is near its estimate. The two frames of the pilot buffer alone are
3,328 flip-flops, and their per-bit write and read selects and the four multiplier
sums of the butterfly take most of the rest of the tile. At the top, the lane
registers are about 3,800 flip-flops (two outbound stages and the return stages for
16 tiles) and the chain merge with its FIFOs is about 10,900 cells. Nothing was padded
or cut. Both levels stay under the specification's cell limits (56,000 for the tile,
32,000 for the top, with 1.5 times that allowed in the synthesized netlist).
