.. ===========================================================================
.. release-1.1.rst -- release 1.1 of the block
.. ===========================================================================

==========================
Picabo-TXS Release 1.1
==========================

1. Release
==========

Release 1.1 is the commit that the README names as such, the one that
adds this record's last edit. It is release 1.0 with the DMA return check
(interface, sections 6.2 and 8.2; specification, section 10), made as a
functional ECO on release 1.0's routed database and not as a new layout.
It holds:

- release 1.0 unchanged: the RTL frozen at six paths (commit ``5718070``)
  and the layout flow of layout run R16 (commit ``da3c88e``);
- the patch ``eco/dma_return_check.patch`` (RTL, reference model and
  bench), applied by ``make eco-src`` to a copy of the sources;
- the ECO script ``flow/scripts/eco_dma_check.tcl`` and its make file
  ``flow/eco.mk``, which made ECO run E1 on R16's final database
  (Picabo-TXS ECO Run E1);
- the sign-off configuration ``signoff/picabo_txs_eco1.toml``, which holds
  the ECO to the same locked limits and to R16's ports, pins, pin order,
  outline and placement.

Release 1.0 stays signed off and buildable: ``make signoff`` rebuilds and
signs off both.

2. Rebuild from a clean clone
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
``f51a607`` with an empty build folder, on 8 cores, in 219 minutes (from
10:05 to 13:45 on the run's day), and ended with exit status 0. The
target first rebuilt release 1.0 from the RTL to the merged GDS and ran
its whole sign-off (run F12), the project's own checks, the floorplan
check and the layer RC and stage-margin correlation. It then applied the
patch, synthesized the copy, derived the ECO list, ran the ECO on the
rebuilt R16 database, and ran the whole sign-off of release 1.1 (run F13),
the own checks on the ECO layout, the floorplan check on the ECO's DEF and
the ECO's correlation.

Both sign-off runs had the release bars. Those run every check of a whole
run, allow nothing pending, and add the record check, which compares each
run's main figures with ``runs/signoff.csv``: release 1.0's rows from run
F8 and release 1.1's from run F11, both written with ``--record`` in
earlier runs. One target therefore gave the whole sign-off of both
configurations from a clean clone and the release-bar run of each. It
wrote no record of its own.

::

   SIGNOFF PASS picabo_txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS picabo_txs_eco1: 31 passed; not applicable: antenna, rebuilt, levels

F12 took 102 minutes and F13 86 minutes. Synthesis and the layout flow of
release 1.0 took 7 minutes, and the ECO's steps (copy, synthesis, list,
layout ECO and GDS) 7 minutes. Nothing else ran on the machine during
them.

2.1 Release 1.0 (F12)
---------------------

The clone's results were compared with layout run R16 in the work tree.

.. table::

   ==============================  =================================  =======
   Result                          Clean clone against R16            Outcome
   ==============================  =================================  =======
   Synthesized netlist             same file (MD5 085d14f7b97d...)    equal
   Final database                  same file (MD5 f70777d3c05f...)    equal
   Final DEF                       same file (MD5 bbe94dd4e411...)    equal
   Scan chain file                 same file (MD5 84792e2ac721...)    equal
   Final GDS                       bytes differ; KLayout's layout     equal
                                   comparison finds all 230 cells
                                   and their shapes equal
   ==============================  =================================  =======

The same layout comparison between R16's GDS and the ECO's reports a
difference, so it can fail. The record check found all 19 recorded figures
within their tolerances; every figure of F12 equals F8's but the bench's
simulation time. The scan check shifted all 16 chains (1,498 cycles), the
four-state reset check, the M7 check (1,582 free and 1,038 reserved of
3,112 tracks), the Vt share (7.7% SLVT) and the clock report passed, as did
the floorplan check. The layer RC correlation gave 1.26% mean and 2.45% at
P95 on the arrival with the fitted layer RC, and every stage margin covers
its optimism (placement 134 ps against 133.7, clock tree 97 against 75,
global route 40 and 14 against 25 and 10, hold ECO 8 against 5).

2.2 Release 1.1 (F13)
---------------------

The ECO's results were compared with ECO run E1 in the work tree.

.. table::

   ==============================  =================================  =======
   Result                          Clean clone against E1             Outcome
   ==============================  =================================  =======
   Patched synthesis               same file (MD5 27738aab8ab7...)    equal
   ECO database                    same file (MD5 0bc139f601ef...)    equal
   ECO DEF                         same file (MD5 2b06d00cf2d5...)    equal
   ECO chain file                  same file (MD5 c2a66ce7ffe2...)    equal
   ECO GDS                         bytes differ; KLayout's layout     equal
                                   comparison finds all 230 cells
                                   and their shapes equal
   ==============================  =================================  =======

Its checks, as the command printed them in the target's log:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 82 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 135 s
   PASS  placement    4 of 4 items passed, 147 s
   PASS  structure    7 of 7 items passed, 165 s
   PASS  grid         7 of 7 items passed, 265 s
   PASS  crossings    8 of 8 items passed, 418 s
   PASS  coverage     3 of 3 items passed, 533 s
   PASS  frozen       6 of 6 items passed, 602 s
   PASS  parasitics   3 of 3 items passed, 853 s
   PASS  electrical   13 of 13 items passed, 854 s
   PASS  slack        45 of 45 items passed, 873 s
   PASS  corners      11 of 11 items passed, 878 s
   PASS  equiv        6 of 6 items passed, 920 s
   PASS  macros       15 of 15 items passed, 925 s
   PASS  lvs          7 of 7 items passed, 1138 s
   PASS  power        4 of 4 items passed, 2640 s
   PASS  ir           2 of 2 items passed, 3203 s
   PASS  rtl          7 of 7 items passed, 3953 s
   PASS  routing      6 of 6 items passed, 4031 s
   PASS  gatesim      24 of 24 items passed, 4146 s
   PASS  exceptions   3 of 3 items passed, 4806 s
   PASS  clocks       16 of 16 items passed, 4809 s
   PASS  constrained  19 of 19 items passed, 4810 s
   PASS  sdc          21 of 21 items passed, 4814 s
   PASS  drc          3 of 3 items passed, 4974 s
   PASS  mutants      2 of 2 items passed, 5036 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 130 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS picabo_txs_eco1: 31 passed; not applicable: antenna, rebuilt, levels

F13 passes one check more than F12, the frozen check, which has nothing to
judge in release 1.0's configuration. Its lock check has one item where
F12's has two: the second asks that a configuration include the locked
limits file of its own name, and none is named ``picabo_txs_eco1``; the
configuration includes release 1.0's locked limits file.

The record check found all 20 recorded figures of F11 within their
tolerances, and every figure of F13 equals F11's but the bench's
simulation time:

.. table::

   ==============================  ==============  ==============  ==============
   Figure                          F12 (R16)       F13 (E1)        F11 (E1)
   ==============================  ==============  ==============  ==============
   Worst setup, func SS            +112.84 ps      +112.84 ps      +112.84 ps
   Worst hold, func FF             +11.15 ps       +11.15 ps       +11.15 ps
   Cell area                       15,533.4 um2    15,537.1 um2    15,537.1 um2
   Placed cells                    87,023          87,051          87,051
   Wire length                     811,401 um      813,137 um      813,137 um
   Power, workload at TT           96.81 mW        96.69 mW        96.69 mW
   Static drop, VDD                1.09%           1.09%           1.09%
   cells_added / removed / moved   --              33 / 5 / 0      33 / 5 / 0
   nets_rerouted                   --              94              94
   Mutants caught                  28/30, 20/20    28/30, 20/20    28/30, 20/20
   Lines and branches covered      100%, 100%      100%, 100%      100%, 100%
   ==============================  ==============  ==============  ==============

The faults check caught all three faults of the configuration: the review
finding R5 fault in the pending run, and both fault patches of the return
check in the core_reset run (a ``STATUS`` read giving 3 where 1 was
expected when drained beats are compared). The goals check passed with
33 cells added (at most 63), 5 removed (at most 5), none moved (at most 0)
and 94 nets rerouted (at most 160).

On the ECO layout, the scan check shifted all 16 chains from the ECO's
chain file, the four-state reset check passed on the patched RTL, the M7
check found 1,573 free and 1,038 reserved tracks, SLVT stayed at 7.7%, the
clock report passed, and the floorplan check on the ECO's DEF passed (pins
and their order, M7 reservation, 22,173 flops in chains of 1,385 to 1,386).
The ECO's correlation gave 1.29% mean and 2.45% at P95 on the arrival over
993 paths, with 7 paths through changed cells or nets left to the ECO row,
and every margin covers its optimism, the functional ECO's 10 ps for setup
against 7.8 and 8 ps for hold against 5.6.

3. Hand-off views
=================

``make handoff-1.1`` ran in the same clone after the target, in 4.5
minutes, and built release 1.1's views from the ECO's database, DEF, GDS and
chain file, timed with F13's parasitics. Every check passed: the Liberty
views at SS, TT and FF each compared 5,642 arcs with no miss (largest
differences -0.95 ps setup, -0.18 ps hold, +0.75 ps clock to output, all
at SS), the LEF check found all 1,541 pins and the 33 reserved M7 stripes
open, and the self-contained SDCs gave every port slack within 0.008 ps of
the sign-off SDC at each corner in both modes. The Liberty views, the LEF,
the netlist, the SPEFs and the SDCs equal the files that the same target
built in the work tree from E1 (Picabo-TXS Hand-off Views, section 7.1),
byte for byte.
Release 1.0's views are built by ``make handoff``; that target did not run
in the clone, and its inputs are the R16 files found equal above.

4. Open at the release
======================

Nothing is listed as pending in either sign-off configuration. The
weaknesses below are known and stand in the records named.

- Two mutants survive the bench on both releases (28 of 30 and 20 of 20
  caught): 7, whose proof gave no answer, and 28, which changes only an
  order between queues that the specification leaves to timing
  (Picabo-TXS Mutant Record).
- Every figure that involves an SRAM rests on the fakerams' typical-only
  views or on the specification's macro power, and is an estimate.
- The ECO's cells are found by evaluating the netlists on random values;
  that is evidence, and sign-off's equivalence check is the proof. Ten of
  the 24 reused nets are address decodes that random values rarely turn on
  (Picabo-TXS ECO Run E1, section 5).
- The ECO's four registers join existing clock leaves without rebalancing
  them, and three of its four scan flops took the second or third nearest
  1,385-flop chain, since the choice minimises the total distance.
- A DMA return one beat short leaves the block waiting for the missing
  beat until a core reset. The bench injects the faults on two requests
  only, with no stall on ``pld_tvalid``.
- The hand-off SDCs are one per mode and corner, not one per mode, since
  the clock arrival that the port budgets count from differs by corner
  (``clk`` 335.3 ps at SS, 204.6 ps at FF).
- The clock tree's setup optimism ranged from 75 to 337 ps over the trial
  layouts of release 1.0 (Picabo-TXS Layer RC and Stage Margins, section
  7.5); a flow change that adds hold buffers at SRAM write data needs the
  margins measured again.
