.. ===========================================================================
.. signoff-r5.rst -- whole sign-off run on layout run R5
.. ===========================================================================

==============================
Picabo-TXS Sign-off Run on R5
==============================

1. Run
======

The whole sign-off command ran on the routed layout of run R5 (RTL and
layout flow at commit 20e2341, pending list at commit fc9f229), with 8 cores
and ``--record``, in 75 minutes. It judged both modes at the SS, TT and FF
corners from parasitics that it extracted itself, and wrote its figures to
``runs/signoff.csv``. Its verdict was the one below.

::

   SIGNOFF OPEN picabo_txs (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but one goal, which stands in the pending list.

::

   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_queue_header_edges: 30 (at most 15)

The design review's R5 figure cannot be met while packets leave in the
order cut, as Picabo-TXS Design Review explains.

2. Timing
=========

Worst slacks by mode and corner are below, in ps.

.. table::

   =====  ======  =====  =====
   Mode   Corner  Setup  Hold
   =====  ======  =====  =====
   func   SS      +86.2  +20.8
   func   TT      +189   +15.5
   func   FF      +240   +7.3
   shift  SS      +4762  +20.8
   shift  TT      +4814  +15.5
   shift  FF      +4843  +7.3
   =====  ======  =====  =====

The worst setup path runs from ``u_out.extra_pending`` to
``u_out.pkt_tdata[149]``, and the worst hold path from ``apb_paddr[8]`` to
its boundary register at FF. Recovery, removal, gating and pulse width
passed in every mode and corner (45 of 45 slack items). The registers of
``clk`` see the clock at 285 ps on average at SS, with 16.8 ps of skew at
the port registers and 41.0 ps of clock slew at TT.

3. Layout and power
===================

The other figures of the run are below.

.. table::

   ==========================  ==================================
   Figure                      Value
   ==========================  ==================================
   Die                         204.95 x 307.43 um (63,007 um2)
   Core                        60,340 um2
   Standard-cell area          16,196 um2
   Macro area                  16,056 um2
   Utilization                 53.5%
   Router violations           0
   DRC violations              0 (81,098 stock markers)
   LVS                         7 of 7 items passed
   Wire length                 906,289 um
   Power (workload, TT)        100.6 mW, of which macros 79.1 mW
   Static IR drop              1.00% VDD, 0.88% VSS (7.0 mV)
   Mutants caught              28 of 30, and 19 of 20 in control
   Coverage                    99.8% of lines and of branches
   ==========================  ==================================

The macros' power is the specification's estimate, and their timing views are
typical only, so power, drop and every path through a macro are estimates.
The DRC deck ran on 131 of the die's 651 windows, which the command draws at
random, and 81,098 markers in 16 rules that stock blocks break too were not
judged.

4. Survivors and uncovered code
===============================

Three mutants survived the bench: ``!b1_valid`` held at 1 in the aligner's
idle term, ``flight_room`` held at 1 in the work-request unit's cut
condition, and ``victim`` held at 0 in the sequencer's feedback match. The
lines not covered are the upper half of the status counters
(``rtl/txs_cfg.sv``, lines 241 and 242), which steps only after 65,536
events.
