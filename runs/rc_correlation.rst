.. ===========================================================================
.. rc_correlation.rst -- layer RC fit and stage setup margins
.. ===========================================================================

=====================================
Picabo-TXS Layer RC and Stage Margins
=====================================

1. Measurement
==============

The global-route estimates of the layout flow were correlated with the
sign-off extraction, the layer RC was fitted to it, and a setup margin was
derived for the placement, clock-tree and global-route stages. All figures
come from routing run R2 (commit 607b84e): its saved databases after
placement, clock tree, global routing and the final step, and the sign-off
run's extracted parasitics and timing of its final layout. The saved
databases hold 95,105 standard cells, 148,231 fill cells and 17 macros, which
are R2's counts in the routing runs record, so they are not R1's databases
(commit b1c9cc5).

Every stage is timed in the ``func`` mode at SS, with the functional SDC,
5% OCV and 27 ps of setup uncertainty. Clocks are ideal at placement and
propagated after the tree, and the port budgets count from the mean clock
arrival once the tree is built, as in sign-off. The stages take their
parasitics as the flow did: placement and clock tree from the placement
estimate, global route from the global-route estimate, and the final layout
from sign-off's SPEF. Three targets run the work, each on a run's results
(``RC_RUN``) and its sign-off output (``RC_SIGNOFF``), with their files in
``build/rc``.

.. table::

   ======================  ====================================================
   Target                  Result
   ======================  ====================================================
   ``make rc-fit``         rewrites ``flow/tech/layer_rc_fit.tcl``
   ``make rc-correlate``   estimated against extracted path delays, before and
                           after the fit, and fails if the fit misses
   ``make stage-margins``  slack change of each stage to sign-off
   ======================  ====================================================

2. Path correlation
===================

The 1,000 worst setup endpoints of the extracted final layout (slack +73.2
to +156.3 ps) are taken with the startpoint of their worst path. At global
route each pair is found again by name and its worst path between the two
is timed. A pair whose endpoint or startpoint no longer exists, or which has
no timed path, counts as lost and is left out of the figures. None was lost
on R2, because no repair runs after global routing, so the global-route
netlist is the final one.

Two delays are compared for each path. The arrival is the data arrival time
at the endpoint, which holds the launching clock's latency (or a port's
budget). The data delay runs from the startpoint's output or port to the
endpoint. The error is the estimate over the extraction, less one, and the
specification asks at most 5% on average and 10% at the 95th percentile.

The table below gives the absolute errors of the 1,000 paths.

.. table::

   =========  ==========  ======  ======  ======  ======  =======
   RC         Delay       Mean    P95     Max     Bias    Target
   =========  ==========  ======  ======  ======  ======  =======
   platform   arrival     5.11%   6.07%   9.46%   +5.11%  misses
   platform   data delay  2.55%   5.49%   9.57%   +2.54%  meets
   fitted     arrival     1.24%   1.91%   4.37%   +1.23%  meets
   fitted     data delay  1.00%   3.06%   5.79%   +0.73%  meets
   =========  ==========  ======  ======  ======  ======  =======

With the platform's values the global-route estimate puts 30% more
capacitance on the clock nets than the extraction finds. The launching
clock's path, about 370 ps up to the register's output, then comes out some
40 ps long, which is most of the arrival error. The slack moved as below
(estimate less extraction, in ps).

.. table::

   =========  ==========  ======  ======  ======
   RC         Mean abs.   P95     Max     Mean
   =========  ==========  ======  ======  ======
   platform   14.9        22.5    53.4    -14.9
   fitted     5.3         11.3    33.8    -4.0
   =========  ==========  ======  ======  ======

As a check on paths whose nets were not all in the fit, the next 4,000
endpoints (1,001 to 5,000) were timed the same way by hand
(``RC_COUNT=5000``). The fitted RC gave 1.59% mean and 3.34% at the 95th
percentile on the arrival and 1.53% and 4.71% on the data delay, against
6.23%, 9.16%, 3.26% and 7.81% with the platform's values.

3. Fitted layer RC
==================

Each net's length on every layer is read from the global-route estimate
itself. One estimate is made for each layer with that layer at 1 kohm/um and
1 fF/um and all others at 0. The estimate is linear in these values, and
the per-layer estimates, weighted with the platform's values, give every
net's capacitance and resistance to within 0.013%. Capacitance is then fitted
by least squares to the extracted total of the 2,773 nets on the worst
paths, and resistance to the extracted sum of resistors of these and the
1,784 clock nets, less the via resistance of the estimate. The vias keep the
platform's values, which equal the cut resistances of the extraction, and
M1 carries no estimated wire.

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
the arrival.

``flow/tech/layer_rc_fit.tcl`` holds only ``set_layer_rc`` commands, and is
to be sourced after the platform's set-up at global routing, as the fitted
rows above were timed. In the flow
settings that is ``PRE_GLOBAL_ROUTE_TCL``, which the global-route step
sources before its first estimate. The flow does not set it yet.

4. Stage margins
================

The 1,000 worst setup endpoints at sign-off (slack +73.4 to +158.8 ps) were
timed at each stage. For endpoint *e* at stage *k* the change
*d(e) = s_k(e) - s(e)* is the stage's slack less sign-off's, and a positive
change is optimism. The table below gives its distribution in ps.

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

An endpoint that meets a margin *M_k* at stage *k* keeps
*s(e) = s_k(e) - d(e) >= M_k - d(e)*, so it meets sign-off when *M_k* is at
least the largest *d(e)* among the endpoints that can fail. Every endpoint
outside the 1,000 has at least 158.8 ps of slack at sign-off, so the 1,000
hold all of these on R2. Each margin is therefore the largest optimism
measured, rounded up to a whole picosecond and never below zero.

.. table::

   ====================  ========  =============================================
   Stage                 Margin    Set by
   ====================  ========  =============================================
   placement             94 ps     SRAM write data, clocked paths
   placement, port       263 ps    a port's crossing bound (below)
   clock tree            60 ps     SRAM write data
   global route          0 ps      no endpoint optimistic
   global route, fitted  14 ps     queue-state bits from the path sequencer
   ====================  ========  =============================================

The tails at the SRAM write data come from later repair, not from wires.
Hold repair at global route adds buffers on the SRAM inputs, which cost the
write data of the path banks their setup. The clock tree saw +212.4 ps at
``u_seq.g_bank[1].u_path.u_macro/wd_in[17]``, and sign-off +153.4 ps, with
three hold buffers ahead of the pin in the final layout::

   0.6   15.1   54.4  932.0 ^ hold16591/Y (BUFx4_ASAP7_75t_L)
   0.6    9.2   20.6  952.5 ^ hold16592/Y (BUFx2_ASAP7_75t_L)
   5.2   35.9   32.0  984.6 ^ hold18111/Y (BUFx2_ASAP7_75t_L)

The one endpoint at +262.6 ps at placement is
``u_apb.u_ack_sync.meta$_SDFF_PP0_/SI`` from ``scan_in[10]``, a crossing
bound set with ``-ignore_clock_latency``. Before the tree its port budget
counts from the ideal clock edge, and after it from the mean clock arrival
of about 310 ps, with no latency on the capture side. Port crossings of this
kind must be judged at placement with the tree's latency added, and the
margin of 94 ps then covers the clocked paths.

With the platform's values the global-route estimate was pessimistic at
every endpoint by 3.5 ps or more, so it needs no margin. The fitted RC
raises the estimated slack by 11 ps on average (median change -5.3 ps), and
then needs 14 ps. The
flow's repair takes one ``SETUP_SLACK_MARGIN`` for all stages, so a margin
for global route alone has to be set by a hook of that step ahead of its
repair.

The last row times the final layout with sign-off's SPEF in the flow's own
timer. Sign-off's timer reads some paths through slow edges faster, for
example 60.5 ps against 73.7 ps for an AO332x1 behind a 134 ps input slew.
The margins above include this difference, because each stage is timed by
the flow's timer.

5. Check on run R5
==================

Routing run R5 (commit 20e2341) is the first whose global route used the
fitted layer RC, with the margins above set in the flow (60 ps at the clock
tree and 14 ps at global route). The same targets were run on R5's saved
databases and the extraction and timing of its timing and electrical
sign-off run (``RC_SIGNOFF=build/signoff/r5-timing``). The netlist and
placement are new, since the RTL changed, so these figures are measured on
a layout that the fit had not seen. The 1,000 worst endpoints have 86.2 to
161.4 ps of setup slack at sign-off, and no pair was lost.

.. table::

   =========  ==========  ======  ======  ======  ======  =======
   RC         Delay       Mean    P95     Max     Bias    Target
   =========  ==========  ======  ======  ======  ======  =======
   platform   arrival     4.47%   6.34%   13.16%  +4.47%  meets
   platform   data delay  4.87%   11.96%  23.89%  +4.86%  misses
   fitted     arrival     0.70%   2.17%   4.32%   +0.15%  meets
   fitted     data delay  2.62%   7.13%   12.30%  +2.09%  meets
   =========  ==========  ======  ======  ======  ======  =======

The fitted RC meets the specification's 5% mean and 10% 95th-percentile
error on R5, and the platform's values miss it on the data delay. The stage
margins measured on R5 are below, in ps, on the same terms as section 4.

.. table::

   ====================  =======  ======  =======  ======  ======  ======  ======
   Stage                 Min      P1      Median   Mean    P99     Max     Margin
   ====================  =======  ======  =======  ======  ======  ======  ======
   placement             -92.0    -83.3   -3.3     -2.3    +74.3   +297.6  298
   clock tree            -56.4    -44.7   -7.1     -6.5    +57.7   +96.6   97
   global route          -97.6    -64.5   -21.5    -23.6   -7.1    -1.9    0
   global route, fitted  -55.9    -36.2   -10.0    -10.3   +12.4   +21.0   22
   final, flow's timer   -31.6    -21.7   -0.7     -2.8    +0.1    +0.2    1
   ====================  =======  ======  =======  ======  ======  ======  ======

The largest optimism at the clock tree (+96.6 ps) and with the fitted RC at
global route (+21.0 ps) came out above the margins that R5 used (60 and
14 ps), again at the path banks' write data and at the ``pkt_`` output
registers. R5 still met setup at sign-off by 86.2 ps at these endpoints,
because the repair brought every stage well clear of its margin. From run
R6 on, the flow takes the margins measured on R5. The placement figure of 298 ps is again a scan input's
crossing bound (``scan_in[9]`` to ``u_apb.hold_addr[0]``), and the clocked
paths need 91 ps.

The same targets on layout run R6 and the extraction of its whole sign-off
run F3 (1,000 endpoints with 82.9 to 161.9 ps of setup slack, none lost)
gave the figures below.

.. table::

   =========  ==========  ======  ======  ======  ======  =======
   RC         Delay       Mean    P95     Max     Bias    Target
   =========  ==========  ======  ======  ======  ======  =======
   platform   arrival     5.34%   7.68%   11.54%  +5.34%  misses
   platform   data delay  3.03%   6.74%   14.02%  +3.03%  meets
   fitted     arrival     1.07%   2.37%   4.14%   +1.03%  meets
   fitted     data delay  1.29%   3.24%   6.12%   +0.90%  meets
   =========  ==========  ======  ======  ======  ======  =======

Its margins came out at 83 ps for the clock tree, 26 ps for global route
with the fitted RC, 0 ps with the platform's values and 156 ps for the
clocked paths at placement. R6 used 97 ps and 22 ps, and met setup at
sign-off by 82.9 ps.

6. Not done or approximate
==========================

The fit rests on one run (R2), and its check on R5 is the only one on a
layout that it had not seen. Hold was not correlated, and no hold margin
was derived this way.

Only the ``func`` mode at SS was timed. The clock-tree stage uses the
platform's wire values for its placement estimate, which were not fitted.
The sign-off timer reads Liberty copies whose clock-gate arcs lose their
``when`` conditions. The flow's timer read the kit's files, and with
sign-off's copies the final slacks of the 1,000 endpoints did not move.
Figures at the SRAM pins rest on the fakerams' typical views, derated, and
are estimates.
