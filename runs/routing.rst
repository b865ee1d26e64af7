.. ===========================================================================
.. routing.rst -- clock tree, routing and final layout runs
.. ===========================================================================

===========================
Picabo-TXS Routing Runs
===========================

1. Runs
=======

The runs below took the placed design through the clock tree, global and
detailed routing and the final report to a DEF and a GDS, with
``make final``. Slacks are the flow's own, at the slow corner with the
flow's SDC, 5% OCV and the specified uncertainty, in ps. Placement slack
has ideal clocks, later stages propagated clocks, and the final figure
comes from the flow's extraction. Hold is the worst hold slack at the fast
corner after repair, which pads every end to 10 ps. Overflow counts the
gcell edges over the global router's derated capacity after repair. DRC is
the router's count at the end of detailed routing. Area is the design area
(cells and macros, without fill) after routing.

.. table::

   ====  =========  ==========  =============  ========  =========  ========  ========  =====  ==========
   Run   Commit     RTL         Stage          WNS (ps)  TNS (ns)   Hold      Overflow  DRC    Area (um2)
   ====  =========  ==========  =============  ========  =========  ========  ========  =====  ==========
   C1    draft      eeefe2a     clock tree     -83       -8.89      +9.9      --        --     --
   C2    draft      331e411     floorplan      --        --         --        --        --     --
   R1    b1c9cc5    331e411     final          +29       0.00       +4.4      12        0      32288
   R2    607b84e    f0f448c     final          +72       0.00       +4.3      30        0      31618
   R3    draft      f0f448c     final          +90       0.00       +1.8      15        0      32323
   R4    357a2b0    f0f448c     final          +60       0.00       +7.8      19        0      32154
   R5    20e2341    20e2341     final          +67       0.00       +9.9      38        0      32488
   R6    dd1d5ec    20e2341     final, ECO     +76       0.00       +13.3     10        0      32125
   R7    8aa305d    5718070     final          +137      0.00       +12.6     53        0      30037
   R8    draft      5718070     final, ECO     +90       0.00       +9.1      0         0      30248
   R9    draft      5718070     final, ECO     +104      0.00       +10.2     4         0      29854
   R10   draft      5718070     final          +118      0.00       +10.9     0         0      30481
   R11   draft      5718070     final, ECO     +117      0.00       +10.6     2         0      30440
   R12   d95515b    5718070     final          +120      0.00       +9.4      0         0      30443
   ====  =========  ==========  =============  ========  =========  ========  ========  =====  ==========

C1 and C2 ran drafts of the clock-tree scripts before their first commit.
Each run synthesized the RTL of its commit afresh, so netlists differ
between runs. R1 and R2 carry their stages as below.

.. table::

   ======================  ==========  ==========
   Figure                  R1          R2
   ======================  ==========  ==========
   Placed WNS, ideal       -43.5       +55.7
   Tree latency (clk)      319 to 342  301 to 322
   Tree skew (clk)         22.6        21.1
   Tree WNS after repair   +23.1       +11.1
   Hold buffers, tree      9,525       7,410
   Global route WNS        +21.0       +69.5
   Hold buffers, route     3,098       2,282
   Final WNS               +29.1       +71.8
   Standard cells          98,876      95,105
   Fill cells              149,982     148,231
   ======================  ==========  ==========

2. Records
==========

2.1 SRAM clocks and scan_en at the clock tree (C1)
---------------------------------------------------

The SRAM clock pins were taken off the clock before the tree was built and
then connected to the leaf net whose driver stood nearest. Two path banks
shared a leaf 56 and 75 um away, whose net then carried 106 fF, and the
macros were clocked 100 ps after the registers that fed them (fast corner).

::

   8  105.66   32.87   21.98  201.48 ^ clkbuf_leaf_281_clk/Y (BUFx12f_ASAP7_75t_L)
             200.35   87.43  288.91 ^ u_seq.g_bank[1].u_path.u_macro/clk (fakeram_256x64)

Hold repair then padded the macro inputs with up to seven buffers each,
1,478 in all. Each macro now gets a leaf buffer of its own beside its pin,
fed from the net above the nearest leaf buffer, and its inputs took 250
hold buffers in R1 and 150 in R2.

The worst setup ends after the tree ran from ``scan_en`` to the scan
enables of APB flops on ``pclk``, at -83 ps. With ``scan_en`` free, its
clk-referenced input delay met the 909 ps bound that the functional SDC
sets on the crossing, with the tree's latency added on one side only. No
sign-off mode times ``scan_en``, so the flow SDC now drops its setup and
keeps its hold and its buffering.

2.2 Staging columns over the queue-state macro (C2)
---------------------------------------------------

The 48-entry header FIFO and the aligner changes of 331e411 grew the
netlist from 62,334 to 71,480 cells. The datapath region widened to
79 um, the east staging column reached x = 175.4 um, and macro placement
stopped.

::

   [WARNING FLW-0912] The datapath region is 48% filled by synthesis, over the 45% planned.
   [ERROR FLW-0914] Macros u_wr.u_qstate.u_macro and u_stage.u_buf_b_lo.u_macro overlap with their halos.

When the east column would reach the queue-state macro, the staging
columns now start above it (y = 82.1 um instead of 75.6), which still
leaves them below the north band. The floorplan check passes on this
placement.

2.3 Fill cells (R1)
-------------------

The final step first failed because the filler list held LVT cells only
(``DPL-0050 No fillers found for SLVTN``). With fillers of both flavours
but no decap cells, 853,666 filler instances filled the rows, since the
largest filler is two sites wide. Decap cells carry M1 shapes, so the rows
are now filled with decaps and fillers ahead of detailed routing, which
routes around them. That left 149,982 fill instances and no router
violation.

2.4 Shift-mode hold, reset removal and test ports (R2)
------------------------------------------------------

A whole sign-off run on R1 was stopped after 33 minutes, because a picture
of the layout, started beside it, rebuilt the netlist and the DEF while the
run read them. The checks that had finished passed the
functional mode at every corner and found the faults below.

::

   fail hold/shift/SS: -0.10041 ns (at least 0), u_apb.hold_addr[6]$_DFFE_PP_/QN to u_apb.creq_addr[6]$_DFFE_PP_/D; 46 of 47870 endpoints miss
   fail removal/shift/SS: -0.029835 ns (at least 0), presetn to u_pclk_rst.held$_DFF_PN1_/SETN; 2 of 8 endpoints miss
   fail slew/func/SS: 8 pins over; worst u_apb._0437_/B2 0.3406 ns (at most 0.32)
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...

Shift mode clocks ``clk`` and ``pclk`` in phase, and the ``pclk`` tree is
130 ps shorter than the ``clk`` tree, so every functional crossing from
``pclk`` misses hold there. The functional SDC removes hold on the
crossings and the resets, and the flow never repaired them. The flow SDC
now takes those hold exceptions back and gives both resets a least input
delay of 0 at the mean clock arrival, as shift mode does. ``scan_mode`` is
left free as well, because a net under case analysis is not buffered, and
the eight slow pins hung on it. Each ``scan_out`` gate now drives its port
through a buffer of its own (commit 607b84e), and R2 ran with them.

2.5 Scan port buffers and the hold margin (R3, R4)
--------------------------------------------------

The whole sign-off run on R2 failed only on two ports, ``scan_in[10]`` and
``scan_in[11]``, whose chains began at a scan input without a buffer
(Picabo-TXS First Whole Sign-off Run). R3 put a buffer behind every
``scan_in`` port. Timing and electrical sign-off on R3
(``--only slack,electrical``) then found that the repairs had taken out the
buffer of ``scan_in[11]`` and turned that of ``scan_in[4]`` into two
inverters, which missed hold at FF.

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[11]
   fail hold/func/FF: -0.000624 ns (at least 0), scan_in[4] to u_align.aligned_data[2][213]$_DFFE_PP_/SI

That end had been padded to the 10 ps margin at global route, so hold fell
by 10.6 ps from global route to sign-off. R4 keeps the scan port buffers
from the repairs and pads hold to 15 ps. Its timing and electrical run
passed every item, and the pending row of the port buffers was removed.
The margin doubled the hold buffers at the clock tree, most of them on
scan inputs.

.. table::

   ========================  ==========  ==========  ==========
   Figure                    R2          R3          R4
   ========================  ==========  ==========  ==========
   Hold margin (ps)          10          10          15
   Hold buffers, tree        7,410       --          15,570
   Standard cells            95,105      98,052      102,716
   Sign-off setup, SS (ps)   +73.4       +95.0       +63.8
   Sign-off hold, FF (ps)    +3.9        -0.6        +7.2
   Ports without a buffer    2           1           0
   ========================  ==========  ==========  ==========

2.6 Staging ring, return credit and fitted RC (R5)
--------------------------------------------------

R5 lays out the RTL with the staging ring, the 256-beat return credit, the
drain of stale returns and ``QUEUE_BUSY``, and it is the first run whose
global route uses the fitted layer RC with the setup margins of the layer
RC and stage margins record (60 ps at the tree, 14 ps at global route).
Synthesis gave 72,453 instances and 22,407 registers, against 72,690 and
22,277 before. The flow ran from the netlist to the GDS in 8 minutes on
8 threads, detailed routing in 29 seconds.

.. table::

   ========================  ==========  ==========
   Figure                    R4          R5
   ========================  ==========  ==========
   Placed WNS, ideal         --          +42.8
   Tree latency (clk)        --          280 to 296
   Tree skew (clk)           --          16.3
   Tree WNS after repair     --          +80.8
   Hold buffers, tree        15,570      17,148
   Global route WNS          --          +76.8
   Hold buffers, route       --          2,233
   Final WNS                 +60         +67.3
   Final hold, FF            +7.8        +9.9
   Standard cells            102,716     107,253
   ========================  ==========  ==========

Of R5's 19,381 hold buffers, 12,821 drive a scan input directly and 4,286
drive another hold buffer, so most pad shift paths. A typical one runs from
a register behind a clock gate to one on a free branch, whose clock arrives
some 38 ps later at FF, and the 8 ps of uncertainty and the 15 ps margin
come on top (``u_out.pre_data[335]`` to ``u_out.pkt_tdata[334]/SI``, +10.1 ps
at sign-off with one buffer).

2.7 Scan order by clock gate and a hold ECO (R6)
------------------------------------------------

Most of R5's hold buffers padded shift paths between a register behind a
clock gate and one on another branch. R6 keeps the flops behind each clock
gate together on the chains: every gated group takes the place of its
centroid on the Hilbert curve, and the flops on the free clock keep their
own places. Chain neighbours then share a gate, and their shift paths need
little padding. The 1,376 groups cost no scan wire, which came out at
64,132 um against 66,160 um in R5. R6 also sets the setup margins measured
on R5 (97 ps at the tree, 22 ps at global route).

.. table::

   ========================  ==========  ==========
   Figure                    R5          R6
   ========================  ==========  ==========
   Placed WNS, ideal         +42.8       +18.5
   Tree latency (clk)        280 to 296  297 to 314
   Tree skew (clk)           16.3        17.5
   Tree WNS after repair     +80.8       +106.4
   Hold ends, tree           13,491      3,375
   Hold buffers, tree        17,148      5,822
   Global route WNS          +76.8       +72.5
   Hold buffers, route       2,233       1,823
   Final WNS                 +67.3       +76.4
   Final hold, FF            +9.9        +2.3, +13.3 after the ECO
   Standard cells            107,253     95,432
   Overflow (edges)          38          10
   ========================  ==========  ==========

Without more, R6 missed hold at sign-off by 1.8 ps at one end, the write
data of a path bank behind a long wire (``u_seq.entry_entropy[1][1][6]`` to
``u_seq.g_bank[1].u_path.u_macro/wd_in[30]``). The flow's extraction read
that end at +2.3 ps, since hold fell 12.7 ps there from global route to
the routed layout. A scripted ECO now follows the final report
(``flow/scripts/eco_hold.tcl``). It extracts the routed layout, pads every
end below 8 ps with hold buffers, places them among the removed fillers,
strips the wires of the 387 nets whose cells were added or moved, routes
them again incrementally, and fills the rows before the router as the flow
does. On R6 it added 199 buffers and resized 30 cells, the router ended
with no violation, setup stayed at +76.4 ps, and the worst hold end came to
+13.3 ps. The margin of 8 ps is twice the 4.1 ps by which the flow's
extraction read hold better than sign-off at that end.

::

   ECO: before, worst setup 76.40 ps, worst hold 2.28 ps
   [INFO RSZ-0032] Inserted 199 hold buffers.
   ECO: 387 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   ECO: after, worst setup 76.40 ps, worst hold 13.28 ps

2.8 Global-route overflow
-------------------------

Every routed run ends global routing with a few gcell edges over the
derated capacity (12 in R1, 30 in R2, 19 in R4, 38 in R5), each by one track, and
the router reports free tracks at all of them. They lie along the pin edges of the
staging macros (x = 112 um and 137 to 143 um, y = 104 to 160 um), where
the pins of four macros meet in one channel. Detailed routing ended with no
violation in every run. The channel is sized at 30% fill, and a wider
channel is the next change if the overflow grows. In R5, 23 of the 38 edges
lie in that channel and 15 at x = 173 to 177 um, y = 121 to 147 um, among
the ``pkt_`` output registers, all on horizontal capacity, all by one
track. R6 ended with 10.

2.9 Six paths in the fixed outline (R7 to R12)
----------------------------------------------

From R7 on, the frozen RTL at six paths (synthesis S4) is laid out in the
fixed outline of 199.152 x 298.62 um, with the six path banks in two facing
columns at the north edge. R7 started from the first layout of that
floorplan, R8 to R12 each changed one cause that the run before had shown,
and R12 is the layout that goes to sign-off. Runs marked draft were
committed only in the change that followed them. The stages are below.

.. table::

   =========================  =======  =======  =======  =======  =======  =======
   Figure                     R7       R8       R9       R10      R11      R12
   =========================  =======  =======  =======  =======  =======  =======
   Placed WNS, ideal (ps)     +32.7    -14.6    -14.4    +10.8    +14.5    +14.5
   Tree WNS after repair      +112.1   +57.0    +91.4    +122.1   +119.2   +119.2
   Hold buffers, tree         7,540    4,674    132      197      42       42
   Hold buffers, route        1,980    1,026    6,919    7,549    7,767    7,783
   Hold buffers, ECO          0        539      673      0        135      0
   Overflow after repair      53       0        4        1        2        0
   Final WNS (ps)             +137.1   +90.1    +104.4   +118.2   +117.2   +119.7
   Final hold, FF (ps)        +12.6    +9.1     +10.2    +10.9    +10.6    +9.4
   =========================  =======  =======  =======  =======  =======  =======

R7 overflowed on 53 gcell edges, 42 of them on M6 where the 512-bit buses
cross the staging columns, the only horizontal signal layer over the macros,
and the rest at the lower corner of the east staging column, beside the one
passage from the staging channel to the south. Every edge was over by one
track with tracks free. The sign-off timing of R7 (``--only slack,
electrical``) met setup by 146.4 ps and hold by 10.0 ps but refused
``rst_n``, which the repairs had left on its reset OR beside its buffer.

R8 took 10% of M6's capacity away instead of 25%, raised the east staging
column 17 um and moved the path banks west of it, and kept the net between
each port and its buffer from the repairs. It routed with no overflow, and
its sign-off timing passed, setup and electrical included. It also gave the
second measurement of the stage margins (the layer RC and stage margins
record): the clock tree's estimate read hold up to 44 ps better than
sign-off at SGE write-data pins behind long wires, and global route up to
13.4 ps.

R9 repaired setup alone at the clock tree and left hold to global route,
whose estimate is good to 14 ps, and the 6,919 hold buffers placed there
left four edges over at the staging pin edges. The fakeram7_64x256 puts
its 256 read-data pins on every M4 track of the lowest 12.3 um of its pin
edge and the write-data pins likewise, so R10 widened the staging channel
from 30.7 to 41.9 um for those pins to turn onto vertical tracks. R10 ended
global routing with no overflow, but one edge had been over after repair.
R11 moved every port's buffer to its pin, after the hand-off views had
shown up to 35 fF of wire before the first cell at seven inputs, and two M6
edges stayed over at the west column's pin edge, where 256 write-data bits
come down to their pins, with a capacity of 8 tracks against 9 wires. R12
keeps all of M6's tracks, since the layer has no pins and the router had met
every overflowed M6 edge of R7 to R11 with no violation. It routed with no
overflow before and after repair, and the router ended with no violation.
The flow is deterministic at 8 threads: R11 and R12 placed and built the
tree identically.

::

   [INFO RSZ-0032] Inserted 7783 hold buffers.
   Total          7298315       1396859           19.14%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   ECO: before, worst setup 119.72 ps, worst hold 9.35 ps
   ECO: every end meets the 8 ps hold margin, and the database is kept

Hold buffers fell from 9,520 in R7 to 7,825 in R12 with the margins set
from measurement (14 ps at global route against 15 ps at the tree and at
global route). On R7 the tree's 7,540 were 3,456 at scan inputs, 3,578 at
functional ends and 506 at SRAM pins (the layer RC and stage margins record
counts them by cause for the final run).

3. Project checks
=================

``make checks`` passed on R4's final DEF. All 16 chains shift in the
simulator at their lengths (1,390 and 1,391), 1,393 of 3,195 M7 tracks are
free and all 1,065 reserved tracks among them, and SLVT cells are 2.3% of
94,634. The clock report, estimated from placement, gives ``clk`` registers
an arrival of 377 to 431 ps (mean 399) and the macros 339 to 470 ps, so
one macro buffer stands far from the leaf level and is worth a look.

On R5's final DEF, ``make checks`` first failed the scan structure trace of
chains 13 and 14, which still shifted, because repair had put a pair of
inverters between their output gates and ``scan_out``. The trace now follows
such pairs and counts their inversions, and a port fed from the wrong
chain still fails it. Then every check passed: all 16 chains shift at their
lengths (1,399 and 1,400), 1,484 of 3,202 M7 tracks are free and all 1,068
reserved tracks among them, and SLVT cells are 4.8% of the final cells. The
clock report, estimated from placement parasitics, gives ``clk`` registers an
arrival of 369 to 483 ps (mean 405) and the macros 318 to 486 ps, against
285 ps on average and 16.8 ps of port-register skew at sign-off.

On R6's final DEF, after the ECO, every check passed: all 16 chains match
the chain file and shift at their lengths, no control output is unknown
after reset, 1,474 of 3,202 M7 tracks are free and all 1,068 reserved
tracks among them, and SLVT cells are 3.7% of 87,335. The clock report
gives ``clk`` registers an arrival of 408 to 468 ps (mean 430), the macros
383 to 490 ps.

On R12's final DEF every check passed: all 16 chains shift at their
lengths (1,385 and 1,386), no control output is unknown after reset, 1,571
of 3,112 M7 tracks are free and all 1,038 reserved tracks among them, SLVT
cells are 6.5% of the final cells, and the clock report finds a built tree.

4. Not run
==========

Chain ordering by clock gate (R6) cut the hold buffers, but the chains are
still stitched before the tree, so neighbours on the free clock may sit on
different leaves. R3 and R4 had timing and electrical sign-off only, and no
whole run. Hold was neither correlated nor given stage margins by
measurement, and the ECO's 8 ps rests on one end of one run. Figures at SRAM
pins rest on the fakerams' typical views, derated, and are estimates.
