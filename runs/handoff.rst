Hand-off constraints
====================

Run H1 writes the tile's hand-off constraints from the final database of run T13
and times the hand-off views alone in OpenSTA. It ran ``make tile-sdc
tile-views handoff-check-tile handoff-check-bad THREADS=2`` on a copy of T13's
build, at the commits that bring in ``flow/tile/handoff_sdc.tcl`` and the
checks. The node was not run, because no routed node database is on the build
machine.

Cause
-----

The committed constraints count every port budget from the mean clock arrival
at the registers through ``at_mean_arrival``, a procedure of the sign-off
command's installation that chip integration will not have. The views session
wrote each mode's SDC with ``write_sdc``, which kept the procedure's answer as a
``-reference_pin`` to an inner clock pin. That pin was chosen before the SPEF
was read, so it was not the register nearest the mean. On T13's extraction at
SS it arrives well after the mean:

==========================================================  ========  ========
clock pin                                                   late      early
==========================================================  ========  ========
``u_pilot_buffer.frame[1].slot[10].stored[14]`` (old SDC)   315.6 ps  267.6 ps
``u_pilot_buffer.frame[0].slot[1].stored[7]`` (after SPEF)  301.0 ps  254.8 ps
mean of the 7,052 registers                                 300.4 ps  255.4 ps
==========================================================  ========  ========

Every port path of the old hand-off SDC was therefore 12 to 15 ps off the
budget's reference, and the file was written at SS only. Note that the flow's
repair and final stages also read the constraints ahead of the SPEF, so their
port timing counts from a pin chosen the same way. Those stages were not changed
here.

Fix
---

``flow/tile/handoff_sdc.tcl`` runs once for each mode and corner. It reads the
SPEF, the committed constraints and the SPEF again, times the design, and then
writes the constraints with each reference replaced by the mean arrival at the
tile's registers, late for ``-max`` and early for ``-min``:

::

   # Mean arrival of clk at 7052 registers: 300.4467 ps late, 255.3894 ps early
   set_input_delay 255.3894 -clock [get_clocks {clk}] -add_delay -min [get_ports {ctl_entry_i[0]}]
   set_input_delay 788.7267 -clock [get_clocks {clk}] -add_delay -max [get_ports {ctl_entry_i[0]}]
   wrote build/che_tile/views/che_tile_func_ss.sdc, 298 port delays resolved

The midpoint of the two means, 277.9 ps at SS, 204.3 ps at TT and 164.1 ps at FF,
equals the clock arrival that run ST9 reports for the functional mode.

.. table:: Mean clock arrival at the tile's registers (run H1 on T13)

   =====  ==================  ==================
   mode   SS late / early     FF late / early
   =====  ==================  ==================
   func   300.4 / 255.4 ps    176.3 / 151.9 ps
   shift  300.0 / 257.9 ps    180.1 / 156.2 ps
   =====  ==================  ==================

In the shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so 4,682 of the 7,052 registers have no arrival and the
mean is taken over the other 2,370. Those registers stay untimed in shift mode
in the flow's session and in the hand-off check alike. Sign-off times them, and
its shift hold at SS (19.5 ps in ST9) is below the 30.8 ps read here.

Result
------

Each of the six files reads alone, 1,207 commands each. OpenSTA, reading only
``build/handoff/che_tile`` and the kit's Liberty, gives the flow's figures:

.. table:: Worst slack, flow against hand-off views alone (run H1)

   ==========  ========================  ======================  ===================
   mode        setup, flow / hand-off    hold, flow / hand-off   widest difference
   ==========  ========================  ======================  ===================
   func SS     24.61 / 24.61 ps          19.48 / 19.48 ps        0.63 ps
   func TT     118.25 / 118.53 ps        13.34 / 13.34 ps        0.29 ps
   func FF     151.79 / 151.25 ps        9.09 / 9.09 ps          0.54 ps
   shift SS    3728.88 / 3728.70 ps      30.80 / 30.80 ps        0.19 ps
   shift TT    3812.74 / 3812.76 ps      17.67 / 17.67 ps        0.02 ps
   shift FF    3855.84 / 3855.77 ps      10.04 / 10.04 ps        0.07 ps
   ==========  ========================  ======================  ===================

The widest difference is over six figures a session: worst setup and hold over
all paths, from the inputs and to the outputs. Each difference is the distance
of the flow's reference pin from the mean, so it shows on port paths only, and
on the overall worst only at TT and FF, where an input path is the worst. The
functional SS setup of 24.6 ps is the final stage's report, and the functional
FF hold of 9.1 ps is ST9's.

``make handoff-check-bad`` passes: the reads-alone check stops on line 5 of each
bad file (``invalid command name "source"``, ``can't read "budget"``, and the
reference pin), and the tile timed with port delays from the ideal clock edge
differs from the flow by up to 301.05 ps:

::

   handoff_timing che_tile func ss: output_setup flow   156.79 ps, hand-off  -144.26 ps, difference -301.05 ps, DIFFERENT
   handoff_timing che_tile func ss: FAIL, 6 figures differ by more than 2.0 ps

Run H2 on the signed-off tile
-----------------------------

Run H2 repeats the tile's check on the final database of run T14, the tile that
sign-off run ST11 passes, with ``make handoff-check-tile THREADS=2``. The tile's
stamps were unchanged, so the make run rebuilt nothing and read T14's views and
the hand-off constraints that its ``tile-sdc`` step had written. Each of the six
files reads alone, and every figure of every session lies within the tolerance:

.. table:: Worst slack, flow against hand-off views alone (run H2 on T14)

   ==========  ========================  ======================  ===================
   mode        setup, flow / hand-off    hold, flow / hand-off   widest difference
   ==========  ========================  ======================  ===================
   func SS     10.63 / 10.63 ps          32.89 / 32.89 ps        1.57 ps
   func TT     110.86 / 110.02 ps        22.15 / 22.15 ps        0.84 ps
   func FF     156.48 / 155.90 ps        11.62 / 11.62 ps        0.58 ps
   shift SS    3700.44 / 3700.45 ps      36.84 / 36.84 ps        0.03 ps
   shift TT    3783.75 / 3783.59 ps      22.78 / 22.78 ps        0.16 ps
   shift FF    3829.71 / 3829.59 ps      12.78 / 12.78 ps        0.12 ps
   ==========  ========================  ======================  ===================

The widest difference, 1.57 ps, is the functional SS output setup (flow 118.22
ps, hand-off 119.79 ps). The means of ``clk`` at T14's 7,052 registers are
302.8 ps late and 257.7 ps early at SS and 177.6 and 153.1 ps at FF in the
functional mode.

Run H4 on the tile of run T15
-----------------------------

Run H4 repeats the check on T15's final database (``make handoff-check-tile
THREADS=4``), whose shift mode now times ``scan_en`` as data. The six files read
alone, and every figure lies within 2 ps of the flow:

::

   handoff_timing che_tile func ss: PASS, every figure within 2.0 ps (widest 1.57 ps)
   handoff_timing che_tile shift ss: input_setup  flow  3433.07 ps, hand-off  3433.08 ps, difference  +0.01 ps, same
   handoff_timing che_tile shift ff: PASS, every figure within 2.0 ps (widest 0.12 ps)
   handoff_check che_tile: PASS

The functional figures are T14's. The shift mode's input setup at SS is now the
scan enable's path (3,433.1 ps, against 3,700.4 ps of setup in H2, when the
mode held ``scan_en`` at 1).

Run H3 on the node of run N42
-----------------------------

Run H3 checks the node's hand-off views for the first time, on the final
database of run N42 (sign-off run SN5), with ``make -o
build/che_node/5_3_eco.odb handoff-check-node THREADS=2``, where
``build/che_node`` held N42's build; the ``-o`` kept make from running the
repair stage again for a change of its script after N42. The six files read
alone (5,395 commands in the functional mode, 5,289 in the shift mode), and
OpenSTA, reading only ``build/handoff/che_node``, the SRAMs' and the tile's
views, gives the flow's figures:

.. table:: Worst slack, flow against hand-off views alone (run H3 on N42)

   ==========  ========================  ======================  ===================
   mode        setup, flow / hand-off    hold, flow / hand-off   widest difference
   ==========  ========================  ======================  ===================
   func SS     -103.52 / -103.52 ps      22.75 / 22.75 ps        1.60 ps
   func TT     104.56 / 104.56 ps        15.89 / 15.89 ps        0.52 ps
   func FF     175.66 / 176.48 ps        1.02 / 1.84 ps          0.82 ps
   shift SS    3562.28 / 3562.82 ps      22.75 / 22.75 ps        0.53 ps
   shift TT    3661.68 / 3661.46 ps      15.89 / 15.89 ps        0.21 ps
   shift FF    3719.51 / 3719.42 ps      5.64 / 5.58 ps          0.13 ps
   ==========  ========================  ======================  ===================

The views match the flow; the setup miss at SS is the node's (sign-off run SN5).
The means of ``clk`` at the top's 12,385 registers are 762.3 ps late and 665.5
ps early at SS and 479.5 and 421.7 ps at FF in the functional mode, and those
of ``cfg_clk`` at its 80 registers 195.0 and 170.9 ps at SS.

Before the node was routed
--------------------------

Until run H3 the node's hand-off SDC and its check had not run. In a scratch session the
node's procedures ran on the clock-tree database of run N23, with placement
estimates in place of the SPEF: they resolved 1,308 port delays against the
means of ``clk`` (11,204 registers, tiles and SRAMs left out) and ``cfg_clk``
(80 registers), the file read alone, and OpenSTA read it with the node's
netlist, the SRAMs' and the tile's views and matched every name. No timing was
compared there, since OpenSTA alone has no placement estimates.

Run H5 on the node of run N44
-----------------------------

Run H5 checks the node's hand-off views on N44's final database (the new top RTL
of commit e55a31c, one repair round), with ``make handoff-check-node
NODE_ECO_ROUNDS=1 THREADS=2``. The six files read alone (5,395 commands in the
functional mode, 5,293 in the shift mode), and OpenSTA on the hand-off views
alone gives the flow's figures within 2 ps in every session:

.. table:: Worst slack, flow against hand-off views alone (run H5 on N44)

   ==========  ========================  ======================  ===================
   mode        setup, flow / hand-off    hold, flow / hand-off   widest difference
   ==========  ========================  ======================  ===================
   func SS     -184.16 / -185.81 ps      20.74 / 20.74 ps        1.65 ps
   func TT     -5.53 / -5.53 ps          11.65 / 11.65 ps        1.11 ps
   func FF     99.31 / 99.31 ps          -0.25 / -0.25 ps        0.61 ps
   shift SS    2967.82 / 2968.37 ps      27.59 / 27.59 ps        0.54 ps
   shift TT    3364.16 / 3364.56 ps      16.66 / 16.66 ps        0.39 ps
   shift FF    3605.14 / 3605.17 ps      8.95 / 8.95 ps          0.04 ps
   ==========  ========================  ======================  ===================

The views agree with the flow; the figures themselves are N44's misses, which
sign-off run SN7 lists (``runs/node_routing.rst``).

