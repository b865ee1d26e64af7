.. ===========================================================================
.. power-1.2.rst -- power recovery of release 1.2
.. ===========================================================================

=========================================
Picabo-TXS Power Recovery, Release 1.2
=========================================

1. Result
=========

Release 1.2 draws 53.51 mW on the locked workload at TT, against 96.69 mW
for release 1.1 (run F13, and 96.692 mW again in a power check rerun on
release 1.1's layout rebuilt at its release commit). The standard cells take
20.91 mW in the project's power split, against 26.02 mW, and the macros
8.60 mW of Liberty power beside the specification's fixed 24.00 mW.
The figures are run F15's on layout R26. Both goals of the release
are met: at most 80.0 mW in total and at most 23.5 mW for the standard
cells.

Every SRAM figure is an estimate. The fakeram views are typical only, they
charge 1.345 pJ of clock energy on every rising and every falling clock edge
whatever ``ce_in`` is, and the specification adds a fixed 1.2 or 2.4 mW per
macro. A production SRAM's view usually charges a deselected clock far less,
so on silicon the saving of the gated SRAM clocks would be smaller than
below.

2. Power by class
=================

The power of each instance in the power check's ``power/instances.tsv`` is
summed by class below, in mW, by ``make power-reports``
(``scripts/power_split.py``). The classes are those of the power record of
layouts R5 and R6, section 2, with the SRAM clock gates apart. Taps, ties,
fill and decap cells draw nothing in the report.

.. table::

   ===========================================  ======  ======  =====  =====  ======
   Class                                        Cells   Cells   1.1    1.2    Change
                                                1.1     1.2     (mW)   (mW)   (mW)
   ===========================================  ======  ======  =====  =====  ======
   clk tree buffers                                375     231   8.97   4.77   -4.20
   pclk and gated-clock tree buffers                53      30   0.10   0.09   -0.01
   Clock gates                                   1,359   1,361   2.83   1.79   -1.04
   SRAM clock gates                                  0      15   0.00   0.05   +0.05
   Registers                                    22,181  22,169   8.79   8.79   +0.00
   Hold buffers                                  7,416   7,271   0.50   0.47   -0.03
   Repair and port buffers                       7,373   9,447   1.50   1.56   +0.06
   Scan lockup latches, port buffers and gates      47      49   0.00   0.00   +0.00
   Logic, u_crc                                  8,088   8,220   1.16   1.22   +0.06
   Logic, u_align                               10,621  10,137   0.93   0.91   -0.02
   Logic, u_out                                  6,594   6,471   0.38   0.32   -0.06
   Logic, u_stage                                2,749   2,781   0.33   0.46   +0.13
   Logic, other units                           17,742  15,870   0.23   0.17   -0.06
   Logic, top level                              2,360   2,316   0.30   0.32   +0.02
   Standard cells                               86,958  86,368  26.02  20.91   -5.11
   Macros, Liberty                                  15      15  46.67   8.60  -38.07
   Macros, estimate of the specification            15      15  24.00  24.00   +0.00
   Total                                                        96.69  53.51  -43.18
   ===========================================  ======  ======  =====  =====  ======

3. Causes
=========

3.1 SRAM clocks
---------------

Each SRAM wrapper clocks its macro through its own clock gate, enabled by
the macro's ``ce_in`` signal (Picabo-TXS Block Specification, section 4.1).
The power check's own activity gives each macro's clock edges and the cycles
in which ``ce_in`` was high, counted by ``scripts/sram_clock_edges.py`` over
the workload's 4,208 rising edges of ``clk``.

.. table::

   ==================================  ===========  ===========  ========
   Macros                              Edges, 1.1   Edges, 1.2   Accesses
   ==================================  ===========  ===========  ========
   SGE banks, 4 x ``fakeram_256x64``   4,208 each   303 each     303 each
   Path banks, 6 x ``fakeram_256x64``  4,208 each   401 each     401 each
   Staging, 4 x ``fakeram7_64x256``    4,208 each   1,200 each   1,200 each
   Queue state, ``fakeram_256x128``    4,208        594          594
   Total                               63,120       9,012        9,012
   ==================================  ===========  ===========  ========

In release 1.2 every macro clock edge is an access, so the six path banks,
whose fills and write-backs open all six together, take no edge for a
feedback word or an APB write that opens one bank alone (design review
P3). The macros' Liberty power fell from 46.67 to 8.60 mW, of which
1.93 mW is their leakage. The 15 gates draw 0.05 mW.

3.2 Clock gates
---------------

Release 1.1's setup repair after the clock tree had replaced 1,261 of its
1,359 clock gates with the DC versions, whose clock pin loads the tree 2.7
times as much (the power record of layouts R5 and R6, section 3). Release
1.2's technology set-up bars the DC gates, so every repair keeps to the
plain ones. The repair after the clock tree met its setup margin without
them on trial G1 and on every later layout: it met the clock-gate enables
by sizing the enable logic and the gates among ICGx2 to ICGx5, and the
enables of the SRAM gates kept 125 ps or more at the clock tree before any
repair. The clock gates' own power fell from 2.83 to 1.79 mW, and their
clock pins' load on the ``clk`` tree from 8.04 to 3.10 pF.

3.3 Clock tree
--------------

The load that the ``clk`` tree drives, from the final DEF, the TT Liberty
and sign-off's TT parasitics, is below in pF (``scripts/clock_tree_load.tcl``).
The gated trees below the clock gates switch only when their gates are
enabled and are given apart.

.. table::

   ==================================  ======  ======  ======  ======
   Load on the ``clk`` tree (pF)       Count   1.1     Count   1.2
                                       1.1             1.2
   ==================================  ======  ======  ======  ======
   Clock gate clock pins                1,356   8.044   1,358   3.095
   SRAM clock gate clock pins               0   0.000      15   0.034
   Register clock pins                  2,417   1.196   2,417   1.196
   Macro clock pins                        15   0.375       0   0.000
   Tree buffer inputs                     375   0.843     231   0.413
   Extracted wire (nets)                  376   1.668     232   1.610
   Total                                       12.127           6.348
   ==================================  ======  ======  ======  ======

At 0.7 V and the workload's clock rate the tree's load switches 3.42
mW against 6.54 mW in release 1.1, and the tree buffers' measured switching
power agrees with it. The tree builder placed 231 buffers against
375 with the same skew and slew targets; the lighter gate pins account for
part of that, and the rest was not traced. What remains is the clock pins
of the gates and of the 2,417 registers that no gate serves, and the wire
to them, which the 60 ps clock-pin slew limit at TT and the 30 ps skew
target need. The slew target was not relaxed, because sign-off holds the
clock pins to 60 ps at TT.

3.4 Hold and repair buffers, leakage
------------------------------------

The hold buffers draw 0.47 mW and the repair and port buffers
1.56 mW, so neither is a power item here. They are area, and the
cells cover 15,063 um2 against release 1.1's 15,537 um2. Leakage is
0.22 mW of the standard cells at TT, so a swap to a higher threshold
voltage would save little, and RVT is barred in the technology set-up
because only the port driver's model is in it. No Vt swap was made.

4. Clock plan
=============

Each SRAM gate stands beside its macro's clock pin, placed and fixed with
the taps by ``flow/scripts/macro_gates.tcl``, 2.3 to 2.7 um from the pin.
After the tree is built, ``flow/scripts/cts_timing.tcl`` hangs each gate on
the net that feeds its nearest register leaf buffer, or up to three buffer
levels higher, the tap whose lead over that leaf's registers comes nearest
63 ps, release 1.0's lead. The gate, an ICGx4, is about 40 ps slower than
release 1.0's BUFx12f macro clock buffer, so most gates sit one or two levels
higher than that buffer did.

.. table::

   ==================================  ==========  ==========  ==========
   Figure                              R16 (1.0)   R21         R26
   ==================================  ==========  ==========  ==========
   Macro clock arrival, mean (ps)           418.1       420.7       420.7
   Register clock arrival, mean (ps)        481.2       471.7       471.7
   Lead of the macros (ps)                   63.1        51.0        51.0
   Leads of the 15 gates, clock tree (ps)          --   24 to 102   24 to 102
   Hold buffers, SRAM inputs                  348          64          76
   Hold buffers, all                        7,402       7,457       7,271
   ==================================  ==========  ==========  ==========

The arrivals come from the project's clock report on the final DEF, with
wires estimated from placement at SS, and the gates' leads from the clock
tree's own estimate, so all are estimates. R21 and R26 share their tree. The
hold buffers are counted by the ends that they reach (``make
hold-buffers``), where an SRAM pin decides the class. The SRAM inputs took
76 hold buffers on R26 against 348 on R16, and the macros kept a lead of 51
ps on average against 63 ps.

5. Layout runs
==============

Each run below decided something. Slacks are the flow's own at SS after its
extraction, and the run table gives the rest.

.. table::

   =====  =========================================  ==========================================
   Run    Change                                     Outcome
   =====  =========================================  ==========================================
   G1     gated SRAM clocks, DC gates barred, pins   53.39 mW, 20.78 mW of standard cells;
          by the pin placer, gates one level up      macro lead 32 ps; 1 gcell edge over
   G2     gates two levels up, to the clock tree     lead 89 ps at the clock tree
   R17    pins and macros fixed at release 1.1's     lead 92 ps; 17 SRAM-input hold buffers
          places, gates two levels up                (R16: 348) but 169 on SRAM read data
   R18    each gate's tap set by its measured lead   leads 24 to 102 ps; 3 gcell edges over
   R19    full global route after the repair         3 edges down to 1
   R20    taps restricted to nets without the        5 macros clocked after their registers,
          tree's double-spaced rule                  1 edge over; not kept
   R21    R19 at commit ``2253e70``, in the main     bit for bit R19; sign-off F14 passed, but
          build                                      the stage margins and the layer RC
                                                     correlation missed (section 6)
   R22    clock-tree and global-route setup          correlation passed; clock-tree optimism
          margins 226 and 76 ps, 6 threads           228 ps; no edge over
   R23    hold repaired at the clock tree            17,068 hold buffers there; not kept
   R24    global-route hold margin 19 ps             17,321 hold buffers there; not kept
   R25    margins 235, 80 and 14 ps                  clock-tree optimism 241 ps, recovery
                                                     259.9 ps
   R26    margins 255, 80 and 14 ps, placement       final layout; correlation and every stage margin
                                                     pass with the hold-padded ends apart; 2 edges over
          margin 265 ps
   =====  =========================================  ==========================================

6. Stage margins
================

Release 1.2 came out faster than release 1.0 (sign-off setup +100.6 ps on
R21, with the 1,000th worst end at +160 ps), so the 1,000 worst ends of
sign-off, on which the stage margins are judged, now take in input-port,
reset and crossing paths whose hold repair at global route puts up to eight
buffers on them. The clock tree repairs no hold, so its estimate of those
paths reads up to 241 ps better than sign-off, and placement's up to 252
ps. On R21 the hold ECO also put buffers on the ``pkt_tready`` and
``dma_ready`` nets after the last setup repair, which cost those paths 76
ps against their global-route estimate and broke the layer RC correlation,
whose paths then differed between global route and sign-off. The margins
were set afresh from these measurements, as the layer RC and stage margins
record, section 11, gives.

7. Tried and not kept
=====================

Two levels up for every gate (R17) and taps kept off the tree's trunk nets
(R20) are in section 5, as are a hold repair at the clock tree (R23) and a
global-route hold margin of 19 ps (R24). A full global route after the
repair took the edges over the derated capacity from three to one on R19
but did not clear them in every run (section 8).

8. Not checked
==============

The macros' power is the fakeram views' and the specification's estimate.
Only the TT corner and the workload run were measured, and glitch power is
left out because the activity comes from a simulation without cell delays.
Why the tree builder used fewer buffers than in release 1.1 was not traced.
Some layouts left one or two gcell edges over the derated capacity by one
track (all with free tracks, and detailed routing ended with no violation),
at the staging column's pin edge and above the SGE row, and the final
layout's count is in the run table.
