Mutant survivors, the chain reset skew and SRAM accesses
========================================================

Run V1 answers the mutant survivors of both levels, and run V2 measures the
release skew of a shared core reset that two chained nodes survive. Both start
from commit d47a37f. Run V3 answers the node's survivors on the RTL after the
change with counts of the SRAM accesses, from commit 729e738.

Run V1: mutant survivors
------------------------

The survivors come from ``signoff run signoff/che_tile.toml --only
lock,design,bench,mutants -j 4`` and the same for the node, each with its own
output folder. The tile had three survivors and the node five, one of them in
the control draw:

::

   note: survivor 15 (all): rtl/che_booth_encoder.sv:27: u_threshold.stream[1].u_imag_encoder.digits[2] stuck at 1
   note: survivor 17 (all): rtl/che_pilot_buffer.sv:143: u_pilot_buffer.entry[1785] stuck at 0 in 'lines_a[e] && entry[e / 64][e % 64][i]'
   note: survivor 21 (all): rtl/che_carry_save_tree.sv:54: u_threshold.stream[1].u_power.u_first_tree.level[1].reduce.adder[2].a[21] inverted in 'a & b'
   note: survivor 1 (all): rtl/che_carry_save_tree.sv:54: g_tile[4].u_tile.butterfly[0].u_butterfly.u_imag_multiplier.u_first_tree.level[2].reduce.adder[2].b[6] inverted in 'b & c' (Yosys's $and, pin A, bit 6 of 24)
   note: survivor 11 (all): rtl/che_clock_gate.sv:9: ...clk inverted at pin CLK of g_tile[14].u_tile.u_pilot_buffer.frame[1].slot[9].u_clock_gate.u_icg
   note: survivor 23 (all): rtl/che_sram_256x64.sv:11: u_chain_merge.u_gram_store.g_ram[1].u_sram.enable stuck at 1 at pin ce_in
   note: survivor 24 (all): rtl/che_sram_256x128.sv:11: u_estimate_store.ram_enable[0] stuck at 1 at pin ce_in of u_estimate_store.g_ram[0].u_sram.u_ram
   note: survivor 94 (control): rtl/che_slot_sequencer.sv:539: u_sequencer.entry_go stuck at 1 as the condition of 'if (entry_go) begin', in the logic of u_sequencer.entry_head

Tile survivors
~~~~~~~~~~~~~~

All three tile survivors sit on the second stream of the threshold unit or on
a single read bit of the pilot buffer, and none changed a tap enough to cross
a threshold in the tile vectors. The second stream tests the odd places of the
last forward pass, which hold the taps of delays 32 to 63. The channel frames
of the vector generator keep their paths below delay 16, so the strong taps of
every frame landed on the first stream. Survivor 21 changes the power by
2^22 only when the real part of the tap lies between 1,536 and 2,559, and
survivor 15 only when the power lies within the imaginary part of the
threshold. Survivor 17 drops 16 from the real part of entry 59 of frame 0 as
forward pass 3 reads it, which after the remaining passes moves a tap by about
2 and is lost in the rounding unless that tap sits at the threshold.

The tile case now holds eight more frames (seed 1106), each with a path near
full scale at a delay of 32 to 63, close to one axis, and the threshold at the
power of a tap in an odd place or one above it. The threshold alternates
between the strongest such tap and a weaker one. With them the tile bench
catches every survivor in both of its runs:

.. table:: Tile survivors after the new frames

   ========  =====================================  ===================
   survivor  caught by                              failing estimates
   ========  =====================================  ===================
   15        frame 20 (strongest odd tap at T + 1)  5 bytes
   17        frame 22 (weak odd tap at T)           1 byte
   21        frames 16 and 18                       18 and 12 bytes
   ========  =====================================  ===================

The tile's sign-off functions then read, on the same command with
``coverage`` added: mutants 30 of 30 and 20 of 20 control (two of the draw
replaced as equivalent by the command), lines and branches 100%, and both
bench runs pass.

Node survivors
~~~~~~~~~~~~~~

The node's survivors change nothing that a bench can see. The command could
not try them for differences that no output uses, because the node is too
large, so each is settled on its own unit by ``make mutant-proofs``. The
script ``tb/mutants/prove_mutants.py`` writes a copy of the unit's sources
with every module renamed and the one mutation of ``tb/mutants/survivors.json``
applied, builds a miter of the unit and its mutant in Yosys from a start of
zeros, with every unknown value left free and gated clocks modeled by
``clk2fflogic``, and proves it with ABC (``dprove``, then ``pdr``). The unit's
inputs are free, which is stronger than the node needs.

.. table:: Node survivors

   ========  ==============================  =============================================  ====================
   survivor  unit proved                     reason                                         proof
   ========  ==============================  =============================================  ====================
   1         imaginary multiplier of the     bit 6 of c is the partial product of twiddle   equivalent, dprove,
             butterfly (parameters as in     digit 5 shifted by 10 places, so it is         1 s
             ``che_butterfly``)              constant 0 and ``b & c`` is 0 either way
   94        ``che_slot_sequencer``          entry_head is read only within a group, and    equivalent, dprove,
                                             it is loaded at the group's first entry in     27 s
                                             both, because the count moves only on
                                             entry_go
   23        ``che_gram_store`` with the     a write needs the enable in any case, and the  equivalent, pdr,
             SRAM model                      macro output is captured only after a read     1,338 s
   24        ``che_estimate_store`` with     as for 23                                      undecided
             the SRAM model                                                                 after 2,150 s
   11        ``che_tile`` under its command  the entry is never read in the cycle of its    undecided, see
             protocol                        write, see below                               below
   ========  ==============================  =============================================  ====================

Survivor 1 is the one that could have changed a multiplier bit. The proof
shows that it cannot, for any operands and any twiddle digits, and not only
for the twiddles of the table.

``make mutant-proofs-bad`` runs the same script on two mutations of
``tests/cases/mutants_bad`` that do change an output: bit 12 of the same
multiplier adder input, where c carries data, and the sequencer's tile reset
held high. Both are found to differ (dprove, 1 s and 2 s), so the proof is
seen to fail on a bad input.

Survivor 11 inverts the clock pin of the gate in front of entry 9 of frame 1
in one tile. The entry then takes its new value at the falling edge of the
cycle in which it is written, half a cycle early, with the same data. A read
sees the difference only if it samples that entry at the rising edge that
ends the cycle of its write. The tile command protocol rules that out for
pilot writes (interface specification, section Tile command protocol, a
transform owns its frame), and the engine reads an entry in one pass only
after the 6 drain cycles that follow the write of the pass before.

The script checks this on the tile under its protocol. The wrapper
``tb/mutants/tile_protocol_proof.sv`` passes free commands to the tile but
drops a start while a transform runs, a pilot write to the frame that a
transform owns, and any command in a reset or the cycle after it, and it holds
each reset low for 15 cycles. Its output ``bad`` is the entry's write enable
together with a read select of the entry on either port. The cone of ``bad``
holds 118 flip-flop bits, all on ``clk``, and no latch. No search decided it:

.. table:: Survivor 11, read in the cycle of the write

   =======================================  ==========================================
   method (ABC, after ``&scorr``)           outcome
   =======================================  ==========================================
   ``pdr``, 1,200 s                         undecided, no violation in 210 frames
   ``reach`` (BDD reachability)             BDDs blew up at frame 146, 732,545 states
   ``int`` (interpolation), 600 s           undecided
   =======================================  ==========================================

The engine's counters run for 464 cycles a transform, and the wrapper's own
count has to be related to them, which neither search found within its time.
Survivor 11 therefore stays open, and so does survivor 24, whose ``pdr`` run
was stopped undecided after another 3,600 s. Both stand among the open items with the key ``mutant_proofs``.

Run V2: chain reset skew
------------------------

The two-node bench resets a head and its downstream node in mid-traffic and
releases them a given number of cycles apart. Before this run it treated a
credit that reached the upstream node within 3 cycles of its release as lost.
A look at the node's credit count at the end of runs at skews 64 to 67
(downstream node first) showed that the node counts a credit from the second
edge after its release, and loses the first one only at 67:

::

   skew 65: rtl upstream credit_count 16, bench link_count 15
   skew 66: rtl upstream credit_count 16, bench link_count 14
   skew 67: rtl upstream credit_count 15, bench link_count 13

The bench now counts credits from that edge, so it agrees with the node. The
first credit of a receiver leaves 68 cycles after its release at every skew.
The sweep, each case a separate run of ``build/two_node/obj/bench`` with
``+case=downstream_first`` or ``+case=upstream_first``, ``+skew=N`` and seed
3 (skews 66 and 67 also with seeds 5 and 9):

.. table:: Release skew sweep

   ====================  ===============  =========================================
   release skew          first credit     outcome
   ====================  ===============  =========================================
   downstream first 60   8 after up's     PASS
   downstream first 64   4 after up's     PASS
   downstream first 65   3 after up's     PASS
   downstream first 66   2 after up's     PASS (seeds 3, 5 and 9)
   downstream first 67   1 after up's     FAIL, 1 credit lost, sender keeps 15
   downstream first 68   0 after up's     FAIL, 2 credits lost
   downstream first 70   2 before         FAIL, 4 credits lost
   downstream first 84   16 before        FAIL, 16 lost, no phase after the reset
   upstream first 66     no loss          PASS
   upstream first 1024   no loss          PASS
   upstream first 4096   no loss          PASS
   upstream first 16384  no loss          PASS
   ====================  ===============  =========================================

No failing case sets CHAIN_CREDIT_ERROR or CHAIN_INDEX_ERROR. The bound is 66
cycles with the downstream node released first, and none was found with the
upstream node first. ``make two-node-reset`` now runs the cases
``downstream_first:66`` and ``upstream_first:4096`` in place of the two
63-cycle cases, and ``make two-node-reset-bad`` adds ``skew_too_long:67``,
which passes only because the bench sees the lost credit:

::

   TWO_NODE downstream_first skew 66: PASS, 21065 cycles, downstream released 66 cycles first, 1589 and 1585 entries checked, credit counts at most 16/16/16, CHAIN_INDEX_ERROR 0/0, CHAIN_CREDIT_ERROR 0/0
   TWO_NODE upstream_first skew 4096: PASS, 25100 cycles, upstream released 4096 cycles first, 1589 and 1585 entries checked, credit counts at most 16/16/16, CHAIN_INDEX_ERROR 0/0, CHAIN_CREDIT_ERROR 0/0
     expected failure seen: credit lost in a sender's reset, 1 times, first at cycle 8773
     expected failure seen: stall, 1 times, first at cycle 13124: the skewed reset: not quiet after 200 cycles, sender counts 16, 15 and 16 of 16
   TWO_NODE skew_too_long skew 67: PASS, 13515 cycles, downstream released 67 cycles first
   two-node-reset: every case passed
   two-node-reset-bad: every case passed

The integration notes (section Reset distribution) require the chip to
release the four nodes from one source through a distribution balanced like
the clock. Each node's synchronizer then releases its core at most one cycle
after the others, which leaves 65 cycles of margin against the bound. What
shows the bound holds is the pair of cases at 66 and 67 cycles: the first
passes with all 16 credits counted, and the second loses one. The skew of the
chip's own reset distribution is not checked here, because the chip is not
part of this block.

Run V3: SRAM accesses at the macro pins
---------------------------------------

On the RTL after the change (commit d1672d7) the node caught 25 of 30 mutants,
below the 85% that the command needs. Survivors 23 and 24 hold an SRAM enable
at 1, survivor 20 holds the estimate store's read_returning at 1 outside a
reset, and survivors 1, 11 and 94 are those of run V1. An SRAM that is enabled
with no command behind it costs power, so the specification now states which
accesses each slot, Gram phase and resync makes, and that no SRAM is enabled
in a core reset (section Memories). The bench checks that rule at the SRAM
pins.

Each SRAM model counts its reads and writes in a package of its own
(``fakeram_256x128_activity``, ``fakeram_256x64_activity``), and the node bench
reads the counts between clock edges. It fails when an SRAM is written, or an
estimate SRAM enabled, after the first 4 cycles of a core reset, or when an
estimate SRAM is enabled after the reset and before beat 0 of a slot has been
accepted. At every quiet point it compares the counts since the reset with
the users whose frames filled (24 estimate writes each), the Gram phases
(192 reads of each estimate SRAM, 288 Gram reads and 288 Gram writes) and the
resyncs (288 Gram reads, plus up to 4 entries fetched ahead that are read
again). The Gram reads are counted from 20 cycles after the reset, once the
merge has fetched ahead and before any phase or resync can start. The counts
of a few quiet points:

::

   SRAM accesses after the workload: estimate 576 writes and 1152 reads, Gram 864 writes and 1156 reads (24 users, 3 phases, 1 resyncs)
   SRAM accesses after the non-head resyncs: estimate 384 writes and 768 reads, Gram 576 writes and 1452 reads (16 users, 2 phases, 3 resyncs)
   SRAM accesses after a misplaced marker: estimate 216 writes and 384 reads, Gram 288 writes and 580 reads (9 users, 1 phases, 1 resyncs)

The nine users of the misplaced marker are user 0 of the abandoned slot, whose
transforms finish, and the eight of the next slot. A resync reads again only
the entries that the merge had fetched when it started, so that count varies.
The corners and saturate case reads 2,308 Gram entries over 4 phases and 4
resyncs, which is 4 entries read again in all, where up to 16 are allowed.

``signoff run signoff/che_node.toml --only lock,design,bench,coverage,mutants
-j 3`` on commit 729e738 then catches both enable survivors, each in the
resync run:

::

   PASS  bench        11 of 11 items passed, 462 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 494 s
   FAIL  mutants      2 of 3 items passed, 1285 s
           fail pending/*: nothing fails under the pending row che_node:mutants: remove the row
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   mutant 23, test=resync: ERROR at cycle 9712: Gram SRAM reads after the first fetch: 10548 since the core reset, expected 1440 to 1452
   mutant 24, test=resync: ERROR at cycle 10: estimate SRAM enabled during a core reset

The mutants check failed only on its pending row, which is now removed. The
same command with ``-j 2`` on commit 1bf3fc2, with the row removed and the
models counting through their package task, passes every function check:

::

   PASS  bench        11 of 11 items passed, 843 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1969 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL che_node (not signed off): 5 passed

The bench runs took 47 s in all before the counts were added, 43 s on commit
729e738 and 50 s on the second run, which shared the machine with ``make
xprop``. ``make two-node-reset``, which reads the same SRAM models, passes its
seven cases on commit 1bf3fc2.

.. table:: Node mutants before and after the SRAM access counts

   ===================  ==============================  ==============================
   figure               commit d1672d7                  commit 729e738
   ===================  ==============================  ==============================
   all                  25 of 30 (83.3%)                27 of 30 (90.0%)
   control              19 of 20 (95.0%)                19 of 20 (95.0%)
   survivors            1, 11, 20, 23, 24 and 94        1, 11, 20 and 94
   lines and branches   100% and 100%                   100% and 100%
   ===================  ==============================  ==============================

Survivors 23 and 24 have left ``tb/mutants/survivors.json``, so ``make
mutant-proofs`` no longer reads the SRAM models. Two survivors stay open.
Survivor 20 loads the estimate store's capture and operand registers in every
cycle rather than in the cycles after a read. The SRAM pins are unchanged, and
the lanes take an operand word only in the cycle in which the sequencer issues
it, which is the cycle after a real read has loaded it, so no port shows the
extra loads. No proof has been tried for it. Survivor 11 is unchanged from run
V1. It changes one pilot-buffer entry of one tile, and no bench at the node's
ports can see an entry that the protocol never reads in the cycle of its
write.

Gram SRAM reads in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts showed the Gram SRAM of copy 0, bank 0 read in every cycle of a core
reset. The merge's reader issues a read whenever it is not done and holds a
read-ahead token, and both hold their reset values in the reset, so the read
of entry 0 repeats until the reset ends. The bench checks the Gram reads in a
reset only with ``+gram_reset_check``, because the signoff runs must pass for
the mutants to be counted. ``make sram-reset`` gives that flag to the reset
run, which fails in each of its 55 core resets (bench and models of commit
729e738):

::

   ERROR at cycle 21: Gram SRAMs read 12 times in the last 12 cycles of a core reset
   ERROR at cycle 5334: Gram SRAMs read 12 times in the last 12 cycles of a core reset
   ERROR at cycle 6863: Gram SRAMs read 19 times in the last 19 cycles of a core reset
   55 errors
   sram-reset: FAIL, see build/sram/design/run.log

``make sram-reset-bad`` builds the bench on a copy of the RTL in which the
reader reads in every reset cycle whatever its state
(``tests/cases/sram_bad``), and passes when the bench reports those reads, so
the check stays shown to fail on a bad input once the RTL is fixed. The
defect stands in ``signoff/pending`` with the key ``sram_reset``. The RTL is
not changed here.

The SRAM models first counted with ``writes++`` on the package variable,
which Icarus does not read, and ``make xprop`` stopped on those lines. They now
call a task of their package, and ``make xprop`` on commit 1bf3fc2 passes:

::

   XPROP PASS: 6502 clk and 526 cfg_clk cycles checked after reset, 0 unknown, 512 beats, 8 upstream entries, 288 merged entries, 12.3 min

Not run: the gate-level runs of the bench (``gatesim``, which needs the
netlists) and ``make scan-sim``, which also reads the SRAM models, since no
final netlist is on the build machine. The tile's bench shares no changed
file.

V4: the shared launch stages and the Gram reader's reset
--------------------------------------------------------

Commit 157c9fa adds the shared command launch stages and holds the Gram
reader's read-ahead through a core reset (``read_issue`` now also needs
``rst_n``). ``make sram-reset`` passes on it and ``make sram-reset-bad``, whose
case now restores the old read issue, still shows the reads:

::

   sram-reset: PASS
   ERROR at cycle 7774: Gram SRAMs read 12 times in the last 12 cycles of a core reset
   sram-reset-bad: PASS, the reads in reset were reported

``signoff run signoff/che_node.toml --only lock,design,bench,coverage,mutants -j 4``
on the same commit:

::

   PASS  bench        11 of 11 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 1153 s
   all: 90 % (at least 85), 27 of 30 caught; control: 95 %, 19 of 20 caught
   figures: bench_slot_cycles=4145 bench_slot_beat0_cycles=4944 bench_gram_cycles=288 bench_chain_latency_cycles=4

The new RTL draws the mutants afresh, so their numbers moved by one from the
launch stage on: the survivors are 1 (the multiplier-tree bit), 12 (the
pilot-buffer clock gate's clock inverted, 11 before) and 21 (the estimate
store's ``read_pending`` through reset, 20 before), and 94 among the control
mutants. The bench took 45 s in all.

V5: the chain-in relay
----------------------

Commit 960dd55 adds the relay stage on the chain-in hop (review finding R5):
``relay_valid``, ``relay_delta`` and ``relay_index`` between the west-edge input
register and the chain-in buffer. The buffer was the only reader of the input
register, so nothing else changed. The pass-through becomes 5 cycles, the
requirement's limit, and the credit round trip 10 cycles against 16 credits.

``signoff run signoff/che_node.toml --only lock,design,bench,coverage,mutants -j 3``
on that commit:

::

   PASS  bench        11 of 11 items passed, 561 s
   PASS  coverage     3 of 3 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 1348 s
   figures: bench_slot_cycles=4145 bench_slot_beat0_cycles=4944 bench_gram_cycles=288 bench_chain_latency_cycles=5

The survivors are the same four as in V4 (1, 12, 21 and 94). ``make
two-node-reset``, ``make sram-reset`` and ``make xprop`` pass on the commit, and
their bad cases still fail as they must. Verilator's lint gives the same five
warnings as before. No node synthesis or layout of the relay has run yet.

V6: survivors 12 and 21 settled
-------------------------------

The sign-off mutants on commit a57ba0a, whose RTL is that of commit 4541a58,
leave the same four survivors as V4 and V5. The command was ``signoff run
signoff/che_node.toml --only lock,design,bench,coverage,mutants -j 2``:

::

   PASS  mutants      2 of 2 items passed, 1827 s
   note: survivor 12 (all): rtl/che_clock_gate.sv:9: g_tile[0].u_tile.u_pilot_buffer.frame[0].slot[0].u_clock_gate.clk inverted at pin CLK of g_tile[14].u_tile.u_pilot_buffer.frame[1].slot[9].u_clock_gate.u_icg
   note: survivor 21 (all): rtl/che_estimate_store.sv:70: u_estimate_store.read_pending stuck at 1 in 'if (!rst_n) begin', in the logic of u_estimate_store.read_returning
   all: 90 % (at least 85), 27 of 30 caught; control: 95 %, 19 of 20 caught

Both are now settled by ``make mutant-proofs``. For each, one proof shows
that the mutant unit is equivalent to the RTL under one condition, and the
others show that the node keeps that condition. Survivors 1 and 94 keep their
proofs of run V1.

.. table:: Proofs of survivors 12 and 21 (``make mutant-proofs``)

   =======================  ============================================  ====================  =========
   proof                    statement                                     method                time
   =======================  ============================================  ====================  =========
   ``node_12_buffer``       the pilot buffer under the mutant gives the   miter, ABC ``pdr``    283 s
                            RTL's reads, except in the cycle after
                            entry 9 of frame 1 is read in its write
                            cycle
   ``node_12_protocol``     the tile under its command protocol never     k-induction, depth    2 s
                            reads that entry in its write cycle           12, SymbiYosys
   ``node_12_sequencer``    the sequencer keeps that protocol at its      k-induction, depth    1 s
                            hub stage, for any input, with the core       12, SymbiYosys
                            reset low for at least 15 cycles
   ``node_12_lanes``        the launch stage and a lane delay those       k-induction, depth    0 s
                            commands alike by 3 cycles                    6, SymbiYosys
   ``node_21_store``        the estimate store under the mutant gives     miter, ABC            4 s
                            the RTL's words in every cycle in which       ``dprove``
                            the lanes take them, and the same SRAM pins
   ``node_21_take``         the sequencer's ``tile_opd_valid`` is         k-induction, depth    0 s
                            ``store_read_valid`` delayed by 4 cycles,     8, SymbiYosys
                            cleared by the same reset
   =======================  ============================================  ====================  =========

Survivor 12
~~~~~~~~~~~

The mutant's entry takes its value at the falling edge of its write cycle, so a
read register sees the new value only if it samples the entry at the rising
edge that ends that cycle. ``tb/mutants/pilot_buffer_proof.sv`` launches every
input of ``che_pilot_buffer`` from a flip-flop on ``clk``, as the tile does,
and masks both read outputs in the cycle after entry 9 of frame 1 was selected
on either port while its write enable was high. The miter of the buffer and
its mutant, with the clock free under ``clk2fflogic``, is then proved
equivalent from a common start. The condition is the same net expression that
the protocol proof checks.

The protocol proof is the V1 wrapper, which passes free commands to the tile
under the rules of the interface specification, section Tile command
protocol. V1 left it undecided because the wrapper counts a transform down
from T_XFORM - 1 while the engine counts passes of 38 cycles and steps, and
neither pdr nor BDD reachability related the two over 464 cycles. The wrapper
now states that relation as assertions, which are proved together with the
property, from the first reset on, in the cycles in which the tile is out of
reset:

.. table:: Invariants of ``tb/mutants/tile_protocol_proof.sv``

   ==========================================  ============================================
   invariant                                   reason
   ==========================================  ============================================
   the tile's reset register is the inverse    the wrapper and the tile see the same reset
   of the wrapper's ``was_reset``, and the     one cycle apart
   count is at most T_XFORM - 1
   ``start_q`` is high exactly when the count  the start reaches the tile's pin register
   is T_XFORM - 1                              in the cycle after the command
   the engine runs exactly while the count     the engine starts two cycles after the
   is 2 to T_XFORM - 2                         command and stops after its load step
   while it runs, 38 x pass + step equals      one step a cycle, 38 steps a pass
   T_XFORM - 2 less the count, the step is
   below 38, the stage is the pass modulo 6
   and the inverse flag is set from pass 6
   when it is idle, the counters hold their    the reset values, or the values after
   reset values or pass 12, step 5, stage 0    the last step of a transform
   and the inverse flag
   the engine's frame (or the pin register's   the frame is the one the command named
   frame while the start is pending) is the
   wrapper's frame while the count runs
   ==========================================  ============================================

With these, k-induction closes at a depth of 12 in 2 to 3 s. ABC's ``pdr`` on the
same assertions, run once through SymbiYosys, proves them in 98 s. The
property alone is not inductive at a depth of 40 (SymbiYosys ends UNKNOWN in
8 s), since the unreachable states in which the count and the engine disagree
are not excluded. The flip-flops left in the proof are all on ``clk`` and it
holds no latch, which the script checks before it proves.

A cover run of the same wrapper reaches the engine's
read of entry 9 of frame 1 at step 15, and at step 467 a pilot write of that
entry in the cycle after the tile last selected it. That select comes from the
engine's load step at the end of a transform on frame 1 (pass 12, step 4, with
no issue) and is in cycle c + T_XFORM of a start in cycle c. The first write
that the protocol allows lands in cycle c + T_XFORM + 1. The protocol thus
leaves one cycle of margin. The cover run is the job that ``make
mutant-proofs`` writes to ``build/mutants/survivors/node_12_protocol/proof.sby``,
with ``mode cover`` and ``depth 520`` in place of its options, and takes about
5 minutes.

The protocol that the tile proof assumes is kept by the node.
``tb/mutants/sequencer_protocol_proof.sv`` follows the sequencer's commands at
its hub stage with the tile wrapper's own count, for any input at the node's
ports, and asserts the wrapper's rules: no start while a transform runs, no
pilot write to the frame it owns (in the start's cycle too), and neither in a
reset or the cycle after it. Two invariants relate the count to the
sequencer's ``xform_remaining``, which runs one cycle ahead of it, and the
count's frame to ``xform_frame``. The core reset is held low for at least 15
cycles, which the integration notes (section Resets) require with 16 at the
pin. ``node_12_lanes`` proves that the reset, start, frame and pilot write
fields reach the tile's pins from the hub stage through the launch, trunk and
port registers alike, so the tile sees the same sequence three cycles later.
The other commands (``est_shift``, ``opd_swap``, ``entry_valid`` and
``opd_valid``) do not reach the pilot buffer's write enables or read
selects.

Survivor 21
~~~~~~~~~~~

The mutant loads the capture registers from the SRAM outputs in every cycle,
and the operand registers from them a cycle later. The lanes' launch stage
loads the words only with ``hub_opd_valid``, which is the sequencer's
``tile_opd_valid``, and nothing else reads them. ``tb/mutants/estimate_store_proof.sv``
launches the store's inputs from flip-flops on ``clk`` and compares the words
only in the cycles of ``tb/mutants/operand_take.sv``, a copy of the
sequencer's pipeline that delays ``store_read_valid`` by 4 cycles. The SRAM
macros are read as black boxes, and the script gives the mutant copy the
design's read words, so both copies read the same word in every cycle. That
holds for any SRAM because the proof also compares the SRAM pins. The clock
of this proof toggles at every step (``tb/mutants/clock_source.v``), so that
an induction over a few cycles covers the pipeline from the read to the take.
``node_21_take`` then proves that ``tile_opd_valid`` is that
pipeline of ``store_read_valid`` for any input of the sequencer.

A read in cycle t returns its word in cycle t + 2, both versions capture it at
the end of that cycle, and both load it into the operand registers at the end
of cycle t + 3, where the lanes take it in cycle t + 4. In the other cycles the
mutant's operand registers carry other words, which no lane takes. The extra
loads of 258 capture and 256 operand bits in every cycle cost power, which the
function checks do not measure.

Bad cases
~~~~~~~~~

``make mutant-proofs-bad`` now runs eight mutations of
``tests/cases/mutants_bad``, and each proof finds its difference:

::

   MUTANT bad_buffer_other_entry: differs (dprove, 10 s)
   MUTANT bad_protocol_frame: differs (k-induction, 4 s)
   MUTANT bad_sequencer_writable: differs (k-induction, 102 s)
   MUTANT bad_lane_frame: differs (k-induction, 0 s)
   MUTANT bad_store_early_return: differs (dprove, 1 s)
   MUTANT bad_take_early: differs (k-induction, 0 s)

``bad_buffer_other_entry`` inverts the clock of entry 10 while the buffer
proof masks entry 9. ``bad_protocol_frame`` decodes the port-a selects always
in frame 1, and the base case finds a pilot write of entry 9 in a cycle in
which a transform on frame 0 reads it (step 15). ``bad_sequencer_writable``
counts a frame writable while it is transformed, and the base case of depth
170 finds a pilot write into the owned frame at step 69. ``bad_lane_frame``
takes the port-stage frame from the launch stage (step 3).
``bad_store_early_return`` sets read_returning from read_valid a cycle early,
and ``bad_take_early`` takes ``tile_opd_valid`` a stage early (step 4). The two
cases of run V1 still differ.

.. table:: Node survivors before and after run V6

   ========  ==========================================  ==================================
   survivor  before (runs V1 and V3)                     after
   ========  ==========================================  ==================================
   1         equivalent (dprove, 1 s)                    unchanged
   12        undecided (pdr 1,200 s, BDD reach,          equivalent, in four proofs (286 s)
             interpolation)
   21        not tried                                   equivalent, in two proofs (4 s)
   94        equivalent (dprove, 27 s)                   unchanged (dprove, 16 s)
   ========  ==========================================  ==================================

``make mutant-proofs`` passes its eight proofs in 5 min 8 s, and ``make
mutant-proofs-bad`` passes its eight cases in 2 min 1 s, on commit 1625e94. The node's
mutants figure stays 27 of 30, since the sign-off counts only survivors that
it proves equivalent itself, and it does not try the node's survivors because
the node is too large.

Not covered here: the miters start both copies from a common state of zeros,
and the protocol proofs start from the first reset. The proofs hold
``scan_mode`` low, so scan shift is not covered.

Run V7: pilot input, settings copy and an idle head
---------------------------------------------------

Three defects at the top, each with a bench run of its own in
``designs/che_node.json`` (commit e55a31c):

* ``ready_limit``: with an idle engine and a source valid in every cycle,
  ``pilot_ready`` stayed high for 130 beats, because the sequencer set it from
  the beat already in its input stage. The 130th beat was held there and
  classified only when the hub stage let go of beat 128, so a register write
  whose ``reg_req`` rose after a misplaced first beat reached that beat's slot.
  ``pilot_ready`` now looks at the beat at the pins, and every beat is
  classified in the cycle after its acceptance.
* ``config_clear``: a beat 0 offered as the clear of CONFIG_VALID took effect
  was accepted under the old value and classified under the new one, and
  dropped. An accepted beat 0 now always starts its slot.
* ``idle_head``: a head with no Gram phase running learnt nothing of its own
  setting, since the merge read it from the local-sum FIFO alone. A marker then
  started a resync (289 entries on ``chain_out``) and plain entries kept their
  credits. The merge now uses the running phase's flag, else the setting of the
  slot whose Gram phase comes next.

Each run was made on the RTL before the mend (that of commit cb0075f, with the
new bench) and after it, by ``signoff run signoff/che_node.toml --only
bench`` (before) and ``--only lock,design,bench,coverage`` (after):

.. table:: New bench runs before and after the mend

   ============  =======================================  ==========================
   run           before                                   after
   ============  =======================================  ==========================
   ready_limit   130 beats in each round, entry 0 of the  129 beats in each round,
                 marked slot zeroed                       0 mismatches
   config_clear  no Gram phase for beat 0 offered 27 and  4 slots take the old
                 28 cycles after ``reg_req``              settings, 1 the new ones
   idle_head     289 unexpected ``chain_out`` entries,    16 of 16 credits home
                 0 of 16 credits home after 30 entries    after each probe
   ============  =======================================  ==========================

The lines of the runs before the mend::

   ERROR at cycle 305: pilot_ready fell after 130 beats of a slot with an idle engine, at most 129 allowed
   ERROR at cycle 11088: no Gram phase for the slot whose beat 0 was offered 27 cycles after reg_req within 6000 cycles
   ERROR at cycle 5713: 400 cycles after 30 entries: the upstream side holds 0 of 16 credits

After the mend the bench passes all 14 runs and coverage stays at 100% of lines
and branches. The workload figures are unchanged (slot 4,145 cycles, Gram phase
288, chain pass-through 5). The node's mutants stay at 27 of 30 and 19 of 20 in
control logic, with the same four survivors, and ``make mutant-proofs`` proves
them again (8 of 8). ``make two-node-reset`` passes its 7 cases and ``make
xprop`` finds no unknown output. A scratch copy built with BUTTERFLIES = 2 also
failed the three runs before the mend and passed them after; it is not in the
repository.

Not covered: a ``cfg_rst_n`` within two cycles of the first beat 0 after a core
reset still gives that slot zero thresholds with the old chain-head setting. The
bench's runs now take 74 s in all (54 s before), over the 40 s at which the
sign-off command notes that gatesim and mutants grow slow.

Run V8: a configuration reset at the first beat 0 after a core reset
--------------------------------------------------------------------

The first beat 0 after a core reset is admitted on the CONFIG_VALID of the
cycle before it is at the pins, and copied in the cycle after its acceptance.
The synchronized ``cfg_rst_n`` cleared the thresholds as soon as it reached the
core, so a clear that came in those two cycles gave the slot zero thresholds
with the chain-head setting from before the reset. The register block now
clears the configuration one ``clk`` cycle after the synchronized reset reaches
it and tells the sequencer that a clear is due, and the sequencer keeps
``pilot_ready`` low before the first copy while one is due.

The new bench run ``config_reset_first`` writes THRESHOLD[0] = 0xFFFFFF and
CONTROL = 3 after a core reset, drops ``cfg_rst_n`` in cycle A and offers beat
0 from cycle A + k for k = 0 to 8, then writes the same settings again. It was
run by ``signoff run signoff/che_node.toml --only lock,design,bench`` on the
RTL before the mend (commit a1b71c0) and after it:

.. table:: config_reset_first before and after the mend

   ======  ==========================================  ==========================
   k       before                                      after
   ======  ==========================================  ==========================
   0, 1    accepted, settings from before the reset    the same
   2       accepted, thresholds cleared, 64 errors     accepted, settings from
                                                       before the reset
   3       accepted, thresholds cleared, 64 errors     waits for CONFIG_VALID
   4 to 8  waits for CONFIG_VALID                      waits for CONFIG_VALID
   ======  ==========================================  ==========================

The line of the run before the mend::

   ERROR at cycle 12955: merged entry 0: got index 0 delta 0000008000000000, expected index 0 delta 0000000000000000

After the mend all 11 runs of the node bench pass (89 s in all on a loaded
machine). ``--only lock,design,bench,coverage,mutants`` passed coverage (3 of
3) and mutants (2 of 2, with the same four survivors 1, 12, 21 and 94), and
``make mutant-proofs`` proves the four again (8 of 8). ``make xprop``, ``make
two-node-reset`` and ``make sram-reset`` pass. Seeds 21 to 24, which move the ``cfg_clk`` phase, gave the same split,
and a scratch copy built with BUTTERFLIES = 2 failed k = 2 and 3 before the mend
and passed after it; neither is in the repository. Since the settings written
after the reset equal those before it, the run tells the two outcomes apart by
the cycle of acceptance alone. The run allows the settings from before the
reset for beats accepted up to 8 cycles after A, a window of the bench's own.
