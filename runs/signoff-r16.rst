.. ===========================================================================
.. signoff-r16.rst -- whole sign-off runs on layout run R16
.. ===========================================================================

===============================
Picabo-TXS Sign-off Run on R16
===============================

1. Layout run R16
=================

On R13 the stage-margin check of ``make signoff`` missed at one SRAM
write-data pin, where the hold ECO had split a net that fed three SGE
banks (Picabo-TXS Layer RC and Stage Margins, section 7.4). The fakerams
ask 50 ps of hold at every corner, so their inputs took 1,018 hold buffers
on R13, and the global route's estimate of those long nets was the least
accurate of the block. The trials of that record's section 7.5 showed that
more hold margin at the SRAM inputs moved the miss to the clock tree's
setup, while clocking the SRAMs earlier lowered the hold that they need.

From commit ``da3c88e`` each SRAM's own clock buffer is fed one buffer
level further up the register tree (``MACRO_CLOCK_LEVELS_UP = 1``). The
layout log names the new feed of each macro, for example:

::

   Clock tree: u_seq.g_bank\[0\].u_path.u_macro from clknet_leaf_5_clk, beside clkbuf_leaf_304_clk     (R13)
   Clock tree: u_seq.g_bank\[0\].u_path.u_macro from clknet_4_3__f_clk, beside clkbuf_leaf_304_clk     (R16)

R16 is trial T6 of that record, bit for bit. It has the same pins, power
grid, M7 blockages and scan chains as R13 (the DEF sections and the chain
file compare equal) and the same placement, since the setting acts after
the clock tree is built. Global route ended with no overflow and no
congestion report, where R13 had left one edge over the derated capacity
by one track. Detailed route ended with no violation, and the hold ECO
found no end below its 8 ps margin.

.. table::

   ================================  ==========  ==========
   Figure                            R13         R16
   ================================  ==========  ==========
   Hold buffers, clock tree          122         48
   Hold buffers, global route        8,082       7,354
   Hold buffers, hold ECO            146         0
   Hold buffers reaching an SRAM     1,018       348
   Global-route overflow (edges)     1           0
   Flow's final setup (ps)           +87         +103
   ================================  ==========  ==========

``make handoff`` on R16 passed, with every compared arc within 1 ps of the
block at SS, TT and FF (Picabo-TXS Hand-off Views, section 7).

2. Run F8
=========

The whole sign-off command ran as run F8 on R16, started by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit ``da3c88e`` with an
empty build folder. The netlist, the final database and the final DEF came
out bit for bit equal to R16 in the work tree, and the GDS equal by
KLayout's layout comparison (230 cells; the same comparison of R13's GDS
with R16's reports a difference). The target took 100 minutes on 8 cores.

::

   SIGNOFF PASS picabo_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The layer RC correlation and the stage-margin check passed, every margin
covering the optimism measured on F8 (Picabo-TXS Layer RC and Stage
Margins, section 7.6). The floorplan check passed.

The project's scan check failed on chain 9, although its shift simulation
passed on all 16 chains:

::

   9   1385        1        1385  FAIL  after u_seq.feedback_score[10]$_DFFE_PP_ the chain reaches no scan input

The global route's repair had remapped the AND gate before ``scan_out[9]``
into a NAND2 and an inverter (``remap10307``), and the check's tracer knew
only the AND gate. Commit ``1c5e32d`` counts a NAND gate there as the gate
and one inversion. ``make checks`` then ran on F8's layout in the same
clone and passed: 16 chains traced and shifted in 1,498 cycles, no control
output unknown after reset, the M7 tracks free, SLVT 7.7%, and the clock
report. So ``make signoff`` at ``da3c88e`` ended with that failure, and
the checks pass from ``1c5e32d`` on.

3. Timing
=========

Worst slacks by mode and corner are below, in ps.

.. table::

   =====  ======  ======  =====
   Mode   Corner  Setup   Hold
   =====  ======  ======  =====
   func   SS      +112.8  +21.7
   func   TT      +205.0  +17.7
   func   FF      +254.1  +11.2
   shift  SS      +4634   +21.7
   shift  TT      +4736   +17.7
   shift  FF      +4791   +11.2
   =====  ======  ======  =====

The worst setup path runs from ``u_wr.new_queue[3]`` to
``u_wr.last_served[5]`` in the queue arbiter (+112.8 ps), and the next
from ``pkt_tready`` to ``u_out.pkt_tdata[363]`` (+116.9 ps), the path that
was worst on R13 (+96.8 ps). The worst hold end is the scan input of
``u_wr.pick_pointer[0]`` at FF (+11.2 ps), and the next two are SGE bank 0
write-data pins (+11.3 ps), which rest on the fakerams' typical-only views.
The registers of ``clk`` see the clock at 335.4 ps on average at SS, with
18.0 ps of skew at the port registers and 31.3 ps of clock slew at TT.

4. Layout and power
===================

The other figures of F8 are below, beside F6's on R13.

.. table::

   ==========================  ==================================  ==================================
   Figure                      F8 (R16)                            F6 (R13)
   ==========================  ==================================  ==================================
   Standard-cell area          15,533 um2                          15,650 um2
   Utilization                 53.4%                               53.7%
   Router violations           0                                   0
   DRC violations              0 (66,054 stock markers)            0 (66,959 stock markers)
   LVS                         7 of 7 items passed                 7 of 7 items passed
   Wire length                 811,401 um                          814,656 um
   Power (workload, TT)        96.8 mW, of which macros 70.7 mW    96.8 mW, of which macros 70.7 mW
   Static IR drop              1.09% (7.6 mV)                      1.05% (7.3 mV)
   Hold buffers                7,402                               8,350
   SLVT share                  7.7%                                5.0%
   Mutants caught              28 of 30, and 20 of 20 in control   28 of 30, and 20 of 20 in control
   Coverage                    100% of lines and of branches       100% of lines and of branches
   ==========================  ==================================  ==================================

The macros' power is the specification's estimate, and their timing views
are typical only, so power, drop and every path through a macro are
estimates. The DRC deck ran on 120 of the die's 600 windows, which the
command draws at random. Mutants 7 and 28 survive, as in F6 (Picabo-TXS Mutant Record).

5. Run F9
=========

``signoff run signoff/picabo_txs.toml --release`` ran as run F9 in the same
clone on the same layout, at commit ``d547c43``, which adds F8's record to
``runs/signoff.csv``. It took 100 minutes on 8 cores and passed with the
release bars.

::

   SIGNOFF PASS picabo_txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal F8's, and its record check found each recorded figure
within its tolerance. The shared timing audit of the ``func`` mode at SS
ran for 71 minutes (58 in F8), within the doubled time-out of 120 minutes.
