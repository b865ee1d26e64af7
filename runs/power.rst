.. ===========================================================================
.. power.rst -- standard-cell power from layout R5 to R6
.. ===========================================================================

==================================
Picabo-TXS Cell Power, R5 and R6
==================================

1. Result
=========

Sign-off run F2 gave 100.6 mW of workload power at TT on layout R5, and F3
gave 103.4 mW on layout R6, with 79.1 mW of macro power in both. The
standard cells' own power rose from 21.5 to 24.3 mW, although R6 has 11,821
fewer standard cells and 11,537 fewer hold buffers. The rise lies in the
free-running ``clk`` tree and in the clock gates. After the clock tree of R6
was built, its setup repair left 1,278 of the 1,376 clock gates as DC
versions, whose clock pin loads the tree 2.7 times as much, against 36 in R5.

The cause is the scan order by clock gate of commit 33e9522, and neither the
setup margins nor the hold ECO of commit dd1d5ec. A rebuild of commit 33e9522
up to the clock tree, with R5's margins of 60 ps and 14 ps, gave the same
tree and exactly the same mix of clock gates as R6.

2. Power by class
=================

The power of each instance in ``power/instances.tsv`` of the two power runs
(section 5) is summed by class below, in mW. The clock trees hold the
buffers that the tree builder added, named ``clkbuf_*``. Repair buffers
include the logic that the repair rebuilt. The units' logic is grouped by the
instance name's ``u_*`` prefix, and top-level cells (``_NNNNN_``) are mostly
inverters on register outputs. Taps, ties, fill and decaps are left out, and
so are the macros.

.. table::

   ===========================================  ======  ======  =====  =====  ======
   Class                                        Cells   Cells   R5     R6     Change
                                                R5      R6      (mW)   (mW)   (mW)
   ===========================================  ======  ======  =====  =====  ======
   ``clk`` tree buffers                         453     427     6.96   9.28   +2.32
   ``pclk`` and gated-clock tree buffers        79      71      0.12   0.09   -0.03
   Clock gates                                  1,376   1,376   1.79   2.56   +0.77
   Registers                                    22,407  22,407  7.95   8.01   +0.06
   Hold buffers                                 19,381  7,844   0.63   0.42   -0.21
   Repair and port buffers                      7,265   6,971   1.17   1.11   -0.07
   Scan lockup latches, port buffers and gates  51      49      0.00   0.00   0.00
   Logic, ``u_crc``                             8,208   8,224   1.02   1.02   +0.01
   Logic, ``u_align``                           10,139  10,135  0.77   0.76   -0.01
   Logic, ``u_out``                             6,761   6,858   0.38   0.32   -0.06
   Logic, ``u_stage``                           2,780   2,784   0.25   0.26   +0.01
   Logic, other units                           17,810  17,724  0.22   0.21   -0.01
   Logic, top level                             2,341   2,359   0.26   0.23   -0.03
   Total                                        99,051  87,229  21.50  24.26  +2.76
   ===========================================  ======  ======  =====  =====  ======

The ``clk`` tree gained 2.57 mW of switching power and lost 0.25 mW of
internal power with 26 fewer buffers. The clock gates gained 0.85 mW of
internal power. Hold buffers, most of which pad scan inputs, saved 0.21 mW.
The sign-off figures of the two runs agree with this split.

.. table::

   ========================  ========  ========  ======
   Figure                    R5        R6        Change
   ========================  ========  ========  ======
   Power (mW)                100.62    103.37    +2.76
   Macros (mW)               79.12     79.12     0.00
   Clock (mW)                8.86      11.92     +3.06
   Sequential (mW)           7.95      8.01      +0.06
   Combinational (mW)        4.69      4.33      -0.36
   Internal (mW)             63.39     63.79     +0.40
   Switching (mW)            8.41      10.80     +2.39
   Leakage (mW)              2.42      2.39      -0.03
   Workload (ns)             4524.547  4524.547  0
   Workload energy (nJ)      455.24    467.72    +12.48
   ========================  ========  ========  ======

Internal, switching and leakage power include the macros' Liberty part
(52.7 mW) but not the 26.4 mW that the specification's estimate adds to them.

3. Cause
========

The repair after the clock tree sizes the clock gates along with the other
cells. In R6 it replaced most of them with the DC versions, whose clock pin
is 6.17 fF against 2.27 fF (LVT, and 6.39 against 2.35 fF for SLVT). The
mix of clock gates was the same in R6's clock-tree, routed and final
databases, and the placed databases of both runs hold 1,376 ICGx4 gates.

.. table::

   =======================  ============  =====  =====
   Clock gates              CLK pin (fF)  R5     R6
   =======================  ============  =====  =====
   ICGx1 to ICGx5           2.27 to 2.35  1,340  98
   ICGx2p67DC to ICGx8DC    6.17 to 6.39  36     1,278
   =======================  ============  =====  =====

The load on the ``clk`` tree nets below was taken from the final DEF, the
TT Liberty and the sign-off run's TT parasitics. The macros' clock pins are
left out, and are the same 17 pins in both.

.. table::

   ====================================  =======  =======
   Load on the ``clk`` tree (pF)         R5       R6
   ====================================  =======  =======
   Clock gate clock pins (1,373)         3.31     8.14
   Register clock pins (2,415)           1.19     1.19
   Tree buffer inputs                    1.00     0.90
   Extracted wire                        1.61     1.64
   Total                                 7.11     11.88
   ====================================  =======  =======

At 0.7 V and the workload's 2.200e9 transitions a second on ``clk``, the
extra 4.77 pF accounts for 2.571 mW, and the sign-off run measured 2.572 mW
more switching power on the tree.

The repair had far more to mend at the clock-gate enables in R6, whose tree
clocks the gates earlier against the registers that drive them. Before repair, R5's worst setup end was a data input at
+13.6 ps. In R6 it was a clock-gate enable at -103.7 ps, and 871 ends lay
below the 97 ps margin (222 below 60 ps in the rebuild of commit 33e9522,
against 91 in R5). The worst setup skew after the tree ends at a clock gate
in both runs, and grew by 33 ps.

::

   R5:  311.48 source latency u_hdr.count[5]$_SDFF_PP0_/CLK ^
       -196.63 target latency u_out.clockgate$_35/CLK ^
        129.10 setup skew
   R6:  327.50 source latency u_gather.walk_state[0]$_SDFFE_PP0P_/CLK ^
       -178.18 target latency u_wr.clockgate$_63/CLK ^
        162.39 setup skew

The order by clock gate pulls each gate's registers together in the global
placement that follows the stitch. The nets from the gates to their
registers span 16.6 um on average at placement (half-perimeter), against
23.8 um in R5.

A possible fix is to keep the DC clock gates out of the setup repair and to
meet the enables by other means. It has not been tried, and its cost in
setup slack at the enables is not known.

4. Workload activity
====================

The workload run and its case files (``tests/cases/workload_*``) are the
same at commits fc9f229 and dd1d5ec, which changed only the pending and race
cases and the reference model. Both power runs simulated 4,977 cycles in
4,524.547 ns. Of the pins that both netlists share, every port (1,539),
every register output (22,407) and every clock gate output (1,376) has the
same toggle count in both runs, so the activity does not explain the rise.

5. Runs
=======

Each layout was rebuilt from its own commit in a separate checkout, with
synthesis and then ``make final`` on 4 threads, one after the other. The
power check of the sign-off command then ran alone on each
(``--only power -j 4``), which needed no other check.

.. table::

   ============  =======  ===============================  =========  ====================================
   Run           Commit   Steps                            Time       Result
   ============  =======  ===============================  =========  ====================================
   R5 rebuild    fc9f229  synthesis, layout to final       11.0 min   17,148 and 2,233 hold buffers,
                                                                      32,488 um2, as R5
   R6 rebuild    dd1d5ec  synthesis, layout, hold ECO      13.7 min   5,822, 1,823 and 199 hold buffers,
                                                                      ECO hold +13.28 ps, as R6
   Scan order    33e9522  synthesis, layout to clock tree  4.8 min    tree and clock gates as R6
   Power, R5     fc9f229  power check                      26.4 min   100.62 mW (F2: 100.616), 2.4 GB
   Power, R6     dd1d5ec  power check                      24.4 min   103.37 mW (F3: 103.375), 2.4 GB
   ============  =======  ===============================  =========  ====================================

Both rebuilt totals lie within 0.01% of the recorded ones. The power check
passed 4 of 4 items in each run.

6. Not checked
==============

Why the tree reaches the clock gates earlier after the order change was not
traced beyond the figures in section 3. Glitch power is left out, because
the activity comes from a simulation without cell delays, and the macros'
power is the specification's estimate. Only the TT corner and the workload
run were measured. No layout without DC clock gates was built.
