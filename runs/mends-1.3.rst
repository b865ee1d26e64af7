.. ===========================================================================
.. mends-1.3.rst -- the three RTL faults of release 1.2 and their layouts
.. ===========================================================================

===============================
Picabo-TXS Release 1.3 Mends
===============================

1. Faults
=========

Three faults of release 1.2's RTL were reported with the rule, the input
and the cause of each. Each cause was mended, each mend has a test that
fails on release 1.2's RTL (commit ``0c35f43``) and passes after it, and
all three mends went into one new layout.

.. table::

   ====  ====================================  =========================  ==========
   Item  Rule                                  Unit                       Mend
   ====  ====================================  =========================  ==========
   1     a 256-byte packet every 5 cycles,     ``txs_wr``, ``txs_seq``,   ``78f31e4``
         for one queue as for many, long and   ``txs_gather``
         short packets in turn
   2     first header at most 10 cycles after  ``txs_gather``, ``txs_wr``  ``78f31e4``
         the send on an idle block
   3     an access cut by a reset of one       ``txs_apb``, also          ``5644f05``
         domain applied once or not at all     ``txs_out``, ``txs_seq``
   ====  ====================================  =========================  ==========

2. Packet rate
==============

When a message closed with a send of its queue pending, ``txs_wr`` wrote the
send's state word to the queue-state SRAM, made the queue ready, chose it,
read the word back and cut it, 9 cycles from cut to cut. The register path
(``chain``) served only the next packet of the same message, and only once
the packet's pick result had come, 4 cycles after its cut. With two queues
every packet went through the write-back and the read.

The mend cuts the first packet of a queue's oldest pending send from the
pending table when the queue is served alone, and chains a packet that is
alone in flight in the cycle that its path is chosen and its SGE walk ends,
which the pick stage (``path_given``) and the walk (``walk_done``, with the
cursor) show before their results. A queue's packets are then cut 3 cycles
apart. Nothing is cut before the previous packet of its queue has its path,
so no pick is undone.

The testbench's rate run has three new steps (commit ``c8ce24e``), all at
MTU 256 with a DMA round trip of 6 cycles. Figures are cycles a packet
between headers, from ``make sim``.

.. table::

   ====  ================================================  =========  =========  =====
   Step  Traffic                                           ``0c35f43``  ``78f31e4``  Limit
   ====  ================================================  =========  =========  =====
   31    40 one-packet 252-byte messages on one queue,     9.000      5.000      5.0
         ``FIGURE packet_cycles``
   32    30 messages of 309 bytes on one queue (packets    7.000      3.500      3.5
         of 5 and 2 beats)
   33    a long message of 252-byte packets on one queue   4.500      3.500      3.5
         beside one-packet messages of 1 to 60 bytes
   ====  ================================================  =========  =========  =====

Each window skips the first 10 headers. A scratch case like step 32 whose
window skipped only 4 read 3.550 cycles a packet over 20 packets, one
bubble while the output fills, and 3.500 with a skip of 10 and 40 packets.

The sign-off fault ``tests/faults/next_message_through_state_word.patch``
takes the pending send through the state word again. On the bench it gave
9.000 cycles a packet in the rate run, which then fails.

3. First header behind SGE writes
=================================

``cut_plan_ready`` in ``txs_gather`` required ``~sge_wr_valid``, so every cut
waited for every waiting SGE write, also for writes taken after the send,
and a burst of writes held all cuts. The mend lets a waiting write and a cut
take turns between walks, and puts the write first once a send has been
taken after it (``sge_wr_first`` from ``txs_wr``), so a send still walks a
table with every write taken before it.

The latency run's new step 6 sends 100 bytes to an uncached destination on
an idle block and offers forty SGE writes to unused entries on the next
forty edges. Its first header came 48 edges after the send on ``0c35f43``
and 9 on ``78f31e4`` (limit 10). The sign-off fault
``tests/faults/cuts_wait_for_later_writes.patch`` restores the old hold and
gave 48 edges.

4. Resets across the APB crossing
=================================

The reset synchronizers' outputs assert asynchronously. ``c_start`` read the
link reset (with ``c_apb_rst``, set when ``presetn`` falls) while
``c_busy``, ``creq_pulse`` and ``creq_*``, which ``presetn`` does not reset,
captured it, and ``done_ok`` and ``done_error`` read ``p_core_rst`` while
``ready_q``, ``error_q`` and ``rdata_q``, reset by ``presetn`` alone,
captured them. The mend takes every synchronizer output out of such logic:
``c_start``, ``launch`` and ``done_ok`` read flops only, and ``done_error``
counts the core reset once a ``pclk`` flop has seen it. The same rule also
moved ``rst`` out of the terms of ``pkt_tkeep`` and ``pkt_tlast`` (now reset
by it) and out of the path banks' chip enable, which also drives the SRAM's
clock gate.

``make check-apb-split`` (commit ``41e8c30``, Picabo-TXS Checks, section 4.6)
runs two copies of ``txs_apb`` that see the other domain's reset just before
and just after the capture edge, and forces every split of the capturing
flops where the two differ. On ``0c35f43`` it failed 25 of 40 runs (hangs
with ``apb_pready`` low for 200 cycles, an access applied twice or never
issued, and a read ending without error on part-zeroed data). On
``5644f05`` the captured signals agree in both copies, nothing is forced,
and it passes.

5. Layouts
==========

R27 is the first layout of the mended RTL (commit ``78f31e4``), with release
1.2's flow. Its last global route ended with two gcell edges over the
derated capacity by one track each, at (93.5, 147.6) and (93.5, 151.1) um,
in the staging channel's north-west corner east of the west staging
column's top and south of the west path banks. The placer had filled the
corner to about 50% with CRC cells (559 in 87.3-100 x 140-157.6 um), and the
CRC's nets cross the channel's buses there. R17 to R26 had up to three
edges over the derated capacity (none on R22), R26 two at the staging
columns' pin edge and in the staging channel.

Two trials in scratch worktrees placed a soft blockage over the corner with a
cap on its cell share during global placement.

.. table::

   ======  ==========================  ==========  ===============  ==================
   Run     Corner blockage             Overflow    Setup, sign-off  Setup, flow
   ======  ==========================  ==========  ===============  ==================
   R27     none                        2           +103.8 ps        +113.2 ps
   trial   87.3-100 x 135-157.6, 35%   0           +111.9 ps        +83.5 ps
   trial   87.3-100 x 135-157.6, 45%   2           --               +81.6 ps
   R28     87.3-100 x 135-157.6, 35%   0           +111.9 ps        +83.5 ps
   ======  ==========================  ==========  ===============  ==================

At 45% the edges moved just south of the box and to the column's corner.
The 35% setting went into the flow (commit ``5ffd55f``), and R28 is its
layout, made in a scratch worktree at 4 and 8 threads and in the work tree
at 8, with the same final DEF (MD5 607fe9ccf21f...) and database (MD5
efd50b93765a...) each time. Sign-off's setup slack is at func/SS, worst
path ``pkt_tready`` to ``pkt_tdata`` in both R27 and the trial; the flow's
figure is its own final estimate before the hold ECO. The blockage is soft,
because the detailed placer fails on the fixed tap and gate cells under a
hard one, and it is removed before the placed DEF is written, since DEF has
no blockage that is both soft and partial.

The whole sign-off F17 on R27, with ``--record``, was stopped after 34
minutes, once R28 met the overflow target, and wrote no record. Its DRC,
mutant, goal, fault and record checks had not ended. Every check that had
ended passed: lock, placement, size, structure, grid, design, frozen,
parasitics, electrical, slack, corners, equiv, crossings, lvs, coverage,
macros, bench, power, routing, ir, rtl, gatesim, exceptions, constrained,
clocks and sdc.

6. Hold at the input ports
==========================

The whole sign-off F18 on R28, with ``--record``, failed its slack check
alone: hold at func/FF -4.9 ps, with 394 of 47,531 ends missing, all of
them input ports into the ``pld_`` boundary flops, and -0.2 ps at TT.

::

   FAIL  slack        41 of 45 items passed, 380 s
   hold/func/FF: -0.004901 ns (at least 0), pld_tdata[319] to
   u_pld_skid.pin_data[319]$_DFF_P_/D; 394 of 47531 endpoints miss

Sign-off sources the SDC on the routed layout and counts each corner's port
budgets from the register nearest that corner's mean clock arrival
(``u_hdr.entry[11][99]`` at FF, at 180.3 ps on the early path), while the
flow's hold ECO read ``6_final.sdc``, whose budgets keep the register that
the clock tree stage chose (``u_align.entry_end[17][10]``). The ``pld_``
flops sit at the tree's late end (215.7 ps at FF), so the ECO had seen those
ends as met, with +11.2 ps of hold at its worst.

The ECO now reads the flow SDC again after its extraction, as the clock tree
stage does after the tree (commit ``0b0e596``). On R29, which is R28 with
that ECO, it saw -4.07 ps before repair, found 568 ends below its 8 ps
margin, inserted 1,901 hold buffers, routed 3,067 nets again with no
violation, and ended at +9.37 ps of hold and +102.0 ps of setup by its own
extraction. Sign-off's worst setup fell from +111.9 ps (F18) to +105.8 ps
(F19), still on ``pkt_tready`` to ``pkt_tdata``, whose fanout now passes
some of the new buffers.

.. table::

   =====  ======  ==============  ==============  =============  ==========
   Run    Layout  Setup, func SS  Hold, worst     Cell area      Verdict
   =====  ======  ==============  ==============  =============  ==========
   F18    R28     +111.9 ps       -4.9 ps (FF)    15,146 um2     slack fails
   F19    R29     +105.8 ps       +7.8 ps (FF)    15,297 um2     PASS
   =====  ======  ==============  ==============  =============  ==========

F19 gave ``SIGNOFF PASS`` with 30 checks and wrote R29's figures to
``runs/signoff.csv``. In the same target the own checks, the floorplan check
and the power split passed, and the correlation failed twice on figures that
the ECO's buffers moved, not on the estimates that it judges:

- The layer RC correlation at global route gave 5.66% mean and 23.72% at
  P95 on data delay with the fitted layer RC. Of its 1,000 worst paths, 376
  ran through nets that the ECO had reconnected, and their cells and wires
  are not in the global route's database. Paths with the same nets at both
  stages gave 1.47% and 3.00%. The comparison now leaves out the paths
  through the hold ECO's changes and lists them, as it already did for an
  ECO layout against its start (commit ``4f1477b``): 425 of 1,000 on R29,
  and 1.30% and 2.15% on arrival and 1.41% and 2.86% on data delay over the
  other 575.
- ``PLACE_SETUP_RECOVERY`` = 255 lay above the largest gain measured at a
  clocked end below the placement margin, +249.4 ps on R29, and is now 249.

``make correlation`` on R29 with F19's output then passed, every stage
margin covering its row (placement 95 against 72, clock tree 255 against 63,
global route 80 against 13, hold 14 against 8 and 8 against 4 ps).

