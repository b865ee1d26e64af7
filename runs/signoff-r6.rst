.. ===========================================================================
.. signoff-r6.rst -- whole sign-off run on layout run R6
.. ===========================================================================

==============================
Picabo-TXS Sign-off Run on R6
==============================

1. Run
======

The whole sign-off command ran as run F3 on the routed layout of run R6,
after its hold ECO (RTL at commit 20e2341, layout flow and bench at commit
dd1d5ec), with 8 cores and ``--record``, in 78 minutes. It judged both modes
at the SS, TT and FF corners from parasitics that it extracted itself, and
wrote its figures to ``runs/signoff.csv``. Its verdict was the one below.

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
   func   SS      +82.9  +33.8
   func   TT      +217   +21.8
   func   FF      +256   +12.9
   shift  SS      +4781  +33.8
   shift  TT      +4834  +21.8
   shift  FF      +4866  +12.9
   =====  ======  =====  =====

The worst setup path runs from ``u_wr.chosen_queue[5]`` to the enable of a
clock gate in the work-request unit, and the worst hold path is a shift path
from ``u_out.pkt_tdata[368]`` to ``u_out.pkt_tdata[372]/SI`` at FF. The end
that R6 missed by 1.8 ps before its ECO no longer appears. Recovery,
removal, gating and pulse width passed in every mode and corner (45 of 45
slack items). The registers of ``clk`` see the clock at 284 ps on average at
SS, with 16.4 ps of skew at the port registers and 33.0 ps of clock slew at
TT.

3. Layout and power
===================

The other figures of the run are below.

.. table::

   ==========================  ==================================
   Figure                      Value
   ==========================  ==================================
   Die                         204.95 x 307.43 um (63,007 um2)
   Core                        60,339 um2
   Standard-cell area          15,829 um2
   Macro area                  16,056 um2
   Utilization                 52.8%
   Router violations           0
   DRC violations              0 (76,249 stock markers)
   LVS                         7 of 7 items passed
   Wire length                 860,300 um
   Power (workload, TT)        103.4 mW, of which macros 79.1 mW
   Static IR drop              1.00% VDD, 0.89% VSS (7.0 mV)
   Mutants caught              28 of 30, and 20 of 20 in control
   Coverage                    99.8% of lines and of branches
   ==========================  ==================================

The macros' power is the specification's estimate, and their timing views are
typical only, so power, drop and every path through a macro are estimates.
The DRC deck ran on 131 of the die's 651 windows, which the command draws at
random, and 76,249 markers in 15 rules that stock blocks break too were not
judged. The cells' own power came out at 24.3 mW against 21.5 mW on R5,
with fewer cells, and its cause was not looked into.

4. Survivors and uncovered code
===============================

Two mutants survive the bench: ``!b1_valid`` held at 1 in the aligner's idle
term, and ``flight_room`` held at 1 in the work-request unit's cut
condition. Neither was seen to change a port in the twelve runs and 64
extra cases, with every port hashed each cycle. The first is masked because
a beat in that stage always has its packet's header in the sequencer, the
header FIFO or the output unit, whose idle terms are then 0. The second
only lets a queue's state reach the cut register a cycle early, since the
SGE walk of the previous packet still holds the next cut. Both rest on
reasoning and simulation, not on a proof. The lines not covered are the
upper half of the status counters (``rtl/txs_cfg.sv``, lines 241 and 242),
which steps only after 65,536 events.
