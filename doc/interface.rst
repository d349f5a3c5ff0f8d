Bilimbi-CHE interface specification
===================================

The node (``che_node``) has four neighbors. The front end delivers pilot
beats with valid and ready on ``clk``. The upstream and downstream nodes
exchange chain entries and credits on ``clk``. Software reaches the registers
through a four-phase handshake on ``cfg_clk``. Inside the node the top drives
16 tiles (``che_tile``) with a command protocol that each tile must meet
exactly. The formats and the chain protocol are defined in the specification.

Every node output leaves from a flip-flop, and every input is captured by a
flip-flop first, except that ``pilot_valid`` and ``pilot_first`` also reach
the flip-flop of ``pilot_ready`` through logic. The pilot, chain and register
inputs are captured at their edge of the die.

Node ports
----------

.. list-table:: ``che_node`` ports
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1228.8 MHz.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 100 MHz, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - Configuration reset, active low.
   * - ``pilot_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered.
   * - ``pilot_first``
     - in
     - 1
     - ``clk``
     - The offered beat is beat 0 of a slot.
   * - ``pilot_data``
     - in
     - 384
     - ``clk``
     - Antenna a in bits 24a+23:24a, I in the upper 12 bits, Q in the lower
       12. Antenna a goes to tile a.
   * - ``pilot_ready``
     - out
     - 1
     - ``clk``
     - The node accepts the offered beat in this cycle. Registered.
   * - ``chain_in_valid``
     - in
     - 1
     - ``clk``
     - An upstream entry is present.
   * - ``chain_in_delta``
     - in
     - 64
     - ``clk``
     - Upstream delta, real part in bits 63:32, imaginary in 31:0.
   * - ``chain_in_index``
     - in
     - 9
     - ``clk``
     - Entry index 0 to 287, or 511 for the resync marker.
   * - ``chain_in_credit``
     - out
     - 1
     - ``clk``
     - One pulse returns the credit of one entry to the upstream node.
   * - ``chain_out_valid``
     - out
     - 1
     - ``clk``
     - A merged entry is present.
   * - ``chain_out_delta``
     - out
     - 64
     - ``clk``
     - Merged delta, or a Gram entry during resync. Same packing as chain in.
   * - ``chain_out_index``
     - out
     - 9
     - ``clk``
     - Entry index or marker.
   * - ``chain_out_credit``
     - in
     - 1
     - ``clk``
     - One pulse returns one credit from the downstream node.
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - Request level of the four-phase handshake.
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read. Held while ``reg_req`` is high.
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - Byte address. Held while ``reg_req`` is high.
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data. Held while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Acknowledge level of the four-phase handshake.
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid and held while ``reg_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``scan_mode``
     - in
     - 1
     -
     - Holds every clock gate open and bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 17
     -
     - Chains 0 to 15 on ``clk`` (chain t through tile t), chain 16 on
       ``cfg_clk``.
   * - ``scan_out``
     - out
     - 17
     -
     - In the RTL bit t is ``scan_out`` of tile t and bit 16 is 0. The flow
       stitches the flip-flops of the top into the chains.

Pilot interface
---------------

A beat is accepted in a cycle in which ``pilot_valid`` and ``pilot_ready``
are both high. The source may withdraw or change a beat that has not been
accepted. A slot is 512 beats in user-major
order (user ``beat / 64``, subcarrier ``beat % 64``), and beat 0 carries
``pilot_first``. Beats of a slot and of the next slot may follow without a
gap.

``pilot_ready`` is high when the next beat can be accepted, which needs all of
the following:

* ``rst_n`` is not asserted.
* Settings exist. Either the first beat of a slot has copied them since the
  core reset, or CONFIG_VALID was 1 in the previous cycle and no clear by
  ``cfg_rst_n`` was due (specification, section Settings).
* No accepted beat waits for its frame. User u writes frame ``u % 2``, which
  is busy while the transform of an earlier user still owns it.

A beat whose frame is still busy is accepted into the hub's input stage and
waits there until the frame is free, and ``pilot_ready`` is low from the
next cycle while it waits. This is how a slot's beat 0 (and a beat 0 after a misplaced
``pilot_first``) is taken while the last users of the previous slot are still
in the engine. Frames fill at one beat per cycle while they are free, so
``pilot_ready`` falls after at most 129 beats of a slot and then follows the
transform engine.

The sequencer counts beats within a slot. After a core reset, and after the
error at count 0 below, it waits for a beat with ``pilot_first``.

.. list-table:: Beats and ``pilot_first``
   :header-rows: 1
   :widths: 30 15 55

   * - state
     - ``pilot_first``
     - outcome
   * - waiting for a slot
     - 0
     - The beat is accepted and dropped. No error.
   * - waiting for a slot
     - 1
     - The beat is beat 0 of a new slot, and the settings are copied.
   * - count 0 after a complete slot
     - 1
     - The beat is beat 0 of the next slot.
   * - count 0 after a complete slot
     - 0
     - PILOT_FIRST_ERROR is set and the beat is dropped. The sequencer waits
       for a slot as after a reset.
   * - count 1 to 511
     - 0
     - The beat is the next beat of the slot.
   * - count 1 to 511
     - 1
     - PILOT_FIRST_ERROR is set and the beat is beat 0 of a new slot. The
       incomplete slot is abandoned and has no Gram phase. Its users already
       started finish, and the estimates of the new slot overwrite theirs. The
       estimate SRAMs do not swap for it, so the old estimates of the new slot
       are those of the last complete slot.

Chain interface
---------------

A sender drives one entry in a cycle with ``chain_out_valid`` high and only
while it holds a credit. A receiver returns credits as one-cycle pulses, one
per entry. Both nodes run on ``clk``. The rules for credits, indices, merging
and resync, with the buffer size, CREDIT_WAIT and the pass-through, are in the
specification, section Chain protocol.

``chain_out_delta`` and ``chain_out_index`` carry no meaning while
``chain_out_valid`` is 0. A testbench that plays the downstream node returns
one credit per entry, with any delay, and never more than 16 beyond the
entries received. A testbench that plays the upstream node waits for the
credits of the receiver after the reset and sends no more entries than it
holds credits for.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable, and hold them while ``reg_req`` is high.
#. The node raises ``reg_ack``. For a read, ``reg_rdata`` is valid and held
   while ``reg_ack`` is high.
#. You drop ``reg_req``.
#. The node drops ``reg_ack``. You may start the next transfer only after
   ``reg_ack`` is low.

The node crosses the request into ``clk`` through two synchronizer stages,
performs the access in one ``clk`` cycle and crosses the acknowledge back
through two stages. ``reg_ack`` follows ``reg_req`` after a few ``cfg_clk``
cycles. You must not rely on a fixed number, because the acknowledge waits
while the core is in reset. Every request is acknowledged, including those to
addresses that decode to nothing.

Registers
---------

Addresses are byte addresses, and every register is 32 bits wide. A read of
any address not listed, including an unaligned one, returns 0. A write to it
is ignored and acknowledged. Bits not listed read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 14 62

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ID
     - RO
     - 0x0CE0_0100
   * - 0x0004
     - CONTROL
     - RW
     - Bit 0 CONFIG_VALID, bit 1 CHAIN_HEAD.
   * - 0x0008
     - COMMAND
     - WO, reads 0
     - Bit 0 RESYNC. Writing 1 requests a resync.
   * - 0x000C
     - STATUS
     - RO, W1C on bits 2:0
     - Bit 0 PILOT_FIRST_ERROR, bit 1 CHAIN_INDEX_ERROR, bit 2
       CHAIN_CREDIT_ERROR, bit 8 RESYNC_PENDING, bit 9 GRAM_VALID.
   * - 0x0010
     - SLOT_COUNT
     - RO
     - Gram phases completed since the core reset. Wraps at 2^32.
   * - 0x0020 + 4u
     - THRESHOLD[u]
     - RW
     - Bits 23:0, the tap power threshold of user u (u = 0 to 7).

.. list-table:: Fields
   :header-rows: 1
   :widths: 24 12 10 12 42

   * - field
     - access
     - reset value
     - reset by
     - meaning
   * - CONTROL.CONFIG_VALID
     - RW
     - 0
     - ``cfg_rst_n``
     - When 1, the settings are complete and are copied at the first beat of
       each slot. When 0, each slot keeps the last copied settings. After a
       core reset no beat is accepted until it is 1, and the first beat 0
       accepted copies the settings (specification, section Settings).
   * - CONTROL.CHAIN_HEAD
     - RW
     - 0
     - ``cfg_rst_n``
     - When 1, the node is the head of its chain for each slot that copies
       it. A head merges zero in place of upstream deltas and drops what
       arrives on ``chain_in`` (specification, section Index check and
       merge).
   * - COMMAND.RESYNC
     - WO
     -
     -
     - Writing 1 while the register CONTROL.CHAIN_HEAD is 1, whatever the
       copied slot settings, sets RESYNC_PENDING. Writing 0, or writing while
       the register is 0, has no effect.
   * - STATUS.PILOT_FIRST_ERROR
     - W1C
     - 0
     - ``rst_n``
     - Sticky. A beat with ``pilot_first`` came at a nonzero count, or a beat
       without it came at count 0. In a chain, the node's later Gram phases
       are then paired with a different upstream slot. Only a shared core
       reset with aligned front ends (section Core reset of a chain) realigns
       them.
   * - STATUS.CHAIN_INDEX_ERROR
     - W1C
     - 0
     - ``rst_n``
     - Sticky. A chain-in entry carried an index other than the expected one.
   * - STATUS.CHAIN_CREDIT_ERROR
     - W1C
     - 0
     - ``rst_n``
     - Sticky. A credit came on ``chain_out_credit`` while the count was 16.
   * - STATUS.RESYNC_PENDING
     - RO
     - 0
     - ``rst_n``
     - A resync has been requested and its Gram not yet completely sent.
   * - STATUS.GRAM_VALID
     - RO
     - 0
     - ``rst_n``
     - A Gram phase has completed since the core reset.
   * - SLOT_COUNT
     - RO
     - 0
     - ``rst_n``
     - Counts at the end of each Gram phase.
   * - THRESHOLD[u]
     - RW
     - 0
     - ``cfg_rst_n``
     - A tap of user u whose power is below this value is zeroed.

CONTROL and THRESHOLD read back the registers, not the settings that the core
has copied. To change settings, write CONTROL with CONFIG_VALID = 0, then the
thresholds, then CONTROL with CONFIG_VALID = 1 and the chain head you want.
No slot then sees a partial change.

Resets
------

.. list-table:: Ports during a reset
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - while ``rst_n`` is asserted
     - while ``cfg_rst_n`` is asserted
   * - ``pilot_ready``
     - 0
     - unchanged, the core runs on
   * - ``chain_in_credit``
     - 0
     - unchanged
   * - ``chain_out_valid``
     - 0
     - unchanged
   * - ``chain_in_*`` entries
     - ignored, no credit returned
     - handled as usual
   * - ``chain_out_credit``
     - ignored, the count stays 0
     - handled as usual
   * - ``reg_ack``, ``reg_rdata``
     - the transfer waits, see below
     - ``reg_ack`` is 0 and requests are not served

The minimum length of each reset is in the specification, section Resets. A
reset of one domain alone leaves the other running:

* ``rst_n`` alone abandons the slot in progress and clears the sticky flags,
  SLOT_COUNT, RESYNC_PENDING, GRAM_VALID, the credit counts and the expected
  chain index.
  The next slot reads zero as old estimates and as G. The configuration
  registers keep their values, and no slot settings exist until the first
  beat 0 is accepted, which ``pilot_ready`` allows only once CONFIG_VALID
  is 1. Until then the node handles
  ``chain_in`` as a non-head, whatever CONTROL.CHAIN_HEAD holds.
* ``cfg_rst_n`` alone clears CONTROL and the thresholds and the handshake
  state on both sides of the crossing. The core keeps the settings it has
  copied, so slots go on with them until you write new settings and set
  CONFIG_VALID.

When requests meet
------------------

The table gives the outcome wherever two requests meet on one register, port
or resource. Where it says the order is free, a testbench must accept either
outcome.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - A write to CONTROL or THRESHOLD during a slot
     - Takes effect at the first beat of the next slot, and only if
       CONFIG_VALID is 1 then. Slot n keeps its own settings for its remaining
       transforms and its Gram phase after the first beat of slot n+1 has been
       accepted.
   * - A write to CONTROL or THRESHOLD near the first beat of a slot
     - A write whose ``reg_ack`` you have seen high before beat 0 is at the
       pins applies to that slot. A write whose ``reg_req`` rises after beat
       0 has been accepted applies from the following slot. Between these two
       points the order is free.
   * - A write of 1 to a STATUS error bit in the same ``clk`` cycle as a new
       error of that flag
     - The flag stays set.
   * - A read of STATUS or SLOT_COUNT in the cycle in which it changes
     - Returns the old or the new value. The order is free.
   * - A register request while ``rst_n`` is asserted
     - The core side of the handshake is reset only by ``cfg_rst_n``, and it
       performs no access while ``rst_n`` is low. An access not yet performed
       waits and is performed once after the reset, so a read returns the
       values after the reset. An access already performed completes during
       the reset. Each access is performed exactly once.
   * - ``cfg_rst_n`` during a register transfer
     - The transfer is abandoned and ``reg_ack`` goes to 0. CONTROL and
       THRESHOLD end at their reset values whatever the abandoned write was.
       An abandoned write to COMMAND or STATUS may or may not have taken
       effect. If ``reg_req`` is still high when the register front end leaves
       reset, it is served as a new transfer.
   * - A request raised in the first ``cfg_clk`` cycle after ``rst_n`` ends
     - Served normally. It may wait until the core leaves its synchronized
       reset.
   * - A request raised in the first ``cfg_clk`` cycle after ``cfg_rst_n``
       ends
     - Served normally, once the synchronized reset of the register front end
       ends two ``cfg_clk`` cycles later.
   * - ``rst_n`` and ``cfg_rst_n`` together
     - Every register and all core state take their reset values. No beat is
       accepted until you set CONFIG_VALID.
   * - Beats, chain entries and credits at the pins in the first cycles after
       ``rst_n`` falls
     - Handled as usual until the synchronized reset reaches the port
       registers, and then lost with the rest of the core state. The port
       outputs take their reset values at most 4 ``clk`` cycles after
       ``rst_n`` falls at the pin and keep them until edge 2, where edge 0 is
       the first ``clk`` edge at which ``rst_n`` is high at the pin.
   * - Chain entries while ``rst_n`` is asserted
     - Ignored, and no credit is returned for them. Under the shared reset
       the upstream node holds no credit then, so none are sent.
   * - Credits on ``chain_out_credit`` while ``rst_n`` is asserted
     - Ignored. The count stays 0.
   * - A credit that would take the sender's count above 16
     - Sets CHAIN_CREDIT_ERROR and is not counted.
   * - An entry that arrives while the buffer holds 16 entries
     - Can come only from a sender that ignores its count. It is outside the
       protocol and its outcome is not specified.
   * - COMMAND.RESYNC while a Gram phase runs at a head
     - The phase is not disturbed. The marker goes out at the start of the
       next Gram phase.
   * - COMMAND.RESYNC while RESYNC_PENDING is 1
     - No further effect.
   * - COMMAND.RESYNC performed in the cycle in which entry 287 of the resync
       Gram is sent
     - RESYNC_PENDING stays set, so a second resync follows at the next Gram
       phase.
   * - CHAIN_HEAD cleared while RESYNC_PENDING is 1
     - The resync is still carried out at the start of the next Gram phase.
       That phase sends its marker and Gram and then runs as a non-head.
   * - COMMAND.RESYNC before the first Gram phase after a core reset has
       completed
     - The marker is followed by 288 zero entries, because GRAM_VALID is 0.
   * - A marker reaches a node that waits for upstream entry 0 of its next
       Gram phase
     - The phase, which has merged no entry, is suspended. The node sends its
       own marker and its current G[0..287], drops the upstream marker and
       the 288 entries after it with their credits returned, then resumes the
       phase and reads again any current entries it had fetched ahead.
   * - A marker reaches a node with no Gram phase running
     - As above, and the next phase then runs normally.
   * - A marker where a nonzero index is expected
     - Sets CHAIN_INDEX_ERROR and is used as the expected entry, with its
       zero delta.
   * - Any entry, marker or not, that reaches a head
     - Dropped without an index check, and its credit is returned. Because
       entries that arrive while a head's Gram phase runs are dropped, after
       CHAIN_HEAD is cleared the upstream node must not send before the
       node's last head phase has sent entry 287 and 4 cycles have passed
       since the node accepted the first beat of its first non-head slot.
   * - An entry that arrives within 4 cycles after a first beat is accepted
       whose slot has another chain-head setting than the slot before
     - Handled under either setting. The order is free.
   * - Beats around ``pilot_first``
     - As in the table of the section Pilot interface.

Core reset of a chain
~~~~~~~~~~~~~~~~~~~~~

The four nodes of a chain share ``rst_n``. The Gram phases of a node are
paired with those of its upstream node by their order, not by any slot number
in the stream. The system must therefore restart the front ends of all four
nodes at beat 0 of one common slot after a shared core reset, so that the
first accepted ``pilot_first`` of every node belongs to the same slot.

Edges are counted from the first ``clk`` edge at which ``rst_n`` is high at a
node's pin (edge 0). A pulse at edge k is the one that edge k samples. The
node counts pulses on ``chain_out_credit`` from edge 2, once its two
synchronizer stages have let go. As a receiver it puts its first credit on
``chain_in_credit`` at edge 68, after CREDIT_WAIT and the pipeline to the west
edge. When the downstream node is released d cycles
before its upstream node, that first credit reaches the upstream node at its
own edge 68 - d, so every credit is counted while d is at most 66. When the
upstream node is released first, it holds no credit and sends nothing until
the downstream node returns its credits, so no skew in that direction loses
anything.

.. list-table:: Release skew of two chained nodes (run V2)
   :header-rows: 1
   :widths: 40 60

   * - release skew
     - outcome
   * - downstream node first by 0 to 66 cycles
     - every credit and entry arrives, flags clear
   * - downstream node first by 67 cycles
     - 1 credit lost, the sender keeps 15, no flag
   * - downstream node first by 70 cycles
     - 4 credits lost, no flag
   * - downstream node first by 84 cycles or more
     - all 16 credits lost, the chain stalls
   * - upstream node first, up to 16,384 cycles tried
     - every credit and entry arrives, flags clear

The bound is therefore 66 cycles (53.7 ns) with the downstream node released
first, and a node cannot detect a skew beyond it. The integration notes turn
it into a requirement on the chip's reset distribution, which meets it with a
margin of 65 cycles.

The two-node bench (``make two-node-reset``) resets a head and its downstream
node together in mid-traffic, released in one cycle, 3 cycles apart either
way, 66 cycles apart with the downstream node first and 4,096 cycles apart
with the upstream node first, and just before and just after a slot's last
merged delta. It checks every credit on the three chain links, every merged
entry, and both nodes' chain error flags. Its bad cases
(``make two-node-reset-bad``) show a 67-cycle skew losing one credit, a
128-cycle skew stalling the chain, and a downstream node reset alone pushing
its upstream node's count to 32 and setting CHAIN_CREDIT_ERROR.

If the front ends do not restart at one common slot, the nodes can start with
different slots. For example, node 1 had accepted beat 5 of slot n+1 and node
2 beat 505 of slot n when the reset came. After the reset node 1 starts with
slot n+2 and node 2 with slot n+1, and node 2 adds the slot n+2 deltas of
node 1 to its own slot n+1 deltas in every later slot. Every index matches and
no flag is set, and a resync does not repair it. Only a new shared reset with
aligned front ends does.

A configuration reset alone on a chain head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``cfg_rst_n`` alone clears CHAIN_HEAD and CONFIG_VALID while the core keeps
its last copied settings, so the head keeps acting as a head. You restore the
configuration by writing the thresholds and then CONTROL with CHAIN_HEAD = 1
and CONFIG_VALID = 1. If you set CONFIG_VALID with CHAIN_HEAD = 0, the next
slot runs as a non-head. Its Gram phase then waits for upstream deltas that
never come, the estimates of the next slot are held behind it, and only a core
reset frees the node.

Tile ports
----------

``che_tile`` has a parameter BUTTERFLIES (1 or 2, default 1). Every input is
registered at its pin before use, and every output leaves from a flip-flop.
All ports are on ``clk``.

.. list-table:: ``che_tile`` ports
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered at the pin like every input.
   * - ``pilot_valid``
     - in
     - 1
     - Write ``pilot_data`` into frame ``pilot_frame`` at entry
       ``pilot_index``.
   * - ``pilot_frame``
     - in
     - 1
     - Frame written.
   * - ``pilot_index``
     - in
     - 6
     - Subcarrier written.
   * - ``pilot_data``
     - in
     - 24
     - Pilot ``{I, Q}``, 12 bits each.
   * - ``ctl_start``
     - in
     - 1
     - Start the transforms of one user on frame ``ctl_frame``.
   * - ``ctl_frame``
     - in
     - 1
     - Frame transformed.
   * - ``ctl_threshold``
     - in
     - 24
     - Threshold of that user, taken with ``ctl_start``.
   * - ``ctl_est_shift``
     - in
     - 1
     - Present the next estimate byte on ``est_byte``.
   * - ``ctl_opd_swap``
     - in
     - 1
     - Make the loaded operand group active, with the first entry of the group.
   * - ``ctl_entry_valid``
     - in
     - 1
     - Compute one Gram entry.
   * - ``ctl_entry_i``, ``ctl_entry_j``
     - in
     - 3 each
     - The user pair, i <= j.
   * - ``opd_valid``
     - in
     - 1
     - Shift one byte of each operand lane into the load register.
   * - ``opd_new``, ``opd_old``
     - in
     - 8 each
     - Operand lanes, estimates of this slot and of the last slot.
   * - ``est_byte``
     - out
     - 8
     - Estimate lane.
   * - ``delta_re``, ``delta_im``
     - out
     - 26 each
     - Delta of one entry from this tile.
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1 each
     - Scan. ``scan_in`` is unused in the RTL.
   * - ``scan_out``
     - out
     - 1
     - 0 in the RTL. The flow stitches the chain.

Tile command protocol
---------------------

Cycle c is the cycle in which a command is at the input pins of the tile. The
sequencer obeys these rules, and a tile testbench checks the tile against
them.

.. table:: Tile timing (``rtl/che_pkg.sv``)

   ==========  =================================  ===============  ===============
   name        value                              1 butterfly      2 butterflies
   ==========  =================================  ===============  ===============
   T_XFORM     12 x (32 / BUTTERFLIES + 6) + 8    464              272
   L_EST       est_shift to est_byte              2                2
   L_DELTA     entry to delta                     6                6
   ==========  =================================  ===============  ===============

Pilot writes
  A write at the pins in cycle c is in the frame before any later command
  reads it. Writes to the frame that is not being transformed are allowed in
  every cycle.

Transform
  ``ctl_start`` in cycle c on frame f with threshold T gives the engine frame
  f during cycles c to c+T_XFORM-1. Pilot writes to f are allowed again from
  cycle c+T_XFORM, and so is the next ``ctl_start``.

Estimates
  The output register holds 8 estimates (24 bytes). The estimates of the user
  are loaded into it at the end of cycle c+T_XFORM-1. ``ctl_est_shift`` at the
  pins in cycle c' shifts the register and puts the next byte on ``est_byte``
  in cycle c'+L_EST. The first shift after a load presents byte 0 of group 0,
  then bytes 1 and 2, then group 1 and so on to group 7 byte 2 (24 shifts). No
  ``ctl_est_shift`` may be at the pins in cycles c+T_XFORM-2 and c+T_XFORM-1
  of a transform, so the bytes of the previous user must be shifted out before
  then. The sequencer starts a transform only when they will be out in time.

Operands
  ``opd_valid`` in cycle c shifts one byte of each lane into the load
  register. Twenty-four loads make one group, in the order user 0 bytes 0, 1,
  2, user 1 bytes 0, 1, 2 and so on to user 7. ``ctl_opd_swap`` comes in the
  same cycle as the first ``ctl_entry_valid`` of a group and makes the load
  register the active group for that entry and the following ones. Loads of
  the next group may start in the cycle after the swap.

Entries
  ``ctl_entry_valid`` in cycle c with (i, j) puts the delta of that entry on
  ``delta_re`` and ``delta_im`` in cycle c+L_DELTA. Entries may be issued in
  every cycle. When no entry was issued L_DELTA cycles earlier, the delta
  outputs carry no meaning.

Reset
  The tile is in reset from the cycle after ``rst_n`` is low at its pins
  until the cycle after it is high again. The node holds ``rst_n`` of a tile
  low for at least 15 cycles and sends the first command no earlier than the
  cycle after ``rst_n`` is high at the pins, and a tile testbench does the
  same. The frames, the estimate register and the operand registers are not
  reset and carry no meaning until written.
