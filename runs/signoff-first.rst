.. ===========================================================================
.. signoff-first.rst -- first whole sign-off run on the routed layout
.. ===========================================================================

=================================
Picabo-TXS First Sign-off Run
=================================

1. Run
======

The whole sign-off command ran once on the routed layout of run R2 (layout
flow at commit 607b84e, RTL at commit f0f448c), with 8 cores, in 63 minutes.
It judged both modes at the SS, TT and FF corners from parasitics that it
extracted itself. Its verdict was the one below.

::

   SIGNOFF FAIL picabo_txs (not signed off): 26 passed; failed: electrical, record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

2. Failing and open items
=========================

Every item that did not pass is listed below with the report's own line.

::

   FAIL  electrical   12 of 13 items passed, 756 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11]
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_queue_header_edges: 30 (at most 15)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for picabo_txs: run once with --record, and commit it

The two scan inputs feed their chains' first flops straight from the port.
The design review's R5 figure cannot be met while packets leave in the order
cut, as Picabo-TXS Design Review explains. The run was not recorded, because
the layout changes once more for the port buffers. All three stand in the
pending lists.

3. Timing
=========

Worst slacks by mode and corner are below, in ps.

.. table::

   =====  ======  =====  =====
   Mode   Corner  Setup  Hold
   =====  ======  =====  =====
   func   SS      +73.4  +21.8
   func   TT      +196   +14.2
   func   FF      +243   +3.9
   shift  SS      +4872  +21.8
   shift  TT      +4905  +14.2
   shift  FF      +4921  +3.9
   =====  ======  =====  =====

Recovery, removal, gating and pulse width passed in every mode and corner
(45 of 45 slack items). Clock latency at the registers was 287 ps at SS, with
25.9 ps of skew, 19.4 ps of skew at port registers and 39.6 ps of clock slew
at TT.

4. Layout and power
===================

The other figures of the run are below.

.. table::

   ==========================  ==================================
   Figure                      Value
   ==========================  ==================================
   Die                         204.48 x 306.72 um (62,718 um2)
   Core                        200.12 x 300.24 um (60,085 um2)
   Standard-cell area          15,327 um2, 87,023 placed cells
   Macro area                  16,056 um2
   Utilization                 52.6%
   Router violations           0
   DRC violations              0 (77,007 stock markers)
   LVS                         7 of 7 items passed
   Wire length                 887,874 um
   Power (workload, TT)        100.1 mW, of which macros 79.1 mW
   Static IR drop              0.99% (6.9 mV)
   ==========================  ==================================

The macros' power is the specification's estimate, and their timing views are
typical only, so power, drop and every path through a macro are estimates.
