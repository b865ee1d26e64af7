.. ===========================================================================
.. release-1.3.rst -- release 1.3 of the block
.. ===========================================================================

==========================
Picabo-TXS Release 1.3
==========================

1. Release
==========

Release 1.3 is the commit that the README names as such, the one that adds
this record's last edit. It mends three faults of release 1.2's RTL, the
packet rate of a queue's short messages, the first header behind SGE
writes and a reset across the APB crossing (Picabo-TXS Release 1.3 Mends),
and is a new layout, R29, that replaces release 1.2 with the same ports,
pins, pin order and outline. It holds:

- the RTL of commits ``5644f05`` and ``78f31e4``, the testbench cases of
  commit ``c8ce24e``, the directed crossing test ``make check-apb-split``
  and two sign-off faults that restore the rate and latency faults;
- the layout flow of R29 (commit ``0b0e596``), which places every pin and
  macro at release 1.1's and 1.2's position, caps the staging channel's
  north-west corner at 35% during global placement and lets the hold ECO
  count the input ports' budgets from the routed tree;
- the sign-off configuration ``signoff/picabo_txs.toml``, with release
  1.2's final layout as its frozen start.

Releases 1.0 (commit ``0224fed``), 1.1 (``9baed8a``) and 1.2 (``4ca1f0e``)
stay buildable: ``make release-layout`` rebuilds their layouts at their
commits and compares them with their records. Release 1.1's ECO sources
stand in ``eco/release-1.1``.

2. Rebuild from a clean clone
=============================

``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=8`` ran in a fresh clone
of commit ``ee83528`` beside the project's lock, with an empty build folder,
from 06:02 to 06:53 on the run's day, and ended with exit status 0. The
target first rebuilt release 1.2's layout at its release commit in a
worktree and compared it with release 1.2's record, then synthesized and
laid out release 1.3, and ran its whole sign-off with the release bars (run
F20), the project's own checks, the floorplan check, the layer RC and
stage-margin correlation and the power split. The later commits up to this
record change documents, records, the sign-off configuration's banner
comment and the kept ECO sources of release 1.1, none of which the build
reads.

.. table::

   ==============================  =================================  =======
   Result                          Clean clone against the work tree  Outcome
   ==============================  =================================  =======
   Release 1.2 final DEF           MD5 5bdd08cacf68..., as recorded   equal
   Release 1.2 final database      MD5 7f018ddc3140..., as recorded   equal
   Synthesized netlist             same file (MD5 2af3bd0b0949...)    equal
   Final database of R29           same file (MD5 1409e0e339d0...)    equal
   Final DEF of R29                same file (MD5 cbe3a7a181d0...)    equal
   Scan chain file                 same file (MD5 916672e5ff7f...)    equal
   ==============================  =================================  =======

3. Release-bar sign-off (F20)
============================

The whole sign-off with the release bars ran every check, allowed nothing
pending, and compared its main figures with ``runs/signoff.csv``, whose
rows for release 1.3 run F19 wrote on layout R29 in the work tree. The
record check passed 20 of 20 items. The checks, as the command printed
them in the target's log, are below.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 60 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  crossings    8 of 8 items passed, 227 s
   PASS  frozen       4 of 4 items passed, 274 s
   PASS  bench        16 of 16 items passed, 405 s
   PASS  parasitics   3 of 3 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  electrical   13 of 13 items passed, 416 s
   PASS  slack        45 of 45 items passed, 428 s
   PASS  corners      11 of 11 items passed, 430 s
   PASS  coverage     3 of 3 items passed, 499 s
   PASS  macros       15 of 15 items passed, 679 s
   PASS  lvs          7 of 7 items passed, 682 s
   PASS  power        4 of 4 items passed, 932 s
   PASS  ir           2 of 2 items passed, 1352 s
   PASS  rtl          7 of 7 items passed, 1515 s
   PASS  gatesim      24 of 24 items passed, 1760 s
   PASS  routing      6 of 6 items passed, 1877 s
   PASS  exceptions   3 of 3 items passed, 2056 s
   PASS  constrained  19 of 19 items passed, 2057 s
   PASS  clocks       16 of 16 items passed, 2057 s
   PASS  sdc          21 of 21 items passed, 2058 s
   PASS  drc          3 of 3 items passed, 2144 s
   PASS  mutants      2 of 2 items passed, 2236 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 150 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS picabo_txs: 31 passed; not applicable: antenna, rebuilt, levels

Its main figures are these, against release 1.2's run F16.

.. table::

   ==============================  ===============  ===============
   Figure                          F16 (1.2)        F20 (1.3)
   ==============================  ===============  ===============
   Worst setup slack, func SS      +116.4 ps        +105.8 ps
   Worst hold slack                +8.4 ps          +7.8 ps
   Largest packet cycles, bench    5.000            5.000
   Largest first-header cycles     9                9
   Workload power at TT            53.51 mW         53.91 mW
   Cell area                       15,063 um2       15,297 um2
   Static IR drop                  1.16% (8.1 mV)   0.75% (5.3 mV)
   Port skew, clock slew           32.6, 42.1 ps    32.9, 42.1 ps
   Mutants, coverage               93%, 100%;       93%, 100%;
                                   100%, 100%       100%, 100%
   DRC, LVS, router violations     none             none
   ==============================  ===============  ===============

The frozen check found ports, pins, pin order and outline unchanged against
release 1.2's final DEF, rebuilt in the same target. The fault check
planted five faults, the two new ones among them, and each failed its run.
The two surviving mutants are the same as before (numbers 7 and 29).

4. Own checks in the same target
================================

The scan check traced and shifted all 16 chains (six of 1,386 flops and ten
of 1,385), the four-state reset check found no unknown control output, the
APB crossing passed its split captures, the M7 check found 1,668 of 3,112
tracks free with the 1,038 reserved ones all free, the SLVT share was
11.2%, and the clock report passed. The floorplan check passed every item.
The layer RC correlation gave 1.30% mean and 2.15% at P95 on the arrival
and 1.41% and 2.86% on the data delay with the fitted layer RC, over the
575 of its 1,000 paths that the hold ECO left unchanged, and every stage
margin covered its row with the hold-padded ends apart (placement 95 ps
against 72, clock tree 255 against 63, global route 80 against 13, hold 14
against 8 and 8 against 4). The power split gave 21.32 mW of standard cells
against at most 23.5 mW, and every SRAM clock edge was an access.

5. Open items
=============

The hold ECO inserts 1,901 hold buffers on the routed database, because the
earlier stages count the input ports' budgets from the register that the
clock tree stage chose, and the layer RC correlation leaves out the 425
paths that pass its changes. The clock tree's and the global route's setup
margins stay well above what the ends that are not hold-padded need. Every
SRAM figure is an estimate. The README lists these with the rest.
