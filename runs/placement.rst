.. ===========================================================================
.. placement.rst -- floorplan and placement runs
.. ===========================================================================

=============================
Picabo-TXS Placement Runs
=============================

1. Runs
=======

The runs below decided the floorplan, the power grid and the placement
settings. Each went from the synthesized netlist through detailed placement
with ``make place`` and was measured with ``make place-report`` and
``make check-floorplan``. Slacks are at the slow corner in the ``func`` mode
with ideal clocks, 5% OCV and 27 ps of uncertainty, in ps. Overflow is the
number of gcell edges over their adjusted capacity in a trial global route.
Hold and DRC are not judged before the clock tree and routing.

.. table::

   ====  ==========  =========  ========  =========  ========  ========  =====  ==========  ======
   Run   Commit      Stage      WNS (ps)  TNS (ns)   Hold      Overflow  DRC    Area (um2)  Record
   ====  ==========  =========  ========  =========  ========  ========  =====  ==========  ======
   P1    bad7bd5     placement  -1437     -230.7     --        --        --     --          2.1
   P2    fbe945f     placement  -1438     -253.5     --        6         --     --          2.1
   P3    8e3cec2     placement  -1438     -235.9     --        10        --     28234       2.2
   P4    0e503c7     placement  -24       -0.11      --        26        --     --          2.3
   P5    59fe8b0     placement  +15       0.00       --        53        --     31097       2.3
   P6    cf757c9     placement  +10       0.00       --        25        --     31123       2.3
   ====  ==========  =========  ========  =========  ========  ========  =====  ==========  ======

Runs P1 to P3 placed the netlist of the RTL before the path sequencer was
written. A stand-in sequencer with the eight path banks, a two-entry record
cache and a pick was synthesized in its place for these runs only, so their
slacks say nothing of the design. Their worst path, from ``presetn`` to
``apb_pready``, was removed in the RTL afterwards. Runs P4 to P6 placed the
full netlist of commit aa1a41a (72,351 cells and 17 macros before scan),
which holds 21,988 scan flops in 16 chains of 1,374 and 1,375 once placed.

2. Records
==========

2.1 Barred cells at the floorplan repair (P1, P2)
--------------------------------------------------

The flow resizes the netlist once before placement, at the floorplan, and
bars the don't-use cells only from placement on. In P1 that repair swapped
31,483 cells to other flavours, and the placed design held 22,517 RVT cells,
which the technology set-up bars.

::

   [INFO RSZ-0051] Resized 34021 instances: 2538 up, 0 up match, 0 down, 31483 VT

A hook before the floorplan now sets the don't-use list. In P2 the repair
resized 6,716 cells, and the placed design holds no RVT cell.

.. table::

   ========  ===========  ==========  ===========
   Run       Resized      RVT cells   SLVT cells
   ========  ===========  ==========  ===========
   P1        34,021       22,517      6,452
   P2        6,716        0           6,576
   ========  ===========  ==========  ===========

2.2 Power grid at the core's edges (P3)
---------------------------------------

The grid script chose M7 straps in every fourth gap between the reserved
stripes (24 um), and placed the M8 and M9 straps from a quarter pitch. The
flow's own analysis of the placed design (20% activity, slow corner,
100 mW) found 12.5 mV of drop on VDD, 1.99% of 0.63 V, at the path banks on
the west edge. The first VDD strap on M7 stood 22 um from that edge, so the
M6 straps there were fed from one side only and dropped four times the
figure of the script's model.

The offsets now centre the straps on the core, so every edge lies within
half a pitch of a feed, and the model counts the one-sided end of the M6
straps where the reserved stripes leave the last M7 strap further out. The
script then chose M7 straps in every third gap (18 um) and M8 and M9 straps
at 16.2 um. Scaled to the analysis's power and supply, the model gives
5.5 mV, and the analysis 4.9 mV.

.. table::

   ==========================  ==========  ===========  ==========
   Grid                        M7 pitch    VDD drop     Share
   ==========================  ==========  ===========  ==========
   P2, offsets at a quarter    24.0 um     12.5 mV      1.99%
   P3, centred offsets         18.0 um     4.9 mV       0.77%
   ==========================  ==========  ===========  ==========

With the full netlist (P6, 113 mW at the slow corner) the analysis gives
0.93% on VDD and 0.84% on VSS. Sign-off judges the drop at TT with the
workload's power, which was not run here.

2.3 Datapath and staging channel widths (P4 to P6)
--------------------------------------------------

In P4 the output region east of staging was sized from the area of the
header FIFO and output merge (3,646 um2), which left the datapath 63 um of
the 75 um that its cells need at 45%. The placed worst paths ended in the
work-request unit.

::

   u_wr.fifo_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  858.70  882.74  -24.04 (VIOLATED)
   u_wr.cut_dest[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)      848.06  860.59  -12.52 (VIOLATED)

The datapath now takes the width that its cells need first, and the output
region the rest, because output cells can also use the space above and
below the staging columns. The staging columns moved 14 um east, and the
paths above met. A trial that shared the width by area ratio
reached +12 ps, but the staging channel (18.6 um) then carried 77 of the
gcell edges over capacity, as it takes the pins of four macros. The channel
is now sized at 30% fill (30.8 um).

.. table::

   ========================  ========  ============  ==========  ===========
   Run                       WNS (ps)  Over (edges)  Datapath    20 um bins
   ========================  ========  ============  ==========  ===========
   P4                        -24       26            63 um       55%
   Ratio split, narrow chan. +12       77            69 um       55%
   P5                        +15       53            77 um       56%
   ========================  ========  ============  ==========  ===========

In P5 the remaining edges over capacity lie at the east staging column,
where east-going wires pass between its two macros, and each is over by one
track with free tracks beside it. P6 put the east macro of every pair on
the site grid, which moved it by under half a micron. It ended with 25 such
edges and +10 ps, and it is the current state. Its local density over the datapath region is 41% on average and at
most 57% in 20 um bins, and 13% of its cells are SLVT. The floorplan check
passes, and so does the early sign-off run on its DEF (taps, constraints
and exceptions).

3. Not run
==========

No run went past detailed placement, so hold, routing, the drop at TT with
the workload's power and the clock tree's effect on slack are open. The
figures rest on the fakerams' typical views, derated, and are estimates.
