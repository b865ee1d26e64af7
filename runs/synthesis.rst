.. ===========================================================================
.. synthesis.rst -- synthesis runs and the NUM_PATHS trial
.. ===========================================================================

===========================
Picabo-TXS Synthesis Record
===========================

1. Runs
=======

Synthesis reads the RTL, the functional constraints and the slow (SS) Liberty
of LVT and SLVT, LVT first, with the macros' typical views last. It infers
clock gates, keeps every register, and builds with a 10% late cell derate,
5% over the sign-off one. The commands are in ``tools/`` (``make synth``).

The three runs below differ in ``NUM_PATHS`` alone. All are of commit
``42ec885``. Instances are counted before scan, as cells plus macros of the
synthesized netlist. Slack is the synthesis estimate at 909 ps, which counts
wires, the clock tree and port buffers but no placement, so it is an estimate.
Macro timing rests on the typical-only fakeram views.

.. table::

   ===========  ======  ======  ======  =========  ======  =====  ==========  ==========  =====
   Run          Paths   Cells   Macros  Instances  Regs    Gates  Cells um2   Total um2   Slack
   ===========  ======  ======  ======  =========  ======  =====  ==========  ==========  =====
   ``paths6``   6       60,593  15      60,608     16,659  996    10,032      24,357      +13
   ``paths8``   8       62,395  17      62,412     16,907  1,015  10,298      25,999      +12
   ``paths12``  12      64,341  21      64,362     17,376  1,050  10,825      29,278      +2
   ===========  ======  ======  ======  =========  ======  =====  ==========  ==========  =====

Slack is in ps, and gates are the inferred ``ICGx*`` clock gates. SLVT took
5.4%, 6.0% and 3.9% of the cells, well inside the limit of 32%. Each run took
about 3 minutes of CPU on 4 threads and 1.3 GB.

2. Cells by unit
================

The cells of each unit are counted by the instance that holds them. The last
row but one is the logic that synthesis left between units (port buffers,
ties and the reset fan-out) and the two reset synchronizers. The plan's
estimate is given for comparison.

.. table::

   ==============  ======  ======  ======  ========
   Instance        6       8       12      Estimate
   ==============  ======  ======  ======  ========
   ``u_wr``        10,767  10,830  10,244  5,000
   ``u_gather``    3,410   3,430   3,352   4,000
   ``u_align``     13,838  13,839  13,316  9,000
   ``u_crc``       9,685   9,695   10,527  14,000
   ``u_stage``     4,462   4,450   4,446   4,000
   ``u_seq``       5,206   6,986   9,766   6,000
   ``u_hdr``       637     638     638     5,000 with ``u_out``
   ``u_out``       5,290   5,252   4,781
   ``u_apb``       524     516     539     2,000 with ``u_cfg``
   ``u_cfg``       1,109   1,096   934
   skid buffers    3,591   3,572   3,480   2,000 with the top
   top and resets  2,089   2,108   2,339
   total           60,608  62,412  64,362  50,000
   ==============  ======  ======  ======  ========

Counts include each unit's macros (one ``u_wr``, four ``u_gather``, four
``u_stage`` and ``NUM_PATHS`` in ``u_seq``).

3. NUM_PATHS
============

Each path adds about 890 cells to the sequencer from 6 to 8 paths and about
690 from 8 to 12, with one 256 x 64 macro (688 um2), so the count moves by
some 900 instances a path. The other units move by up to 800 cells either way,
which is the spread between builds rather than an effect of the parameter.

No value brings the count near 50,000. Six paths come nearest, at 60,608
instances, which is 21% over the plan. Eight paths give 62,412 (25% over).
The excess comes from the work-request unit (10,800 against 5,000), the
aligner (13,800 against 9,000), the output unit and the skid buffers, and is
only partly offset by a smaller CRC. So the planned size is off by about
10,000 instances at any setting. ``NUM_PATHS`` stays 8 until the choice is
made.

4. Worst paths
==============

The latest paths by the synthesis estimate are below. They met 909 ps, but
by little.

.. table::

   ========  ========================================  =========================================  =====  =====
   Unit      Start                                     End                                        Slack  Depth
   ========  ========================================  =========================================  =====  =====
   wr        ``u_wr.fifo_read[0]``                     ``u_wr.fifo_count[2]``                     +12    26
   seq       ``u_cfg.rec_dest[0]``                     ``u_seq.entry_best[0][4]``                 +18    23
   out       ``pkt_tready``                            ``u_out.pkt_tdata[229]``                   +93    5
   ========  ========================================  =========================================  =====  =====

The worst path of each unit by a timing of the netlist without wires, after
slew repair alone, is below. It shows the logic depth that placement will
add wires to.

.. table::

   ========  =========================================  ========================================  =====  =====
   Unit      Start                                      End                                       Slack  Depth
   ========  =========================================  ========================================  =====  =====
   align     ``u_gather.rinfo_lane[1]``                 ``u_align.entry_end[0][10]``              -328   14
   wr        ``u_wr.fifo_count[0]``                     ``u_wr.fifo_count[2]``                    -2     28
   seq       ``u_seq.feedback_held``                    ``u_seq.entry_best[0][4]``                +58    24
   out       ``pkt_tready``                             ``u_out.pkt_header``                      +96    7
   gather    ``u_gather.piece_off[0]``                  ``u_gather.fragment_addr[0][47]``         +125   27
   skid      ``u_pld_skid.count[0]``                    ``u_pld_skid.held_first[104]``            +188   11
   crc       ``u_crc.tail2_state[28]``                  ``u_crc.crc_value[26]``                   +233   14
   apb       ``u_clk_rst.held``                         ``u_apb.c_live``                          +243   10
   stage     ``u_out.pre_valid``                        ``u_stage`` clock gate enable             +266   8
   ========  =========================================  ========================================  =====  =====

Slacks are in ps at 909 ps, and depth counts cells. The aligner's path is a
13-bit ripple sum of the request's lane and length whose every bit drives all
48 entries of the request FIFO. The synthesis estimate leaves that fan-out's
buffers to layout and meets the clock, but no other path depends as much on
the buffering that placement will build. The work-request FIFO count and the
sequencer's pick run 23 to 28 cells deep and have the least margin of logic
that is not fan-out.

5. Equivalence and constraints
==============================

The ``paths8`` netlist was proved equal to the RTL (``make equiv``) in about
two minutes on 4 threads, with ``scan_en`` held at 0, ``scan_out`` removed
from both sides and both resets named. The RTL's own open values (reads past
the end of the 48-entry request FIFO in ``txs_align`` and the 5-entry CRC
FIFO in ``txs_out``, and unknown constants) were taken as free to match, as
sign-off's comparison takes them. A copy of the same netlist with the
inverter on ``wr_ready`` changed into a buffer failed (not equivalent, exit
1, about five minutes). A change inside the CRC's XOR tree gave no answer
within 30 minutes and was stopped.

The early sign-off run on the ``paths8`` netlist passed the checks of the
constraints (sdc, constrained, exceptions and lock) in both modes, with
41,221 timed endpoints, 12 exceptions and 2,398 endpoints under them.

6. Not checked
==============

Slack here rests on the synthesis estimate and on the macros' typical views.
No placed netlist of this commit was proved equal yet, and the timing of the
shift mode was not looked at beyond the constraint checks of the early
sign-off run.
