.. ===========================================================================
.. mutants.rst -- surviving RTL mutants at six paths, proofs and tests
.. ===========================================================================

==============================
Picabo-TXS Mutant Survivors
==============================

1. Run
======

The sign-off command's mutant check ran alone on a clean export of commit
``8aa305d`` (RTL frozen at ``5718070`` with ``NUM_PATHS`` = 6, testbench at
``4077857``), with 4 jobs, in 1,343 s. It passed both bars.

::

   PASS  mutants      2 of 2 items passed, 1343 s
   all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

It ran again on an export of commit ``1dfb1fb``, whose testbench adds the
corrected R5 case to the pending run and the counter wrap to the apb_reset
run, in 1,012 s. The draw, the verdicts and the five survivors were the same.
A third run on commit ``d789061``, whose race and core_reset runs were
changed to catch mutants 19 and 21 (commit ``e0c14be``), caught both in 904 s
and left three survivors.

::

   all:     93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 2 set aside)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The whole sign-off run F6 on commit ``3bb3248``, whose core_reset run also
catches mutant 110 (commit ``0d7289f``), ran the check with 8 jobs in
4,876 s. Mutants 7 and 28 survive.

::

   all:     93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 2 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The whole sign-off run F8 on commit ``da3c88e`` (layout R16, same RTL and
bench) ran the check with 8 jobs in 4,717 s and gave the same two lines,
with mutants 7 and 28 surviving again.

A first run in the working tree was discarded, because a case file of the
apb_reset run changed while it ran and 13 mutants were counted as caught by
a bench error that no mutant caused.

2. Survivors
============

The five survivors of the first two runs are listed below with the
sign-off's own numbers and places. Each is made from the committed RTL by
the patch of the same name, which stays in ``tests/cases/mutants/`` while
its mutant survives (7 and 28 since commit ``0d7289f``).

.. table::

   ======  =======  ========================  =========================================  =============================
   Number  Draw     Place                     Change                                     Patch
   ======  =======  ========================  =========================================  =============================
   7       all      ``rtl/txs_align.sv:444``  ``!b1_valid`` stuck at 1 in the idle term  ``align_idle_b1_valid``
   19      all      ``rtl/txs_seq.sv:447``    bit 8 of path 1's cached score stuck at 0  ``seq_compare_score_path1``
                                              in the best-path compare of an update
   21      all      ``rtl/txs_seq.sv:263``    entry 1's feedback match reads entry 0's   ``seq_feedback_match_entry1``
                                              valid bit
   28      all      ``rtl/txs_wr.sv:604``     ``flight_room`` stuck at 1 in the cut      ``wr_flight_room``
                                              condition
   110     control  ``rtl/txs_seq.sv:309``    ``victim`` stuck at 0 in                   ``seq_feedback_victim``
                                              ``victim == feedback_entry``
   ======  =======  ========================  =========================================  =============================

The sign-off names mutant 19 as bit 72 of ``entry_score[update_entry]`` at
pin A of the compare mux, and its netlist selects that mux with
``update_at[1]`` and feeds it from path 1's bank, so the patch clears bit 8
of path 1 only. Mutant 21 inverts bit 0 of the constant index in the second
instance of the lookup loop.

Each patch was run against the sign-off's own mutated netlist
(``mutated.v`` with ``+signoff_mutant``), both in Verilator side by side
under the same inputs with every output compared at every edge. No output
differed in the directed case of Section 4 or in two random runs of 30,000
cycles, and the unmutated netlist differed from the patch in each directed
case. Mutant 7 has no directed case, so its patch rests on the random runs.

3. Proofs
=========

``make mutant-proofs`` writes the reference of the RTL and of each patched
copy with synthesis's reference writer, maps both to Yosys gate cells with
every x tied to 0, and runs the equivalence checker on each pair. The job
(``tools/mutants.yaml``) claims equality at the ports from a reset of both
``rst_n`` and ``presetn`` held for 4 ticks, with ``clk`` and ``pclk``
ticking freely, registers not paired, and registers without a reset powering
up alike in both designs. The macros are compared at their pins, so their
read data is free, and glitches are not judged (``control_rule: off``). A
pass would be an unbounded proof. Only exit 0 counts, and the target fails
unless every case passes.

The run on commit ``5ed8cec`` took 74.6 minutes on 4 threads with a budget of
1,800 s a case, and failed. Its verdicts are below.

.. table::

   =============================  ==============  ========  ========================================
   Case                           Verdict         Time (s)  Point named
   =============================  ==============  ========  ========================================
   ``align_idle_b1_valid``        INCONCLUSIVE    864       ``u_cfg.cack_rdata_reg[0]``
   ``seq_compare_score_path1``    INCONCLUSIVE    835       ``u_seq.entry_best_reg[1][0]``
   ``seq_feedback_match_entry1``  NOT-EQUIVALENT  114       ``u_seq.g_bank[5].u_path.u_macro.ce_in``
   ``seq_feedback_victim``        INCONCLUSIVE    1,713     ``u_seq.entry_score_reg[0][5][0]``
   ``wr_flight_room``             INCONCLUSIVE    815       ``u_wr.u_qstate.u_macro.ce_in``
   =============================  ==============  ========  ========================================

Every INCONCLUSIVE line has the same form, for example the aligner's, with
the name of a checker setting left out:

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
   its share at 863 s [...]; difference-under-a-guessed-pairing
   u_cfg.cack_rdata_reg[0]@1 differs under a pairing that names do not give

For the aligner's mutant the pairing of all registers by name holds but for
the core's APB read data (``u_cfg.cack_rdata``), whose next value at a read
of ``STATUS`` differs in any state where a beat sits in the second rotator
stage while every other idle term is 1. Only an invariant over the aligner, the sequencer, the header FIFO
and the output unit excludes such states, and the checker's relation search
did not find one. A verbose run of the same job showed its search from reset
reaching 14 to 216 steps without a difference, far fewer than a beat needs
to pass the work-request unit, the sequencer, the gather unit and a DMA
return before it reaches that stage, so no bounded result is claimed
either. A second run of this job alone, with a budget of 5,400 s and the
search's share raised to 5,000 s, ended the same way after 56 minutes, its
search share used up at 3,356 s.

``make mutant-proofs-control`` runs the same job on a mutant that the bench
catches (``~p_drain`` inverted in the APB launch condition,
``tests/cases/mutants/control/``) and passes only on a difference. It found
one in 493 s, at ``apb_pready``:

::

   Found difference for PO: apb_pready (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

4. Differences
==============

Mutants 19, 21, 28 and 110 change the ports. Each difference below was found
in Verilator with a copy of the RTL that carries the mutant beside the RTL,
under the same inputs and with every output compared at every edge, and was
seen again between the patch and the sign-off's netlist with no mutant on.
The equivalence checker found mutant 21's difference by itself (Section 3). In every case the path records are written over APB
before ``CTRL.ENABLE`` is set, with ``seq`` = 0x1000 times the path number,
``last`` = 0 and all six paths eligible, the MTU is 256 bytes, SGE 0 is
8,192 bytes at a 64-byte aligned address, each send is 100 bytes from SGE 0
to its own queue, and ``pkt_tready``, ``dma_ready`` and the payload return
run at full rate. The three short cases are below.

.. table::

   ======  ==============================================  =====================  ===================
   Mutant  Sequence                                        RTL header             Mutant header
   ======  ==============================================  =====================  ===================
   19      scores of destination 0 are 16, 256, 512, 512,  second send: path 0,   path 1,
           512, 512; a send; a feedback word for path 2    ``seq`` 0x000001       ``seq`` 0x001000
           (score 512, eligible); a second send
   21      scores of destination 0 are 1, 10, 10, 10, 10,  second send: path 1,   path 0,
           10; right after a reset, a send; a feedback     ``seq`` 0x001000       ``seq`` 0x000001
           word for path 0 (score 100, eligible); a
           second send
   110     scores of destination 0 are 1, 10, 10, 10, 10,  fourth send: path 1,   path 0,
           10; after a reset, sends to destinations 0, 1   ``seq`` 0x001000       ``seq`` 0x000001
           and 2 about 100 cycles apart; a feedback word
           for destination 0, path 0 (score 100, not
           eligible) 2 edges after the third send's
           ``wr_`` handshake; a fourth send, to
           destination 0
   ======  ==============================================  =====================  ===================

Mutant 19 fits the race run, which catches it since commit ``e0c14be``. Any record update of a cached destination
recomputes its best paths, and the mutant reads path 1's score without bit 8
there, so path 1 needs bit 8 set in its score and a score less than 256 above
the best. The race run already has such a case, with 0x180 on path 3 among
scores of 0x90. At eight paths bit 72 of the flattened score array was path
3's bit 8, and at six paths it is path 1's. In the two-copy simulation that
case as it stands showed no difference, and with 0x180 on path 1 the second
send's header read path 1 (``seq`` 0x001000) in place of the RTL's path 2
(``seq`` 0x002000).

Mutant 21 fits the core_reset run, which catches it since commit
``e0c14be``. The first fill after a reset always goes to cache entry 1, and until a second
destination is cached, a feedback word for the first one misses the cache
and goes to its bank, so the cached score stays old.

Mutant 110 fits the core_reset run, which catches it since commit
``0d7289f``. The evicted destination must sit in entry 1, which holds the
first destination cached after a reset, and the feedback word must reach the
sequencer in the cycle of the fill. On an idle block that is when its
``fb_`` handshake comes 2 edges after the send's ``wr_`` handshake, and 3 to
7 edges (also tried) do not show it. The lost word then leaves path 0
eligible in the bank, where the fourth send picks it. The race run's sweep
of feedback against misses has no reset, and as its case reads, every word
in it is followed by a later word to the same destination and path, which
would hide a lost one. That reading was not simulated.

Mutant 28 lets a queue's state into the cut register while 3 packets are in
flight and a cut leaves, earlier than the RTL does. The scheduler then
chooses the next queue earlier, from a smaller set of ready queues, and the
order between queues changes. Three packets wait in the sequencer only while
the header FIFO is full, so the case below fills it and lets it drain one
header at a time. It shows the difference 35 ``clk`` edges after
``pkt_tready`` rises, for stalls of 2,500 to 6,000 cycles from reset and for
DMA returns at full and at half rate. Destination 0 has six eligible
records and the MTU is 256 bytes. SGE ``k`` is 8,192 bytes at
0x0000_1000_0000 + 0x10000 ``k``. The sends are below, in order, as queue,
length and first SGE, and their message IDs count from 0.

.. table::

   =====  =========  =========  =====  =====  =========  =========  =====
   Send   Queue      Length     SGE    Send   Queue      Length     SGE
   =====  =========  =========  =====  =====  =========  =========  =====
   0      2          929        54     7      5          2,216      68
   1      3          1,375      2      8      3          1,179      41
   2      6          2,640      44     9      5          904        19
   3      1          2,288      54     10     0          2,113      46
   4      6          1,344      73     11     3          24         52
   5      6          1,418      64     12     2          1,816      114
   6      1          320        53
   =====  =========  =========  =====  =====  =========  =========  =====

``pkt_tready`` is held low from reset until the block has stalled (the
header FIFO full and no DMA request for some hundreds of cycles), and then
held high. After queue 5's packet at offset 252, the RTL requests queue 6's
first packet (``dma_addr`` 0x0000_1049_0000, ``dma_len`` 252) and then queue
3's single packet (0x0000_1034_0000, 24 bytes). The mutant requests them the
other way round, and the headers enter the header FIFO, and so leave on
``pkt_``, in the same order. Both orders keep the specification's round robin, because queue 6's next message
opens only once its previous message's last packet has been given a path,
which the mutant's earlier choice comes before. The scoreboard checks order
within each queue alone, so a test catches this mutant only by fixing the
order between queues for such a case, which the specification leaves free.
The pending run, which already stalls the header FIFO, would hold it.

5. Open items
=============

Mutant 7 stays a survivor. It is held to be equivalent, because a beat in
the second rotator stage always has its packet's header in the sequencer,
the header FIFO or the output unit, whose idle terms are then 0, but that is
not proved. The side-by-side simulation with a ``STATUS`` read about every
40 cycles showed no difference in 90 random runs of 40,000 cycles (three
traffic mixes of 30 seeds), which is evidence and not a proof.

Mutant 28 changes only an order that the specification leaves to timing.
Mutants 19, 21 and 110 are caught (Section 6), and their patches have left
``tests/cases/mutants/``. ``make mutant-proofs`` fails until each patch there
is either proved or removed because the bench catches its mutant. The RTL and the draw stay as they are.
Mutant 9 survives the bench from release 1.4 on, and the directed APB
crossing test catches it (Section 7).

6. Cases added
==============

Commit ``e0c14be`` put two cases of the bench back onto what they had
tested at eight paths. The race run's cached score above 255 moved from
path 3 to path 1, where bit 72 of the flattened scores now falls, and the
core_reset run's feedback to the one destination cached since the reset
names path 5 in place of path 6, which no longer exists and was ignored.
With the patches of mutants 19 and 21 applied, the race and core_reset runs
fail at the first header after the feedback, and all 12 runs pass on the
RTL.

Commit ``0d7289f`` added mutant 110's case of Section 4 to the core_reset
run, whose first section already leaves destination 13 alone in cache entry
1 after a core reset. Sends of 100 bytes to destinations 14 and 15 follow,
and a feedback word that makes 13's path 5 ineligible with score 100 is
handed over 2 edges after the send to 15, in the cycle of the fill that
evicts 13. The next send to 13 must then take path 0. Destination 15's
records are written just before, with the same record on every path to keep
the register writes few, and the run grows from 15,726 to 16,534 cycles.
With the offset at 0, 1, 3 or 4 edges the mutant passes the run.

The bench was built with the patch applied to a copy of the RTL in the build
folder (``TB_RTL`` pointed at the copy). Only the core_reset run failed, at
the header of that send and at later headers to 13:

::

   ERROR 6507.985 ns cycle 7159: dest 13: header on path 5 seq 0d5102 entropy 7785,
   the rule gives path 0 seq 0d0101 entropy 5ad0 (7 updates may apply)
   test=core_reset            BENCH FAIL    851 ms

The table below compares the two builds on that commit.

.. table::

   ===========================  ============  ================
   Build                        core_reset    Other 11 runs
   ===========================  ============  ================
   RTL                          pass          pass
   RTL with mutant 110's patch  fail (24)     pass
   ===========================  ============  ================

The error count of the run is in parentheses. On the RTL,
``make cases-check`` was clean and ``signoff run --only bench,coverage``
passed (16 of 16 bench items, 100% of 1,227 lines and 602 branches). The sign-off's
mutant check of run F6 (commit ``3bb3248``) caught mutant 110. The case for mutant 28 in
Section 4 is not yet in any run.

7. Mutant 9 from release 1.4
============================

The sign-off runs F21, F23 and F25 on release 1.4's RTL drew the same 30 mutants
of the ``all`` set by number, and mutant 9 survived beside 7 and 29 (27 of
30 caught, 90%). It holds ``meta`` of ``u_apb.u_core_rst_sync``
(``rtl/txs_reset_sync.sv:18``) at 0, so the core reset seen in the ``pclk``
domain is released at the first ``pclk`` edge after ``rst`` falls instead
of the second.

The bench was built with the mutant on release 1.3's and on release 1.4's
RTL (a copy of the RTL in which ``u_core_rst_sync`` alone instantiates a
copy of ``txs_reset_sync`` with ``meta`` held at 0, given by ``TB_RTL``).
On release 1.3's RTL the core_reset run failed and the other 11 runs passed:

::

   ERROR 6871.812 ns cycle 7560: write of 00030021 to 020 gave pslverr 0
   ERROR 7027.251 ns cycle 7731: read of 020 gave 00030021, expected 00000000 under mask ffffffff

On release 1.4's RTL all 12 runs passed. ``done_error`` now holds for one
more ``pclk`` cycle after ``p_core_rst`` falls (through ``p_core_seen``),
which covers the cycle that the mutant takes off, so the core_reset run's
early write is still refused. At the ports the mutant only shortens the
time after ``rst_n`` rises in which an access may end with ``apb_pslverr``,
which Picabo-TXS Interface, section 9.2, leaves open. The locked bench
cannot be changed for it.

``make check-apb-split`` fails on the mutant. With the same copy given by
``APB_SPLIT_RTL``, both again cases fail their guard that ``p_core_rst``
falls at the second ``pclk`` edge after the core reset's release, which
Picabo-TXS Interface, section 9.1, sets (a two-flop synchronizer):

::

   3  again read     6940.137  -      0  FAIL
                               access phase at 6940.137 ns, not a cycle before the edge at 6940.137 ns
   4 runs, 0 with a split forced, 2 failed

The mutant has no patch in ``tests/cases/mutants/``, because it differs at
the ports and no equivalence proof can hold, and the RTL and the draw stay
as they are.
