.. ===========================================================================
.. release-1.4.rst -- release 1.4 of the block
.. ===========================================================================

==========================
Picabo-TXS Release 1.4
==========================

1. Release
==========

Release 1.4 is the commit that the README names as such, the one that adds
this record's last edit. It mends release 1.3's APB completion, which a
core reset asserted again in the ``pclk`` cycle after its release could
reach between two edges (Picabo-TXS Release 1.4 Mends), and is a new
layout, R33, that replaces release 1.3 with the same ports, pins, pin order
and outline. It holds:

- the RTL of commit ``24104cd`` and the directed crossing test's case for
  the repeated core reset (commit ``7b9aaab``), with ``make
  check-apb-split-5ns``;
- Picabo-TXS Interface, section 9.2, stating when an access in progress at
  a core reset completes without ``apb_pslverr`` (commit ``6378966``);
- the layout flow of R33 (commit ``b29cb45``), which places the ``pclk``
  registers in a region beside the APB pins, and the floorplan check's
  port-cell item;
- the correlation of commit ``a188941``, with ``PLACE_SETUP_MARGIN`` of 105;
- the sign-off configuration ``signoff/picabo_txs.toml``, with release
  1.3's final layout as its frozen start.

Releases 1.0 (commit ``0224fed``), 1.1 (``9baed8a``), 1.2 (``4ca1f0e``) and
1.3 (``99d3c0d``) stay buildable: ``make release-layout`` rebuilds their
layouts at their commits and compares them with their records. Release
1.1's ECO sources stand in ``eco/release-1.1``.

2. Rebuild from a clean clone
=============================

``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=8`` ran in a fresh clone
of commit ``17cd783`` beside the project's lock, with an empty build folder,
from 15:57 to 16:40 on the run's day, and ended with exit status 0. The
target first rebuilt release 1.3's layout at its release commit in a
worktree and compared it with release 1.3's record, then synthesized and
laid out release 1.4, and ran its whole sign-off with the release bars (run
F26), the project's own checks, the floorplan check, the layer RC and
stage-margin correlation and the power split. The later commits up to this
record change documents and records, none of which the build reads.

.. table::

   ==============================  =================================  =======
   Result                          Clean clone against the work tree  Outcome
   ==============================  =================================  =======
   Release 1.3 final DEF           MD5 cbe3a7a181d0..., as recorded   equal
   Release 1.3 final database      MD5 1409e0e339d0..., as recorded   equal
   Synthesized netlist             same file (MD5 624b52829174...)    equal
   Final database of R33           same file (MD5 ef13e6e4a018...)    equal
   Final DEF of R33                same file (MD5 45edac7cd6e9...)    equal
   Scan chain file                 same file (MD5 b2e6ab13b603...)    equal
   ==============================  =================================  =======

3. Release-bar sign-off (F26)
=============================

The whole sign-off with the release bars ran every check, allowed nothing
pending, and compared its main figures with ``runs/signoff.csv``, whose
rows for release 1.4 run F25 wrote on layout R33 in the work tree. The
record check passed 20 of 20 items. The checks, as the command printed
them in the target's log, are below.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  frozen       4 of 4 items passed, 197 s
   PASS  bench        16 of 16 items passed, 273 s
   PASS  macros       15 of 15 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  parasitics   3 of 3 items passed, 283 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        45 of 45 items passed, 297 s
   PASS  corners      11 of 11 items passed, 298 s
   PASS  crossings    8 of 8 items passed, 299 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  power        4 of 4 items passed, 920 s
   PASS  routing      6 of 6 items passed, 923 s
   PASS  ir           2 of 2 items passed, 1210 s
   PASS  rtl          7 of 7 items passed, 1228 s
   PASS  gatesim      24 of 24 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 1768 s
   PASS  exceptions   3 of 3 items passed, 1837 s
   PASS  constrained  19 of 19 items passed, 1837 s
   PASS  clocks       16 of 16 items passed, 1838 s
   PASS  sdc          21 of 21 items passed, 1838 s
   PASS  mutants      2 of 2 items passed, 1859 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 117 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS picabo_txs: 31 passed; not applicable: antenna, rebuilt, levels

Its main figures are these, against release 1.3's run F20.

.. table::

   ==============================  ===============  ===============
   Figure                          F20 (1.3)        F26 (1.4)
   ==============================  ===============  ===============
   Worst setup slack, func SS      +105.8 ps        +120.1 ps
   Worst hold slack                +7.8 ps          +7.8 ps
   Largest packet cycles, bench    5.000            5.000
   Largest first-header cycles     9                9
   Workload power at TT            53.91 mW         53.44 mW
   Cell area                       15,297 um2       15,115 um2
   Static IR drop                  0.75% (5.3 mV)   0.65% (4.5 mV)
   Port skew, clock slew           32.9, 42.1 ps    26.3, 40.6 ps
   Mutants, coverage               93%, 100%;       90%, 100%;
                                   100%, 100%       100%, 100%
   DRC, LVS, router violations     none             none
   ==============================  ===============  ===============

The frozen check found ports, pins, pin order and outline unchanged against
release 1.3's final DEF, rebuilt in the same target. The fault check
planted its five faults, and each failed its run. Mutants 7, 9 and 29
survive. Mutant 9 is new to the survivors, and the directed crossing test
catches it (Picabo-TXS Mutant Survivors, section 7).

4. Own checks in the same target
================================

The scan check traced and shifted all 16 chains (six of 1,386 flops and ten
of 1,385), the four-state reset check found no unknown control output, the
APB crossing passed its split captures at ``pclk`` periods of 2.5 and 5 ns,
the M7 check found 1,647 of 3,112 tracks free with the 1,038 reserved ones
all free, the SLVT share was 7.8%, and the clock report passed. The
floorplan check passed every item, every port's first cell within 10 um of
its pin among them. The layer RC correlation gave 1.49% mean and 3.40% at
P95 on the arrival and 1.62% and 3.48% on the data delay with the fitted
layer RC, over all 1,000 paths, since the hold ECO changed nothing, and
every stage margin covered its row with the hold-padded ends apart
(placement 105 ps against 101, clock tree 255 against 85, global route 80
against 44, hold 14 against 10 from registers and 8 against 5). The power
split gave 20.84 mW of standard cells against at most 23.5 mW, and every
SRAM clock edge was an access.

5. Open items
=============

The global route still counts the input ports' hold budgets from the
register that the clock tree stage chose, so the hold ECO judges the input
ends, and on R33 found none to repair. The ``pclk`` region was chosen from
four placements judged at global route. Mutant 9 survives the bench. Every
SRAM figure is an estimate. The README lists these with the rest.
