.. ===========================================================================
.. rc_correlation.rst -- layer RC fit, stage margins and their checks
.. ===========================================================================

=====================================
Picabo-TXS Layer RC and Stage Margins
=====================================

1. Measurement
==============

The layout flow repairs timing at the clock tree and at global routing, and
pads hold once more on the routed layout (the hold ECO), each against its
own estimate of the wires. The specification asks for two correlations
between these estimates and sign-off, and both must hold on the final run.
The global-route estimate, with the layer RC fitted to this block's
extraction, must come within 5% of the extraction on average and within
10% on 95% of the 1,000 worst setup paths. Each stage needs a timing
margin, set from the slack change measured between that stage and sign-off,
so that no endpoint meeting its global-route target fails at sign-off.

Every figure is taken from a routed run's saved databases (``RC_RUN``) and
the output of a sign-off run on its final layout (``RC_SIGNOFF``), which
holds the extracted ``parasitics/SS.spef`` and ``FF.spef`` and the timer's
facts under ``timing/MODE/CORNER/``. The targets below run the work.

.. table::

   ======================  ====================================================
   Target                  Result
   ======================  ====================================================
   ``make correlation``    the three targets below, each run even when another
                           fails, and a failure if any fails
   ``make rc-correlate``   estimated against extracted path delays with the
                           platform's and the fitted RC, a failure if the
                           fitted RC misses (``correlation.txt``)
   ``make stage-margins``  slack change of every stage to sign-off, a failure
                           if a flow margin is below the change measured or an
                           endpoint that met its global-route target fails
                           (``margins/margins.txt``)
   ``make hold-buffers``   hold buffers of each stage by cause, a count that
                           fails only when it cannot be made
                           (``hold_buffers/hold_buffers.txt``)
   ``make placed-timing``  the placed design's worst clocked setup slack at
                           SS against the placement margin (section 9.2)
   ``make rc-fit``         rewrites ``flow/tech/layer_rc_fit.tcl``, only when
                           asked for
   ======================  ====================================================

The variables below point the targets at a run, and ``make correlation``
with them on a run's folders gives all of its figures again.

.. table::

   ==================  ========================================  ==========================
   Variable            Meaning                                   Default
   ==================  ========================================  ==========================
   ``RC_RUN``          folder of the run's databases             the flow's results
   ``RC_SIGNOFF``      sign-off output folder                    ``build/signoff/full``
   ``RC_RUN_NAME``     run named in the reports                  the folder's name
   ``RC_DIR``          folder of the results                     ``build/rc``
   ``RC_COUNT``        worst paths and endpoints taken           1,000
   ``RC_STAGES``       stages timed for the margins              place cts grt eco
   ``RC_MARGIN_ARGS``  margins tried in place of the flow's      none
   ==================  ========================================  ==========================

A run's own results folder, named by its absolute path, brings in the
layout rules of the flow, so a script newer than a database can start the
layout again. A relative path (``RC_RUN=build/pnr/results/asap7/picabo_txs/base``)
or a saved copy is read as it stands.

2. Path correlation
===================

The 1,000 worst setup endpoints of the final layout are found in the flow's
timer with sign-off's SS extraction, in the ``func`` mode, each with the
startpoint of its worst path. At global route each pair is found again by
name and its worst path between the two is timed, once with the platform's
layer RC and once with the fitted one.

Two delays are compared for each path. The arrival is the data arrival time
at the endpoint, which holds the launching clock's latency (or a port's
budget). The data delay runs from the startpoint's output or port to the
endpoint. The error is the estimate over the extraction, less one. The
fitted RC must give at most 5% mean error and 10% at the 95th percentile on
both delays. A pair whose endpoint or startpoint no longer exists at global
route, or which has no timed path there, counts as lost. A lost path is
left out of the mean and counted as one beyond the 95th percentile, so the
check fails if more than 50 of the 1,000 are lost.

The arrival of the worst paths is nearly the same for all of them, since
they all end close to the period. A wrong pairing therefore shows in the
data delay, and hardly in the arrival (section 6).

3. Fitted layer RC
==================

The layer RC in ``flow/tech/layer_rc_fit.tcl`` was fitted on routing run R2
(commit 607b84e). Each net's length on every layer is read from the
global-route estimate itself. One estimate is made for each layer with that
layer at 1 kohm/um and 1 fF/um and all others at 0. The estimate is linear
in these values, and the per-layer estimates, weighted with the platform's
values, give every net's capacitance and resistance to within 0.013%.
Capacitance is then fitted by least squares to the extracted total of the
2,773 nets on the worst paths, and resistance to the extracted sum of
resistors of these and the 1,784 clock nets, less the via resistance of the
estimate. The vias keep the platform's values, which equal the cut
resistances of the extraction, and M1 carries no estimated wire.

The clock nets extract about 10% less capacitance per estimated micron than
the data nets. Fitted on both, the capacitance of M3 came out 21% below the
data nets' own fit, and the global-route slack of some endpoints 27 ps
optimistic. The clock nets therefore serve only the resistance fit, where
their long trunks count most.

The fitted values below are in kohm/um and fF/um.

.. table::

   =====  ============  ============  =====  ============  ============  =====
   Layer  R platform    R fitted      Ratio  C platform    C fitted      Ratio
   =====  ============  ============  =====  ============  ============  =====
   M2     4.623e-02     3.701e-02     0.800  1.845e-01     1.667e-01     0.903
   M3     3.633e-02     2.761e-02     0.760  1.540e-01     1.356e-01     0.881
   M4     2.031e-02     2.115e-02     1.041  1.894e-01     1.790e-01     0.945
   M5     1.930e-02     1.304e-02     0.676  1.716e-01     1.447e-01     0.843
   M6     1.186e-02     1.213e-02     1.022  1.761e-01     1.522e-01     0.864
   M7     1.253e-02     1.322e-02     1.055  1.470e-01     1.465e-01     0.996
   =====  ============  ============  =====  ============  ============  =====

The median net error fell from 23.8% to 15.0% on capacitance and from 9.4%
to 5.6% on resistance. Most nets run on M4 and M5 together, so the split of
resistance between these two is poorly set by the data. One factor for each
pair of layers (M2 and M3, M4 and M5, M6 and M7) left the net residuals
within 3% of these and gave 2.06% mean and 2.70% at the 95th percentile on
the arrival. The global-route step sources the file (``GRT_LAYER_RC``)
before its first estimate, and later steps extract their own parasitics.

4. Stage margins
================

4.1 Views and stages
--------------------

Every endpoint is timed at each stage in the flow's timer, in both sign-off
modes (``func`` and ``shift``, with sign-off's SDC files) at SS and FF, one
mode and corner to a session as sign-off times them. Setup and hold are
both taken, except at placement, where clocks are ideal and hold is not yet
repaired. Each stage takes its parasitics as the flow did, as listed below.

.. table::

   ==============  ==================  ========================================
   Stage           Database            Parasitics
   ==============  ==================  ========================================
   placement       ``3_place.odb``     placement estimate, platform RC
   clock tree      ``4_cts.odb``       placement estimate, platform RC
   global route    ``5_1_grt.odb``     global-route estimate, fitted RC
   hold ECO        ``6_final.odb``     the flow's own extraction, with the
                                       rules and corner of the ECO
   final           ``6_final.odb``     sign-off's SPEF (only on request)
   ==============  ==================  ========================================

The last row times sign-off's own extraction in the flow's timer, and so
separates a difference of timers from one of extraction. It runs with
``RC_STAGES="place cts grt eco final"``.

4.2 Optimism and margin
-----------------------

For endpoint *e* at stage *k* the change *d(e) = s_k(e) - s(e)* is the
stage's slack less sign-off's in the same mode and corner, and a positive
change is optimism. An endpoint repaired to a margin *M_k* at stage *k*
keeps *s(e) >= M_k - d(e)*, so it meets sign-off when *M_k* is at least
*d(e)*. The optimism of a stage is taken over the 1,000 worst endpoints at
sign-off of each mode, corner and check, and the stage's margin is the
largest optimism of any of these, rounded up to a whole picosecond and
never below zero. Endpoints beyond the 1,000 are still timed, and their
largest optimism is printed beside.

Where the flow gives SRAM inputs a hold margin of their own at global
route (``GRT_MACRO_HOLD_MARGIN`` above 0), the global-route hold check
splits in two rows: the SRAM inputs, over the 1,000 worst SRAM inputs at
sign-off of each view and against ``GRT_HOLD_MARGIN`` plus that margin, and
all other ends, over the 1,000 worst of those. Sign-off's timing facts name
the macro pins. The final flow sets no such margin, so its report has one
row.

Separately, every endpoint in every view whose slack at global route meets
that stage's flow margin must pass at sign-off. This is the specification's
rule read directly, and it fails on the first endpoint that breaks it. An
endpoint that fails at sign-off and is missing at the stage fails it too.

4.3 Flow settings
-----------------

Each stage's repair aims at one setting of ``flow/config.mk``, and the
check compares it with the margin measured. Placement repairs no timing,
so its margin stands outside the flow's settings, in ``flow/margins.mk``. The settings and the runs that
set them are below.

.. table::

   ==============  =====  ======================  ======  ==========================
   Stage           Check  Setting                 Value   Set from
   ==============  =====  ======================  ======  ==========================
   placement       setup  ``PLACE_SETUP_MARGIN``  134 ps  run R16, clocked paths
                                                          (section 9)
   clock tree      setup  ``CTS_SETUP_MARGIN``    97 ps   run R5 (section 7.2)
   clock tree      hold   none                    --      no hold repair at the tree
                                                          (``CTS_REPAIR_HOLD`` = 0)
   global route    setup  ``GRT_SETUP_MARGIN``    40 ps   runs R7 and R8, 34 and 21 ps
   global route    hold   ``GRT_HOLD_MARGIN``     14 ps   runs R7 and R8, 7.3 and 13.4 ps
   hold ECO        hold   ``ECO_HOLD_MARGIN``     8 ps    runs R7 and R8, 5.2 and 4.1 ps
   ==============  =====  ======================  ======  ==========================

The clock tree repairs setup alone. Its placement estimate read hold up to
44 ps better than sign-off on R7 and 37 ps on R8, at SGE write-data pins
behind long wires, and a margin that large at the tree would pad ends by
the estimate's error. Hold is repaired at global route, whose estimate came
within 14 ps. ``CTS_REPAIR_HOLD`` = 1 would repair it at the tree again, to
``CTS_HOLD_MARGIN``, and the check would then judge that margin too. Setup
margins are judged on the ``func`` mode alone, since ``shift`` runs at
10 ns with over 4.7 ns of setup slack at every end; its setup change is
printed beside.

Two more settings served the trials of section 7.5.
``GRT_MACRO_HOLD_MARGIN`` (0 in the final flow) raises the hold uncertainty
of the SRAM clock pins during the global route's repair alone.
``MACRO_CLOCK_LEVELS_UP`` (1 since R16, 0 before) feeds each SRAM's own
clock buffer from that many buffer levels above the nearest register leaf
buffer's input net, so that the SRAMs are clocked earlier than the
registers around them.

Where the flow sets no ``GRT_HOLD_MARGIN``, the check takes
``HOLD_SLACK_MARGIN``. The hold ECO repairs no setup, so
its setup row is printed without a verdict. A margin can be tried before it goes into the flow, for
example ``RC_MARGIN_ARGS="--margin CTS_HOLD_MARGIN=45"``.

5. Hold buffers by cause
========================

The repairs name every hold buffer ``hold`` and a number, so each database
is searched for them, and a stage's own buffers are those that its database
adds to the one before. Each buffer's output is traced through buffers and
other cells to the pins that end its paths, up to 200 cells. The cause is
given by the ends, as below.

.. table::

   ==========  ===============================================================
   Cause       Ends reached
   ==========  ===============================================================
   SRAM        any macro pin
   functional  any other register pin but a scan input, or an output port
   scan        only scan inputs (SI), lockup latches and ``scan_out`` ports
   ==========  ===============================================================

The report also counts buffers that reach both scan and other ends, those
that reach their ends through logic, those that a later stage removed, and
those left in the final layout. The number that each repair wrote to its
log (``Inserted N hold buffers``) stands beside the count as a check on the
names.

6. Checks on a bad input
========================

Each check was seen to fail on a bad input, on a scratch layout (T1) of
commit 4077857 with the floorplan edits then in the work tree, which
include the fixed outline of commit 8aa305d, and on its own timing sign-off
run (``--only slack``, setup +146.4 ps and hold +10.0 ps). T1 served only to
try the scripts, and its figures are not those of the block.

The path correlation was given the fitted estimates of T1 in two wrong
forms. With the arrival and data-delay columns of the estimate file
shuffled among its rows (random seed 1), the data delay came out at 75.5%
mean error and the arrival at 2.2%. With every estimate scaled by 1.08,
the arrival read 9.5% mean and 10.9% at the 95th percentile. Both ended
with exit 1 and the line below, against 1.46% and 2.66% on the arrival and
1.95% and 3.85% on the data delay of the true pairing.

::

   rc_fit: fitted misses 5% mean or 10% at the 95th percentile

The commands were these, in the folder of the results and then in the
project.

::

   awk -F'\t' -v OFS='\t' 'NR > 1 && $3 == "ok" { $5 *= 1.08; $6 *= 1.08 } 1' \
     grt_fitted_paths.tsv > bad_scaled.tsv
   python3 scripts/rc_fit.py compare --extracted final_paths.tsv --judge fitted \
     --estimated fitted=bad_scaled.tsv

The stage margins failed on the flow's settings themselves, since T1
measured 45 ps of hold optimism at the clock tree (against 5 ps) and 35 ps
of setup optimism at global route (against 22 ps). With ``--margin
CTS_HOLD_MARGIN=45 GRT_SETUP_MARGIN=35`` they passed with exit 0, and with
``GRT_SETUP_MARGIN=34`` they failed again. The global-route rule failed on
a copy of the sign-off facts in which one endpoint
(``u_crc.part_high[57]$_DFFE_PP_/D``, ``func`` at SS) was given -5 ps of
setup slack.

::

   rc_margins: miss: global route setup: GRT_SETUP_MARGIN = 34, measured 35
   rc_margins: miss: global route setup: 1 endpoints met GRT_SETUP_MARGIN and fail at sign-off

The SRAM row of the global-route hold check was given trial T4's facts
(section 7.5) with ``--margin GRT_MACRO_HOLD_MARGIN=10``, a target of 24 ps
against the 27.3 ps measured, and failed with the line below; with T4's own
16 ps it covered. A copy of T4's sign-off facts without their macro pins
stopped the report (``lists no macro pin``, exit 1).

::

   rc_margins: miss: global route, SRAM inputs hold: GRT_HOLD_MARGIN + GRT_MACRO_HOLD_MARGIN = 24, measured 28

The clock-tree hold optimism of T1 came at the write data of an SGE bank
(``u_gather.g_bank[2].u_sge.u_macro/wd_in[27]`` at FF, +58.9 ps at the
tree, +19.6 ps at global route, +14.6 ps at sign-off). The placement
estimate, which takes the platform's average wire values (32 ohm/um and
0.17 fF/um) for every signal net, gave its long net 64.5 ps of wire delay
and a 167 ps slew at the pin, where global route gave 25.3 ps and 73 ps.

7. Runs
=======

7.1 Run R2
----------

The fit of section 3 and the first margins came from routing run R2
(commit 607b84e) and the sign-off extraction and timing of its final
layout, with 95,105 standard cells and 17 macros. Only the ``func`` mode at
SS was then timed, for setup alone. The 1,000 worst setup endpoints (slack
+73.2 to +156.3 ps) gave the path errors below, with no pair lost.

.. table::

   =========  ==========  ======  ======  ======  ======  =======
   RC         Delay       Mean    P95     Max     Bias    Target
   =========  ==========  ======  ======  ======  ======  =======
   platform   arrival     5.11%   6.07%   9.46%   +5.11%  misses
   platform   data delay  2.55%   5.49%   9.57%   +2.54%  meets
   fitted     arrival     1.24%   1.91%   4.37%   +1.23%  meets
   fitted     data delay  1.00%   3.06%   5.79%   +0.73%  meets
   =========  ==========  ======  ======  ======  ======  =======

With the platform's values the global-route estimate put 30% more
capacitance on the clock nets than the extraction found. The launching
clock's path, about 370 ps up to the register's output, then came out some
40 ps long, which was most of the arrival error. The setup change of each
stage on R2 is below, in ps.

.. table::

   ====================  =======  ======  =======  ======  ======  ======
   Stage                 Min      P1      Median   Mean    P99     Max
   ====================  =======  ======  =======  ======  ======  ======
   placement             -76.4    -58.9   +3.2     +5.3    +68.3   +262.6
   clock tree            -113.2   -86.5   -27.7    -32.2   -3.9    +59.0
   global route          -53.5    -35.2   -16.3    -17.3   -4.8    -3.5
   global route, fitted  -33.9    -20.3   -5.3     -6.3    +6.6    +13.1
   final, flow's timer   -13.7    -12.1   -0.5     -2.0    +1.5    +1.7
   ====================  =======  ======  =======  ======  ======  ======

The tails at the SRAM write data came from later repair, not from wires.
Hold repair at global route added buffers on the SRAM inputs, which cost
the write data of the path banks their setup. The one endpoint at
+262.6 ps at placement was ``u_apb.u_ack_sync.meta$_SDFF_PP0_/SI`` from
``scan_in[10]``, a crossing bound set with ``-ignore_clock_latency``, which
counts from the ideal clock edge before the tree and from the mean clock
arrival after it. The clocked paths at placement needed 94 ps.

7.2 Runs R5 and R6
------------------

Routing run R5 (commit 20e2341) was the first whose global route used the
fitted layer RC. The same targets on its databases and its timing sign-off
run, and on layout run R6 with its whole sign-off run F3, gave the errors
below for the fitted RC (1,000 paths each, none lost).

.. table::

   =====  ==========  ======  ======  ======  ======  =======
   Run    Delay       Mean    P95     Max     Bias    Target
   =====  ==========  ======  ======  ======  ======  =======
   R5     arrival     0.70%   2.17%   4.32%   +0.15%  meets
   R5     data delay  2.62%   7.13%   12.30%  +2.09%  meets
   R6     arrival     1.07%   2.37%   4.14%   +1.03%  meets
   R6     data delay  1.29%   3.24%   6.12%   +0.90%  meets
   =====  ==========  ======  ======  ======  ======  =======

The platform's values missed on R5's data delay (11.96% at the 95th
percentile) and on R6's arrival (5.34% mean). R5 measured 96.6 ps of setup
optimism at the clock tree and 21.0 ps at global route with the fitted RC,
at the path banks' write data and the ``pkt_`` output registers, and the
flow has taken 97 and 22 ps since. R6, which used them, measured 83 and
26 ps and met setup at sign-off by 82.9 ps. Both were ``func`` at SS,
setup only, on the eight-path RTL.

7.3 Runs R7, R8 and R12
-----------------------

On the six-path RTL in the fixed outline, layout runs R7 and R8 were timed
by sign-off (``--only slack,electrical``) and measured with
``make stage-margins``. They set the margins of section 4.3. Layout run R12
was the final run until R13. Its whole sign-off run F4 (``make signoff`` from a clean
clone of commit ``d95515b``, which rebuilt the netlist and the final
database bit for bit) ran ``make correlation`` on its own output, and every
part passed. Its path correlation is below (1,000 paths, none lost).

.. table::

   ==========  ===========  ======  ======  ======  ======  =======
   Estimate    Delay        Mean    P95     Max     Bias    Target
   ==========  ===========  ======  ======  ======  ======  =======
   fitted      arrival      1.38%   2.03%   4.38%   +1.37%  meets
   fitted      data delay   1.66%   3.37%   5.81%   +1.58%  meets
   platform    arrival      5.43%   6.84%   9.96%   +5.43%  misses
   platform    data delay   3.31%   5.36%   8.84%   +3.29%  meets
   ==========  ===========  ======  ======  ======  ======  =======

The margins measured on R12 are below, against the flow's settings, in ps.

.. table::

   ============  =====  ========  =======  ====================================================
   Stage         Check  Measured  Setting  Set by
   ============  =====  ========  =======  ====================================================
   placement     setup  348       none     ``u_apb.pin_wdata[3]/SI`` from ``scan_in[7]``, func SS
   clock tree    setup  78        97       ``u_fb_skid.pin_data[25]/D`` from ``fb_data[25]``, func FF
   clock tree    hold   53        none     ``u_gather.g_bank[1]`` SGE ``wd_in[20]``, func FF
   global route  setup  36        40       ``u_crc.part_high[70]/D``, func SS
   global route  hold   12        14       ``u_apb.hold_wdata[31]/D``, func FF
   hold ECO      hold   5         8        ``u_apb.hold_wdata[31]/D``, func FF
   ============  =====  ========  =======  ====================================================

Every margin in use covers the optimism measured on the final run. Of
193,040 endpoint views that met the global route's setup target and 193,020
that met its hold target, none failed at sign-off.

::

   global route        setup         36  GRT_SETUP_MARGIN = 40   covers
   global route        hold          12  GRT_HOLD_MARGIN = 14    covers
   hold ECO            hold           5  ECO_HOLD_MARGIN = 8     covers
   global route        setup        40   193040     0  yes
   global route        hold         14   193020     0  yes

The hold buffers of R12 by cause are below. The global route placed all but
42 of them, and the hold ECO found no end below 8 ps.

.. table::

   ============  =====  =====  ==========  ====  =====  =====
   Stage         Added  Scan   Functional  SRAM  Mixed  Logic
   ============  =====  =====  ==========  ====  =====  =====
   clock tree    42     3      6           33    0      0
   global route  7,783  1,536  5,482       765   22     711
   hold ECO      0      0      0           0     0      0
   final layout  7,825  1,539  5,488       798   22     711
   ============  =====  =====  ==========  ====  =====  =====

Run R7, with 15 ps at the tree and at global route, took 9,520: 7,540 at the
tree (3,456 scan, 3,578 functional, 506 SRAM) and 1,980 at global route
(1,487 scan, 217 functional, 276 SRAM). Its flow of the eight-path RTL (R6)
had taken 7,844. The saving is at scan inputs, 4,943 in R7 against 1,539
in R12, while functional ends took 5,488 against 3,795.

7.4 Run R13
-----------

Layout run R13 keeps a port's single inverter at its pin (commit
``3bb3248``) and is otherwise R12's flow. Its whole sign-off run F6 (``make
signoff`` from a clean clone of that commit) passed, and so did the path
correlation of its ``make correlation``, below (1,000 paths, none lost).

.. table::

   ==========  ===========  ======  ======  ======  ======  =======
   Estimate    Delay        Mean    P95     Max     Bias    Target
   ==========  ===========  ======  ======  ======  ======  =======
   fitted      arrival      1.13%   1.79%   3.82%   +1.05%  meets
   fitted      data delay   2.16%   3.85%   13.60%  +1.80%  meets
   platform    arrival      4.76%   6.65%   10.03%  +4.76%  meets
   platform    data delay   3.81%   6.98%   11.39%  +3.58%  meets
   ==========  ===========  ======  ======  ======  ======  =======

The stage-margin check failed on one endpoint. The margins measured on R13
are below, in ps.

.. table::

   ============  =====  ========  =======  ====================================================
   Stage         Check  Measured  Setting  Set by
   ============  =====  ========  =======  ====================================================
   placement     setup  347       none     ``u_apb.pin_wdata[3]/SI`` from ``scan_in[7]``, func SS
   clock tree    setup  86        97       path bank 3 ``wd_in[34]``, func SS
   clock tree    hold   58        none     ``u_gather.g_bank[1]`` SGE ``wd_in[32]``, func FF
   global route  setup  38        40       ``u_crc.part_high[125]/D``, func SS
   global route  hold   29        14       ``u_gather.g_bank[1]`` SGE ``wd_in[32]``, func FF
   hold ECO      hold   4         8        ``u_stage.write_slot[0]/SI`` from ``scan_in[4]``, func SS
   ============  =====  ========  =======  ====================================================

::

   global route        hold          29  GRT_HOLD_MARGIN = 14    below     func FF, u_gather.g_bank[1].u_sge.u_macro/wd_in[32] from u_wr.sge_wr_addr[16]$_DFFE_PP_/QN (+28.9)
   rc_margins: miss: global route hold: GRT_HOLD_MARGIN = 14, measured 29

The miss is one end. The next largest global-route hold optimism over the
worst endpoints is 10.5 ps, the 99th percentile is 2.2 ps, and none of the
193,018 endpoint views that met the global route's hold target failed at
sign-off. That end is the worst hold end of the run at sign-off
(+10.7 ps). Its net drives ``wd_in[32]`` of SGE banks 0, 1 and 2 from one
inverter. The same path was timed, at FF, in three views:

.. table::

   ===========================  ===========  ==========  ==========  ========
   View                         Net load     Wire delay  Pin slew    Slack
                                (fF)         (ps)        (ps)        (ps)
   ===========================  ===========  ==========  ==========  ========
   global route, fitted RC      37.2         41.1        108.8       +39.6
   routed, before the hold ECO  32.6         31.0        85.4        +25.7
   final, sign-off's SPEF       20.4         18.0        52.9        +11.5
   ===========================  ===========  ==========  ==========  ========

The global route's own error on this end is 13.9 ps, within its 14 ps
margin. The hold ECO then gave banks 0 and 2 a hold buffer of their own
(``hold19259``), which took their pins and wire off the net, and bank 1's
pin, left on the inverter, got its data 14 ps earlier. The ECO timed that
end at +11.2 ps after its change, above its own 8 ps margin, so it was
right to leave it. The check charges every change between global route and
sign-off to the global route, so it reads the ECO's split as the global
route's optimism. The margin setting was not raised for this, since the
global route estimated the net as it then stood. How the check should
charge a later stage's change to an end that it did not repair is left
open, and ``make signoff`` ends with this miss on R13. The three views
were timed by the stage-margin session script on R13's databases, with the
ECO's own extraction (``6_eco_before.spef``) for the routed view.

The hold buffers of R13 by cause are below. The hold ECO added 146, against
none on R12.

.. table::

   ============  =====  =====  ==========  =====  =====  =====
   Stage         Added  Scan   Functional  SRAM   Mixed  Logic
   ============  =====  =====  ==========  =====  =====  =====
   clock tree    122    3      4           115    1      44
   global route  8,082  1,591  5,625       866    32     761
   hold ECO      146    35     74          37     0      1
   final layout  8,350  1,629  5,703       1,018  33     806
   ============  =====  =====  ==========  =====  =====  =====

7.5 Trials against the stage-margin miss
----------------------------------------

Seven layouts were made from the six-path netlist to find a flow whose
stage margins all cover their optimism. R14 and R15 were made in the work
tree, T2 to T6 in scratch copies of it, each with the settings below on top
of R13's flow (commit ``4a37cc3`` holds the settings, which the signed-off
flow keeps off except as section 7.6 says). Each was timed by sign-off
(``--only slack,electrical``, both passed in every trial) and measured with
``make stage-margins``; the check's figures are in ps, rounded up, and its
SRAM row exists only where ``GRT_MACRO_HOLD_MARGIN`` is set.

.. table::

   =====  ====  =====  =====  ========  ======  ======  ===========  =======  ====  ======
   Run    SRAM  Tree   Tree   GRT hold  Setup   Hold    Clock tree   GRT      SRAM  Verdict
          hold  setup  level  buffers   (ps)    (ps)    setup        hold     hold
   =====  ====  =====  =====  ========  ======  ======  ===========  =======  ====  ======
   R13    0     97     0      8,082     +96.8   +10.7   86           29 (14)  --    misses
   R14    16    97     0      9,143     +96.9   +8.8    125 (97)     9        30    misses
   R15    20    150    0      9,428     +77.9   +10.6   229 (150)    8        22    misses
   T2     16    130    0      8,816     +68.8   +10.7   262 (130)    9        22    misses
   T3     10    110    0      8,482     +134.9  +9.8    121 (110)    10       24    misses
   T4     16    97     1      7,783     +111.3  +11.4   132 (97)     11       28    misses
   T5     16    97     2      8,621     +71.5   +12.2   337 (97)     12       22    misses
   T6     0     97     1      7,354     +112.8  +11.2   75           10       --    passes
   =====  ====  =====  =====  ========  ======  ======  ===========  =======  ====  ======

"SRAM hold" is ``GRT_MACRO_HOLD_MARGIN``, "Tree setup"
``CTS_SETUP_MARGIN`` and "Tree level" ``MACRO_CLOCK_LEVELS_UP``. A margin
in brackets is the flow's setting that the measured figure missed; the
SRAM row's target is ``GRT_HOLD_MARGIN`` plus the SRAM margin. Setup is
sign-off's worst at SS in ``func``, hold its worst at FF. The global-route
setup and hold ECO rows covered their margins in every trial (at most 28
and 7 ps against 40 and 8).

An SRAM hold margin took every SRAM input above the hold ECO's margin, and
in R14 to R15 and T2 to T4 the ECO had nothing to do, so it split no net.
But the fakerams ask 50 ps of hold at every corner, and the buffers that
meet it at FF cost two to three times their delay at SS. On the write data
of the path SRAMs (``u_seq.g_bank[*].u_path.u_macro/wd_in``), at the end
that set each trial's figure, the clock tree's view read 264 to 345 ps of
setup slack and sign-off 83 to 171 ps, so the clock tree's setup optimism
rose from 86 ps to between 121 and 262 ps. A larger tree margin did not follow it: the tree's repair then
raised those ends' slack at the tree, and the hold buffers took it again
(T2, R15). Clocking the SRAMs one buffer level earlier (T4) lowered the
hold that their inputs need, and T6 did that without the SRAM margin: the
global route placed 728 fewer hold buffers than on R13, no SRAM input fell
below the ECO's margin, the ECO added no buffer, and every margin covered
its optimism (clock tree setup 75 against 97, global route setup 25 against
40 and hold 10 against 14, ECO hold 5 against 8). Two levels (T5) broke a
reset-fed APB path at the tree (337 ps) and needed 107 ECO buffers. T6's
setting is the flow of R16.

7.6 Run R16 (final)
-------------------

Layout run R16 (commit ``da3c88e``) is R13's flow with the SRAMs clocked
one buffer level up the tree, and bit for bit trial T6. Its whole sign-off
run F8 (``make signoff`` from a clean clone of that commit) passed, and so
did both parts of its ``make correlation``. The path correlation is below
(1,000 paths, none lost).

.. table::

   ==========  ===========  ======  ======  ======  ======  =======
   Estimate    Delay        Mean    P95     Max     Bias    Target
   ==========  ===========  ======  ======  ======  ======  =======
   fitted      arrival      1.26%   2.45%   3.03%   +1.19%  meets
   fitted      data delay   2.06%   3.51%   5.87%   +1.89%  meets
   platform    arrival      4.87%   6.16%   7.34%   +4.87%  meets
   platform    data delay   3.63%   5.51%   9.50%   +3.63%  meets
   ==========  ===========  ======  ======  ======  ======  =======

The margins measured on R16 are below, against the flow's settings, in ps.

.. table::

   ============  =====  ========  =======  ====================================================
   Stage         Check  Measured  Setting  Set by
   ============  =====  ========  =======  ====================================================
   placement     setup  351       none     ``u_apb.pin_wdata[3]/SI`` from ``scan_in[7]``, func SS
   clock tree    setup  75        97       ``u_fb_skid.pin_data[12]/D`` from ``fb_data[12]``, func FF
   clock tree    hold   40        none     ``u_gather.g_bank[0]`` SGE ``wd_in[9]``, func FF
   global route  setup  25        40       ``u_seq.g_bank[2]`` path bank ``ce_in``, func SS
   global route  hold   10        14       ``u_gather.g_bank[0]`` SGE ``wd_in[56]``, func FF
   hold ECO      hold   5         8        ``u_apb.hold_wdata[31]/D``, func FF
   ============  =====  ========  =======  ====================================================

Every margin in use covers the optimism measured on the final run. Of
193,040 endpoint views that met the global route's setup target and 193,020
that met its hold target, none failed at sign-off.

::

   clock tree          setup         75  CTS_SETUP_MARGIN = 97   covers
   global route        setup         25  GRT_SETUP_MARGIN = 40   covers
   global route        hold          10  GRT_HOLD_MARGIN = 14    covers
   hold ECO            hold           5  ECO_HOLD_MARGIN = 8     covers
   global route        setup        40   193040     0  yes
   global route        hold         14   193020     0  yes

The largest global-route hold optimism is again at an SGE write-data pin,
9.6 ps, and the 99th percentile is 4.0 ps. The hold buffers of R16 by cause
are below. The hold ECO added none, against 146 on R13.

.. table::

   ============  =====  =====  ==========  =====  =====  =====
   Stage         Added  Scan   Functional  SRAM   Mixed  Logic
   ============  =====  =====  ==========  =====  =====  =====
   clock tree    48     10     6           32     0      20
   global route  7,354  1,605  5,432       316    34     500
   hold ECO      0      0      0           0      0      0
   final layout  7,402  1,615  5,438       348    34     520
   ============  =====  =====  ==========  =====  =====  =====

One global-route buffer (``hold15513``) reached no end within the trace
and counts as open.

8. Not covered and estimates
============================

The path correlation covers the 1,000 worst setup paths of the ``func``
mode at SS. It leaves out the ``shift`` mode, the TT and FF corners, hold
paths and every path beyond the 1,000, and it picks the paths by the flow's
timer on sign-off's extraction, whose order can differ slightly from
sign-off's own. The fit itself rests on one run (R2) of the eight-path RTL.

The stage margins cover every endpoint in both modes at SS and FF, for
setup and hold, but each margin is set from the 1,000 worst endpoints of
each view. TT is not timed. The clock-tree stage uses the platform's wire
values for its placement estimate, which were not fitted. Slacks are the
flow's timer against sign-off's, and the sign-off timer reads Liberty
copies whose clock-gate arcs lose their ``when`` conditions.

Every figure at an SRAM pin, among them the write-data ends that set the
clock-tree setup margin on R2, R5 and T1, the clock-tree hold change on T1
and R12, and the hold buffers counted as SRAM, rests on the fakerams'
typical-only views, derated by 10%, and is an estimate.

The stage margins rest on the final run alone and on R7, R8, R12 and R13
before it, and on the trials of section 7.5, which were timed by sign-off's
timing checks alone.
Hold is not judged at the clock tree, where no hold is repaired. The
placement margin leaves out the ends under a ``set_max_delay`` bound, whose
change at placement, up to 351 ps on scan-input paths with ideal clocks,
is the tree's insertion delay (section 9).

9. Placement margin
===================

9.1 Class and setting
---------------------

The specification asks for a setup margin at placement too, although
placement repairs no timing and no step of the flow reads one. The margin
is kept outside the flow's settings, in ``flow/margins.mk``, so that the
inputs of the release 1.0 layout stay as they are. The stage-margin report
and CI read it from there. Both of its values come from layout R16, with
the stage files and sign-off output of its whole sign-off run F8, read by
``scripts/rc_margins.py report`` without new timing sessions.

The largest change at placement on R16 is +350.5 ps, at
``u_apb.pin_wdata[3]/SI`` from ``scan_in[7]``. That end and 43 others, which
the timer groups as ``path delay``, are bounded by ``set_max_delay
-ignore_clock_latency``: the two resets and the crossings between ``clk``
and ``pclk``, among them the scan inputs of the APB registers. Their launch
counts from the port budget's reference pin, at the ideal clock edge before
the tree and at the mean clock arrival after it, while their capture takes
no latency. Their change at placement is therefore the tree's insertion
delay, whatever the wires. A margin of 351 ps (39% of the period) would
measure the tree and not the placement's estimate, and would put 8,721 of
the 48,209 clocked endpoints at SS below it, against 867 below 134 ps. The
margin is set from the clocked paths and judged on them alone. The bounds
form a row of their own without a verdict, printed with their count, their
largest change and that reason. From the clock tree on they count from the built tree, and the
clock tree's row covers them (their largest change there is +16.9 ps).

The placement lines of the report on F8's data are below, first as F8 wrote
them and then with the margin.

::

   placement           setup        351  none                    --        func SS, u_apb.pin_wdata[3]$_DFF_P_/SI from scan_in[7] (+350.5)
   Placement, clocked paths alone (no port bound): largest optimism +133.7

   placement, clocked  setup        134  PLACE_SETUP_MARGIN = 134  covers    func SS, u_crc.sum_term64[12]$_DFFE_PP_/D from u_crc.part_low[69]$_DFFE_PP_/QN (+133.7)
   placement, bounds   setup        351  none                      left out  func SS, u_apb.pin_wdata[3]$_DFF_P_/SI from scan_in[7] (+350.5)
     placement, clocked: 867 endpoint views below PLACE_SETUP_MARGIN, largest gain to sign-off +206.1 (func SS, u_seq.g_bank[0].u_path.u_macro/ce_in from u_seq.entry_tag[0][3]$_DFFE_PP_/QN), PLACE_SETUP_RECOVERY = 206 within
     placement, bounds left out: 88 endpoint views in func, largest change +350.5. Ends under set_max_delay -ignore_clock_latency count from the ideal clock edge at placement and from the mean clock arrival after the tree, so their change is the tree's insertion delay. The clock tree's row judges them.

The figures of the placement row before and after are these.

.. table::

   ============================  ========================  ============================
   Figure                        Before                    After
   ============================  ========================  ============================
   ends judged                   none                      clocked, 2,000 endpoint views
   largest change, judged ends   --                        +133.7 ps
   setting                       none                      ``PLACE_SETUP_MARGIN`` = 134
   verdict                       --                        covers
   bounds                        in the same row           own row, 88 endpoint views,
                                                           +350.5 ps, left out
   ============================  ========================  ============================

The rows of the other stages are unchanged. The placement row also joins
the table of endpoints that meet their stage's target, without a verdict
(192,085 endpoint views met 134 ps at placement, and none failed at
sign-off).

9.2 Placed timing in CI
-----------------------

The margin alone says that sign-off gives an endpoint at least its placed
slack less 134 ps. On R16, 867 clocked endpoint views in ``func`` were below
134 ps at placement, the worst at +13.0 ps (``u_seq.entry_best[0][1]/D``),
and sign-off gave every one of them at least +112.8 ps. The clock tree's
repair lifted them, and its log gives a worst slack of -123.1 ps before the
repair and +118.6 ps after. The largest gain from placement to sign-off at
such an end was +206.1 ps, at the chip enable of path bank 0 (+27.4 ps
placed, +233.5 ps at sign-off). ``PLACE_SETUP_RECOVERY`` is that gain
rounded down, 206 ps, and the report fails when the setting is above the
gain measured.

``make placed-timing`` times ``3_place.odb`` with the stage-margin script
in ``func`` at SS and fails when the worst clocked slack less
``PLACE_SETUP_MARGIN`` is below minus ``PLACE_SETUP_RECOVERY``, which is a
worst placed slack below -72 ps. CI runs it after placement. On R16's
placed database it took 4 s at four threads, wrote a stage file equal to
F8's byte for byte, and passed:

::

   clocked             48209    +13.0  u_seq.entry_best[0][1]$_DFFE_PP_/D from u_seq.feedback_at[1]$_DFFE_PP_/QN
   bounds, left out       44   +488.2  u_apb.pin_addr[2]$_DFF_P_/SI from scan_in[5]
   Worst clocked slack less the margin: -121.0, allowed down to -PLACE_SETUP_RECOVERY = -206.

9.3 Checks on a bad input
-------------------------

Each rule was seen to fail as below, on F8's data for the report and on
R16's placed database for the placed timing. The CI step was tried in a
copy of the script's step function, which ran only that step on R16's
database, once as it stands and once with the recovery at 100 ps. It
printed ``PASS  placed-timing  (4 s)``, then the failure with the last
lines of its log, and ``1 passed, 1 failed``.

.. table::

   ===============  ============================================  ==============================================
   Rule             Bad input                                     Printed, exit 1
   ===============  ============================================  ==============================================
   report           ``--margin PLACE_SETUP_MARGIN=100``, and      ``miss: placement, clocked setup:
                    the same with 133                             PLACE_SETUP_MARGIN = 100, measured 134``
   report           ``--margin PLACE_SETUP_RECOVERY=207``         ``miss: placement, clocked setup:
                                                                  PLACE_SETUP_RECOVERY = 207, largest gain
                                                                  measured 206``
   report           the flow's settings without                   ``none of PLACE_SETUP_MARGIN is set``
                    ``flow/margins.mk``
   placed timing    ``--margin PLACE_SETUP_RECOVERY=100``         ``miss: placed worst clocked setup +13.0 less
                                                                  PLACE_SETUP_MARGIN = 134 is -121.0, below
                                                                  -100``
   placed timing    a copy of the ``func`` SDC with ``clk`` at    ``miss: placed worst clocked setup -116.0 less
                    780 ps                                        PLACE_SETUP_MARGIN = 134 is -250.0, below
                                                                  -206``
   ===============  ============================================  ==============================================

The make targets ran as ``make stage-margins`` with ``RC_DIR`` holding links
to F8's stage files and ``-o`` on the timing scripts, and as ``make
placed-timing`` with ``RC_RUN`` on F8's copy of R16's databases.

9.4 Not covered
---------------

Both values rest on R16 alone. The recovery was reached at one endpoint and
is no capacity of the repair, so a placement that passes CI can still miss
at sign-off. CI judges ``func`` at SS only, where the placed worst slack is
+13.0 ps against +228.5 ps at FF. An ECO on the routed layout adds
endpoints that the placed database does not hold. A stage-margin report of
an ECO layout with R16's earlier stages counts any of them among the worst
endpoints as lost, which fails the placement row as it fails the clock-tree
and global-route rows.
