Integration notes
=================

The node ``che_node`` is a hard block of the ASAP7 kit that serves 16 antennas
of the receiver. It contains sixteen copies of the hardened tile ``che_tile``,
two ``fakeram_256x128`` and four ``fakeram_256x64`` from the ASAP7 platform, and
the top logic. You place four nodes in the chip and chain them. This guide
gives what you need to place, clock, reset, power and time one node. The
behaviour at the ports is in the interface specification.

Views
-----

``make signoff`` builds both levels from the checkout and collects their views
under ``build/handoff/che_tile`` and ``build/handoff/che_node``. ``make
handoff-tile`` and ``make handoff-node`` collect one level from its existing
build.

.. list-table:: Hand-off views of one level
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, with the tiles' layout inside the node's and the SRAMs as
       abstract cells of the platform
   * - ``LEVEL.lef``
     - abstract, with pins and obstructions
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at each corner, each written in a session of its own
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL.spef``
     - parasitics extracted from the final layout, which serve every corner
       because ASAP7 has one set of extraction rules
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of the functional (``func``) and scan shift (``shift``)
       modes at each corner, which read alone (section Hand-off constraints)

The tile's views come from run T15, which sign-off run ST12 signed off. The node
is not signed off, and no layout of its present RTL has been routed yet. Its
views and hand-off constraints come from the same make targets, and run H3
checked them on run N42, a layout of the RTL before commit e55a31c.

Outline and pins
----------------

The node is an L, 895.104 x 399.600 um, with the northeast corner notched for
the front end. Its bounding box covers 357,684 um² and the L itself
293,478.4 um². The notch's south edge is at y = 220.32 um. Signal pins sit on
M4 on the west and east edges and on M5 on the north edge and on the notch's
south edge, on the 48 nm track grid. The positions below are those of the
floorplan of run N24, which ``flow/node/floorplan.tcl`` places by query.

.. list-table:: Node pins by edge
   :header-rows: 1
   :widths: 40 18 8 34

   * - ports
     - edge
     - layer
     - span (um)
   * - ``chain_in_*`` and ``chain_in_credit``
     - west
     - M4
     - y 194.604 to 201.708
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - M4
     - y 201.804 to 204.972
   * - ``chain_out_*`` and ``chain_out_credit``
     - east, lower leg
     - M4
     - y 195.468 to 216.780
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_in[16]``, ``scan_out[16]``
     - north, west leg
     - M5
     - x 458.748 to 467.004
   * - ``rst_n``
     - notch, south edge
     - M5
     - x 643.020
   * - ``clk``
     - south edge, between L5 and L6
     - M5
     - x 462.876
   * - ``pilot_data``, ``pilot_first``, ``pilot_ready``, ``pilot_valid``
     - notch, south edge
     - M5
     - x 538.476 to 885.468
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - straps under the bumps (section Power)

The chain pins lie along the row channel, so the chain's entries reach their
input registers at the west edge, and the merged entries leave from the strip
under the notch. The register pins sit over the channel between the upper tiles
U5 and U6. The pilot pins lie above the hub, where each pilot input register is
placed under its pin. Signals route on M1 to M7 over the whole die, and M8 and
M9 carry only the power mesh.

The tile is 66.096 x 191.97 um. Its 150 signal pins lie on its north edge on M5,
one every 0.336 um, grouped by interface. The node mirrors the upper tiles, so
that every tile's pins face the row channel or the strip.

.. list-table:: Tile pins on the north edge, from the LEF of run T14 (as in T13)
   :header-rows: 1
   :widths: 50 50

   * - ports
     - x (um)
   * - ``pilot_valid``, ``pilot_frame``, ``pilot_index``, ``pilot_data``
     - 5.004 to 15.420
   * - ``ctl_*``
     - 16.764 to 28.188
   * - ``rst_n``, ``clk``
     - 29.532 and 29.868
   * - ``opd_valid``, ``opd_new``, ``opd_old``
     - 31.212 to 36.588
   * - ``est_byte``
     - 37.932 to 40.284
   * - ``delta_re``, ``delta_im``
     - 41.628 to 58.764
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 60.108 to 61.116

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - period
     - use
   * - ``clk``
     - 813.8 ps
     - core clock, 1228.8 MHz in operation and 100 MHz in scan shift
   * - ``cfg_clk``
     - 10 ns
     - register port only, asynchronous to ``clk``

Your clock tree ends at the node's ``clk`` and ``cfg_clk`` pins. Each level
builds its own tree below its pin, so the clock reaches the registers one tree's
insertion delay after the pin. The port budgets count from the mean arrival at
the registers (section Port budgets), so your registers on the other side of a
port must be clocked at that arrival and not at the pin's edge. Balance your
tree to the node's clock pin ahead of your own registers by the node's
insertion delay.

.. list-table:: Clock insertion from the clock pin to the registers
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - SS
     - TT
     - FF
   * - tile, mean arrival at its 7,052 registers, late and early (run H2 on T14)
     - 302.8 and 257.7 ps
     - 221.9 and 190.0 ps
     - 177.6 and 153.1 ps
   * - tile, insertion in its Liberty view, latest and earliest register (run T13)
     - 286.8 and 201.7 ps
     - 215.0 and 153.5 ps
     - 174.4 and 125.6 ps
   * - node ``clk``, registers after the clock tree on placement estimates (experiment E6)
     - 688 to 714 ps
     - not measured
     - 423 to 439 ps

The tile's mean arrivals are measured with a ``BUFx4_ASAP7_75t_R`` driving the
clock pin and 5% OCV, and its Liberty view without the driver. Each hand-off
SDC states the mean arrivals of its own corner in its header. The node's tree is
balanced on placement estimates, and routing moved its register arrivals by 76
to 204 ps in run N20, the most beside the hub. In run SN4 (on N21) the port
registers of ``clk`` lay up to 103.7 ps from their mean at SS, against 40.7 ps
allowed. The node's final insertion delays will be read from its hand-off SDC
headers once it is routed again.

Resets
------

Both resets are active low and asynchronous at their pins. Each is synchronized
by two stages in its own domain and then used synchronously, so you can assert
and release it at any time. Hold each reset asserted for at least its minimum
length, with its clock running.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - what it covers
   * - ``rst_n``
     - 16 ``clk`` cycles (13.0 ns)
     - two synchronizer stages, the four lane stages to every tile's pin
       register and the reset fan-out inside the tile
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (40 ns)
     - two synchronizer stages and the register front end, and the few
       ``clk`` cycles that its request level needs to cross

The constraints bound each reset's wire from its pin to its synchronizer to one
core period, without a hold check. In scan mode the raw reset bypasses each
synchronizer's output, so the tester controls it from the pin.

A ``cfg_rst_n`` alone leaves the core running with the settings it has copied.
On a chain head you then write the thresholds and CONTROL again before you set
CONFIG_VALID, as the interface specification describes.

Reset distribution
------------------

The four nodes of a chain share one core reset. You must release ``rst_n`` at
all four nodes from one source, through a distribution whose skew at the node
pins is a small part of the 813.8 ps ``clk`` period, for example one register
on ``clk`` driving a tree balanced like the clock's. Each node synchronizes
the release in two stages of its own, so the nodes' cores then leave reset at
most one cycle apart.

The chain loses credits without a flag only when a node is released more than
66 cycles (53.7 ns) before its upstream node. The two-node bench measured that
bound in run V2 (interface specification, section Core reset of a chain), and
found no limit with the upstream node released first. A distribution built as
above keeps the release skew at one cycle, which leaves a margin of 65 cycles
(52.9 ns). A reset that reaches the nodes through separate pads or separate
synchronizers in other clock domains does not meet this by construction and
must be timed against the 66 cycles itself.

After the reset, the front ends must restart all four nodes at beat 0 of one
common slot (interface specification, section Core reset of a chain).

Power
-----

The node has one supply, VDD and VSS. It is fed from micro-bumps above the die
with 16 um pads, VDD and VSS each on a 50 um grid. The VDD bumps sit at 25 +
50k um in x and y from the die's corner and the VSS bumps 25 um further on in
both. The N24 floorplan, like N23's, has 116 VDD and 98 VSS bumps whose pads lie wholly on
the L. Under each row and column of pads, M8 and M9 run three 2 um straps 5 um
apart, and these straps are the node's supply pins.

Inside the node, M7 straps of 0.544 um every 2.7 um and M6 straps of 0.288 um
every 5.4 um carry the supply down to the tiles and the standard cell rows. The
tile's grid ends on M5, with straps of 0.12 um every 5.4 um that are its supply
pins, and the node's M6 straps cross each tile's pins. The SRAMs' M4 supply pins
meet M5 straps of the node's own.

.. list-table:: What the static IR analysis assumed
   :header-rows: 1
   :widths: 34 66

   * - item
     - assumption
   * - feed points
     - a 3 x 3 array at 5 um pitch on the M9 straps under each pad, 1,044 for
       VDD and 882 for VSS (``signoff/che_node_bumps.toml``)
   * - SRAM power
     - 8 mW per ``fakeram_256x128`` and 5 mW per ``fakeram_256x64``, 36 mW in
       all, as the specification gives
   * - other power
     - the workload run of the testbench on the final netlist, at TT
   * - M8 and M9
     - resistance from the extraction rules, since the platform gives them none
   * - limit
     - 2.5% per rail, shared as 0.4% in a tile and 2.1% at the top, because
       the drops of the two levels add

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - VDD
     - VSS
     - run
   * - tile
     - 0.29%
     - 0.29%
     - ST8
   * - node, top only
     - 3.24%
     - 1.20%
     - SN4 on N21, not met
   * - sum
     - 3.53%
     - 1.48%
     - ``make figures-ir``, against 2.5%

The 3.24% is one row above the estimate SRAM, where the grid's M5 straps
stopped at the SRAM's halo. The other rows drop at most 1.64%. The workload
draws 293.2 mW in the node (run SN4) and 13.33 mW in each tile (run ST8).

Port budgets
------------

Each budget is the part of the period used outside the node, counted from the
mean clock arrival at the node's registers. Ports are driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table:: Node port budgets in the functional mode
   :header-rows: 1
   :widths: 44 14 14 28

   * - ports
     - clock
     - outside
     - left inside the node
   * - ``chain_in_*`` and ``chain_out_credit`` in
     - ``clk``
     - 440 ps
     - 349 ps
   * - ``chain_out_*`` and ``chain_in_credit`` out
     - ``clk``
     - 420 ps
     - 369 ps
   * - ``pilot_*`` in and out
     - ``clk``
     - 290 ps
     - 499 ps
   * - ``reg_*`` in and out
     - ``cfg_clk``
     - 4.5 ns
     - 5.3 ns
   * - ``scan_in`` in and ``scan_out`` out
     - the chain's clock
     - half and a tenth of the period
     - ``scan_in`` has no setup check in this mode

The part left inside is the period less the outside budget and the setup
uncertainty (25 ps on ``clk``, 200 ps on ``cfg_clk``). The minimum delay of
every port is 0, so each hold check counts from the mean arrival too. In the
shift mode every port gets half of the 10 ns shift period, ``scan_en`` among
them: it is timed as data to every scan flip-flop, so it may change between
shift clocks. Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation.
``scan_mode`` at 1 holds every clock gate open and passes the raw resets around
their synchronizers. ``cfg_rst_n`` then reaches registers on ``clk`` as well as
on ``cfg_clk`` with no synchronizer between, so hold it high through shift and
capture whenever ``scan_mode`` is 1.

Inside the node each tile port has 60% of the period (488.3 ps) outside the
tile. Every tile is the same macro, so this budget must suit the farthest
instance.

The timing exceptions, each with its reason beside it in
``constraints/che_node_func.sdc`` and ``constraints/che_node_shift.sdc``, are:

* the resets' bound of one core period from their pins, without hold
* the register crossing between ``cfg_clk`` and ``clk``, bounded by one core
  period, by two for the held request words and by one ``cfg_clk`` period for
  the held read data, without hold
* the setup check from ``scan_in`` in the functional mode, which cannot load
  state while ``scan_en`` is low

Hand-off constraints
--------------------

The committed constraints count each port budget from the mean clock arrival
at the registers by asking the sign-off command's helper file for a reference
pin, which your tools will not have. ``make tile-sdc`` and ``make node-sdc``
therefore write a hand-off SDC for each mode and corner, in one session each
(``flow/tile/handoff_sdc.tcl``, ``flow/node/handoff_sdc.tcl``):

1. The session reads the final database, the corner's Liberty (for the node
   also the tile's and the SRAMs' views), the SPEF, and then the mode's
   committed constraints, and reads the SPEF again, because a load set after it
   is timed wrongly until then.
2. It takes the mean clock arrival of each clock at that level's own registers
   (SRAMs and tiles left out), once on the late and once on the early arrivals.
   Their midpoint is the clock arrival that sign-off reports (277.9 ps for the
   tile at SS in run ST9).
3. ``write_sdc`` writes the constraints as read, and each port delay that
   counts from a reference pin is rewritten to count from the ideal clock edge:
   an input delay gains the mean arrival and an output delay loses it, the late
   one for ``-max`` and the early one for ``-min``.
4. The file gets a header that names its generator and states the arrivals.
   The reasons for the exceptions stay in the committed constraints.

``make handoff-check`` then checks every collected SDC in two ways. The first
evaluates each file in a Tcl interpreter that knows only SDC commands and
object queries and holds no variable, so a ``source``, a procedure, a
variable, an environment entry or a reference pin stops it. The second reads
only the hand-off netlist, Liberty, SPEF and SDC in OpenSTA and compares worst
setup and hold (over all paths, from the inputs and to the outputs) with the
flow's timing of the final database under the committed constraints. The
tolerance is 2.0 ps, because the flow counts from one register's clock pin, the
one nearest the mean, and the hand-off SDC from the mean itself. ``make
handoff-check-bad`` shows both checks failing on the files in
``tests/cases/handoff_bad``.

.. list-table:: Tile worst slack, flow against the hand-off views alone (run H4 on T15)
   :header-rows: 1
   :widths: 22 30 26 22

   * - mode and corner
     - setup, flow and hand-off
     - hold, flow and hand-off
     - widest difference
   * - func SS
     - 10.63 and 10.63 ps
     - 32.89 and 32.89 ps
     - 1.57 ps
   * - func TT
     - 110.86 and 110.02 ps
     - 22.15 and 22.15 ps
     - 0.84 ps
   * - func FF
     - 156.48 and 155.90 ps
     - 11.62 and 11.62 ps
     - 0.58 ps
   * - shift SS
     - 3433.07 and 3433.08 ps
     - 36.84 and 36.84 ps
     - 0.03 ps
   * - shift TT
     - 3558.27 and 3558.11 ps
     - 22.78 and 22.78 ps
     - 0.16 ps
   * - shift FF
     - 3637.47 and 3637.34 ps
     - 12.78 and 12.78 ps
     - 0.12 ps

The widest difference is taken over the worst setup and hold of all paths, of
the paths from the inputs and of those to the outputs. Note that in the shift
mode OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1, so it leaves 4,682 of the tile's 7,052 registers untimed there, in
the flow and in this check alike, and the mean arrival of that mode counts the
other 2,370. Sign-off times them (shift hold at SS 19.5 ps in run ST9). Your
timer must pass the clock through such a gate to time those registers in the
shift mode.

The node's hand-off SDC comes from the same code. On the final database of run
N42 (run H3) its six files read alone and OpenSTA on the node's hand-off views
alone gives the flow's worst setup and hold within 1.60 ps in every mode and
corner (setup -103.52 ps at SS in the functional mode, the node's own miss).

Vt mix and leakage
------------------

Both levels close timing with RVT, LVT and SLVT cells and already meet the
mix that the specification sets (SLVT at most 32% and RVT at least 30% by cell
count). Leakage is the sign-off power figure at TT.

.. list-table:: Vt mix and leakage at TT
   :header-rows: 1
   :widths: 16 34 25 25

   * - level
     - Vt mix by cell count
     - leakage before recovery
     - leakage after recovery
   * - tile
     - SLVT 0.2%, RVT 95.5%, LVT 4.3% of 51,057 cells after recovery (run T14);
       SLVT 24.3%, RVT 53.6% of 50,874 before (run T12)
     - 0.178 mW (run ST8)
     - 0.0142 mW (run ST11)
   * - node, top
     - SLVT 6.8%, RVT 63.3%, LVT 29.9% of 67,035 cells (run N21)
     - 0.900 mW (run SN4), each tile counted by its own run
     - not yet run

The tile's recovery swaps cells to slower flavors where slack allows, with every
timing figure held, and its views are those of the recovered tile. The node
has a recovery stage of the same kind, so its views will also be those of the
recovered node. It swaps only the top's standard cells, never the tiles, the
SRAMs or the clock network, and each flavor of a cell has the same footprint
and pins. The LEF, the pins and the routing therefore stay as they are, and
only the Liberty views, the netlist and the GDS carry the slower cells. The
node's recovery has not run on a routed node, because the node's timing is not
closed.

Estimates
---------

The SRAMs have only a typical Liberty view, which serves every corner under a
10% derate. Every node figure that times or powers an SRAM is therefore an
estimate:

* the node's setup and hold at SS and FF on paths into and out of the SRAMs,
  and its flat timing across the tiles
* the SRAM arcs in the node's Liberty views at every corner
* the node's power and leakage (293.2 mW and 0.900 mW in run SN4), which count
  the SRAMs' typical view

The IR drop takes the SRAMs' power from the fixed figures above, not from their
model. The tile holds no SRAM, so none of its figures rests on these models.
