.. ===========================================================================
.. mends-1.4.rst -- the APB completion fault of release 1.3 and its layout
.. ===========================================================================

===============================
Picabo-TXS Release 1.4 Mends
===============================

1. Fault
========

Release 1.3 took every reset synchronizer output out of the terms that the
APB slave's completion flops capture, but one term still read one.
``done_error`` was ``pending & p_core_seen & p_core_rst & ~done_ok``, where
``p_core_seen`` is ``p_core_rst`` one ``pclk`` edge later. ``p_core_seen``
held off an asynchronous assertion of ``p_core_rst`` only while it was 0,
which is not so in the cycle after a release.

The failing input is a core reset released so that ``p_core_rst`` falls at
``pclk`` edge E, an access whose access phase is sampled at E, and ``rst_n``
falling again just before E + 1. ``pending`` is 1 from E and ``p_core_seen``
is still 1, so ``done_error`` rose with the second assertion between two
edges, and ``ready_q``, ``error_q`` and ``rdata_q``, which only ``presetn``
resets, captured it at E + 1. Where that capture splits, with ``ready_q``
new and ``error_q`` old, the access completes without ``apb_pslverr``
although it never reached the core domain. This breaks Picabo-TXS
Interface, section 9.2, for a read (stale data, no error) and a write (no
error, never applied).

2. Mend and test
================

``done_error`` now reads flops alone, ``pending & p_core_seen & ~done_ok``
(commit ``24104cd``). It rises at edge E in the case above, and the access
ends with ``apb_pslverr`` at E + 1 in both copies. The core reset counts
from the edge after ``p_core_rst`` asserts until the edge after it falls,
one ``pclk`` cycle longer than before. An access whose access phase is
sampled at E is then refused, which Interface, section 9.2, allows for an
access that starts less than 2 ``clk`` plus 2 ``pclk`` cycles after
``rst_n`` rises.

Every other use of a synchronizer output was read for the same hazard.
``p_core_rst`` now reaches only ``p_core_seen``, which samples it, and the
link reset synchronizer. ``p_link_rst``, ``c_apb_rst``, ``c_link_rst``,
``rst`` and ``prst`` reach only flops that they reset, because each
synchronous-reset block resets every flop that it assigns and no other
expression reads them, so a reset that asserts again after its release
leaves no flop that it does not reset with a changed input.

The directed crossing test gained the case (commit ``7b9aaab``,
Picabo-TXS Checks, section 4.6), once with a read of 0x004 after a read of
0x004, where only the stand-in's log can show the fault, and once with a
write of 0x028. ``check-apb-split-5ns`` runs it at the fault's own ``pclk``
of 5 ns.

.. table::

   ===============================  ===========  =================================================
   RTL                              Runs failed  Printed
   ===============================  ===========  =================================================
   release 1.3 (``99d3c0d``)        8 of 34      "cut read 0x004 completed and was never applied",
                                                 "cut write 0x028 completed and was never applied",
                                                 ``done_error`` 1 seen and 0 late
   release 1.3, ``pclk`` 5 ns       8 of 34      the same
   mended (``24104cd``)             0 of 4       ``done_error`` 1 in both copies, no split
   mended, ``pclk`` 5 ns            0 of 4       the same
   ===============================  ===========  =================================================

The eight failing runs are the splits that keep ``ready_q`` seen and take
``error_q`` late, four for the read and four for the write. The core and APB
cases of release 1.3 pass on both RTLs.

3. Layouts
==========

The mend changes a few gates of ``txs_apb``, but synthesis and placement
start afresh, so each layout below is new. All were made in the work tree at
8 threads.

R30 used R29's flow unchanged, and its sign-off F21 passed, as did its
release-bar run F22 in a clean clone of commit ``9badd54``, which rebuilt it
bit for bit. Its hand-off then showed the ``pclk`` arrival at SS 87 ps later
than R29's. The placer had drawn the APB data registers (``pin_wdata``,
``hold_wdata``, ``rdata_q``) north to the register file, whose ``creq_*``
loads they feed, up to 180 um from their pins, and the ``pclk`` tree had
followed them.

R31 kept every register, latch and clock gate of ``pclk`` in a placement
region beside the APB pins (113.4 to 143.4 um by 3.0 to 40.0 um, commit
``537e52a``), and its sign-off F23 passed. Its hand-off showed that global
placement had kept every other cell out of the region, the port buffers too,
so the buffers of the 234 ports beside it stood 12.9 to 34.5 um from their
pins, and their pin capacitance in the Liberty views rose to 7.54 fF. Its
release-bar run F24 was stopped. The floorplan check now holds every port's
first cell within 10 um of its pin, and fails on R31's final DEF (234 ports,
``apb_paddr[11]`` at 34.5 um).

R32 raised the region to start 10 um above the edge, clear of the port
buffers' rows (113.4 to 143.4 um by 10.0 to 30.0 um). Its port cells stood
within 6 um of their pins, but its global route ended with four gcell edges
over capacity at x = 115 um, three at the south mouth of the staging
channel (y = 52 to 59 um) and one at y = 147 um. Three placements were tried in
scratch worktrees, judged at global route.

.. table::

   ==============================  ===========  ===========  ============
   Region (um)                     Overflow     Setup, GRT   Placed slack
                                                             less margin
   ==============================  ===========  ===========  ============
   113.4-143.4 x 10.0-30.0 (R32)   4 edges      +111.2 ps    -243.4 ps
   113.4-143.4 x 10.0-40.0         2 edges      +97.2 ps     --
   113.4-143.4 x 8.0-24.0          0            +102.6 ps    -193.9 ps
   118.0-148.0 x 10.0-30.0         0            +100.2 ps    -54.2 ps
   ==============================  ===========  ===========  ============

The last moves the region's west edge 5 um off the column at x = 115 um,
and it kept the most placed slack and needed no hold ECO buffer. It went
into the flow (commit ``b29cb45``), and R33 is its layout, the same final DEF
and database at 4 and 8 threads.

.. table::

   ==============================  ===============  ===============  ===============  ===============
   Figure                          R29 (1.3)        R30              R31              R33 (1.4)
   ==============================  ===============  ===============  ===============  ===============
   ``pclk`` sinks, y span          4 to 62 um       4 to 195 um      4 to 40 um       9 to 15 um
   ``pclk`` tree buffers           24               68               28               13
   ``pclk`` mean arrival, skew     143.1, 20.3 ps   280.4, 61.6 ps   115.7, 12.5 ps   81.4, 10.5 ps
   Port cell to pin, largest       6.8 um           5.8 um           34.5 um          6.4 um
   Global-route overflow, final    0                0                0                0
   Global-route hold buffers       8,553            6,410            9,809            7,405
   Hold ECO: worst hold before     -4.07 ps         +7.49 ps         +2.07 ps         +8.59 ps
   Hold ECO: buffers inserted      1,901            162              442              0
   Flow setup and hold, final      +102.0, +9.4 ps  +95.1, +13.1 ps  +77.8, +12.2 ps  +98.1, +8.6 ps
   Design area, final              30,185 um2       29,978 um2       30,252 um2       30,003 um2
   Router violations               0                0                0                0
   ==============================  ===============  ===============  ===============  ===============

The ``pclk`` figures are from ``make check-clock`` on each final DEF, the port
cells' distances from each DEF (R29's placed DEF, the final DEF of the
others), and the hold figures from each run's own logs. The last
global-route iteration left no gcell edge over capacity in any of them.

4. Sign-off
===========

The whole sign-off with ``--record`` passed on R30 (F21), R31 (F23) and R33
(F25), with 30 checks each. F22, ``make signoff`` with the release bars in a
clean clone of commit ``9badd54``, rebuilt release 1.3's layout with the
digests of its record and R30 bit for bit and passed every check and its
own checks in 40 minutes, before R31 replaced R30. F24, the same for R31,
was stopped once its hand-off showed the displaced port buffers.

.. table::

   ==============================  ===============  ===============  ===============  ===============
   Figure                          F19 (R29, 1.3)   F21 (R30)        F23 (R31)        F25 (R33, 1.4)
   ==============================  ===============  ===============  ===============  ===============
   Worst setup slack, func SS      +105.8 ps        +96.8 ps         +79.7 ps         +120.1 ps
   Worst hold slack                +7.8 ps          +12.7 ps         +11.4 ps         +7.8 ps
   Workload power at TT            53.91 mW         54.54 mW         53.85 mW         53.44 mW
   Standard-cell power             21.32 mW         21.95 mW         21.26 mW         20.84 mW
   Cell area                       15,297 um2       15,090 um2       15,365 um2       15,115 um2
   Static IR drop                  0.75%            1.06%            0.69%            0.65%
   Port skew, clock slew           32.9, 42.1 ps    13.4, 38.3 ps    41.1, 41.2 ps    26.3, 40.6 ps
   Mutants caught, all             93% (28)         90% (27)         90% (27)         90% (27)
   ==============================  ===============  ===============  ===============  ===============

R33's worst setup path runs from ``u_align.b2_second`` to
``u_gather.beats_out[8]``, and its worst hold from ``u_stage.end_write[2]``
to ``u_stage.end_write[1]`` at FF.

The correlation in the same target failed three times, on the checks'
own reading rather than on the estimates that they judge:

- On R30 the stage-margin report could not find two ends at placement. The
  placement stage timed ``presetn``'s path-delay end at ``u_apb._0558_/A2``
  and sign-off at ``A1``, because repair had swapped that OA21 gate's
  equivalent inputs after placement. The report now matches such a pair by
  cell and startpoint, where each side has exactly one unmatched end on the
  cell, and lists it (commit ``99e8b5f``). A copy of the placement timing
  with that end's startpoint changed to ``rst_n`` still fails.
- On R33 the hold ECO found nothing to repair and kept the routed database,
  so the layer RC comparison's guard, which wants the ECO's start and final
  DEF to differ, failed ("the start and final DEF connect every net alike").
  The hold ECO's DEFs may now be alike (commit ``a188941``), and an ECO
  layout's start still must differ.
- On R33 the stage margins measured +100.4 ps at placement (a clock gate's
  enable, ``u_wr.clockgate$_63/ENA``) against ``PLACE_SETUP_MARGIN`` of 95,
  and +16.2 ps of hold at global route (``scan_in[14]`` to
  ``u_out.pre_keep[46]/SI``) against ``GRT_HOLD_MARGIN`` of 14.
  ``PLACE_SETUP_MARGIN``, which the layout flow does not read, is 105 now.
  The global route counts input budgets from the clock tree stage's
  reference register, and the hold ECO and sign-off from the routed tree,
  so the global route's hold row now leaves out ends whose worst path starts
  at an input port, and the hold ECO's row judges them (+4.9 ps against 8).
  The ends from registers changed by at most +9.8 ps against 14, and the
  row fails when the margin is given as 9.

``make correlation`` on R33 with F25's timing then passed (Picabo-TXS Layer
RC and Stage Margins, section 13).

The survivors of the mutant check are 7, 9 and 29 on release 1.4's RTL.
Mutant 9, the core reset synchronizer's first ``pclk`` stage held at 0, is
caught on release 1.3's RTL by the bench and survives on release 1.4's,
because the completion's reset term now lasts one more ``pclk`` cycle. The
directed crossing test catches it (Picabo-TXS Mutant Survivors, section 7).

5. Not checked
==============

No gate netlist was simulated through the new case of the directed test,
and no timing of the real capture window was modelled. The hazard was read
for in the other synchronizer outputs, not proved absent by a tool. The
placement region was chosen from four placements judged at global route,
not from a model of the channel's demand.
