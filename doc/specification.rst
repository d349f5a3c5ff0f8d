Bilimbi-CHE node specification
==============================

Bilimbi-CHE is the channel-estimation and Gram-tracking node of a 64-antenna
massive-MIMO receiver. A chip chains four nodes, and each node serves 16
antennas. The node (``che_node``) contains 16 identical hardened tiles
(``che_tile``), one per antenna, and a top with six SRAMs. It runs on ``clk``
at 1228.8 MHz (period 813.8 ps) in ASAP7.

In every slot a tile takes 64 pilot estimates for each of 8 users, moves them
to the delay domain, zeroes taps whose power is below the user's threshold,
moves them back and averages them into 8 subcarrier-group estimates. In the
Gram phase the tile forms, for its antenna, the rank-one update and downdate
of the 36 upper-triangle entries of the 8x8 Gram matrix of each group. The top
sums the 16 tile deltas, merges the sum in entry order with the deltas of the
upstream node, sends the result downstream and applies it to its own partial
Gram.

Data flow
---------

A slot is 512 pilot beats. Each beat carries one subcarrier of one user for
all 16 antennas, user-major (user ``beat / 64``, subcarrier ``beat % 64``).
The slot sequencer writes user u into frame ``u % 2`` of every tile and starts
the transforms of that user as soon as the frame is full and the transform
engine is free. Each tile returns the 8 estimates of the user as 24 bytes on
its estimate lane, and the sequencer writes them into the estimate SRAM that
is new for this slot. After user 7 the Gram phase reads the 8 new and 8 old
estimates of each group back, loads them into every tile over the operand
lanes and issues its 36 entries. The 16 tile deltas of an entry are added in
the delta tree and queued in the local-sum FIFO. The chain merge adds the
upstream delta, sends the merged delta on ``chain_out`` and writes the updated
Gram entry.

The tiles run in lockstep. Every lane from the top has the same number of
pipeline stages, so every tile sees the same beat and the same command in the
same cycle. The top knows the state of every tile from its own sequencer and
never reads a ready signal from a tile.

Formats
-------

The reference model and the RTL must agree bit for bit. In the formulas below
``>>`` is an arithmetic shift right, ``rhu(x, n) = (x + 2^(n-1)) >> n`` is
round-half-up of x / 2^n, and ``sat32`` clamps to the range -2^31 to
2^31 - 1.

Pilots and transform values
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pilot is 12-bit signed I and Q. Inside the pilot buffer and the butterflies
I and Q are 13-bit signed, and pilots are sign-extended when they are written.
Twelve bits are not enough, because a pass that halves still rotates a corner
value. With ``x[8] = 2047+2047j`` and ``x[40] = -2048-2048j`` the first
forward pass gives 2895 on one axis, which would wrap in 12 bits.

The bound follows from the butterfly. Its sum output is ``(a + b) / 2`` and its
difference output is ``(a - b) T / 4096``, so neither is larger in magnitude
than the larger input, times the twiddle gain ``|T| / 2048`` for the
difference. The largest twiddle magnitude is 2048.43 (at k = 2, 14, 18 and
30), a gain of at most 1.00021 a pass. Each rounding moves a part by at most
0.5 and the magnitude by at most 0.71. Starting from the largest pilot
magnitude, ``|-2048-2048j| = 2896.3``, twelve passes stay below
``2896.3 x 1.00021^12 + 12 x 0.71 = 2912.2``. Every part of every transform
value therefore lies within +-2912, inside 13 bits. The butterfly difference
``d = a - b`` needs 14 bits per part, and each exact product sum
``dr*TR - di*TI`` stays below 2^24 in magnitude.

The forward transform leaves tap magnitudes below 2904, so a tap power
``vr^2 + vi^2`` is below 2^24 and fits the 24-bit unsigned threshold
compare.

Twiddles
~~~~~~~~

Twiddles are 12-bit signed, Q1.11. For k = 0 to 31, with
``c = cos(2 pi k / 64)`` and ``s = sin(2 pi k / 64)``:

* forward: ``WR[k] = clamp(floor(2048 c + 0.5))``, ``WI[k] = clamp(floor(-2048
  s + 0.5))``
* inverse: ``VR[k] = WR[k]``, ``VI[k] = clamp(floor(2048 s + 0.5))``

``clamp`` limits to -2048 and 2047. Note that clamping moves ``WR[0]`` to
2047 and ``VI[16]`` to 2047, while ``WI[16]`` keeps -2048. The RTL holds the
tables as typed constants.

.. table:: Twiddle tables (VR[k] equals WR[k])

   ===  =====  =====  =====  ===  =====  =====  =====
   k    WR     WI     VI     k    WR     WI     VI
   ===  =====  =====  =====  ===  =====  =====  =====
   0     2047      0      0  16       0  -2048   2047
   1     2038   -201    201  17    -201  -2038   2038
   2     2009   -400    400  18    -400  -2009   2009
   3     1960   -595    595  19    -595  -1960   1960
   4     1892   -784    784  20    -784  -1892   1892
   5     1806   -965    965  21    -965  -1806   1806
   6     1703  -1138   1138  22   -1138  -1703   1703
   7     1583  -1299   1299  23   -1299  -1583   1583
   8     1448  -1448   1448  24   -1448  -1448   1448
   9     1299  -1583   1583  25   -1583  -1299   1299
   10    1138  -1703   1703  26   -1703  -1138   1138
   11     965  -1806   1806  27   -1806   -965    965
   12     784  -1892   1892  28   -1892   -784    784
   13     595  -1960   1960  29   -1960   -595    595
   14     400  -2009   2009  30   -2009   -400    400
   15     201  -2038   2038  31   -2038   -201    201
   ===  =====  =====  =====  ===  =====  =====  =====

Butterfly and transforms
~~~~~~~~~~~~~~~~~~~~~~~~

Both transforms use one radix-2 decimation-in-frequency butterfly. With
operands a and b (13-bit parts) and twiddle (TR, TI):

* ``X = (rhu(ar + br, 1), rhu(ai + bi, 1))`` is written back in place of a.
* ``d = a - b``, ``PR = dr*TR - di*TI``, ``PI = dr*TI + di*TR`` (exact).
* ``Y = (rhu(PR, 12), rhu(PI, 12))`` is written back in place of b.

The forward transform runs 6 passes on the frame array ``x[0..63]`` in natural
order. Pass p (0 to 5) has span ``s = 32 >> p``. For every group base G (a
multiple of 2s) and j = 0 to s-1, the operands are ``x[G+j]`` and
``x[G+j+s]`` and the twiddle is ``(WR[k], WI[k])`` with ``k = j << p``. After
the sixth pass ``x[r]`` holds tap ``bitrev6(r)`` of the delay-domain response.

The threshold unit replaces a tap v by zero when ``vr^2 + vi^2 < T[u]``, with
the power computed exactly and T[u] the 24-bit unsigned threshold of user u.
T = 0 zeroes nothing, and T = 0xFFFFFF zeroes every tap because no tap power
reaches 2^24 - 1. The test is applied to the operands of the first inverse
pass as they are read.

The inverse transform works on the logical array ``y[m] = x[bitrev6(m)]``. It
runs exactly the forward pass schedule on y with the inverse twiddles
``(VR[k], VI[k])`` and writes back to the same mapped places. After the sixth
pass the physical entry ``x[n]`` holds the cleaned estimate of subcarrier n.

Round-trip scale and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 12 passes halves its outputs, so the round trip scales the pilots
by 1/64 (an unscaled pair would scale them by 64). Each halving rounds a half
up, and the sum path can only round upward, so the result carries a small
positive offset. Each pass adds less than 0.71 to the error magnitude, and no
pass enlarges an earlier error by more than the twiddle gain, so each
transform contributes at most 4.25. With T = 0 a subcarrier value therefore
lies within about 8.5 of its pilot / 64.

``WR[0]`` is 2047 rather than 2048, so the difference path of a flat channel
has a gain of 2047/2048 and rounds 12.49 down where the sum path rounds 12.5
up. A flat channel shows both effects:

.. table:: Flat channel, every pilot I = Q

   ============  ==========================  ===================================
   pilot value   subcarrier values           group estimates E[0] to E[7]
   ============  ==========================  ===================================
   +100          2 for n = 0 to 35, 1 above  2, 2, 2, 2, 2, 1, 1, 1
   -100          -1 for every n              -1 in every group
   ============  ==========================  ===================================

The exact value is +-1.5625 in both cases.

Group estimates
~~~~~~~~~~~~~~~

Group g (0 to 7) is subcarriers 8g to 8g+7. Its estimate is
``E[g] = (rhu(sum of 8 I, 3), rhu(sum of 8 Q, 3))``. The estimate word is 24
bits, ``{I[11:0], Q[11:0]}``, sent as byte 0 (bits 23:16), byte 1 (15:8) and
byte 2 (7:0).

The estimates are small. By Parseval the taps of the forward transform satisfy
``sum |t_k|^2 <= 1.00021^12 x 2896.3^2``, so by Cauchy-Schwarz
``sum |t_k| <= 8 x 1.00021^6 x 2896.3``. An inverse output is at most
``1.00021^6 / 64`` times the sum of the tap magnitudes, whatever taps the
threshold removes, which gives 363.0. The rounding of both transforms adds at
most 4.25 each and the averager 0.5, so every part of every estimate lies
within +-372. The 12-bit estimate format has a margin of more than 5x, and
the Gram products are far from their 26-bit limit.

Gram deltas and sums
~~~~~~~~~~~~~~~~~~~~

Entry k (0 to 35) of a group enumerates the user pairs (i, j) with i <= j row
by row: (0,0), (0,1) to (0,7), (1,1) to (1,7), and so on up to (7,7). The
entry index is ``e = 36 g + k`` (0 to 287). With n the estimate of this slot
and o that of the last slot (zero in the first slot after a core reset):

* ``delta_re = (nr_i*nr_j + ni_i*ni_j) - (or_i*or_j + oi_i*oi_j)``
* ``delta_im = (ni_i*nr_j - nr_i*ni_j) - (oi_i*or_j - or_i*oi_j)``

Both are exact and 26-bit signed. The top adds the 16 tile deltas exactly
into a 30-bit signed local sum per part. The chain merge forms
``merged[e] = sat32(up[e] + local[e])`` per part, where up is the upstream
delta and is zero at a chain head. The Gram apply writes
``G'[e] = sat32(G[e] + merged[e])`` per part, with G read as zero until the
first Gram phase after a core reset has completed. A chain delta is
``{re[31:0], im[31:0]}``, with the real part in bits 63:32.

Slot timing
-----------

The tile command protocol in the interface specification fixes T_XFORM, the
cycles during which a transform owns its frame, and the latencies L_EST (2)
and L_DELTA (6). ``T_XFORM = 12 (32 / BUTTERFLIES + 6) + 8``, 464 cycles with
one butterfly and 272 with two. A transform takes 12 passes of 32 /
BUTTERFLIES butterfly cycles, each pass followed by 6 cycles that drain the
butterfly pipeline before the next pass reads its results, and 8 more cycles
load the estimate output register.

The top adds pipeline stages of its own. A beat counts as accepted in the
cycle in which ``pilot_valid`` and ``pilot_ready`` are both high at the pins.
The sequencer decides each command in the hub, and every lane then carries it
through 3 stages to the tile pins: a launch stage in the hub, a trunk stage
halfway to the tile and a port stage beside the tile's pins. The fields that
every lane receives alike (reset, pilot control, start, frame, threshold, entry
and operand control) are launched once for the 14 west lanes and once for L7
and L8, so that they cross the hub's edge as one bus. Only the pilot data and
the operands, which differ by lane, have a launch stage in each lane. The pilot data
passes the input register and a delay register on its way to the launch stage,
so it meets its write command there. Estimate bytes return through 2 stages
(port and trunk). The SRAM read takes 4 cycles to the operand register, which
holds the words after the role select, and the delta tree has 6 stages from
the tile outputs to the local-sum FIFO (the lane's return port, then 5 adder
or relay stages). The sequencer's timing parameters follow from these stages.

.. table:: Sequencer timing parameters (``rtl/che_node.sv``)

   ===============  =====  ====================================================
   parameter        value  stages
   ===============  =====  ====================================================
   LANE_STAGES      3      launch, trunk and port stage of every command lane
   EST_WRITE_DELAY  7      LANE_STAGES + L_EST + 2 return stages
   READ_LATENCY     4      read request, SRAM input, capture, operand register
   LOCAL_LATENCY    15     LANE_STAGES + L_DELTA + 6 tree stages
   ===============  =====  ====================================================

The pipeline rows of the budget below are rounded to these stages, and the
testbench figures decide.

Cycle budget
~~~~~~~~~~~~

The budget counts from the cycle in which beat 0 is accepted, with the
transform engine idle and a downstream credit always in hand.

.. table:: One slot, beat 0 to entry 287 on ``chain_out``

   ========================================================  ===========  =============
   step                                                      1 butterfly  2 butterflies
   ========================================================  ===========  =============
   frame of user 0 full and at the tile pins (64 beats, 5)   69           69
   8 transforms, 8 x T_XFORM                                 3,712        2,176
   24 bytes of user 7 out, L_EST, return lane, SRAM write    29           29
   group 0 read, lane, 24 operand loads                      32           32
   Gram phase, 288 entries                                   288          288
   L_DELTA, return lane, tree, FIFO, merge, output register  15           15
   total, against 4,500                                      about 4,145  about 2,609
   ========================================================  ===========  =============

The Gram phase gives exactly 288 cycles because group g+1 is loaded in 24
cycles while the 36 entries of group g run. An entry is in flight for about 19
cycles from its issue to the return of its local-sum credit (lane stages,
L_DELTA, the tree, the FIFO and the credit), fewer than the 32 credits of the
FIFO, so they never stall the phase. The 16 chain credits likewise cover the
credit round trip of 10 cycles, from the cycle in which a sender spends a
credit to the first in which it can spend it again. The entry passes the
sender's merge and output registers and the receiver's input register, relay
and buffer head (5), the credit takes 3 cycles to leave the receiver (section
Credits), and the sender registers it and counts it (2).

In back-to-back slots the pilot source runs ahead of the engine. Beat 0 of
slot n+1 is accepted into the hub's input stage right after beat 511 of slot n
and waits there until frame 0 frees, when user 6 of slot n finishes. The rest
of user 0 then waits in frame 0 until user 7 has finished. The node completes
one slot every 8 x T_XFORM cycles (3,712, or about 2,200 with the estimate hold
below), and the time from beat 0 to entry 287 grows to about 4,940 with one
butterfly (printed as ``slot_beat0_cycles`` by the workload run) or about 3,055
with two. The waiting is queueing behind the previous slot and not part of its
update, so the slot figure below starts at the later of beat 0 and the previous
slot's entry 287.

Estimate hold
~~~~~~~~~~~~~

Slot n+1 writes its estimates into the SRAM that slot n reads as old. The
sequencer therefore holds the first estimate write of slot n+1 until the Gram
phase of slot n has loaded its last operand group, and the tile keeps the held
estimates in its output register. The sequencer starts a transform only when
the estimates of the previous user are not held, so no estimate is lost. With
2 butterflies the first write of slot n+1 is ready about 16 cycles before the
last read of slot n, so the hold engages in every back-to-back slot and delays
user 1 of slot n+1 by about 20 cycles. With 1 butterfly the hold engages only
after about 175 cycles of Gram-phase stall.

Testbench figures
~~~~~~~~~~~~~~~~~

The workload run prints these figures, each the worst over the run. The
sign-off limits are the requirements' figures.

.. table:: Throughput figures

   ========================  ======================================================  =======
   figure                    measured                                                limit
   ========================  ======================================================  =======
   ``slot_cycles``           from the later of beat 0 accepted and the previous      4,500
                             slot's entry 287 on ``chain_out``, to this slot's
                             entry 287 on ``chain_out``
   ``gram_cycles``           first to last merged delta of a slot, inclusive         288
   ``chain_latency_cycles``  ``chain_in_valid`` sampled to the merged entry on       5
                             ``chain_out_valid``, local sum ready, credit in hand
   ========================  ======================================================  =======

The design gives a ``chain_latency_cycles`` of exactly 5 (section
Pass-through), so that figure meets its limit with no cycle to spare.

Chain protocol
--------------

Four nodes form a chain. The head takes zero for every upstream delta, and each
later node merges the upstream stream with its own local sums. Every entry
carries a 9-bit index, 0 to 287 for a Gram entry and 511 for the resync
marker.

Pass-through
~~~~~~~~~~~~

An upstream entry passes 5 flip-flop stages: the input register at the west
edge, the relay register in the row channel, the buffer head at the west edge
of the hub, the merge register in the east half of the hub and the output
register at the east edge. The 16-entry buffer is bypassed when it is empty, so
it adds no cycle. The pass-through is therefore 5 cycles, which is the limit,
and no cycle of margin remains. Any further stage between ``chain_in`` and
``chain_out`` breaks the requirement.

The relay register splits the hop from the input register to the buffer. It is
placed in the row channel midway between the input registers and the west edge
of the hub, so each part is about 270 um. The first part carries no logic. The
second ends in the enables of the buffer's slot clock gates and its head
select, which are timed against the gates' own clock, about 190 ps earlier than
the input register's in run N30. Without the relay these enables hung on the
whole hop, which set the node's worst setup at the clock tree (run N30, -40.4
ps over about 600 um). Note that run N30 placed the buffer about 70 um inside
the hub (x 605 to 646 um), where the second part would be about 340 um.

Credits
~~~~~~~

A receiver holds a 16-entry buffer. After a core reset it waits CREDIT_WAIT =
64 cycles, longer than the release skew of the shared reset, and then returns
16 credits as one pulse a cycle on ``chain_in_credit``. Afterwards it returns
one credit for every entry that leaves the buffer, whether merged or dropped.
Each pulse is decided in the hub and leaves from a register at the west edge
one cycle later, so a credit returns 3 cycles after its entry leaves the buffer.
The buffer cannot overflow, because an entry's credit is returned only after
the entry has left it, so the input and relay registers and the buffer together
never hold more than 16 entries.
A sender's count starts at 0 and never exceeds 16. It sends only while its
count is above 0. A credit that would take the count above 16 sets the sticky
CHAIN_CREDIT_ERROR and is not counted.

Index check and merge
~~~~~~~~~~~~~~~~~~~~~

The expected index starts at 0 after a core reset, follows e with e+1 and
follows 287 with 0. A marker is expected only where 0 is. Any other index
sets the sticky CHAIN_INDEX_ERROR, and the entry is used as if it carried the
expected index.

Entry e of the slot in its Gram phase merges the upstream entry at the buffer
head with the local sum at the FIFO head when a downstream credit is in hand.
The Gram phase of a slot whose chain-head setting is 1 (a head phase) uses
zero in place of the upstream entry. The node is a head for ``chain_in`` while
a head phase runs or, with no Gram phase running, while the slot whose Gram
phase comes next has a chain-head setting of 1. That slot is the oldest
started slot whose first local sum has not reached the merge, or with none
the most recently started one. A new slot's setting governs ``chain_in`` from
3 to 4 cycles after its first beat is accepted. Entries that reach a head,
markers included, are dropped without an index check, and their credits are
returned.

Resync
~~~~~~

Resync replaces the deltas of one slot with the stored partial Gram of every
node, so that a chain can rebuild its sums. It travels in the chain stream, so
every node cuts at the same slot.

* Writing 1 to COMMAND.RESYNC sets RESYNC_PENDING while the register
  CONTROL.CHAIN_HEAD is 1, whatever the copied slot settings. Otherwise the
  command has no effect.
* A node with RESYNC_PENDING, at the start of its next Gram phase and before
  that phase's first merged entry, sends the marker (index 511, zero delta),
  then G[0..287] of its current copy with indices 0 to 287, and then runs the
  phase. RESYNC_PENDING clears when entry 287 of that Gram has been sent.
* A non-head node whose buffer head is a marker, and whose Gram phase has
  merged no entry or which has no phase running, suspends the phase. It sends
  its own marker and its current G[0..287], drops the upstream marker and the
  288 entries after it (returning their credits), then runs or resumes its
  Gram phase and reads again any current entries it had fetched ahead.
* Until a Gram phase has completed since the core reset, the entries sent are
  zero, because the Gram SRAMs hold nothing valid yet.
* Resync writes no SRAM and changes no Gram copy. The local-sum FIFO simply
  waits, and transforms of the next slot continue.

Because the marker is accepted only where entry 0 is expected, it always
meets a Gram phase that has merged nothing. A node that is already waiting for
upstream entry 0 of its next phase must not finish that phase first, because
entry 0 would never come and the marker would never pass.

Memories
--------

The top holds two estimate SRAMs (``fakeram_256x128``), which swap roles after
each complete slot, and four Gram SRAMs (``fakeram_256x64``), which hold the
current and the updated copy of the partial Gram in two banks of 144 entries.
An SRAM is enabled only for a read or write that a slot, its Gram phase or a
resync needs, because an idle access costs power. None is enabled while
``rst_n`` is asserted, after the first 4 cycles of the reset, which the reset
synchronizer and the SRAM input registers take. No estimate SRAM is enabled
after a core reset until beat 0 of a slot has been accepted.

.. table:: SRAM accesses

   ==========================  ========================================================
   occasion                    accesses
   ==========================  ========================================================
   a user whose transforms     24 writes to the estimate SRAM that is new for the slot
   run
   Gram phase                  192 reads of each estimate SRAM, both at one address
                               in each cycle, 288 reads of the current Gram copy and
                               288 writes of the updated copy
   resync                      288 reads of the current Gram copy, and again the
                               entries fetched ahead
   ==========================  ========================================================

The merge fetches the first 4 current entries of its next Gram phase ahead,
right after a core reset and after each Gram phase or resync, and a resync
discards the entries it finds fetched. In the first slot after a core reset
the Gram phase still reads the old estimates and the current copy and uses
zero in their place.

Settings
--------

The configuration registers CONTROL.CONFIG_VALID, CONTROL.CHAIN_HEAD and
THRESHOLD[0..7] live in the ``clk`` domain, are reset only by ``cfg_rst_n``
and survive a core reset. The core uses copies of them, the slot settings.

At the first beat of each slot the sequencer copies CHAIN_HEAD and the
thresholds into the settings of that slot if CONFIG_VALID is 1. If it is 0 the
slot keeps the last copied settings, so you can clear CONFIG_VALID, rewrite
the thresholds and chain head, and set CONFIG_VALID last without any slot
seeing half a change. After a core reset nothing has been copied, and no beat
is accepted until CONFIG_VALID is 1. The first beat 0 accepted after a core
reset always copies the settings, with CHAIN_HEAD as it stood in the cycle
before the beat was at the pins, even if CONFIG_VALID has been cleared since.
The synchronized ``cfg_rst_n`` clears the configuration registers one ``clk``
cycle after it reaches the core, and until the first copy ``pilot_ready``
stays low from that cycle until the clear has ended, so that no clear falls
between the cycle that admits the first beat 0 and its copy.

Settings travel with their slot. The thresholds used by the transforms of a
user, and the chain-head setting that the Gram phase of the slot uses and
carries as ``local_head``, are those copied at the first beat of that slot.
This holds even when the first beat of the next slot has been accepted
meanwhile, for example when user 7 of slot n is still being transformed or the
Gram phase of slot n is still running.

Resets
------

Each reset is synchronized in its own domain by ``che_reset_sync`` (two
stages) and then used synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. Control state has a synchronous active-low reset, and wide
data paths have none.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 30 18 40

   * - reset
     - clears
     - minimum length
     - alone
   * - ``rst_n``
     - core state in the ``clk`` domain and every tile, the status flags,
       SLOT_COUNT, credits and Gram validity
     - 16 ``clk`` cycles (13.0 ns)
     - Configuration registers keep their values. The node restarts with no
       slot, old estimates and G read as zero. Register requests wait until
       it ends.
   * - ``cfg_rst_n``
     - configuration registers, the ``cfg_clk`` front end and its handshake
     - 4 ``cfg_clk`` cycles (40 ns)
     - The core keeps running with the settings it has copied, because
       CONFIG_VALID = 0 keeps them. An access in progress is abandoned.

``rst_n`` is piped to the tiles through the same number of lane stages as the
commands, so the first command after the reset reaches each tile after its
reset has ended. Its minimum covers the two synchronizer stages, the five
stages that carry it to the pin register of every tile and the reset fan-out
inside the tile, with margin.

``cfg_rst_n`` is synchronized twice, once in the ``cfg_clk`` domain for the
front end and once in the ``clk`` domain for the configuration registers. Its
minimum covers two synchronizer stages and one more cycle for the register
front end to drop its request level, and the few ``clk`` cycles that this
level needs to cross. The configuration registers are held in reset
throughout, so a request that the reset abandons cannot land after it.

The four nodes of a chain share ``rst_n``, released within a skew shorter
than CREDIT_WAIT. A node that resets alone loses its share of every
downstream partial Gram. After the shared reset the front ends must restart
all four nodes at beat 0 of one common slot. The interface specification
states this system rule and what happens without it.

In scan mode the raw reset bypasses the output of each synchronizer, so the
reset stays controllable from its pin.

Clocking
--------

.. table:: Clocks

   ===========  ===========  ================================================  =================
   clock        frequency    reaches                                           scan shift
   ===========  ===========  ================================================  =================
   ``clk``      1228.8 MHz   top tree, six SRAMs, 16 tile clock pins            100 MHz
   ``cfg_clk``  100 MHz      register front end only                            100 MHz
   ===========  ===========  ================================================  =================

``clk`` is ten times the 122.88 Msps sample rate. ``cfg_clk`` is asynchronous
to it and reaches only the register front end, whose small tree the tree
builder makes.

Distribution of ``clk``
~~~~~~~~~~~~~~~~~~~~~~~

The top's ``clk`` is a designed distribution, not the tree builder's: a stem,
equal lines to tap units, and a local tree under each unit. Every tap unit
arrives at the same time at every corner because every line has the same
cells and the same wire, and each tile's clock pin hangs on its line's end,
one tile insertion ahead of the registers around it.

.. table:: Clock distribution of the node (placement estimates, experiment E6 on the placement of run N25)

   ==============  ===================================================  ===============  ===============
   part            structure                                            SS               FF
   ==============  ===================================================  ===============  ===============
   stem            port on the south edge between L5 and L6, four       about 160 ps     about 100 ps
                   BUFx12f (LVT) up the channel to the root in the
                   row channel
   lines           one line to each tap unit: a BUFx12f beside the      388 to 413 ps    244 to 259 ps
                   root and five segments of 86.6 um (432.8 um in       at the line end  at the line end
                   all) ending in a BUFx12f
   tile pins       the column's two tiles, or L7 or L8, on the line's   as the line end  as the line end
                   end
   offset          BUFx8 (LVT) stages 40 um apart between the line's    36.0 ps a stage  21.0 ps a stage
                   end and the unit's tap root, 4 to 6 stages
   local tree      the tree builder's tree under the tap root, about    96 to 142 ps     58 to 85 ps
                   50 um across, 60 to 594 registers and gates
   registers       line end + offset + local tree                       688 to 714 ps    423 to 439 ps
   ==============  ===================================================  ===============  ===============

There are 18 tap units in run N25. Each tile column has one, at the x of its
tiles' clock pins in the row channel; L7 and L8 have one each in the strip; and
the hub has one for every 53 um square of its area that holds at least 40 clock
pins (nine in N25). A local tree can still span several squares (review finding
R8). Every register and
clock gate hangs on its nearest unit. The clock port sits on the south edge,
which no interface claims, in the channel between L5 and L6, because the root
above it in the row channel lies at most 433 um from every unit.

A line to a near unit is as long as the line to the farthest one: it first
runs away from its unit along the row channel by half the difference and turns
back at a buffer of its own, so that no segment doubles back on itself. The
line ends still spread by about 20 ps at SS, since a column's line end also
drives two tile pins, so the lighter lines are padded after their first buffer
until they are within 8 ps of the latest.

Each tile's registers come, on average, 277.9 ps after its clock pin at SS and
164.1 ps at FF (the mean arrivals that the tile's hand-off constraints state, run
H1 on T13), a ratio of 1.69, and the tile's port budgets count from that mean. The lane
registers around the tile must follow the same time at both corners, so the
offset and the local tree together must scale like the tile's own tree. A
buffer chain without wire scales about 1.85 from SS to FF, and a line of 87 um
segments 1.50. An offset stage of a BUFx8 with 40 um of wire scales 1.68 and
the local trees 1.63 to 1.70, so offset plus local tree tracks the tile within
about 5 ps at FF. The number of offset stages of each unit is the tile's mean
arrival less its local tree, divided by the stage delay at SS and rounded down,
and each unit's tap root is then padded with BUFx4 cells until its registers
reach the latest unit's, and never before its line's end plus the tile's mean,
within 8 ps at SS. A tile more than 30 ps ahead of its lane's registers gets a
BUFx8 ahead of its clock pin. What remains is covered by a hold margin of 25 ps
on every data port in the tile's own constraints (run T14). In E6 each tile's
clock pin plus its mean arrival lay within -3.7 to +17.0 ps of its lane's port
registers at SS and -2.0 to +12.3 ps at FF, on placement estimates; the 5% OCV
of the unshared branches below the line end adds about 17 ps at FF and 28 ps at
SS to the tile ports' hold (review finding R1).

Register insertion follows from the structure: the stem and the line (about
400 ps at SS) plus the tile's mean arrival (277.9 ps), about 700 ps. A shorter
tile tree would shorten it and cut the OCV on every tile port by about 9 ps at SS
(review finding R4). The tile was rebuilt for its port margin (run T14) with its
tree kept, and a shorter tree is the next tile change if the tile ports' hold
needs more than the margin.

A clock gate hangs on its unit like a register, and its registers then come one
branch later than the rest. Each gate therefore moves up its unit's offset
chain to the latest stage ahead of its target (the registers' mean less the
gate's own depth) and is padded from there. The gates load the offset chains
after the units are trimmed, which leaves the lane registers up to 17 ps later
than the tiles' (E6). Trimming the units again after the gates moved raised
every unit to the latest and doubled the hold buffers (experiments E7 and E9),
so the flow keeps E6's order. Where four or more gates land on one stage, they
get a small tree of their own: groups of at most 8 gates within 30 um, each
driven by a BUFx8 at its centre, share a BUFx12f fed from the latest stage that
brings none of them late. Hung on the stage itself, the 48 gates and pads of
hub_1_3 loaded one BUFx8 with 102 fF over 120 um and came 176 ps late on routed
wires, with the unit's registers 150 ps after the others (run N32). A gate that
drives its own tree's root in more than 50 ps at SS is an ICGx4 rather than the
RTL's ICGx1 (the lanes' trunk and launch gates, 62 in run N33, up to 131 ps as
ICGx1 on routed wires in N32). Each SRAM hangs on the net one
buffer ahead of its nearest register's leaf, so its clock comes a stage before
the registers that drive its inputs, which need about 50 ps of hold at every
corner.

The lines and offsets are placed by the flow's script (flow/node/cts.tcl), and
only the tap roots, the gated nets and ``cfg_clk`` are given to the tree builder,
so it leaves the lines alone. Every unit is measured at SS and FF, and the
clock-tree stage reports each unit's line end, tap and registers, and each tile
pin's error against its lane's port registers at both corners.

Routed with the signals, the lines detoured through the congestion beside the
hub, and the line ends of run N30 came at 483 to 905 ps on routed estimates
against about 400 ps at the clock tree. The clock nets above the leaves (the
stem, lines, offsets, pads and the local trees' upper levels, 982 nets in run
N31) are therefore routed in detail before any signal, at a stage of their own
(``make node-clocks``, flow/node/route_clocks.tcl). The router weighs each
layer's resistance there, and the clock layers are M6 and M7. The lines are
then trimmed on the extraction of this first routing: each line whose end comes
more than 5 ps before the latest gets BUFx4 cells at its first buffer's input,
beside the root. The units and tiles are then trimmed on the same extraction. A
column or east unit is measured at its lanes' port registers against its tiles'
clock pins plus the tile's mean, and a hub unit at its registers against the
mean of that over every tile. A unit more than half an offset stage late loses
stages from the end of its chain, and one more than 10 ps early gets BUFx4 cells
at its tap root. A tile more than 25 ps off its lane's port registers then gains
or loses a BUFx8 at its clock pin. In run N33 this took one offset stage off
13 units and left the units' registers within 695 to 748 ps at SS and each
tile's clock within -12.7 to +22.0 ps of its target at global routing. The
first routing is extracted in a session of its own, and only the nets that the
trim changed are routed again, so the others keep their first routing (run
N34: line ends within 30 ps, against 39 ps with every net routed again in
N33). The nets are then held as special wiring, which
global and detailed routing pass by, and they become ordinary routed nets again
after detailed routing. Every estimate of the later stages takes the held nets
from their own extraction. In N31 the routed line ends lay within 430 to 459 ps
at SS. The leaf nets are routed with the signals.

The pilot data passes three bands of 384 registers under the pilot pins: the
input stage, a delay stage that copies it one cycle later, and the hub stage of
the pilot write, which is the launch stage of each lane. The delay and hub
stages have one clock gate for each tile's 24 bits. A hub gate loads its lane's
share of a beat in the cycle after the sequencer's write decision and takes
that decision from a register, because the decision's logic cannot reach 16
gates spread over 330 um in the cycle in which it is made (run N23: the shared
enable missed lane 15's gate, 240 um away, by 147 ps). Every clock gate of the
top takes its enable from a register or from logic of its own unit.

.. list-table:: Clock gates of the top
   :header-rows: 1
   :widths: 14 26 24 22 14

   * - unit
     - gate
     - registers
     - enable
     - source
   * - sequencer
     - ``u_input_gate``
     - pilot input stage (384)
     - ``ready_q``
     - sequencer register
   * - sequencer
     - ``u_delay_gate``, one a tile
     - delay stage (24 each)
     - ``ready_d``
     - sequencer register
   * - lane
     - ``u_launch_pilot_gate``
     - hub stage of the pilot write (24)
     - ``tile_pilot_load``
     - sequencer register
   * - shared launch
     - ``u_threshold_gate``, one a launch stage
     - launch threshold (24)
     - ``tile_start``
     - sequencer register
   * - lane
     - ``u_launch_opd_gate``
     - launch operands (16)
     - ``tile_opd_valid``
     - sequencer register
   * - lane
     - ``u_trunk_pilot_gate``, ``u_trunk_threshold_gate``, ``u_trunk_opd_gate``
     - trunk pilot, threshold and operands
     - ``launch_pilot_valid``, ``launch_start``, ``launch_opd_valid``
     - shared launch registers
   * - lane
     - ``u_port_pilot_gate``, ``u_port_threshold_gate``, ``u_port_opd_gate``
     - port pilot, threshold and operands
     - ``trunk_pilot_valid``, ``trunk_start``, ``trunk_opd_valid``
     - lane registers
   * - estimate store
     - ``u_write_gate``
     - SRAM write data (128)
     - ``write_valid``
     - sequencer register
   * - estimate store
     - ``u_capture_gate``
     - SRAM read capture (258)
     - ``read_returning``
     - store register
   * - estimate store
     - ``u_operand_gate``
     - operand words after the role select (256)
     - ``read_captured``
     - store register
   * - Gram store
     - ``u_capture_gate``, one an SRAM
     - SRAM read capture (64)
     - ``capture``
     - Gram store register
   * - chain merge
     - ``u_out_gate``
     - chain output data
     - ``merge_valid``
     - merge register
   * - each FIFO
     - ``u_head_gate``
     - FIFO head
     - ``from_store || bypass``
     - FIFO logic from its count, push and pop
   * - each FIFO
     - ``u_slot_gate``, one a slot
     - FIFO slot
     - ``push`` at the write pointer
     - FIFO logic

The lanes' gates are repeated in each of the 16 lanes. A FIFO's pop comes from
the chain merge's own decision in the same cycle, which sits in the hub beside
its FIFOs.

Every clock gate is a ``che_clock_gate`` (an ICG with test enable), and
``scan_mode`` holds every gate open. Full scan uses 17 chains. Chains 0 to 15
run on ``clk``, each through the chain of one tile and then a share of the ``clk``
flip-flops of the top. The tile heads its chain, so its ``scan_in`` stays on the
chain's input port, and each tile takes the share with an end nearest its
``scan_out``. After the clock tree is built, each share is stitched again one
clock leaf at a time, since a scan hop between two leaves of the top's tree
needs a hold buffer at FF and a hop inside one leaf does not. Chain 16 runs on
``cfg_clk`` and holds the flip-flops of the register front end. No chain mixes
the two clocks.

Apart from ``cfg_rst_n``, which has its own reset synchronizer in the ``clk``
domain, the register port is the only crossing between the clocks. It is a
four-phase handshake. The requester holds address and write data while
``reg_req`` is high. The request level crosses to ``clk`` through a two-stage
``che_sync``, the core performs the access and raises an acknowledge level,
and that level crosses back through another ``che_sync``. Read data is
captured into a ``clk`` register that stays unchanged while the acknowledge
level is high, so the ``cfg_clk`` side samples it as a qualified bus and it
needs no synchronizer of its own. Address and write data are qualified in the
same way by the request level. The two synchronizer inputs and these qualified
buses are the only paths between the clocks, and each is a timing exception.

Floorplan
---------

The outline is an L with a bounding box of about 2.2:1. The northeast corner,
40% of the width and 45% of the height, is notched for the front end. The
outline is derived from the routed tile at 58% utilization (section Tile size)
and is 895.104 x 399.600 um. Its bounding box covers 357,684 um², within the
358,300 um² that the node's sign-off limits allow, and the L itself covers
293,478.4 um². The flow builds this outline and stops on any other.

RTL freeze is declared at commit 3b27c9d. Its change, a clock gate for each
tile's share of the hub's pilot registers, was the last that the runs called for
(the worst setup path of the node's clock tree in run N11 ended at the single hub
gate's enable). The outline is fixed with the freeze, and its bounding box is a
goal of the node's sign-off configuration. A later RTL change needs a reason from a
report, a review or a failing test. One such change followed from the tile's
``rtl`` check, which could not pair the butterfly's first tail stage with the
registers that synthesis merged it into (4,037 of 7,211 registers open in run
ST7): the tail flags now start from ``x_valid``, ``x_power`` and ``x_average``.
The function and the flip-flop count are unchanged.

A second change after the freeze adds pipeline stages at the top, from the
sign-off of run N21 (run SN4) and from run N23. In SN4 the worst setup path ran
from ``u_estimate_store.capture_select`` through the role select and 797 ps of
repeated wire to ``g_tile[0].u_lane.trunk_opd_new[7]`` (-246.0 ps), which broke
the rule of about 250 um for a hop with logic (section Timing budgets). In N23
the hub gates' shared enable, the sequencer's combinational write decision,
missed setup at lane 15's gate by up to 147 ps. The operand words are now
registered after the role select, every lane has a launch stage in the hub, the
hub gates take a registered enable, and the delta tree relays columns 6 and 7
before their adder. The slot takes 3 cycles more (section Cycle budget), the
Gram phase and the chain pass-through are unchanged, and the tile is
untouched. Run N26 then found that the 14 west lanes' own copies of the shared
command fields, about 850 wires across the hub's west edge, made most of the
95,656 overflow at global routing, so those fields now have one launch stage for
the west lanes and one for L7 and L8, with the same latency. A third change
adds a relay register on the chain-in hop, from review finding R5 and the worst
setup of run N30's clock tree (section Pass-through). The pass-through becomes
5 cycles, the slot and the Gram phase are unchanged, and the tile is untouched.
The outline itself was derived again after the freeze, because its
row channel of 17.82 um broke the 12 um limit on channels between tiles. The
drawing and the main sizes table below show the outline that the flow builds
since then (run N24).

::

   y=400 +-----+-----+-----+-----+-----+-----+-----+
         | U0  | U1  | U2  | U3  | U4  | U5  | U6  |   notch for the front end
         |     |     |     |     |     |     |     |   (358 x 179 um)
         +=====+=====+=====+=====+=====+=====+=====+-----------+----------------+ y=220
   chain |  row channel: port registers, tree level 1 |   hub     |  strip         |
   in -> +-----+-----+-----+-----+-----+-----+-----+  SRAMs,   +-------+--------+
         | L0  | L1  | L2  | L3  | L4  | L5  | L6  |  tree     |  L7   |  L8    | -> chain
         |     |     |     |     |     |     |     |  root,    |       |        |    out
         |     |     |     |     |     |     |     |  merge    |       |        |
   y=0   +-----+-----+-----+-----+-----+-----+-----+-----------+-------+--------+
        x=0                                      x=537       x=749            x=895

The upper tiles U0 to U6 are mirrored so that their pins face south. The pins
of every tile face the row channel, or for L7 and L8 the strip under the
notch. The hub sits under the notch beside its inner corner. The pilot pins
are on the south edge of the notch directly above the hub and the strip, so
the pilot bus enters the hub without crossing a tile, and each pilot input
register is placed under its own pin. Chain out leaves through the strip to
the east edge of the lower leg, and chain in arrives on the west edge along the
row channel, where its input registers are placed. Its relay registers sit in
the row channel midway between them and the hub (section Pass-through). The
109 chain-in and scan pins on the west edge take the row channel's whole height
between the tiles, two M4 tracks apart. The register port is on the
north edge of the west leg and reaches the hub through the channel between U5
and U6. ``rst_n`` enters on the south edge of the notch above the hub centre,
and ``clk`` on the south edge of the die in the channel between L5 and L6
(section Clocking).

Tile size
~~~~~~~~~

Cell area grows by 8 to 24% from the scan netlist to the routed tile. The tile
is therefore sized from its placed area with scan, clock tree and repair at
58% utilization, and until that is known from the synthesized area x 1.2 /
0.58. The plan's 28,000 cells (about 4,320 um²) gave a tile of about 54 x 164
um. The tile synthesizes to 48,883 cells and 6,098 um² (run T4), so its core is
6,098 x 1.2 / 0.58 = 12,617 um².

The routed tile of run T8 holds 6,967 um² of cells and 63 um² of taps, 7,030 /
6,098 = 1.153 times the synthesized area, and reached 55.7% of that core. At 58%
the routed area needs 12,121 um² of core. A core of 63.936 x 189.81 um (703 rows)
gives a tile of 66.096 x 191.97 um with its 1.08 um margins. The flow takes these
sizes as set values (run F1 placed the tile and passed the floorplan check), and
the routed tile of run T12 fills 57.5% of the core with its taps.

.. table:: Planned and synthesized size

   =====  ============  ==============  ================  ==================================
   level  first plan    area-mapped     flow synthesis    corrected plan
   =====  ============  ==============  ================  ==================================
   tile   28,000 cells  32,582 (S1)     48,883 (T4)       about 49,000 cells, limit 56,000
   top    16,000 cells  21,379 (S3)     35,147 (N3),      about 38,000 cells, limit 32,000
                                        38,361 (8933f7b)  logic cells by sign-off's count
   =====  ============  ==============  ================  ==================================

The first plan counted the datapath and missed most of the storage. The pilot
buffer's two frames alone are 3,328 flip-flops of the tile's 7,039, with a
write and read select for every bit, and the lanes add about 3,800 flip-flops
at the top and the chain merge with its FIFOs about 10,900 cells. The flow's
synthesis maps for delay over three Vt flavors and adds about 50% to the
area-mapped count of the same RTL (S1 against T4). The top's later launch stages
add about 3,200 cells. Sign-off counts 36,845 logic cells at the top, 1.15 times
its limit and within the 1.5 times that it allows in the synthesized netlist.
Nothing was padded or cut to reach these sizes (run record First synthesis
and the butterfly count).

The node is built around the tile. Seven columns at a pitch p = w + c, with c
the channel at most 12 um and p on the 0.432 um grid of sites and M3 and M5
tracks, give p = 77.760 um and c = 11.664 um. The west leg is 7p - c plus two
core margins of 2.16 um, and it fills 60% of the width W. The height is two
tiles, the row channel and the margins, H = 2h + c_row + 4.32 um. A row channel
of 12 um gives 400.26 um, which lies between two steps of the 2.16 um grid of
rows and M4 tracks. Rounding up would give 401.76 um and a 13.5 um channel, so
the height is rounded down to 399.60 um and the channel is 11.34 um. The 0.27 um
row grid alone would allow 400.14 um and an 11.88 um channel, but it would put
the die's north edge, and the upper tiles' edges placed from it, off the M4
tracks, and it would leave only 133 um² under the bounding-box limit.

.. table:: Main sizes

   ===================  ========================  ==============================================
   item                 size                      derivation
   ===================  ========================  ==============================================
   tile                 66.096 x 191.97 um        core 63.936 x 189.81 um plus 1.08 um margins
   tile pitch           77.760 um                 tile plus an 11.664 um channel
   west leg width       536.976 um (0.6 W)        7 x 66.096 + 6 x 11.664 + 2 margins
   height H             399.600 um                2 x 191.97 + row channel 11.34 + 2 margins
   width W              895.104 um                536.976 / 0.6, bounding box 2.24:1
   notch                358.128 x 179.280 um      0.40 W x 0.449 H
   hub                  212.112 x 216.000 um      x 536.976 to 749.088, under the notch
   strip under notch    24.03 um                  between L7, L8 and the notch
   bounding box         357,684 um²               895.104 x 399.600
   die area of the L    293,478.4 um²             bounding box minus the notch
   ===================  ========================  ==============================================

The channels between the tiles of a row are 11.664 um and the row channel is
11.34 um, all under the 12 um limit. Every row segment, the narrow ones of the
channels and the strip included, gets a tap cell at each end and taps at most
50 um apart between them, offset by 25 um from row to row. The floorplan stage
stops when any point of a row segment lies more than 30 um from a tap of its
own row. A tile has 150 pins on its 66-um north edge, on M5 every 7 tracks.

Hub
~~~

The hub holds the six SRAMs, the tree root, the local-sum FIFO, the chain
merge, the sequencer and the register block. The two ``fakeram_256x128`` are
16.7 x 84 um and the four ``fakeram_256x64`` are 16.7 x 42 um, 5,620 um² in
all. The 16,000 cells of synthesized top logic will grow to about 22,000 with
hold buffers at the SRAM inputs and repeaters on the long lanes, and the hub
and the row channel keep room for them. The flow's synthesis of the top gives
35,147 cells (run N3), well above that estimate, because the 16 lanes carry
about 3,800 flip-flops and the chain merge with its FIFOs about 10,900 cells.
It places in the hub (about 48,400 um²), the row channel and the strip. Each SRAM keeps a strip at its pin edge for the five or so hold
buffers that each input needs. The SRAMs stay in their drawn orientation with
pins on the west edge, because their M4 power pins meet vertical straps only
that way. The estimate SRAMs face west toward the row channel, and the Gram
SRAMs face the merge.

Layers
~~~~~~

.. table:: Layer use

   ========  ===================================================
   level     use
   ========  ===================================================
   tile      signals M1 to M5, power grid up to M5, power pins on M5
   top       signals M1 to M7, M6 and M7 straps over the tiles to their M5 pins
   top       M8 and M9 power mesh only
   ========  ===================================================

About 1,300 signal nets cross the hub's west edge, and all of them end at the
lanes' registers in the row channel. Over the tiles only M6 carries their
horizontal wire: 8 tracks in each 0.57 um routing cell, of which the M6 straps
take about one, so the lower tile row alone offers about 2,400 tracks beside
the hub's west edge, twice the buses' demand, and the upper row as many. Global
routing's rule for transition layers halves M6 over every tile, since the tile
obstructs M5 and the kit's M6 via landing is long; no signal via goes down into
a tile, so the flow gives M6 those tracks back (run N35, run record Node
routing).

Power
-----

The node has one supply, VDD and VSS. Power enters from micro-bumps above the
die with 16-um pads, VDD and VSS each on a 50-um grid, offset by 25 um. The
IR analysis feeds each rail only at points on the M9 straps under its pads.

The static drop limit is 2.5% of the supply per rail. Drops of the two levels
add, so the limit is shared. A tile gets 0.4%, because it is fed at every M6
and M7 crossing, and the top gets 2.1%, because it carries the current from
the bumps.

For IR analysis each ``fakeram_256x128`` counts 8 mW and each
``fakeram_256x64`` 5 mW, 36 mW in all. Over the 171 x 190 um hub that is about
1.1 W/mm² from the SRAMs alone, and up to about 1.6 W/mm² where the registers
of the hub sit beside them. At 1.6 W/mm² a 50 x 50 um bump cell carries 4 mW.
Feeding each bump at a single point gave more than the whole 2.5% at this
density. The SRAMs are therefore spread so that no bump cell carries more than
about 4 mW, and M8 and M9 run wide straps on the bump pitch over the hub. The
platform gives M8 and M9 no resistance, so the flow sets it from the
extraction rules before its own drop report.

The core grid stops at a halo of 0.5 um around every tile and SRAM, half the
placement halo, so that its M5 straps reach the first row rail beside each
macro. The power-grid stage stops when a point of a row rail within 5.4 um of an
SRAM lies more than 5.4 um, one strap pitch, along the rail from its nearest via
up to the straps (run SN4 read 3.24% on such a rail above an estimate SRAM).

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics,
and hold also at FF.

.. table:: Clock uncertainty

   ===========  ======  =====
   clock        setup   hold
   ===========  ======  =====
   ``clk``      25 ps   8 ps
   ``cfg_clk``  200 ps  8 ps
   ===========  ======  =====

.. table:: Port budgets, from the mean clock arrival at the port registers

   ===============================================  ================  ===============
   ports                                            used outside      left inside
   ===============================================  ================  ===============
   ``chain_in_*`` and ``chain_out_credit`` in       440 ps            349 ps
   ``chain_out_*`` and ``chain_in_credit`` out      420 ps            369 ps
   ``pilot_*`` in and out                           290 ps            499 ps
   ``reg_*`` in and out                             4.5 ns            5.3 ns
   ===============================================  ================  ===============

The part left inside is the period less the outside budget and the setup
uncertainty. It covers the wire from the pin to the port register and, for
``pilot_valid`` and ``pilot_first``, the logic into the register of
``pilot_ready``, or from the register to the pin. The chain budgets are
large because the neighboring nodes are across the die, and the credits are in
them because they cross to a neighbor too. Ports are driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Inside the node every long hop has its own pipeline stage. A hop with no logic
may cross about 450 um in one cycle at SS, and one with logic about 250 um.
Each tile port is budgeted at 60% of the period (488 ps) outside the tile,
which leaves 325 ps inside for the pin register or the output flip-flop. The
top meets its share with a register in the row channel next to each tile.
Every tile is the same macro, so this budget must suit the farthest instance.
The SRAMs have only a typical timing view and are timed with a 10% derate,
so each SRAM output goes straight into a flip-flop.

The long hops of the top are listed below, as placed by ``make node-place`` on
commit 21672d5 with the tile views of run T13. The launch stages sit in the hub, east of the upper estimate
SRAM for the west lanes and at the hub's east edge for L7 and L8, and the trunk
stages halfway between tile and hub. Column 7 of the delta tree sits between L7
and L8, and its relay in the hub under the pilot bands. Since run N30 the west
lanes' launch bands, each with its lane's hub stage of the pilot write, spread
down the hub from the row channel to about 62 um, the far columns highest, so
the hops of the near columns grow by up to about 130 um and stay under 450 um.

.. list-table:: Long hops, Manhattan length between the registers
   :header-rows: 1
   :widths: 55 30 15

   * - hop
     - length (um)
     - logic
   * - sequencer register to launch stage
     - at most about 155
     - none
   * - operand register (after the role select) to launch stage
     - at most about 145
     - none
   * - launch stage to trunk stage, lanes 0 and 7
     - about 320 to 350
     - none
   * - hub stage of the pilot write to trunk stage, lanes 7 and 8
     - about 420 to 445
     - none
   * - trunk stage to port stage, lanes 0 and 7
     - about 300
     - none
   * - estimate port stage to return trunk stage, lanes 0 and 7
     - about 205
     - none
   * - return trunk stage to the SRAM write register, lanes 0 and 7
     - about 370
     - none
   * - return port stage to column adder
     - about 195 (columns 0 to 6), 25 (column 7)
     - adder
   * - column 7 (between L7 and L8) to its relay in the hub
     - about 210
     - none
   * - column 6 and 7 relays to their pair adder
     - under 80
     - adder
   * - pair 0 and 1 to the west quad adder
     - about 215
     - adder
   * - west quad through its relay to the root
     - about 120 in two hops
     - adder on the second
   * - pair 2 through its relay to the east quad adder
     - about 135 in two hops
     - adder on the second

Column 7 is about 320 um from column 6. Both columns therefore take a relay
stage before their pair adder, and pair 2 waits for them in a relay of its own,
so the east half reaches the root in the same 5 stages as the west half. The
hub stage of lanes 7 and 8 lies at the rule's limit, because the pilot pins are
ordered by bit and these lanes' pins lie in the notch's east half (lane t's 24
bits near x = 549 + 22t um).

Vt mix
------

Timing is closed first with RVT, LVT and SLVT cells. A recovery step on the
closed, routed database then swaps cells to slower flavors where slack allows,
with every timing target still met. Leakage at TT is recorded before and after.

.. table:: Vt mix, by cell count, in the tile and in the top

   =======  ============
   flavor   limit
   =======  ============
   SLVT     at most 32%
   RVT      at least 30%
   =======  ============
