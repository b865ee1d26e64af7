.. ===========================================================================
.. integration.rst -- notes for chip integration
.. ===========================================================================

=============================
Picabo-TXS Integration Notes
=============================

1. Block
========

``picabo_txs`` is the transmit segmenter of one 400 Gb/s pipe, and the NIC
holds two copies. It is delivered as a hard block on ASAP7: the routed
database and GDS, a LEF abstract, Liberty timing views at the SS, TT and FF
corners, the final netlist with its scan chain file, extracted parasitics for
each corner, the constraints of the ``func`` and ``shift`` modes and the
list of reserved M7 stripes (``make handoff``). Its ports, registers and
behaviour are specified in Picabo-TXS Interface, and its targets in
Picabo-TXS Block Specification, section 2.

Release 1.0 of the block is signed off. The whole sign-off run F8 on the
final layout, run R16, ended in SIGNOFF PASS. The project's scan check
failed in that run on a limit of its own tracer, and the project's checks
passed on the same layout once the tracer was corrected (Picabo-TXS Design
Checks, section 5). Release 1.1 adds the DMA return check of section 4 as a
functional ECO, run E1, on R16's routed database. Its views were built at
its own commit (Picabo-TXS Release 1.1, section 3), and section 8 gives its
figures.

Release 1.2 is a new layout, run R26, of release 1.1's function, in which
each SRAM is clocked through its own clock gate. It replaces release 1.1
with the same ports, pins, outline, macros and power grid. Section 9 gives
what changed for integration, with the figures of its hand-off views, built
with the parasitics of run F15, which timed, powered and routed R26 for
sign-off. Release 1.2's sign-off results are not recorded in these notes,
but for its power.

Release 1.3 mends three faults of release 1.2's RTL and is a new layout,
run R29, which replaces release 1.2 with the same ports, pins, outline,
macros and power grid. Section 10 gives what changed for integration, with
the figures of R29's hand-off views, built with the parasitics of the whole
sign-off run F19, which gave SIGNOFF PASS on R29, and those of F19's report.

These notes describe the mainline, which is to become release 1.4. It mends
one fault of release 1.3's APB slave and is a new layout, run R33, which
replaces release 1.3 with the same ports, pins, outline, macros and power
grid. Section 11 gives what changed for integration, with the figures of
R33's hand-off views, built with the parasitics of the whole sign-off run
F25, which gave SIGNOFF PASS on R33, and those of F25's report. Other layout
figures in this document come from R16 and E1, as section 8 gives them.
Those of the die, pins, power grid and reserved stripes hold for releases
1.2 to 1.4 as well, since all three keep them unchanged.

2. Clocks and resets
====================

2.1 Clocks
----------

``clk`` is the core clock at up to 1.1 GHz, and ``pclk`` the APB clock at up
to 200 MHz. The two are asynchronous, and the block synchronizes the one
crossing between them itself, so the chip needs no timing between them. In
scan shift both ports carry the same 100 MHz tester clock, in phase.

The block's clock trees start at its ``clk`` and ``pclk`` pins. The port
budgets in section 3 are counted from the mean arrival of the clock at the
block's registers, which section 8 gives for release 1.1, section 9 for
release 1.2, section 10 for release 1.3 and section 11 for release 1.4, so
the chip's tree must balance its own registers on each interface to that
insertion delay.

2.2 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
active low, may be asserted at any time, with or without its clock, and is
released inside the block through a two-flop synchronizer in its own clock.
The release needs no timing at the chip, but takes effect only after two
edges of that clock. Either reset may be asserted alone while the other
domain runs. The table below gives what each does on its own.

.. table::

   ===========  =================================================================
   Reset        Effect at the ports while it is asserted, and after its release
   ===========  =================================================================
   ``rst_n``    ``wr_ready``, ``pld_tready``, ``fb_ready``, ``pkt_tvalid`` and
                ``dma_valid`` are low. A packet leaving on ``pkt_`` stops without
                ``pkt_tlast``, and the MAC must drop it. An APB access completes
                with ``apb_pslverr`` and no effect. ``pld_tready`` and
                ``fb_ready`` rise within 4 ``clk`` cycles of the release, and
                ``wr_ready`` stays low until software sets ``CTRL.ENABLE``.
   ``presetn``  ``apb_pready`` is low and the core domain sees no access. An
                access in progress is applied once or not at all. The core
                domain goes on sending packets. The APB master must be reset
                with it.
   ===========  =================================================================

Picabo-TXS Interface, section 9, gives the details, among them the APB
accesses that may still fail in the first cycles after a core reset.

2.3 Enable after a core reset
-----------------------------

A core reset keeps the SGE table, the queue-state words and the path banks,
but clears the sequencer's cache, so record updates that were not yet written
back are lost. ``CTRL.ENABLE`` therefore returns to 0, and ``CTRL.MTU_SEL`` to
4,096 bytes. Software must do the following, in order, before the block
takes work again:

#. write every path record of every destination that it will send to,
#. wait until the DMA engine holds no request of this block (section 4),
#. write ``CTRL`` with ``ENABLE`` set and the wanted ``MTU_SEL``.

3. Ports
========

3.1 Budgets
-----------

Every port group keeps the budget below in both directions. The budget is
the time that the chip may use outside the block, counted from the mean
arrival of the clock at the block's registers. Every input goes to one
boundary flop, with at most a buffer between, except the two ready inputs
``pkt_tready`` and ``dma_ready``, which enable their interface's output
registers through a hold mux. Every output comes from a flop. The flop counts
are from the synthesized netlist of release 1.2.

.. table::

   ==========  ======  =====  =======  ==============================================
   Ports       Edge    Clock  Budget   Flops behind the pins
   ==========  ======  =====  =======  ==============================================
   ``pld_``    west    clk    364 ps   514 boundary flops for ``pld_tdata``,
                                       ``pld_tvalid`` and ``pld_tlast``,
                                       ``pld_tready`` from a flop. ``pld_tkeep``
                                       is not read.
   ``dma_``    west    clk    364 ps   65 output flops, and ``dma_ready`` reaches 68
   ``pkt_``    east    clk    455 ps   578 output flops, and ``pkt_tready`` reaches 581
   ``fb_``     north   clk    455 ps   30 boundary flops for ``fb_data[28:0]`` and
                                       ``fb_valid``, ``fb_ready`` from a flop.
                                       ``fb_data[63:29]`` is not read.
   ``wr_``     south   clk    364 ps   125 boundary flops for ``wr_valid`` and the
                                       124 descriptor bits in use, ``wr_ready``
                                       from a flop
   ``apb_``    south   pclk   2.25 ns  47 input flops, 34 output flops
   ``scan_``   south   clk    40%      chains in section 7, budget as a share of
                                       the period in both modes
   ==========  ======  =====  =======  ==============================================

The two ready inputs leave the least time inside the block, about 400 ps
from ``pkt_tready`` to its 581 flops and about 490 ps from ``dma_ready`` to
its 68, and the chip must not take more than their budgets.

3.2 Environment
---------------

The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every
output with 4 fF. The least input and output delays are 0, so the block is
free of hold violations where its inputs change no earlier than the clock
edge at its registers, and its outputs change no earlier than that edge.

4. DMA engine
=============

The DMA engine serves the block's read requests on ``dma_`` and returns the
data on ``pld_``. It must keep the rules below, which Picabo-TXS Interface,
section 6, states in full.

- Data returns in request order. The first beat of a request holds its first
  byte at lane ``dma_addr % 64``, and every later beat starts at lane 0, so a
  request returns in ``ceil((dma_addr % 64 + dma_len) / 64)`` beats.
- The block takes the lanes and the end of each request from the request
  itself and does not read ``pld_tkeep``. A return with the wrong number of
  beats corrupts the payload of that request and of every later one. Release
  1.0 does not read ``pld_tlast`` either, so such a return goes unseen. From
  release 1.1 the block compares ``pld_tlast`` with its own end of each
  request and sets ``STATUS.DMA_ERROR``, which holds until the core reset.
  After a return one beat short the block waits for the missing beat, so
  software must reset the core domain to recover.
- The block keeps at most 256 beats and 48 requests outstanding, so return
  storage for 256 beats of this block's requests is enough. Returned data
  waits behind ``pld_tready`` for as long as the block holds it low.
- Requests are 1 to 4,092 bytes long, at most one a cycle, and never cross an
  SGE or packet boundary.
- The payload rate holds for a round trip of up to 220 cycles at an MTU of
  256 bytes and 180 cycles at 4,096 bytes, counted as in Picabo-TXS
  Interface, section 10.

The DMA engine need not be reset with the block. After a core reset, while
``CTRL.ENABLE`` is 0 and no request is outstanding, the block holds
``pld_tready`` high and drops every returning beat, so data of requests made
before the reset never becomes payload. Software must still wait until the
engine holds no request of this block before it sets ``CTRL.ENABLE``, for
example until the engine's own reset or its longest round trip has passed.

5. Software
===========

Software drives the block through the APB registers of Picabo-TXS
Interface, section 8. It must keep the rules below.

- The path banks are not initialized. Every record of a destination must be
  written before its first send, and again after every core reset
  (section 2.3).
- The records of a destination are reached one at a time through the window
  ``REC_SEL`` to ``REC_CMD``. Paths 0 to 5 exist. A record command naming path
  6 or more completes with ``apb_pslverr`` and no effect, and a feedback word
  naming such a path is taken and ignored.
- ``STATUS.DMA_ERROR`` (bit 1, release 1.1) reports a DMA return with a
  wrong beat count. Only a core reset clears it, and the block must then be
  set up again as after any core reset (section 2.3).
- The SGEs of a send must not be rewritten from the send's acceptance until
  its message closes. ``QUEUE_BUSY`` at ``0x400 + 4 * q`` reads 1 until every
  send accepted for queue ``q`` has closed, and once it reads 0 after the
  queue's last send, that send's SGEs may be rewritten. A rewrite made earlier
  gives each DMA request of the message either the old or the new entry, in
  an order that is not defined.

6. Physical
===========

6.1 Outline and pins
--------------------

The block is a fixed rectangle, 3 high by 2 wide, with its origin at the
lower-left corner. Pins sit on the edges below, and section 8 gives their
positions.

.. table::

   ======  =====  ==============================================================
   Edge    Layer  Ports
   ======  =====  ==============================================================
   west    M4     ``pld_`` and ``dma_``, the DMA engine's side
   east    M4     ``pkt_``, towards the MAC across the die
   north   M5     ``fb_``
   south   M5     ``wr_``, ``apb_``, ``scan_``, ``clk``, ``rst_n``, ``pclk``,
                  ``presetn``
   ======  =====  ==============================================================

6.2 Routing layers
------------------

The block routes signals on M2 to M7, and M8 and M9 carry its supply alone.
A third of the M7 tracks are kept free of every shape of the block for the
chip's own vertical routes. Routing blockages over the whole die height
reserve them in stripes of 32 tracks, spread evenly across the width, and
section 8 gives the stripes. No block wire, strap or via lies in them, and
the chip may use every track inside a stripe.

6.3 Supply and IR drop
----------------------

The supply pins are the ``VDD`` and ``VSS`` straps on M9 (vertical) and M8
(horizontal), over the whole core. The chip's grid must connect to the M9
straps of both nets. M1 and M2 rails feed the rows, M5 straps cross the
macros' M4 supply pins, and M6 and M7 straps carry the supply up to M8.

The specification's static IR-drop limit of 2% per rail (14 mV at 0.70 V) is
the block's own share, measured from its M8 and M9 pins to the cells. The
chip's drop down to those pins adds to it, so the chip-level budget must hold
the chip grid's drop plus 2%. Section 8 gives the block's measured drop
against this share.

The fakeram macros have no layout in the kit, so the GDS holds them as empty
cells.

7. Test
=======

Every flop is on one of 16 scan chains from ``scan_in[i]`` to
``scan_out[i]``, except the 8 flops of the reset synchronizers, which have no
scan twin. Chains are shifted with ``scan_mode`` and ``scan_en`` high and the
100 MHz tester clock on both ``clk`` and ``pclk``. A lockup latch sits where a
chain passes from the ``pclk`` tree to the ``clk`` tree. Each ``scan_in`` pin
drives its chain through one buffer, and each ``scan_out`` pin is driven from
the last flop through an AND gate with ``scan_mode`` and a buffer, so it is 0
in operation. Repair may remap that gate into a NAND gate and an inverter, as
it did in chain 9 of R16. The chain file gives every chain's order. Each
ASAP7 scan flop passes its state on from its inverting output, so a chain
inverts once for every flop and once for every inverter that repair put
between them. With ``scan_mode`` high the resets are taken straight from
``rst_n`` and ``presetn``, so the tester controls them. Sections 8 to 11
give the chain lengths of each release.

8. Layout figures
=================

Every layout figure of releases 1.0 and 1.1 stands in this section, with the
run that gave it, and sections 9 to 11 give those of later releases.
Layout run R16 (commit ``da3c88e``) placed and routed the netlist of
synthesis run S4 in the fixed outline at six paths. It differs from the
earlier run R13 in one setting of the clock tree, which feeds each SRAM's own
clock buffer one buffer level further up the tree (section 12). The whole
sign-off run F8 rebuilt that commit from a clean clone, to the same netlist,
final database and DEF bit for bit, and judged that layout. Figures marked
as estimates rest on the fakeram models, as section 12 explains.

The main figures are below.

.. table::

   ====================================  ====================================  =====
   Figure                                Value                                 Run
   ====================================  ====================================  =====
   Die                                   199.152 x 298.62 um (59,471 um2)      R16
   Core                                  2.16 to 196.992 um by 3.24 to         R16
                                         295.38 um
   M7 tracks reserved                    1,038 of 3,112 in 33 stripes          R16
   M9 supply straps, each net            18, 1.6 um wide, 10.8 um pitch        R16
   M8 supply straps, each net            27, 1.6 um wide, 10.8 um pitch        R16
   First M9 strap (VSS, VDD)             x = 5.376 um, 8.576 um                R16
   First M8 strap (VSS, VDD)             y = 6.51 um, 9.71 um                  R16
   Grid drop by the power-grid script    8.35 of 8.40 mV allowed, at an        R16
                                         assumed 150 mW (estimate)
   Power (workload, TT)                  96.8 mW, of which the macros 70.7 mW  F8
                                         (estimate)
   Clock slew at register clock pins     31.3 ps at TT                         F8
   Scan flops                            22,169 in 16 chains                   R16
   ====================================  ====================================  =====

The grid drop is the power-grid script's own estimate, with which it chose
the strap pitch. It spreads an assumed 150 mW evenly over the core and holds
the drop to 60% of the 2% limit.

The static drop that run F8 measured on each rail at the workload's power,
with each net fed at its 18 M9 straps, is below against the block's share of
section 6.3. It is an estimate.

.. table::

   ======  =============  ===================  ==========
   Rail    Block's share  Static drop, F8      Remaining
   ======  =============  ===================  ==========
   VDD     2% (14 mV)     1.09% (7.60 mV)      6.40 mV
   VSS     2% (14 mV)     1.04% (7.26 mV)      6.74 mV
   ======  =============  ===================  ==========

Both rails see their worst drop at the clock buffer ``clkbuf_5_6__f_clk``
near (166, 78) um. On R12 (run F4) the drop was 9.01 mV, larger than
the script's figure although the power was lower, so the script's figure
is no bound on the drop.

The port budgets of section 3 count from the mean clock arrival at the
block's registers. Run F8 measured it in the ``func`` mode as below, with
the port skew (the largest distance of a port register's clock from that
mean).

.. table::

   ======  ====================  =====================  ====================  =====================
   Corner  ``clk`` arrival (ps)  ``clk`` port skew      ``pclk`` arrival      ``pclk`` port skew
                                 (ps)                   (ps)                  (ps)
   ======  ====================  =====================  ====================  =====================
   SS      335.4                 18.0                   189.4                 3.3
   TT      251.1                 14.5                   146.9                 5.1
   FF      204.6                 12.3                   123.0                 5.8
   ======  ====================  =====================  ====================  =====================

The SRAMs are clocked ahead of the registers. The clock report of the
project's checks in run F8, which reads the slow Liberty and estimates wires
from placement, gives a mean ``clk`` arrival of 418.1 ps at the 15 macros
against 481.2 ps at the registers. It is an estimate (section 12).

The pin positions of R16 are below, in um along the edge from the die's
lower-left corner to the pin's centre. The pins are the same in the placed
and the final DEF.

.. table::

   =============  ======  =====  ===================
   Ports          Edge    Pins   Position (um)
   =============  ======  =====  ===================
   ``pld_``       west    579    y 54.828 to 296.844
   ``dma_``       west    66     y 48.492 to 54.732
   ``pkt_``       east    579    y 90.540 to 188.940
   ``fb_``        north   66     x 65.676 to 126.732
   ``apb_``       south   81     x 113.196 to 134.124
   ``wr_``        south   130    x 113.484 to 177.228
   ``scan_``      south   34     x 113.100 to 177.900
   ``presetn``    south   1      x 125.580
   ``rst_n``      south   1      x 128.940
   ``pclk``       south   1      x 129.900
   ``clk``        south   1      x 135.564
   =============  ======  =====  ===================

The reserved M7 stripes of R16 are below, as x ranges in um over the whole
die height. Each holds 32 tracks at a pitch of 0.064 um, except the last,
which holds 14. They are the stripes of placement P7, since the die has not
moved.

.. table::

   ======  ==================  ======  ==================  ======  ==================
   Stripe  x (um)              Stripe  x (um)              Stripe  x (um)
   ======  ==================  ======  ==================  ======  ==================
   0       1.984 to 4.000      11      68.352 to 70.368    22      134.720 to 136.736
   1       8.000 to 10.016     12      74.368 to 76.384    23      140.800 to 142.816
   2       14.016 to 16.032    13      80.448 to 82.464    24      146.816 to 148.832
   3       20.096 to 22.112    14      86.464 to 88.480    25      152.832 to 154.848
   4       26.112 to 28.128    15      92.480 to 94.496    26      158.912 to 160.928
   5       32.128 to 34.144    16      98.560 to 100.576   27      164.928 to 166.944
   6       38.144 to 40.160    17      104.576 to 106.592  28      170.944 to 172.960
   7       44.224 to 46.240    18      110.592 to 112.608  29      176.960 to 178.976
   8       50.240 to 52.256    19      116.608 to 118.624  30      183.040 to 185.056
   9       56.256 to 58.272    20      122.688 to 124.704  31      189.056 to 191.072
   10      62.336 to 64.352    21      128.704 to 130.720  32      195.648 to 196.512
   ======  ==================  ======  ==================  ======  ==================

The scan chains of R16 are below. The 133 ``pclk`` flops begin chains 5, 7,
8 and 9, and a lockup latch follows the last of them in each. Places count
from 0 at ``scan_in``.

.. table::

   ==========  =====  ==========================================
   Chains      Flops  Lockup latch (chain, place in the chain)
   ==========  =====  ==========================================
   0 to 8      1,386  (5, 25), (7, 4), (8, 3)
   9 to 15     1,385  (9, 101)
   ==========  =====  ==========================================

Release 1.1 is the ECO run E1 on R16's routed database, judged by the
whole sign-off run F11 (Picabo-TXS ECO Run E1) and, with the release bars
on a clean rebuild of it, by run F13 with the same figures (Picabo-TXS
Release 1.1). Its die, core, pins, power
grid, M7 stripes, clock tree and the places of every cell of R16 are
unchanged, so every figure above holds for it, but for these. It has 33
more cells (87,051 besides tap, fill and decap cells) and 5 fewer, a
workload power of 96.7 mW and the same static drop, clock arrivals and port
skew to 0.1 ps. The new scan flops went into chains 10 to 13, one each, so
chains 0 to 8 and 10 to 13 hold 1,386 flops and chains 9, 14 and 15 hold
1,385, with the lockup latches at the same places. The scan chain file of
release 1.1's hand-off gives the new order.

9. Release 1.2
==============

Release 1.2 keeps release 1.1's RTL but for the SRAM wrappers, each of which
now clocks its macro through its own clock gate (``txs_clock_gate``, the
kit's ``ICGx4`` latch gate), enabled by the macro's own chip enable. A macro
is therefore clocked only in the cycles that access it, and its read data
holds between accesses. The block was synthesized and laid out afresh,
with every pin and macro fixed at release 1.1's place from the floorplan
on. Its final layout is run R26, which keeps the placement and clock tree
of the earlier run R21 and differs from it in its timing repair. What the
chip sees of the change is listed below.

.. table::

   ========================  ====================================================
   Item                      Release 1.2 against release 1.1
   ========================  ====================================================
   Ports, pins, pin order,   the same, since the LEF abstract equals release
   outline                   1.1's, pin for pin and shape for shape
   Macros                    the same 15 macros at the same places and
                             orientations
   Power grid and supply     the same, since the final DEF's special nets equal
   pins                      those of E1
   Reserved M7 stripes       the same 33 stripes
   Power                     lower, as given below
   Clock arrival at the      earlier on both clocks, as given below
   registers
   SRAM clocks               through each SRAM's own clock gate
   Scan chains               stitched afresh, as given below
   ========================  ====================================================

The pin comparison and the stripes are those of the hand-off check
(Picabo-TXS Hand-off Views, section 7). R26's final DEF was compared with
the placement file written from release 1.1's final DEF (1,539 pins, 2
supply pins and 15 macros, all equal), and its special nets are the same
text as those of E1's final DEF.

Release 1.2 draws less power than release 1.1, because a macro is clocked
only in cycles that access it. On layout R26 the block draws 53.51 mW on
the workload at TT (run F15) against 96.69 mW for release 1.1. Of that, the
macros take 8.60 mW by their Liberty views and 24.00 mW by the
specification's estimate, and the standard cells 20.91 mW. The SRAM
figures are estimates.

Each SRAM's clock pin is driven by its own gate, which is placed beside the
pin and fed from the register tree in place of release 1.1's macro clock
buffer. The gate's tap is one or two levels above the buffer that feeds the
nearest register leaf, chosen so that the macro's clock leads those
registers by about release 1.1's 63 ps. R26's clock tree stage, whose tree
is R21's, gave leads of 24.3 to 102.4 ps at its own estimate. The latencies
lie inside the block, and the Liberty views and SDCs of the hand-off
include them, so the chip has nothing to balance for them.

The port budgets count from the mean clock arrival at the block's
registers. The hand-off of R26, with the parasitics of run F15, measured it
as below, against release 1.1's arrival of section 8. The chip's tree must
balance its interface registers to the new figures.

.. table::

   ======  ====================  ====================  ====================  ====================
   Corner  ``clk`` arrival,      ``clk`` arrival,      ``pclk`` arrival,     ``pclk`` arrival,
           1.2 (ps)              1.1 (ps)              1.2 (ps)              1.1 (ps)
   ======  ====================  ====================  ====================  ====================
   SS      308.2                 335.4                 129.3                 189.4
   TT      233.4                 251.1                 99.9                  146.9
   FF      192.7                 204.6                 84.2                  123.0
   ======  ====================  ====================  ====================  ====================

The hand-off SDCs and Liberty views of release 1.2 are measured on R26 and
hold these arrivals. The hand-off does not measure the port skew, and that
of R26 is not given here.

R26 has 22,161 scan flops, 12 fewer than release 1.1, in the same 16
chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds 1,386 flops and
chains 1 to 15 hold 1,385. The 133 ``pclk`` flops now begin chains 0, 1, 2
and 10, and a lockup latch follows the last of them in each, at places 10,
22, 17 and 84. Test patterns must be generated from release 1.2's own chain
file.

10. Release 1.3
===============

Release 1.3 keeps release 1.2's function but for three mends of its RTL
(commits ``5644f05`` and ``78f31e4``), and keeps each SRAM's own clock gate.
The block was synthesized and laid out afresh, with every pin and macro at
release 1.2's place. Its final layout is run R29 (commit ``0b0e596``), with a
soft placement blockage in the staging channel's north-west corner, so that
global routing ends with no overflow, and a hold ECO that counts the port
budgets from the routed tree's mean clock arrival. What the chip sees of the
change is listed below.

.. table::

   ========================  ====================================================
   Item                      Release 1.3 against release 1.2
   ========================  ====================================================
   Ports, pins, pin order,   the same, since the LEF abstract is the same file
   outline                   as release 1.2's
   Macros                    the same 15 macros at the same places and
                             orientations
   Power grid and supply     the same, since the final DEF's special nets equal
   pins                      those of R26
   Reserved M7 stripes       the same 33 stripes
   Behaviour at the ports    the rules of Picabo-TXS Interface that release 1.2
                             missed now hold, as given below
   Power and cell area       slightly higher, as given below
   Clock arrival at the      about 4 ps later on ``clk`` and 13 to 14 ps
   registers                 earlier on ``pclk``
   Hold buffers at the       more, as given below
   inputs
   SRAM clocks               through each SRAM's own clock gate, as in release
                             1.2
   Scan chains               5 more flops, stitched afresh, as given below
   ========================  ====================================================

The abstract and the stripes were compared in the hand-off of R29
(Picabo-TXS Hand-off Views, section 7), against release 1.2's abstract
written from R26's final database. Run F19's frozen check found no change
of ports, pins, pin order or outline against R26's final DEF. The 15 macros'
component lines, the special nets, the rows and the routing blockages of
R29's final DEF are the same text as those of R26's.

The mends change no port, register or rule of these notes. The table below
gives each rule that release 1.2's RTL missed, as Picabo-TXS Interface now
states it, with the figures of Picabo-TXS Release 1.3 Mends, sections 2 to
4, on the RTL before and after the mends.

.. table::

   ===============================  ==============  =======================  ====================
   Rule                             Interface       Release 1.2              Release 1.3
   ===============================  ==============  =======================  ====================
   a 256-byte packet every 5        section 10      9.000 cycles a packet    5.000 cycles
   cycles, also for one queue of
   one-packet messages
   first header by edge 10 on an    sections 4.3    edge 48                  edge 9
   idle block, also with 40 SGE     and 10
   writes offered behind the send
   an access cut by a reset of one  sections 9.2    25 of 40 runs of the     passes
   domain applied once or not at    and 9.3         directed crossing test
   all, and completed                               fail
   ===============================  ==============  =======================  ====================

On release 1.2 the failing crossing runs held ``apb_pready`` low, applied an
access twice or never, or ended a read without error on part-zeroed data.
Run F19's bench on the RTL gave at most 5.0 cycles a packet and 9 cycles
from send to first header, and its gate-level runs of the same tests on the
final netlist passed.

On layout R29 the block draws 53.91 mW on the workload at TT (run F19,
``power_mw``) against release 1.2's 53.51 mW, and its standard cells cover
15,297 um2 (``cell_area_um2``) against 15,063 um2. Of the power, F19 gives
32.59 mW to the macros and 21.32 mW to the standard cells, against 32.60 and
20.91 mW on R26. The SRAM figures are estimates. The hold ECO's buffers added
about 151 um2 of the 234 um2 (15,146 um2 on the layout before the ECO,
Picabo-TXS Release 1.3 Mends, section 6). F19 measured a static drop of
5.25 mV (0.75%) on ``VDD`` and 5.18 mV (0.74%) on ``VSS`` at the workload's
power, against the block's share of section 6.3. It is an estimate.

The port budgets count from the mean clock arrival at the block's
registers. The hand-off of R29, with the parasitics of run F19, measured it
as below, against release 1.2's arrival of section 9. The chip's tree must
balance its interface registers to the new figures.

.. table::

   ======  ====================  ====================  ====================  ====================
   Corner  ``clk`` arrival,      ``clk`` arrival,      ``pclk`` arrival,     ``pclk`` arrival,
           1.3 (ps)              1.2 (ps)              1.3 (ps)              1.2 (ps)
   ======  ====================  ====================  ====================  ====================
   SS      312.2                 308.2                 116.5                 129.3
   TT      237.1                 233.4                 86.1                  99.9
   FF      196.6                 192.7                 70.0                  84.2
   ======  ====================  ====================  ====================  ====================

F19's clock check gave mean arrivals within 0.11 ps of these in the
``func`` mode. Its port skew was 32.9, 30.7 and 29.1 ps on ``clk`` at SS, TT
and FF, at the output register of ``pkt_tdata[437]``, which is clocked
early, and 2.3 to 2.4 ps on ``pclk``.

The hold ECO of R29 counts the inputs' hold from the routed tree's mean
clock arrival, as sign-off does (Picabo-TXS Release 1.3 Mends, section 6),
and inserted 1,901 hold buffers. Of these, 1,475 lie between an input pin
and its first cell that is not a buffer, 1,219 of them on ``pld_``, 188 on
``wr_``, 60 on ``fb_`` and 8 on other inputs. In all, 3,902 hold buffers lie
on such input paths of R29, against 3,651 on R26, traced in each hand-off
netlist. The Liberty views and SDCs of the hand-off include their delay.
The worst hold slack of F19, +7.8 ps at FF, is at an input (``wr_desc[96]``
to its boundary flop), so the least input delay of section 3.2 holds with
little margin, and the chip must keep to it at the arrivals above.

R29 has 22,166 scan flops, 5 more than release 1.2, in the same 16 chains
from ``scan_in[i]`` to ``scan_out[i]``. The new flops hold state that the
mends added (``u_apb.p_core_seen`` on ``pclk``, ``u_gather.write_turn``,
``u_wr.given_seen``, ``u_wr.head_chained`` and ``u_wr.sge_wr_first`` on
``clk``). Chains 0 to 5 hold 1,386 flops and chains 6 to 15 hold 1,385. The
134 ``pclk`` flops now begin chains 0, 1, 2, 3 and 10, and a lockup latch
follows the last of them in each, at places 13, 19, 9, 5 and 88. Test
patterns must be generated from release 1.3's own chain file.

11. Release 1.4
===============

The mainline keeps release 1.3's function but for one mend of its APB slave
(commit ``24104cd``), and keeps each SRAM's own clock gate. In release 1.3,
``done_error`` read the core reset synchronizer's output (``p_core_rst``)
directly, so a core reset that asserted again in the ``pclk`` cycle after
its release reached the completion flops between two ``pclk`` edges. It now
reads only the flop that samples that output (``p_core_seen``). The block
was synthesized and laid out afresh, with every pin and macro at release
1.3's place. The ``pclk`` registers are placed in a region beside the APB
pins (Picabo-TXS Block Specification, section 7.2), which holds every
register, latch and clock gate of ``pclk`` and keeps the ``pclk`` tree
short. The final layout is run R33 (commit ``b29cb45``), made in the work
tree. What the chip sees of the change is listed below.

.. table::

   ========================  ====================================================
   Item                      Release 1.4 against release 1.3
   ========================  ====================================================
   Ports, pins, pin order,   the same, since the LEF abstract is the same file
   outline                   as release 1.3's
   Pin capacitance           no port above release 1.3's largest, and lower on
                             ``clk`` and ``pclk``, as given below
   Macros                    the same 15 macros at the same places and
                             orientations
   Power grid and supply     the same, since the final DEF's special nets equal
   pins                      those of R29
   Reserved M7 stripes       the same 33 stripes
   Behaviour at the ports    the rule of Picabo-TXS Interface that release 1.3
                             missed now holds, as given below
   Power and cell area       both slightly lower, as given below
   Clock arrival at the      4 to 5 ps earlier on ``clk`` and 29 to 47 ps
   registers                 earlier on ``pclk``, as given below
   Hold buffers at the       slightly more, as given below
   inputs
   SRAM clocks               through each SRAM's own clock gate, as in release
                             1.3
   Scan chains               the same flops, stitched afresh, as given below
   ========================  ====================================================

The abstract and the stripes were compared in the hand-off of R33
(Picabo-TXS Hand-off Views, section 7), against release 1.3's abstract
written from R29's final database. Run F25's frozen check found no change of
ports, pins, pin order or outline against R29's final DEF. The pins, the 15
macros' component lines, the special nets, the rows and the routing
blockages of R33's final DEF are the same text as those of R29's.

Every port's first cell stands within 6.4 um of its pin on R33
(``wr_desc[0]``), against 6.8 um on R29, measured on each final DEF by the
rule of the floorplan check. The pin capacitances of the hand-off's Liberty
views at SS are given below against those of R29. R29's figures come from
an SS view written from R29's final database by the hand-off's rule, which
gives the same largest output as release 1.3's hand-off.

.. table::

   ========================  ==============================  ==============================
   Pins                      R33, largest (fF)               R29, largest (fF)
   ========================  ==============================  ==============================
   inputs but the clocks     1.42 (``wr_desc[94]``)          1.67 (``rst_n``)
   outputs                   0.87 (``apb_prdata[10]``)       1.19 (``pkt_tdata[34]``)
   ``clk``                   2.68                            3.50
   ``pclk``                  4.01                            7.12
   ========================  ==============================  ==============================

No pin of R33 exceeds the largest of its row on R29, so no port exceeds
R29's largest. Apart from the two clocks, each pin lies between 0.75 fF
below and 0.43 fF above its value on R29.

The mend changes no port, register or rule of these notes. The table below
gives the rule that release 1.3's RTL missed, as Picabo-TXS Interface states
it, with the results of the directed crossing test (``make
check-apb-split`` at a ``pclk`` period of 2.5 ns and ``make
check-apb-split-5ns`` at 5 ns) on the RTL of each release, as Picabo-TXS
Design Checks, section 5, records them.

.. table::

   ===============================  ==============  =======================  ====================
   Rule                             Interface       Release 1.3              Release 1.4
   ===============================  ==============  =======================  ====================
   an access in progress when a     section 9.2     8 of 34 runs fail at     passes, 4 runs with
   core reset asserts again in                      each period: a read or   no split at each
   the ``pclk`` cycle after its                     a write completes        period
   release completes with                           without ``apb_pslverr``
   ``apb_pslverr`` and no effect,                   and was never applied
   or is applied once and
   answered correctly
   ===============================  ==============  =======================  ====================

This case was added to the test after release 1.3, so section 10's result
for release 1.3 does not cover it. Run F25 ran both targets again on release
1.4's RTL, and each passed its 4 runs. The sentence of Picabo-TXS
Interface, section 9.2, on when an access in progress at a core reset
completes without ``apb_pslverr`` now reads "no later than the first rising
edge of ``pclk`` after ``rst_n`` falls" in place of "had already risen". It
states what releases 1.3 and 1.4 both do.

On layout R33 the block draws 53.44 mW on the workload at TT (run F25,
``power_mw``) against release 1.3's 53.91 mW (F19), and its standard cells
cover 15,115 um2 (``cell_area_um2``) against 15,297 um2. Of the power, F25
gives 32.60 mW to the macros and 20.84 mW to the standard cells, against
32.59 and 21.32 mW on R29. The SRAM figures are estimates. R33 holds 7,435
hold buffers against 10,623 on R29, counted in the hand-off netlists. F25
measured a static drop of 4.50 mV (0.64%) on ``VDD`` and 4.53 mV (0.65%) on
``VSS`` at the workload's power, against the block's share of section 6.3.
It is an estimate.

The port budgets count from the mean clock arrival at the block's
registers. The hand-off of R33, with the parasitics of run F25, measured it
as below, against release 1.3's arrival of section 10. The chip's tree must
balance its interface registers to the new figures.

.. table::

   ======  ====================  ====================  ====================  ====================
   Corner  ``clk`` arrival,      ``clk`` arrival,      ``pclk`` arrival,     ``pclk`` arrival,
           1.4 (ps)              1.3 (ps)              1.4 (ps)              1.3 (ps)
   ======  ====================  ====================  ====================  ====================
   SS      307.4                 312.2                 70.0                  116.5
   TT      232.7                 237.1                 51.3                  86.1
   FF      191.6                 196.6                 41.4                  70.0
   ======  ====================  ====================  ====================  ====================

F25's clock check gave mean arrivals within 0.1 ps of these in the ``func``
mode. Its port skew was 26.2, 23.1 and 21.0 ps on ``clk`` at SS, TT and FF,
at a ``wr_`` boundary flop (``u_wr_skid.pin_data[62]``), which is clocked
late, and 1.2 to 1.5 ps on ``pclk``. R33's ``pclk`` tree holds 13 buffers
against 22 on R29, counted in the hand-off netlists.

The hold ECO of R33 saw a worst hold slack of +8.59 ps before its repair,
which meets its 8 ps margin, so it inserted no buffer and kept the routed
database. R29's ECO had inserted 1,901. The hold buffers of R33 all come
from the repair of the earlier stages, and 4,105 of them lie between an
input pin and its first cell that is not a buffer, against 3,902 on R29,
traced in each hand-off netlist as below. The Liberty views and SDCs of the
hand-off include their delay.

.. table::

   ================  =============  =============
   Inputs            R33            R29
   ================  =============  =============
   ``pld_``          2,809          2,703
   ``wr_``           990            951
   ``fb_``           185            143
   other inputs      121            105
   all inputs        4,105          3,902
   ================  =============  =============

The worst hold slack of F25 is +7.8 ps at FF, on a scan path between two
registers (``u_stage.end_write[2]`` to ``u_stage.end_write[1]``). The worst
at an input is +8.1 ps at FF, from ``scan_in[14]`` to the scan input of
``u_out.pre_keep[46]``, and the worst at a functional input is +12.6 ps
(``pkt_tready``). The least input delay of section 3.2 therefore holds with
little margin, and the chip must keep to it at the arrivals above.

R33 has 22,166 scan flops, as many as release 1.3, in the same 16 chains
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 hold 1,386 flops and
chains 6 to 15 hold 1,385. The flops are those of release 1.3, but four
flops of ``u_wr`` carry other names in the netlist (for example
``u_wr.new_valid$_SDFF_PP0_`` in place of ``u_wr.new_valid$_DFF_P_``). The
134 ``pclk`` flops now begin chains 0 and 1, 34 of them in chain 0 and 100
in chain 1, and a lockup latch follows the last of them in each, at places
34 and 100. On the die these flops and both latches stand within x 117.5 to
134.4 um and y 8.9 to 15.7 um (cell origins in R33's final DEF). Test
patterns must be generated from release 1.4's own chain file.

12. Estimates
=============

The fakeram macros have typical Liberty views only, and no characterized
power. Every figure below rests on them and is an estimate.

- Timing of every path that starts or ends at a macro pin, which sign-off
  derates by 10% at every corner in place of real corner views.
- The block's power, which takes 1.2 mW for each 256 x 64 macro and 2.4 mW
  for each 256 x 128 or 64 x 256 macro from the specification.
- The static IR drop and the strap pitch of the power grid, which follow from
  that power.
- The clock arrival at the macros' clock pins. In releases 1.0 and 1.1
  each SRAM's own clock buffer is fed from the clock net one buffer level
  above the one that feeds the nearest register leaf buffer, and from
  release 1.2 each SRAM's clock gate takes its place (section 9), so the
  SRAMs are clocked earlier than the registers around them (section 8).
  This eases the 50 ps hold that the fakeram models ask at every SRAM
  input, and leaves less setup time on the paths into the SRAMs.

Section 8 marks the figures of these classes. The Liberty views of the
block carry these estimates into chip timing.
