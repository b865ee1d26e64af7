.. ===========================================================================
.. signoff-r12.rst -- whole sign-off run on layout run R12
.. ===========================================================================

===============================
Picabo-TXS Sign-off Run on R12
===============================

1. Run
======

The whole sign-off command ran as run F4 on layout run R12 of the frozen
six-path RTL (commit 5718070) in the fixed outline, with the flow of commit
``d95515b``. It was started by ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of that commit with an empty build folder, so synthesis, the
layout flow, the hold ECO, the GDS and the sign-off all came from committed
files. The netlist, the final database and the final DEF came out bit for
bit equal to those of R12 in the working tree. The whole target took 98
minutes on 8 cores, the sign-off command 80 of them, and its verdict was
the one below.

::

   SIGNOFF PASS picabo_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check is not applicable because the run wrote its figures to
``runs/signoff.csv``. The project's own checks, the floorplan check and the
layer RC and stage-margin correlation, which the same target runs after the
sign-off command, all passed.

2. Timing
=========

Worst slacks by mode and corner are below, in ps.

.. table::

   =====  ======  ======  =====
   Mode   Corner  Setup   Hold
   =====  ======  ======  =====
   func   SS      +125.7  +31.6
   func   TT      +210.2  +19.9
   func   FF      +253.9  +7.1
   shift  SS      +4708   +31.6
   shift  TT      +4785   +19.9
   shift  FF      +4825   +7.1
   =====  ======  ======  =====

The worst setup paths run from ``pkt_tready`` to the ``pkt_tdata`` output
registers through their hold mux (``u_out.pkt_tdata[403]``), as the
interface's ready rule sets them. The worst hold ends are SGE write-data
pins fed from the work-request unit at FF
(``u_gather.g_bank[2].u_sge.u_macro/wd_in[36]`` from
``u_wr.sge_wr_addr[20]``, +7.1 ps), which rest on the fakerams'
typical-only views. The registers of ``clk`` see the clock at 328 ps on
average at SS, with 15.1 ps of skew at the port registers and 34.0 ps of
clock slew at TT. Recovery, removal, gating and pulse width passed in every
mode and corner (45 of 45 slack items).

3. Layout and power
===================

The other figures of the run are below.

.. table::

   ==========================  ==================================
   Figure                      Value
   ==========================  ==================================
   Die                         199.152 x 298.62 um (59,471 um2)
   Core                        56,918 um2
   Standard-cell area          15,555 um2
   Macro area                  14,651 um2
   Utilization                 53.5%
   Router violations           0
   DRC violations              0 (67,283 stock markers)
   LVS                         7 of 7 items passed
   Wire length                 813,882 um
   Power (workload, TT)        96.7 mW, of which macros 70.7 mW
   Static IR drop              1.29% (9.0 mV)
   Mutants caught              26 of 30, and 19 of 20 in control
   Coverage                    100% of lines and of branches
   ==========================  ==================================

The macros' power is the specification's estimate, and their timing views are
typical only, so power, drop and every path through a macro are estimates.
The DRC deck ran on 120 of the die's 600 windows, which the command draws at
random, and 67,283 markers in 13 rules that stock blocks break too were not
judged. The cells' own power is 26.0 mW, of which 11.8 mW is the clock.

4. Survivors
============

Five mutants survive the bench: four of the 30 drawn over all modules and
one of the 20 in control logic, against bars of 26 and 14 caught.

.. table::

   ======  =========================================================================
   Number  Change
   ======  =========================================================================
   7       ``!b1_valid`` stuck at 1 in the aligner's idle term
   19      bit 8 of the compared score stuck at 0 where feedback updates a path
   21      bit 0 of a constant inverted in ``entry_valid[entry]`` of the feedback
           match
   28      ``flight_room`` stuck at 1 in the work-request unit's cut condition
   110     ``victim`` stuck at 0 in ``victim == feedback_entry`` of the feedback
           apply
   ======  =========================================================================

Mutant 110 had been caught on the eight-path RTL by one feedback and
eviction collision in the race run, and that run no longer catches it at
six paths. The mutant record gives what the equivalence proofs and the
side-by-side simulations found for each.

After F4, commit ``e0c14be`` moved two cases of the bench back onto what
they tested at eight paths: the race run's cached score above 255 to path 1
and the core_reset run's feedback after a reset to path 5, in place of a
path 6 that no longer exists. The mutant check alone on that commit
(``--only lock,design,bench,coverage,mutants``) caught 28 of 30 and 19 of
20, with mutants 7, 28 and 110 left, and coverage stayed at 100%.
