.. ===========================================================================
.. release-1.2.rst -- release 1.2 of the block
.. ===========================================================================

==========================
Picabo-TXS Release 1.2
==========================

1. Release
==========

Release 1.2 is the commit that the README names as such, the one that adds
this record's last edit. It is a new layout of release 1.1's function, made
to recover power, and a drop-in replacement for release 1.1. It holds:

- release 1.1's RTL, reference model, testbench and test cases, merged into
  the mainline (commit ``da2258a``), with each SRAM clocked through a clock
  gate of its own (commit ``d2495ba``);
- the layout flow of layout run R26 (commit ``80c7656``), which places
  every pin and macro at release 1.1's position, places each SRAM's gate
  beside its clock pin and bars the DC clock gates;
- the sign-off configuration ``signoff/picabo_txs.toml``, with release
  1.1's final layout as its frozen start and the goals of at most 80.0 mW
  and at most 15,537 um2 of cells.

Releases 1.0 (commit ``0224fed``) and 1.1 (commit ``9baed8a``) stay
buildable: ``make release-layout`` rebuilds their layouts at their commits
and compares them with their records.

2. Rebuild from a clean clone
=============================

``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=8`` ran in a fresh clone
of commit ``5334a69`` beside the project's lock, with an empty build folder,
from 18:35 to 20:04 on the run's day, and ended with exit status 0. The
target first rebuilt release 1.1's layout at its release commit in a
worktree and compared it with release 1.1's record, then synthesized and
laid out release 1.2, and ran its whole sign-off with the release bars (run
F16), the project's own checks, the floorplan check, the layer RC and
stage-margin correlation and the power split. The later commits up to this
record change documents and records only.

.. table::

   ==============================  =================================  =======
   Result                          Clean clone against the work tree  Outcome
   ==============================  =================================  =======
   Release 1.1 ECO DEF             MD5 2b06d00cf2d5..., as recorded   equal
   Release 1.1 ECO database        MD5 0bc139f601ef..., as recorded   equal
   Synthesized netlist             same file (MD5 1a29df9c2782...)    equal
   Final database of R26           same file (MD5 7f018ddc3140...)    equal
   Final DEF of R26                same file (MD5 5bdd08cacf68...)    equal
   Scan chain file                 same file (MD5 e41cd0b8d4b2...)    equal
   ==============================  =================================  =======

3. Release-bar sign-off (F16)
============================

The whole sign-off with the release bars ran every check, allowed nothing
pending, and compared its main figures with ``runs/signoff.csv``, whose
rows for release 1.2 run F15 wrote on layout R26 in the work tree (and run
F14 on R21 for the bench, exception and endpoint counts, which R26 shares).
The record check passed 20 of 20 items. The checks, as the command printed
them in the target's log, are below.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 123 s
   PASS  placement    4 of 4 items passed, 124 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  design       14 of 14 items passed, 171 s
   PASS  grid         7 of 7 items passed, 173 s
   PASS  frozen       4 of 4 items passed, 451 s
   PASS  parasitics   3 of 3 items passed, 636 s
   PASS  electrical   13 of 13 items passed, 639 s
   PASS  slack        45 of 45 items passed, 659 s
   PASS  corners      11 of 11 items passed, 666 s
   PASS  crossings    8 of 8 items passed, 707 s
   PASS  equiv        6 of 6 items passed, 711 s
   PASS  coverage     3 of 3 items passed, 848 s
   PASS  lvs          7 of 7 items passed, 971 s
   PASS  bench        16 of 16 items passed, 1015 s
   PASS  macros       15 of 15 items passed, 1177 s
   PASS  power        4 of 4 items passed, 1672 s
   PASS  ir           2 of 2 items passed, 2148 s
   PASS  rtl          7 of 7 items passed, 2254 s
   PASS  gatesim      24 of 24 items passed, 2462 s
   PASS  routing      6 of 6 items passed, 2528 s
   PASS  drc          3 of 3 items passed, 3418 s
   PASS  mutants      2 of 2 items passed, 3534 s
   PASS  exceptions   3 of 3 items passed, 3679 s
   PASS  constrained  19 of 19 items passed, 3680 s
   PASS  clocks       16 of 16 items passed, 3681 s
   PASS  sdc          21 of 21 items passed, 3684 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 162 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS picabo_txs: 31 passed; not applicable: antenna, rebuilt, levels

Its main figures are these, against release 1.1's run F13.

.. table::

   ==============================  ===============  ===============
   Figure                          F13 (1.1)        F16 (1.2)
   ==============================  ===============  ===============
   Worst setup slack, func SS      +112.8 ps        +116.4 ps
   Worst hold slack                +11.2 ps         +8.4 ps
   Workload power at TT            96.69 mW         53.51 mW
   Cell area                       15,537 um2       15,063 um2
   Static IR drop                  1.09%            1.16% (8.1 mV)
   Port skew, clock slew           18.0, 31.4 ps    32.6, 42.1 ps
   Mutants, coverage               93%, 100%;       93%, 100%;
                                   100%, 100%       100%, 100%
   DRC, LVS, router violations     none             none
   ==============================  ===============  ===============

The frozen check found ports, pins, pin order and outline unchanged against
release 1.1's final DEF, rebuilt in the same target. The two surviving
mutants are the same as before (now numbered 7 and 29).

4. Own checks in the same target
================================

The scan check traced and shifted all 16 chains (one of 1,386 flops and 15
of 1,385), the four-state reset check found no unknown control output, the
M7 check found 1,675 of 3,112 tracks free with the 1,038 reserved ones all
free, the SLVT share was 8.4%, and the clock report passed. The floorplan
check passed every item. The layer RC correlation gave 0.74% mean and 1.43%
at P95 on the arrival and 1.27% and 2.90% on the data delay with the fitted
layer RC, and every stage margin covered its row with the hold-padded ends
apart (placement 95 ps against 77, clock tree 255 against 105, global route
80 against 19, hold 14 against 8 and 8 against 4). The power split gave
20.91 mW of standard cells against at most 23.5 mW, and every SRAM clock
edge was an access.

5. Open items
=============

R26 leaves two gcell edges over the global route's derated capacity by one
track each, with free tracks, and detailed routing ended with no violation.
The clock tree's and the global route's setup margins stay above what the
ends that are not hold-padded need. Every SRAM figure is an estimate. The
README lists these with the rest.


