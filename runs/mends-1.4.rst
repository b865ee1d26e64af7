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
start afresh, so each layout below is new. Both were made in the work tree
at 8 threads, and R30 again in a clean clone (run F22) with the same final
DEF, database, netlist and chain file.

R30 used R29's flow unchanged, and its sign-off F21 passed. Its hand-off
then showed the ``pclk`` arrival at SS 87 ps later than R29's. The placer
had drawn the APB data registers (``pin_wdata``, ``hold_wdata``,
``rdata_q``) north to the register file, whose ``creq_*`` loads they feed,
up to 180 um from their pins, and the ``pclk`` tree followed them. R31 keeps
every register, latch and clock gate of ``pclk`` in a region beside the APB
pins during placement (commit ``537e52a``, Picabo-TXS Block Specification,
section 7.2). The region is inclusive, so other cells may share it, and it is
removed after detailed placement.

.. table::

   ==============================  ===============  ===============  ===============
   Figure                          R29 (1.3)        R30              R31 (1.4)
   ==============================  ===============  ===============  ===============
   ``pclk`` sinks, y span          4 to 62 um       4 to 195 um      4 to 40 um
   ``pclk`` tree buffers           24               68               28
   ``pclk`` mean arrival, skew     143.1, 20.3 ps   280.4, 61.6 ps   115.7, 12.5 ps
   Global-route overflow, final    0                0                0
   Global-route hold buffers       8,553            6,410            9,809
   Hold ECO: worst hold before     -4.07 ps         +7.49 ps         +2.07 ps
   Hold ECO: buffers inserted      1,901            162              442
   Hold ECO: nets routed again     3,067            303              739
   Flow setup and hold, final      +102.0, +9.4 ps  +95.1, +13.1 ps  +77.8, +12.2 ps
   Design area, final              30,185 um2       29,978 um2       30,252 um2
   Router violations               0                0                0
   ==============================  ===============  ===============  ===============

The ``pclk`` figures are from ``make check-clock`` on each final DEF, the
hold figures from each run's own logs. The last global-route iteration left
no gcell edge over capacity in any of the three.

4. Sign-off
===========

The whole sign-off with ``--record`` passed on both layouts, F21 on R30 and
F23 on R31, with 30 checks each. F22, ``make signoff`` with the release bars
in a clean clone of commit ``9badd54``, rebuilt release 1.3's layout with
the digests of its record and R30 bit for bit, and passed every check and
its own checks, 40 minutes in all, before R31 replaced R30.

.. table::

   ==============================  ===============  ===============  ===============
   Figure                          F19 (R29, 1.3)   F21 (R30)        F23 (R31, 1.4)
   ==============================  ===============  ===============  ===============
   Worst setup slack, func SS      +105.8 ps        +96.8 ps         +79.7 ps
   Worst hold slack                +7.8 ps          +12.7 ps         +11.4 ps
   Workload power at TT            53.91 mW         54.54 mW         53.85 mW
   Standard-cell power             21.32 mW         21.95 mW         21.26 mW
   Cell area                       15,297 um2       15,090 um2       15,365 um2
   Static IR drop                  0.75%            1.06%            0.69%
   Port skew, clock slew           32.9, 42.1 ps    13.4, 38.3 ps    41.1, 41.2 ps
   Mutants caught, all             93% (28)         90% (27)         90% (27)
   ==============================  ===============  ===============  ===============

F21's correlation first failed in the same target on two ends that the
stage-margin report could not find at placement. The placement stage timed
``presetn``'s path-delay end at ``u_apb._0558_/A2`` and sign-off at ``A1``,
because repair had swapped the OA21 gate's equivalent inputs after
placement. The report now matches such a pair by cell and startpoint, where
each side has exactly one unmatched end on the cell, and lists it (commit
``99e8b5f``). A copy of the placement timing with that end's startpoint
changed to ``rst_n`` still fails with the lost and the missing end.

The survivors of the mutant check are 7, 9 and 29 on both layouts' RTL.
Mutant 9, the core reset synchronizer's first ``pclk`` stage held at 0, is
caught on release 1.3's RTL by the bench and survives on release 1.4's,
because the completion's reset term now lasts one more ``pclk`` cycle. The
directed crossing test catches it (Picabo-TXS Mutant Survivors, section 7).

5. Not checked
==============

No gate netlist was simulated through the new case of the directed test,
and no timing of the real capture window was modelled. The hazard was read
for in the other synchronizer outputs, not proved absent by a tool.
