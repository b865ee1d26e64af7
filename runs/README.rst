.. ===========================================================================
.. README.rst -- table of implementation runs
.. ===========================================================================

=====================
Picabo-TXS Run Record
=====================

1. Runs
=======

Every run that decided something is listed below, in order. Slacks are at
the slow corner in the ``func`` mode, in ps, with 5% OCV and the specified
uncertainty. Synthesis slack is the synthesis estimate, placement slack has
ideal clocks, and final slack is the flow's own after its extraction. Hold is
the flow's worst hold slack at the fast corner, and overflow counts gcell
edges over capacity in global routing. A run's own record (the synthesis,
placement and routing records in this folder) gives the paths, the cause and
the fix.

.. table::

   ====  ==========  =========  ========  =========  ========  ========  =====  ==========  ======
   Run   Commit      Stage      WNS (ps)  TNS (ns)   Hold      Overflow  DRC    Area (um2)  Record
   ====  ==========  =========  ========  =========  ========  ========  =====  ==========  ======
   S1    42ec885     synthesis  +12       --         --        --        --     25999       synthesis
   S2    76fd4a0     synthesis  +4        --         --        --        --     --          synthesis
   P4    0e503c7     placement  -24       -0.11      --        26        --     --          placement
   P5    59fe8b0     placement  +15       0.00       --        53        --     31097       placement
   P6    cf757c9     placement  +10       0.00       --        25        --     31123       placement
   R1    b1c9cc5     final      +29       0.00       +4.4      12        0      32288       routing
   R2    607b84e     final      +72       0.00       +4.3      30        0      31618       routing
   F1    607b84e     sign-off   +73       0.00       +3.9      --        0      31382       signoff-first
   R3    draft       final      +90       0.00       +1.8      15        0      32323       routing
   R4    357a2b0     final      +60       0.00       +7.8      19        0      32154       routing
   S3    20e2341     synthesis  +0        --         --        --        --     28024       synthesis
   R5    20e2341     final      +67       0.00       +9.9      38        0      32488       routing
   F2    fc9f229     sign-off   +86       0.00       +7.3      --        0      32252       signoff-r5
   R6    dd1d5ec     final      +76       0.00       +13.3     10        0      32125       routing
   F3    dd1d5ec     sign-off   +83       0.00       +12.9     --        0      31885       signoff-r6
   S4    4077857     synthesis  +1        --         --        --        --     26432       synthesis
   P7    8aa305d     placement  +33       0.00       --        --        --     --          routing
   R7    8aa305d     final      +137      0.00       +12.6     53        0      30037       routing
   R8    draft       final      +90       0.00       +9.1      0         0      30248       routing
   R9    draft       final      +104      0.00       +10.2     4         0      29854       routing
   R10   draft       final      +118      0.00       +10.9     0         0      30481       routing
   R11   draft       final      +117      0.00       +10.6     2         0      30440       routing
   R12   d95515b     final      +120      0.00       +9.4      0         0      30443       routing
   F4    d95515b     sign-off   +126      0.00       +7.1      --        0      30206       signoff-r12
   R13   3bb3248     final      +87       0.00       +1.8      1         0      30526       signoff-r13
   F6    3bb3248     sign-off   +97       0.00       +10.7     --        0      30301       signoff-r13
   F7    e9ee347     release    +97       0.00       +10.7     --        0      30301       signoff-r13
   R14   draft       final      +87       0.00       +9.4      1         0      30617       rc_correlation
   R15   draft       final      +69       0.00       +10.4     --        0      30677       rc_correlation
   T2    draft       final      +54       0.00       +10.3     1         0      30631       rc_correlation
   T3    draft       final      +133      0.00       +10.8     1         0      30549       rc_correlation
   T4    draft       final      +107      0.00       +8.5      0         0      30458       rc_correlation
   T5    draft       final      +60       0.00       +6.3      0         0      30547       rc_correlation
   T6    draft       final      +103      0.00       +9.3      0         0      30421       rc_correlation
   R16   da3c88e     final      +103      0.00       +9.3      0         0      30421       signoff-r16
   F8    da3c88e     sign-off   +113      0.00       +11.2     --        0      30185       signoff-r16
   F9    d547c43     release    +113      0.00       +11.2     --        0      30185       signoff-r16
   E1    5aee171     ECO        +103      0.00       +9.4      --        0      --          eco1
   F10   5aee171     sign-off   +113      0.00       +11.2     --        0      30188       eco1
   F11   b6e673c     sign-off   +113      0.00       +11.2     --        0      30188       eco1
   F12   f51a607     release    +113      0.00       +11.2     --        0      30185       release-1.1
   F13   f51a607     release    +113      0.00       +11.2     --        0      30188       release-1.1
   G1    draft       final      +81       0.00       +11.7     1         0      29768       power-1.2
   G2    draft       clock tree +90       0.00       --        --        --     --          power-1.2
   R17   draft       final      +103      0.00       +13.4     1         0      29952       power-1.2
   R18   draft       final      +91       0.00       +13.1     3         0      29821       power-1.2
   R19   draft       final      +101      0.00       +13.1     1         0      29821       power-1.2
   R20   draft       final      +105      0.00       +9.2      1         0      29855       power-1.2
   R21   2253e70     final      +101      0.00       +13.1     1         0      29821       power-1.2
   F14   a70f4e4     sign-off   +101      0.00       +12.8     --        0      29602       power-1.2
   R22   draft       final      +98       0.00       +9.9      0         0      29847       rc_correlation
   R23   draft       final      +97       0.00       +15.9     1         0      30905       power-1.2
   R24   draft       final      +91       0.00       +9.6      2         0      30641       power-1.2
   R25   draft       final      +94       0.00       +9.4      1         0      29890       rc_correlation
   R26   80c7656     final      +97       0.00       +9.0      2         0      29951       power-1.2
   F15   80c7656     sign-off   +116      0.00       +8.4      --        --     29714       power-1.2
   F16   5334a69     release    +116      0.00       +8.4      --        0      29714       release-1.2
   R27   25c7c60     final      +113      0.00       +10.5     2         0      30007       mends-1.3
   F17   ec07978     sign-off   +104      0.00       --        --        --     --          mends-1.3
   R28   5ffd55f     final      +83       0.00       +11.2     0         0      30034       mends-1.3
   F18   5ffd55f     sign-off   +112      0.00       -4.9      --        0      29797       mends-1.3
   R29   0b0e596     final      +102      0.00       +9.4      0         0      30185       mends-1.3
   F19   0b0e596     sign-off   +106      0.00       +7.8      --        0      29949       release-1.3
   F20   ee83528     release    +106      0.00       +7.8      --        0      29949       release-1.3
   R30   24104cd     final      +95       0.00       +13.1     0         0      29978       mends-1.4
   F21   24104cd     sign-off   +97       0.00       +12.7     --        0      29742       mends-1.4
   F22   9badd54     release    +97       0.00       +12.7     --        0      29742       mends-1.4
   R31   537e52a     final      +78       0.00       +12.2     0         0      30252       mends-1.4
   F23   537e52a     sign-off   +80       0.00       +11.4     --        0      30017       mends-1.4
   F24   deaca46     release    --        --         --        --        --     --          mends-1.4
   R32   draft       final      +119      0.00       +12.2     4         0      30041       mends-1.4
   R33   b29cb45     final      +98       0.00       +8.6      0         0      30003       mends-1.4
   F25   b29cb45     sign-off   +120      0.00       +7.8      --        0      29767       mends-1.4
   F26   17cd783     release    +120      0.00       +7.8      --        0      29767       release-1.4
   ====  ==========  =========  ========  =========  ========  ========  =====  ==========  ======

R14, R15 and T2 to T6 were trials of flow settings against the
stage-margin miss of R13, made in the work tree (R14, R15) or in scratch
copies of it (T2 to T6), and timed by sign-off's timing checks alone; the
layer RC and stage margins record (section 7.5) gives their settings and
results. R15's congestion report was overwritten before it was read, so its
overflow is not given. T6 and R16 are the same layout, bit for bit. R13's
overflow was first given here as 0; its congestion report lists one edge
over the derated capacity by one track.

E1 is the functional ECO of release 1.1 on R16's routed database, with its
slacks from the flow's own extraction as R16's final ones are. F10 and F11
are its whole sign-off in the work tree with the configuration of release
1.1: F10 failed the faults and record checks, and F11, after the bench was
pointed at the copy's own cases and with ``--record``, passed. F12 and F13
are the sign-off runs of ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone, on the rebuilt R16 and the rebuilt E1 (release 1.0 and 1.1); both
passed with the release bars, and each rebuilt layout equals the one of the
work tree bit for bit.

G1, G2 and R17 to R26 are the layouts of release 1.2, with the SRAM clocks
gated, and its power record gives what each decided. G2 stopped after the
clock tree, whose repaired slack is given. R21 and R26 were made in the work
tree at their commits; R21 equals R19 bit for bit, and R26 was made a
second time at commit 80c7656 with the same final DEF. R22 was made on six
threads and the others on eight. Overflow counts the gcell edges over the
derated capacity after the global route's last route, each by one track,
all with free tracks. F14 is the whole sign-off of R21, which passed
(``SIGNOFF PASS``, 30 passed) and wrote R21's figures to ``signoff.csv``;
its correlation missed, as the layer RC and stage margins record, section
11, gives.

F15 ran the timing, placement, routing and power checks of sign-off on R26
with ``--record`` and wrote their figures to ``signoff.csv``; its DRC was
not run, hence no count. F16 is ``make signoff`` with the release bars in a
clean clone of commit 5334a69, which rebuilt R26 bit for bit, and it passed
every check, the record check among them.

R27 to R29 are the layouts of the RTL that mends release 1.2's three
faults, and the mends record gives what each decided. R27 had two gcell
edges over the derated capacity in the staging channel's north-west
corner, and R28, with that corner's soft blockage, none. R29 is R28 with
the hold ECO counting the input ports' budgets from the routed tree, which
inserted 1,901 hold buffers; its final slacks are the ECO's own after its
repair, and those of R27 and R28 the ECO's before it, since it kept their
databases. F17 was stopped before its DRC, mutant, goal, fault and record
checks had ended, so its hold, DRC and area are not given. F18 failed its
slack check alone, on hold at the ``pld_`` boundary flops at FF. F19 passed
and wrote R29's figures to ``signoff.csv``. F20 is ``make signoff`` with the
release bars in a clean clone of commit ee83528, which rebuilt R29 bit for
bit, and it passed every check, the record check among them.

R30 to R33 are the layouts of the RTL that mends release 1.3's APB
completion, and the mends record gives what each decided. R30 kept R29's
flow, and its sign-off F21 and its release-bar run F22 in a clean clone of
commit 9badd54 passed, but its APB data registers had moved next to the
register file, 180 um from their pins, and the ``pclk`` tree with them. R31
kept the ``pclk`` registers in a region beside the APB pins, and F23 passed,
but the region had kept the port buffers of 234 ports away from their pins,
so F24 was stopped. R32 raised the region and overflowed at the staging
channel's south mouth, and R33 moved it east. F25 wrote R33's figures to
``signoff.csv``, and F26 is ``make signoff`` with the release bars in a
clean clone of commit 17cd783, which rebuilt R33 bit for bit. The areas of
the sign-off runs are cell and macro area together.

The sign-off command wrote ``signoff.csv`` in this folder with ``--record``
during run F6, and again during run F8 on R16; later runs compare their main
figures with the last record. Run F11 added the rows of release 1.1's
configuration, ``picabo_txs_eco1``.

The flow's own final slack of R13 (+87 ps) is below sign-off's (+97 ps).
The flow times its final database with the SDC that it wrote after the
clock tree, whose port budgets keep the reference register chosen then.
Sign-off sources the SDC again and chooses the register nearest the mean
arrival of the routed tree.

Besides the records named in the table, the power record gives why the
cells' workload power rose from R5 to R6, the mutant record how the
surviving mutants were settled, and the layer RC and stage margins record
the correlation of the estimates with sign-off.
