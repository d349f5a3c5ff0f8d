Node placement
==============

Runs N1 to N9 take ``che_node`` through synthesis (tiles as hard macros with the
views of the placed tile), the L-shaped floorplan with its power grid, global placement
and detailed placement. Timing is at SS with 5% derates, 25 ps setup uncertainty on
``clk``, 200 ps on ``cfg_clk``, ideal clocks, and the port budgets of the specification
counted from the mean clock arrival. The SRAMs carry a 10% derate.

N1 to N3: chain-in registers at the west edge
---------------------------------------------

N1 missed by 528 ps. The 75 chain-in registers and the scan inputs sat beside the merge
in the hub, about 420 um from their pins on the west edge, so the 440 ps chain budget
left no time for the wire (``chain_in`` to ``in_delta`` at -394 ps over 73 endpoints).
A placement region at the edge made the global placer diverge (GPL-0304, N2), so the
floorplan now places those registers by hand in the rows at the west end of the row
channel and fixes them. N3 met timing at +9.3 ps on the first outline, 753.84 x 514.08
um (1.47:1).

N4 to N8: the 2.2:1 outline
---------------------------

With the reshaped tile (run T5) the outline became 909.8 x 414.7 um, and the longer
distances broke two groups of paths in N4 (-269 ps, TNS -11.7 ns):

::

   u_register_block.access_wdata[3]$_DFFE_PP_/D   759.68 1028.64 -268.96 (VIOLATED)
   u_sequencer.input_data[189]$_DFF_P_/D          634.38  892.92 -258.54 (VIOLATED)

The pilot input registers had drifted toward the sequencer, up to 450 um from their
pins on the south edge of the notch. The floorplan now places each of the 386 pilot
input registers in a 3 um band under its own pin, as it does for chain in (N5).

The register crossing then set the worst path. The register pins are on the north edge
of the west leg, about 300 um from the hub. The placer put the request synchronizer and
the access registers near the pins, so the synchronized request crossed that distance
to the access registers' enables within one core period (N5, -206.5 ps; N7, -171.9 ps).
The held request words (address, write and write data) launch with the request level,
which needs two core edges through its synchronizer before the core takes them, so the
SDC bounds them at two core periods, and the floorplan now fixes the synchronizer and
the access registers in the hub (N8), so the long wires fall on those words.

N6 also showed the register block's read mux and write decode spread between the hub
and the north pins (``access_address`` to ``core_rdata``, -93.6 ps, with a 308 ps wire).
The RTL now decodes the held address into flip-flops and registers the read data one
cycle before the access is performed, which adds one core cycle to every register
access and nothing else.

.. table:: Before and after

   =====  ===================  ==========  ===========  ====================================
   run    die (um)             WNS (ps)    TNS (ps)     change
   =====  ===================  ==========  ===========  ====================================
   N1     753.84 x 514.08      -528.0      -16,566.5    first placement
   N3     753.84 x 514.08      +9.3        0            chain-in registers fixed at the edge
   N4     909.79 x 414.72      -269.0      -11,700.0    reshaped tile, 2.19:1
   N5     909.79 x 414.72      -206.5      -5,607.6     pilot registers under their pins
   N6     909.79 x 414.72      -93.6       -6,049.9     request synchronizer in the hub
   N7     909.79 x 414.72      -171.9      -3,745.6     registered decode and read data
   N8     909.79 x 414.72      -16.9       -22.3        access registers in the hub
   N9     909.79 x 414.72      +0.7        0            credit decided in the hub, chain out at the east edge
   =====  ===================  ==========  ===========  ====================================

N8 was within the 41 ps allowed at placement, with two endpoints short:

::

   chain_in_credit$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  747.08  763.99  -16.91 (VIOLATED)
   chain_out_delta[10] (output)                        368.80  374.18   -5.38 (VIOLATED)

The credit register sat at the west edge, but the compare that decides a credit pulse
was in the hub, about 420 um away. The RTL now decides the pulse one cycle earlier in
the hub and sends it from the edge register, which adds one cycle to the credit loop
(16 credits cover it). The floorplan also fixes the chain-out registers and the
downstream credit register at the east edge, in the strip under the notch. N9 met:

::

   place: setup WNS 0.7 ps, TNS 0.0 ps
   chain_in_credit$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  749.80  749.14    0.67 (MET)
   u_chain_merge.credit_in$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  760.05  754.13    5.92 (MET)
   placed standard cells: 39268, of which scan flops: 11284

.. image:: pictures/che_node_place.png

Not run: clock tree, hold repair, routing, the IR drop with the bump feed points.
