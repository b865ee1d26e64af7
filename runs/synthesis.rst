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

Each trial below synthesized one commit at 6, 8 and 12 paths, with nothing
else changed. Instances are counted before scan, as cells plus macros of the
synthesized netlist. Slack is the synthesis estimate at 909 ps, which counts
wires, the clock tree and port buffers but no placement, so it is an
estimate, and macro timing rests on the typical-only fakeram views.

.. table::

   ===========  =====  ======  ======  =========  ======  =====  =========  =========  =====
   Commit       Paths  Cells   Macros  Instances  Regs    Gates  Cells um2  Total um2  Slack
   ===========  =====  ======  ======  =========  ======  =====  =========  =========  =====
   ``42ec885``  6      60,593  15      60,608     16,659  996    10,032     24,357     +13
   ``42ec885``  8      62,395  17      62,412     16,907  1,015  10,298     25,999     +12
   ``42ec885``  12     64,341  21      64,362     17,376  1,050  10,825     29,278     +2
   ``76fd4a0``  6      69,318  15      69,333     22,014  1,350  11,930     26,255     +3
   ``76fd4a0``  8      72,673  17      72,690     22,277  1,367  12,194     27,896     +4
   ``76fd4a0``  12     76,372  21      76,393     22,746  1,402  12,730     31,184     +1
   ``20e2341``  8      72,436  17      72,453     22,407  1,376  12,322     28,024     +0
   ``4077857``  6      72,514  15      72,529     22,177  1,359  12,107     26,432     +1
   ===========  =====  ======  ======  =========  ======  =====  =========  =========  =====

Slack is in ps, and gates are the inferred clock gates. Commit ``20e2341``
(run S3) is the RTL with the staging ring, the return credit in beats and
``QUEUE_BUSY``, at the 8 paths then planned. Commit ``4077857`` (run S4) is
the frozen RTL at ``NUM_PATHS`` = 6, from which the outline was fixed. SLVT took 3% to 6% of
the cells in every run, well inside the limit of 32%. Each run took about 3
minutes of CPU on 4 threads and 1.3 GB.

Between the two trials the RTL deepened the header FIFO to 48 entries, gave
the aligned-beat FIFO a fourth entry and started a packet body only once its
CRC is known, which added some 5,300 registers. The second trial also gates
clocks with ``ICGx4`` alone. The first had taken ``ICGx8DC``, because
synthesis uses the last gate of the list that it is given, and a DC gate
needs 75 to 150 ps of enable setup against 45 to 90 ps for the plain ones.
At 8 paths the change saved 530 um2 and cost some 1,200 more cells,
mostly buffers.

2. Cells by unit
================

The cells of commit ``76fd4a0`` are counted below by the instance that holds
them, macros included. The last row but one is the logic that synthesis left
between units (port buffers, ties and the reset fan-out) with the two reset
synchronizers. The plan's estimate is given for comparison.

.. table::

   ==============  ======  ======  ======  ========
   Instance        6       8       12      Estimate
   ==============  ======  ======  ======  ========
   ``u_wr``        10,376  10,881  10,750  5,000
   ``u_gather``    3,387   3,448   3,429   4,000
   ``u_align``     15,989  16,478  16,495  9,000
   ``u_crc``       9,456   9,185   9,240   14,000
   ``u_stage``     4,361   4,450   4,452   4,000
   ``u_seq``       4,954   6,866   10,483  6,000
   ``u_hdr``       6,150   6,156   6,173   5,000 with ``u_out``
   ``u_out``       7,440   7,928   8,077
   ``u_apb``       526     509     514     2,000 with ``u_cfg``
   ``u_cfg``       1,032   1,080   1,079
   skid buffers    3,569   3,522   3,501   2,000 with the top
   top and resets  2,093   2,187   2,200
   total           69,333  72,690  76,393  50,000
   ==============  ======  ======  ======  ========

2.1 Run S4 by unit
------------------

The cells of run S4 (commit ``4077857``, 6 paths) by the instance that holds
them are below, from ``build/synth/reports/units.txt``. Areas are Liberty
areas with the macros included.

.. table::

   ==============  ======  ======  ==========
   Instance        Cells   Macros  Area (um2)
   ==============  ======  ======  ==========
   ``u_wr``        11,211  1       2,879.1
   ``u_gather``    3,494   4       3,348.0
   ``u_align``     16,607  0       2,821.3
   ``u_crc``       9,198   0       1,476.0
   ``u_stage``     4,584   4       6,842.0
   ``u_seq``       5,149   6       4,950.1
   ``u_hdr``       6,164   0       1,750.0
   ``u_out``       8,183   0       1,234.2
   ``u_apb``       508     0       91.0
   ``u_cfg``       1,380   0       182.6
   skid buffers    3,483   0       725.6
   top and resets  2,553   0       132.0
   total           72,514  15      26,431.8
   ==============  ======  ======  ==========

S4 has 3,181 more instances than the trial's 69,333 at 6 paths, because the
staging ring, the return credit in beats and ``QUEUE_BUSY`` came after the
trial. LVT takes 95.8% of the cells and SLVT 4.2%. The latest path by the
estimate runs from ``u_wr.new_queue[1]`` to ``u_wr.last_served[3]`` in the
scheduler, with 1 ps to spare; the sequencer's pick follows at +8.5 ps.

The placed and scan-stitched layout of S4's netlist (layout run R10, with
``scan_en`` held at 0 and ``scan_out`` removed) was proved equal to the RTL
by ``make equiv`` in 69 s on 4 threads: EQUIVALENT (exit 0), with the 15
macros compared at their pins.

3. NUM_PATHS
============

Each path adds about 950 instances to the sequencer from 6 to 8 paths and
about 900 from 8 to 12, one 256 x 64 macro (688 um2) among them. The other
units move by up to 800 cells either way, which is the spread between builds
rather than an effect of the parameter.

No value brings the count near 50,000. Six paths come nearest, at 69,333
instances (39% over the plan), against 72,690 at eight. The excess lies in
the work-request unit (10,900 against 5,000), the aligner (16,500 against
9,000), the header FIFO and output (14,100 against 5,000) and the skid
buffers, and is only partly offset by a smaller CRC. So the planned size is
off by some 20,000 instances at any setting. ``NUM_PATHS`` is set to 6, the
value nearest the plan, and the planned size is corrected to S4's count.

4. Worst paths
==============

The latest paths of commit ``76fd4a0`` at 8 paths, by the synthesis estimate,
are below. They met 909 ps, but by little.

.. table::

   ====  ==============================  ==============================  =====  =====
   Unit  Start                           End                             Slack  Depth
   ====  ==============================  ==============================  =====  =====
   seq   ``u_cfg.rec_path[0]``           ``u_seq.entry_best[0][5]``      +4     20
   wr    ``u_wr.new_queue[4]``           ``u_wr.last_served[0]``         +7     22
   seq   ``u_seq.feedback_held``         ``u_seq.entry_best[0][2]``      +7     21
   out   ``pkt_tready``                  ``u_out.pkt_tdata[328]``        +84    5
   ====  ==============================  ==============================  =====  =====

The worst path of each unit by a timing of the same netlist without wires,
after slew repair alone, is below. It shows the logic depth to which
placement will add wires.

.. table::

   ======  ================================  ================================  =====  =====
   Unit    Start                             End                               Slack  Depth
   ======  ================================  ================================  =====  =====
   wr      ``u_wr.fifo_count[1]``            ``u_wr.fifo_count[2]``            +45    28
   seq     ``u_seq.feedback_held``           ``u_seq.entry_best[0][7]``        +89    23
   out     ``pkt_tready``                    ``u_out.pkt_tdata[63]``           +131   7
   gather  ``u_stage.write_buffer``          ``u_gather.credit[12]``           +135   21
   align   ``u_align.request_lane[1]``       ``u_align.sum_first_count[2]``    +171   21
   crc     ``u_crc.tail1_bytes[0]``          ``u_crc.tail2_term[26]``          +198   14
   stage   ``u_out.need_header``             ``u_stage.read_address[2]``       +215   15
   skid    ``u_pld_skid.count[0]``           ``u_pld_skid.held_first[108]``    +218   12
   ======  ================================  ================================  =====  =====

Slacks are in ps at 909 ps, and depth counts cells. In the first trial the
aligner's worst path was a 13-bit ripple sum of a request's lane and length
whose every bit drove all 48 entries of the request FIFO, at -328 ps without
wires. The RTL now forms that sum between two registers, and the aligner has
171 ps. The sequencer's pick and the work-request unit's FIFO count and
scheduler are now the deepest paths, at 20 to 28 cells, and have the least
margin. The ``pkt_tready`` path is shallow, but it drives some 580 flops from
a pin with 455 ps of budget, so its buffer tree will take most of its margin.

The reset pins stay on paths to every register in operation. Synthesis
builds each reset synchronizer's test mux in a form without glitches, whose
redundant term reads ``rst_n`` beside the select, so case analysis of
``scan_mode`` cannot cut it. The constraints bound these paths to one core
period, and they met it here with 430 ps to spare.

5. Equivalence and constraints
==============================

The netlist of ``76fd4a0`` at 8 paths was proved equal to the RTL
(``make equiv``) in 45 s on 4 threads, with ``scan_en`` held at 0,
``scan_out`` removed from both sides and both resets named. The RTL's own
open values, a read past the end of the 5-entry CRC FIFO in ``txs_out`` and
unknown constants, were taken as free to match, as sign-off's comparison
takes them. Without that the check gave no answer in 10 minutes.

The placed layout of the same netlist (``build/pnr/placed.def``, with
22,269 scan flops, two lockup latches and all 16 chains stitched) was proved
equal to the RTL in the same way in 45 s.

To show that the check fails, a copy of the ``42ec885`` netlist with the
inverter on ``wr_ready`` changed into a buffer was run: it was found not
equivalent at ``wr_ready`` (exit 1) in about five minutes. A change inside
the CRC's XOR tree gave no answer within 30 minutes and was stopped.

The early sign-off run on the ``76fd4a0`` netlist at 8 paths passed the
constraint checks (sdc, constrained, exceptions and lock) in both modes,
with 52,665 timed endpoints, 12 exceptions and 2,630 endpoints under them.

6. Not checked
==============

Slack here rests on the synthesis estimate and on the macros' typical views.
The timing of the shift mode was not looked at beyond the constraint checks.
