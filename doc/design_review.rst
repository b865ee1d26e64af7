.. ===========================================================================
.. design_review.rst -- findings of the plan review and their coverage
.. ===========================================================================

=============================
Picabo-TXS Design Review
=============================

1. Scope
========

The plan was reviewed by reading only, against the requirements, in three
searches: ordinary operation, limits and mode changes, and budgets. Each
finding came with a failing case, was fixed in the plan, and is covered by the
testbench run or the layout run named in the table. Findings R12 to R17 came
from a second reading of the plan, after the RTL was written. Each was run as
a directed test on the RTL of that time, which failed R12, R13, R14 and R16
and, at SGE boundaries off a 64-byte lane, R15. The RTL was then changed at
the cause.

2. Findings
===========

The findings are listed below with their severity, fix and coverage. A
testbench run is named by its plusargs, as ``make sim`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Staging space was reserved only after a buffer drained, so each 4 KB
       packet waited a full DMA round trip (0.59 beat per cycle at 88 cycles),
       and MTU 256 ran at 5.13 cycles a packet even with no round trip.
     - high
     - Requests run ahead of staging by up to 256 returning beats, returns
       wait behind ``pld_tready``, and a FIFO of aligned beats feeds staging.
     - ``test=workload`` (MTU 256, round trip 150, ``FIGURE packet_cycles``
       5.000) and ``test=rate`` (MTU 4,096 at round trips 1 and 150 and
       MTU 256 at 1, rate checked; MTU 4,096 at 1,000, function checked)
   * - R2
     - Two one-packet messages, then idle: the writer stayed in the second
       buffer, the reader never got it, and the output stopped after the
       second header.
     - high
     - The reader starts a packet once its last beat is written, whatever
       follows it. Staging was later made one ring of 128 beats (R14).
     - ``test=burst``: two packets then idle, with and without one cycle of
       ``pkt_tready`` low, at MTU 256 and 4,096, under a no-progress
       watchdog
   * - R3
     - A registered ``pkt_tready`` or ``dma_ready`` is seen one edge late, so
       a taken beat is sent twice or the rate halves.
     - high
     - Both select hold or load of their output registers through a mux.
     - ``test=random`` with seeds 1 and 2: random ``pkt_tready`` and
       ``dma_ready``, every beat and request counted once; the paths from
       both pins are timed in every layout run
   * - R4
     - After traffic to X, a send to Y had to write X back first, and its
       header came at edge 10 or 11.
     - medium
     - A two-entry cache whose idle cycles write back dirty entries, so an
       idle block misses into a clean entry.
     - ``test=latency``: ``FIGURE first_header_cycles`` 9 after traffic to
       another destination, and alternating destinations at MTU 256 with
       feedback on every packet
   * - R5
     - S(Q1, 64 KB), S(Q1), S(Q2, 252 B): the second send to Q1 held the FIFO
       head for over 1,000 cycles, and Q2 and every SGE write waited.
     - medium
     - A four-entry pending table takes sends to open queues, so a send
       behind an open message no longer holds the FIFO head.
     - ``test=pending``, note 1: that sequence, with an assertion in the
       run. Q2's send is taken while Q1's first packet still waits for its
       path, and Q1 is cut again only after that, so the round robin by
       queue number gives Q2 the next turn. Because packets leave in the
       order cut, Q2's first header must be the first header after Q1's
       first packet, with exactly one packet of Q1 ahead of it, and
       ``wr_ready`` must be high at every edge from the first send until
       that header. The review's bound of 15 edges was wrong, because that
       header also waits for Q1's first body to return from DMA and leave.
       ``FIGURE queue_header_edges`` records 30 edges in this run and is not
       bounded. The sign-off fault ``second_queue_waits`` opens a new
       message only once no other queue is served, and the run then fails
       with Q2 behind all 265 packets of Q1
   * - R6
     - With a toggle handshake, ``presetn`` alone replayed the last record
       write, and ``rst_n`` alone completed the next access on a stale
       acknowledge.
     - high
     - A four-phase handshake idle at both low; each side sees the other's
       reset and ends an open access without replay.
     - ``test=core_reset`` and ``test=apb_reset``: each reset alone in
       mid-traffic with the per-path sequence scoreboard, and an access in
       the first cycle after each reset. ``make check-apb-split``: each
       reset alone at the edge where an access crosses, with every split
       capture of the flops that the other domain's reset reaches
   * - R7
     - After ``rst_n`` alone, a send in the first cycle read stale path
       records and reused 40 sequence numbers.
     - high
     - ``CTRL.ENABLE`` resets to 0 and holds ``wr_ready`` low until software
       has rewritten the records.
     - ``test=core_reset``: traffic, ``rst_n`` alone, a send in the first
       cycle (not accepted), then records, enable and the sequence
       scoreboard
   * - R8
     - A destination with no eligible path held its packet in the sequencer
       after its DMA request, and every later packet waited.
     - medium
     - Requests follow the pick. Such a packet sends nothing, its queue is
       parked until an eligible bit is set, and ``PARK_COUNT`` counts it.
     - ``test=park``: one destination ineligible while another queue keeps
       its rate within 2%, then one feedback word
   * - R9
     - The bands did not fit the die, and the west half held 49% of the cell
       area in 14% of the free core.
     - high
     - Queue-state macro in the south-east corner, SGE banks in one row in
       the south-west, staging moved east, regions sized from unit areas.
     - global placement and global route with no overflow and at most about
       55% local density over the datapath, held by the floorplan check
   * - R10
     - M7 straps were counted inside the reserved third of the tracks,
       leaving about 537 of the 937 tracks.
     - high
     - Routing blockages alone reserve the third, and no M7 strap or via
       lands in it.
     - ``make check-m7`` on the routed DEF, which fails on the fixture
       ``tests/cases/m7_strap.def``
   * - R11
     - The path count moves the size by a few thousand instances at most,
       and 12 paths add 4 macros that the outline must hold.
     - medium
     - Counts at 6, 8 and 12 paths are recorded, ``NUM_PATHS`` is set
       nearest 50,000 instances, and the outline follows the synthesized
       area. The design is never padded.
     - synthesis runs ``paths6``, ``paths8`` and ``paths12`` in the
       synthesis record
   * - R12
     - A core reset alone, with reads outstanding at a DMA engine that keeps
       their data, let the first returns after the reset become the payload
       of new packets, with a good CRC.
     - high
     - While ``CTRL.ENABLE`` is 0 and no request is outstanding, every
       ``pld_`` beat is taken and dropped, and software enables the block
       only once the DMA engine holds none of its requests.
     - ``test=core_reset``, notes 11 and 12: about 7 KB outstanding at the
       reset, kept by the DMA model, then new sends from the same SGE
       indices; a bench check on ``pld_tready`` while the block is disabled
   * - R13
     - An SGE write accepted after a pending send, for its next message,
       changed the SGEs that the pending send would read, and software had
       no way to tell when an entry was free.
     - medium
     - A send's SGEs must not be rewritten until its message closes, and
       ``QUEUE_BUSY`` reads 1 for each queue from the acceptance of a send
       until it closes, wherever the send waits.
     - ``test=pending``, notes 11 to 13: the register window, sends waiting
       in the pending table and the descriptor FIFO, rewrites after the
       queue reads idle, and a parked queue
   * - R14
     - With one packet to each staging buffer, packets of 64 and 2 body
       beats in turn kept the writer waiting for the long packet's buffer,
       and the output ran at about half a beat per cycle.
     - high
     - Staging is one ring of 128 beats over the same four macros, with
       even and odd beats in opposite macro pairs.
     - ``test=rate``, notes 11 and 12: messages of 4,200 bytes at MTU 4,096
       on one and two queues, 34.000 cycles a packet against 34.34
   * - R15
     - One active queue at MTU 256 could start a packet only every 7
       cycles if its state word were read and written around each packet.
     - high
     - A queue served alone is cut again from registers once its packet
       has a path, with no write-back and read of its state word, and the
       ring absorbs the extra input beat where a packet crosses an
       unaligned SGE boundary.
     - ``test=rate``, notes 21 to 23: one queue, 5.000 cycles a packet with
       SGE boundaries at lanes 0 and 28 and a round trip of 150
   * - R16
     - A limit of 16 KB outstanding did not bound the DMA engine's return
       storage, because short or unaligned requests take more beats than
       their bytes fill.
     - high
     - The block keeps at most 256 returning beats outstanding, each
       request counting ``ceil((dma_addr % 64 + dma_len) / 64)``, and at
       most 48 requests.
     - a bench check on every run (``FIGURE dma_beats_max``, 255 at most),
       and ``test=long``, notes 11 to 13, with ``pkt_tready`` low for 600
       cycles behind 252-byte packets, 16-byte SGEs and 322-byte SGEs
   * - R17
     - A send without a message ID would take its ID from a queue-state
       word that nothing initializes after power-up.
     - medium
     - Every send carries its message ID, and no queue-state word is read
       before the block writes it.
     - every run, with the SRAM models filled with random contents in the
       two-state runs and unknown values in the four-state runs

The plan's two minor corrections (the 512-bit buses cross the staging
columns on M6, and every request whose lane plus length is not a multiple
of 64 costs a partial beat) are in Picabo-TXS Block Specification.

3. Review of release 1.1
========================

The plan of release 1.1, the DMA return check added by a functional ECO on
release 1.0's routed layout, was reviewed in the same way before it was
carried out, against the interface, the aligner, skid buffer, register and
APB RTL, the hold ECO stage and the floorplan and margin checks. The
findings are listed below with their severity, fix and coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After ``rst_n`` alone the block drains the DMA engine's stale returns
       while ``CTRL.ENABLE`` is 0. A compare on every beat with the
       aligner's beat count left from before the reset would set
       ``DMA_ERROR`` without an error, and every ``STATUS`` read of the
       bench masked all but bit 0.
     - high
     - Only beats that the aligner takes for its head request are
       compared, and that count is loaded with each request. Every
       ``STATUS`` read of the bench compares bits 1 and 0.
     - ``test=core_reset``, step 11: ``STATUS`` reads 1 after 143 stale
       beats (29 with ``pld_tlast``) have drained, and the run fails unless
       one such beat drained. The fault patch that compares drained beats
       fails this run (sign-off's faults check of release 1.1).
   * - E2
     - Release 1.0 has 9 chains of 1,386 and 7 of 1,385 flops. Four new
       flops on the nearest chain would give 1,389 against 1,385, where one
       flop is allowed.
     - medium
     - Each new scan flop goes into a different 1,385-flop chain, the
       nearest with a place between two flops of its clock, and the ECO
       writes its own chain file.
     - ``make check-floorplan-eco`` and ``make check-scan`` on the ECO's DEF
       and chain file: 12 chains of 1,386 and 4 of 1,385, all traced and
       shifted.
   * - E3
     - The flow's hold ECO legalizes the whole design after its repair, so
       hold buffers beside the skid buffer's hold-padded registers would
       push start cells aside, and it repairs no setup, slew or capacitance.
     - medium
     - The ECO locks every start cell before any legalization or repair,
       and repairs setup, hold, slew and capacitance on its own nets to the
       routed stage's margins.
     - the frozen check of release 1.1's sign-off (``cells_moved`` 0, goal
       0) and its timing and electrical checks.
   * - E4
     - The floorplan check reads the placed DEF, which the ECO does not
       remake, so it could not fail for the ECO. On a final DEF its density
       bins count fill and decap cells and read near 100%.
     - medium
     - Density and utilization stay judged on release 1.0's placed DEF. On
       the ECO's final DEF the check judges pins, M7 and the chains from the
       ECO's chain file.
     - ``make check-floorplan-eco``, seen to fail on a DEF with a moved pin,
       with two swapped pins and with an unbalanced chain file.
   * - E5
     - The stage-margin check counts every endpoint. The largest change at
       placement, 351 ps at a scan input under a crossing bound, is the
       clock tree's insertion delay, and a margin set from the clocked paths
       (133.7 ps) would read as too small.
     - medium
     - The placement margin (134 ps, outside the frozen flow's settings) is
       judged on the clocked ends, and the bound ends are printed beside it
       with their count, largest change and reason.
     - ``make stage-margins`` on run F8's data, seen to fail with the
       margin at 100 ps; ``make placed-timing`` in CI.


4. Review of release 1.2
========================

The plan of release 1.2, a new layout of release 1.1's function with each
SRAM clocked through a gate of its own, was reviewed before it was carried
out, against the power record, the SRAM wrappers and their enables, the
testbench's SRAM models, the clock-tree and pin scripts and the clock
figures of release 1.0. The findings are listed below with their severity,
fix and coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The pins were placed by the pin placer inside regions after global
       placement, and the macros by a script that sizes channels from the
       synthesized unit areas, so a new synthesis would move both, and the
       frozen check and the abstract's pins against release 1.1 would fail.
     - high
     - The floorplan places every pin and macro fixed at release 1.1's
       position before global placement, from a placement file written from
       release 1.1's final layout by ``scripts/write_fixed_placement.py``.
     - The frozen check on the first placed DEF of release 1.2 (ports, pins,
       pin order and outline, 0 changes each) and in every whole sign-off
       run; ``make check-fixed-placement`` in CI; the hand-off's LEF pin
       comparison with release 1.1's LEF (``make handoff-pins``). The frozen
       check failed on a placement file with one pin moved.
   * - P2
     - Release 1.0 clocked the macros about 63 ps ahead of their registers.
       Gated macro clocks balanced with the registers would bring back
       R13's SRAM hold buffers and its stage-margin miss, and a gate beside
       the pin adds its own delay.
     - high
     - Each gate stands beside its macro's clock pin and takes its clock
       from the tap, up to three buffer levels above its nearest leaf
       buffer's input, whose lead comes nearest 63 ps (Picabo-TXS Block
       Specification, section 4.1). The gate is an ICGx4, whose transition
       at the macro pin stays well within the fakeram's limit.
     - The clock report of the final run (macros against registers), the
       SRAM class of the hold-buffer count, and the stage-margin rows of the
       final run's correlation, in the release 1.2 power record.
   * - P3
     - One enable for the six path-bank gates would lose single-bank
       writes (feedback words and APB record writes open one bank through
       ``bank_ce[path]``), and an OR of all terms would clock five idle
       banks.
     - medium
     - Each gate takes its own macro's ``ce_in`` signal.
     - Every testbench run on the gated RTL, the core and APB reset
       read-backs among them, and the count of each SRAM's clock edges
       against its accesses on the workload (every edge is an access).
   * - P4
     - A wrapper that instantiates the library clock gate builds in the
       sign-off testbench, which supplies kit cells, but not in ``make
       sim``, ``make sim-4state`` or the four-state reset check, and no
       model can be added under the locked ``tb/``.
     - medium
     - ``checks/kit_models.py`` writes the model of every kit cell that the
       RTL names from the kit's cell models at build time, and the Makefile
       adds it to ``TB_RTL`` and ``XRESET_RTL``.
     - ``make sim`` (12 runs), ``make sim-4state`` (3 runs) and ``make
       check-xreset`` pass on the gated RTL; the model script fails when no
       kit cell is found.
   * - P5
     - The lock holds release 1.1's merged testbench, so a rerun of release
       1.0's or 1.1's sign-off at its own commit would fail the lock check,
       and a worktree under ``build/`` has no lock beside it.
     - medium
     - ``make release-layout RELEASE=1.0`` or ``1.1`` rebuilds a release's
       layout at its own commit in a worktree and compares it with the
       release record. The old releases' sign-off runs F12 and F13 stand as
       recorded, and the README says why no rerun is offered.
     - ``make release-layout RELEASE=1.1`` rebuilt ECO E1's DEF and
       database with the digests of the release 1.1 record, and ``make
       signoff`` runs it before release 1.2's sign-off.
