.. ===========================================================================
.. handoff.rst -- hand-off views of the routed block
.. ===========================================================================

==========================
Picabo-TXS Hand-off Views
==========================

1. Views
========

``picabo_txs`` is handed to chip integration as a hard block. ``make
handoff`` builds every view from the final routed database of the layout
flow into ``build/handoff`` and then runs the block's own hand-off check. The
views are built and never committed. The build reads the layout's files as
they stand and never starts a layout run, so the layout must be finished
first (``make final``).

The views, their files under ``build/handoff``, the script that makes them
and the check that holds each one are listed below.

.. table::

   =================  ===================================  ========================  ============================
   View               File                                 Made by                   Checked by
   =================  ===================================  ========================  ============================
   GDS                ``layout/picabo_txs.gds``            copy of the merged GDS    none here
   DEF                ``layout/picabo_txs.def``            copy of the final DEF     pins read by the LEF check
   Routed database    ``layout/picabo_txs.odb``            copy of the final         none here
                                                           database
   LEF abstract       ``lef/picabo_txs.lef``               ``handoff_layout.tcl``    ``handoff_check.py lef``
   Liberty            ``lib/picabo_txs_SS.lib``,           ``handoff_views.tcl``     ``handoff_check.py liberty``
                      ``lib/picabo_txs_TT.lib``,
                      ``lib/picabo_txs_FF.lib``
   SRAM notes         ``lib/picabo_txs_SS_estimates.txt``  ``handoff_check.py``      none
                      and the same for TT and FF
   Netlist            ``verilog/picabo_txs.v``             ``handoff_layout.tcl``    linked in a test session
   Scan chains        ``verilog/scan_chains.txt``          copy of the layout's      none here
                                                           chain list
   SPEF               ``spef/picabo_txs_SS.spef``,         ``handoff_views.tcl``     read by the check
                      ``spef/picabo_txs_TT.spef``,
                      ``spef/picabo_txs_FF.spef``
   SDC of each mode   ``sdc/picabo_txs_func_SS.sdc``       ``handoff_sdc.tcl`` and   ``handoff_sdc_check.py``
   and corner         and the same for TT, FF and the      ``handoff_sdc.py``
                      ``shift`` mode, six files
   Technology set-up  ``tech/tech.mk``,                    copies of ``build/tech``  the rule tests its change
                      ``tech/tech.tcl``,
                      ``tech/dont_use.txt``
   M7 reservation     ``tech/m7_reserve.tcl``,             copy, and                 stripes equal the layout's
                      ``tech/m7_stripes.txt``              ``handoff_layout.tcl``    M7 blockages
   Fitted layer RC    ``tech/layer_rc_fit.tcl``            copy                      none here
   Stage margins      ``tech/stage_margins.mk``            make rule                 the rule counts its lines
   =================  ===================================  ========================  ============================

The scripts are in ``flow/scripts`` and ``scripts``, and the rules in
``flow/handoff.mk``. The make targets are these:

.. table::

   ====================  ==========================================================
   Target                Result
   ====================  ==========================================================
   ``handoff``           every view, then the check, which sets the exit status
   ``handoff-views``     every view without the check
   ``handoff-check``     the check alone, on the views that are built
   ``handoff-pins``      the abstract's size and pins against release 1.1's
                         abstract alone
   ====================  ==========================================================

The routed block is read from ``HANDOFF_ODB``, ``HANDOFF_DEF``,
``HANDOFF_GDS`` and ``HANDOFF_CHAINS``, which default to the final files of
the layout flow. The views of another database, such as an ECO's, are built
by setting these four and a ``HANDOFF_DIR`` of its own, and every view
follows them. ``HANDOFF_PARASITICS`` names the parasitics that the SDCs are
measured on (section 4).

Each corner takes its own session of the layout tool with 4 threads
(``HANDOFF_THREADS``), and so does each SDC and each side of its check. The
whole build and check of layout R33 took 2 minutes with 4 threads a session
and 1.1 GB of disk.

Release 1.1's abstract, which the pins are compared with (section 6), is
named by ``HANDOFF_PINS_REFERENCE`` and defaults to
``build/handoff-1.1/lef/picabo_txs.lef``. When that default file is
missing, make writes it by the abstract's own rule from the ECO database in
release 1.1's worktree, which ``make release-layout RELEASE=1.1`` builds.
Only the abstract, the netlist and the stripe list are written there. The
same file is made by hand as follows::

   make build/handoff-1.1/lef/picabo_txs.lef HANDOFF_DIR=build/handoff-1.1 \
        HANDOFF_ODB=build/release-1.1/build/eco/pnr/results/asap7/picabo_txs/base/6_final.odb

2. Timing views
===============

Each Liberty view is written in a session that holds exactly one corner, SS,
TT or FF, with the cells of that corner and the SRAMs' typical views. The
session extracts the routed layout, reads the extraction and the SDC of the
views, and writes the block as one cell, ``picabo_txs``, of a library named
``picabo_txs_CORNER``. Clocks are propagated through the block's own tree.

The SDC of the views is the functional sign-off SDC with the port driver
(``BUFx4_ASAP7_75t_R``) on the data inputs alone. A driver on ``clk`` or
``pclk`` would count its delay into every arc. The layout tool's timing model
was seen to leave the clock driver out anyway (a view written from the plain
functional SDC at SS was byte for byte the same), and the views still use the
SDC without it. That SDC takes its port budgets from the sign-off command's
Tcl, so it stays a working file of the build (``work/picabo_txs_views.sdc``)
and is not handed on.

A view holds these arcs:

.. table::

   ==========================  ================================================
   Arc                         Pins
   ==========================  ================================================
   setup and hold              every timed input, to ``clk`` or ``pclk``
   clock to output, early      every timed output, from ``clk`` or ``pclk``
   and late
   clock tree path, min, max   ``clk`` and ``pclk``
   least period, pulse width   ``clk`` and ``pclk``
   ==========================  ================================================

Integration must time the views by these rules, which the check follows:

* The setup and hold arcs hold the block's 5% OCV derates (10% on the SRAMs)
  and no clock uncertainty. The top adds its own uncertainty.
* The clock-to-output arcs are written without the block's derates. The top's
  own cell derates of 0.95 and 1.05 apply to them, so the block must not be
  taken out of the top's derates.
* The least period holds the block's 27 ps of setup uncertainty.
* An output's tables are indexed by the whole capacitance of its net, which
  starts at the pin's own capacitance (at most 0.87 fF, on
  ``apb_prdata[10]``, in the views of R33). Both the layout tool's timer and
  OpenSTA add that capacitance to the load.
* ``rst_n`` and ``presetn`` have setup arcs to their reset synchronizers, which
  the block bounds by ``set_max_delay`` alone. The top must bound them as
  asynchronous inputs and not rely on these arcs.
* A scan input whose chain starts on a ``pclk`` flop has ``pclk`` arcs, while
  the block times it from ``clk`` as a crossing under ``set_max_delay``. Both
  clocks are one tester clock in shift mode.
* The layout tool leaves out exceptions with ``-to`` or ``-through``, which
  are the clock crossings' bounds inside the block and touch no port.

3. Abstract
===========

The LEF abstract is the block's outline with its pins and obstructions. It is
written with every layer in use obstructed over the whole die, and then its
M7 and supply layers are cut back:

* The signal pins are the layout's pin shapes on M4 and M5 at the die edges.
* ``VDD`` and ``VSS`` are the M8 and M9 straps, each strap a pin shape. The
  session stops if M8 or M9 holds any shape that is not a pin, so these layers
  need no obstruction and carry none.
* M1 to M6 and the implant layers are obstructed over the whole die.
* M7 is obstructed only between the reserved stripes, and each obstruction
  stops one M7 spacing (32 nm) short of a stripe, so the chip can route on
  every reserved track at legal spacing.

The reserved stripes are worked out again for the final die by
``m7_reserved_stripes`` and must equal the routing blockages that the
floorplan put on M7, or the session stops. They are written to
``tech/m7_stripes.txt`` in microns.

4. Netlist, parasitics and constraints
======================================

The netlist is written from the final database, after the hold repair, with
the scan chains as stitched. Fillers, decaps and taps are left out, since
they hold no logic. ``scan_chains.txt`` lists each chain's flops in shift
order as the layout stitched them.

The kit has one set of extraction rules, the one that the layout flow's hold
repair uses. Each corner's session extracts the layout with it, so the three
SPEF files hold the same parasitics.

The constraints are handed on as one SDC for each mode and corner. Each is
the mode's sign-off SDC with its port budget section written out as plain
numbers, so the clocks, uncertainties, case analysis, port load and driver,
derates and every exception with its reason are those that sign-off reads.
The files source nothing, call no procedure and name no path. The port
budgets and drivers are those of Picabo-TXS Integration Notes, section 3.

Sign-off's SDC counts each budget from the clock arrival at a reference
register, the register whose arrival is nearest the mean arrival of its
clock at the block's registers, and finds it through the sign-off command's
Tcl on the routed netlist. The hand-off SDC writes the same constraints as
delays from the clock edge at the port, with the clocks propagated through
the block's tree. Because the arrival differs by corner, so do the numbers,
and each file holds one corner. The delays are made up as follows.

.. table::

   ==============  ============================================================
   Port delay      Value in the hand-off SDC
   ==============  ============================================================
   input, max      budget plus the reference register's late arrival
   input, min      least delay (0) plus its early arrival
   output, max     budget less its early arrival, less the credit
   output, min     least delay (0) less its late arrival, plus the credit
   ==============  ============================================================

The credit is the clock reconvergence pessimism that the timer removes on an
output's path under the sign-off SDC, for the part of the tree that the
output's register shares with the reference register. It depends on where the
register's clock branches off the reference register's, so the outputs of one
clock take up to three values in the func mode on R33, and four in the shift
mode. Input paths get no such credit from the timer. The arrivals include
the delay of the port driver on ``clk`` and ``pclk``, as sign-off counts it,
which the Liberty views leave out. A comment
in each file gives the mean arrival, the reference register and its early and
late arrival for each clock, and each group of ports is labelled with its
budget and credit.

``handoff_sdc.tcl`` reads the sign-off SDC at one corner as sign-off does,
writes the constraints as the timer holds them, the reference registers'
arrivals, the mean arrivals and each output's worst path on both sides, and
``handoff_sdc.py`` writes the SDC from them. It stops on a port delay or a
path report that it cannot read and on a file that would reach outside
itself.

The numbers depend on the parasitics, which ``HANDOFF_PARASITICS`` names with
the corner in place of ``%``. By default they are the hand-off's own SPEF of
that corner. Sign-off's extraction sets a resistance on each via layer before
it extracts, which the hand-off's does not, and gives a mean ``clk`` arrival
3.4 ps later at SS. On the hand-off's SPEF, sign-off's Tcl also picks other
reference registers with other credits. SDCs measured on the hand-off's SPEF
and timed on sign-off's parasitics differed from the sign-off SDC by up to
25.1 ps at an output (``wr_ready``, TT) and 6.6 ps at an input (SS). The SDCs
of a release must therefore be made with ``HANDOFF_PARASITICS`` set to the
parasitics of its sign-off run, such as ``build/signoff/full/parasitics/%.spef``.

5. Technology set-up for the next block
=======================================

The set-up that the layout was built with is handed on as files that a
block's flow reads as they are. The copy of ``tech.mk`` finds its list of
barred cells beside itself, wherever the folder is put.

.. table::

   ====================  ======================================================
   File                  Use
   ====================  ======================================================
   ``tech.mk``           make settings of the libraries, views, barred cells,
                         layer limits and the reserved layer, to include
   ``tech.tcl``          the same settings for Tcl, to source
   ``dont_use.txt``      every barred cell by name
   ``m7_reserve.tcl``    procedures that reserve the M7 stripes on a die
   ``m7_stripes.txt``    the stripes that this block reserved
   ``layer_rc_fit.tcl``  the layer RC fitted to extraction, as ``GRT_LAYER_RC``
   ``stage_margins.mk``  the flow's stage margins, to include in ``config.mk``
   ====================  ======================================================

6. Own check
============

``handoff-check`` holds each Liberty view to the routed block's own timing
at its corner, and the abstract to the final DEF. A timing session for each
corner reads the routed database with the corner's SPEF and the SDC of the
views, sets the clock uncertainty to zero, and writes the timer's worst path
report for each port, edge (rise and fall) and side (late and early), and
for each clock's worst register-to-register path with the port paths set
aside. ``scripts/handoff_check.py`` reads these reports and the Liberty file,
looks each figure up in the view's tables at the port's slew, the clock
port's slew and the SDC's 4 fF load, and compares them:

.. table::

   ==================  =========================================================
   Figure              From the block's path
   ==================  =========================================================
   setup               data arrival less the port's own arrival, less the
                       capture clock's arrival and pessimism credit, plus the
                       register's setup time
   hold                capture clock's arrival less the credit, plus the
                       hold time, less the data delay from the port
   clock to output     arrival at the output port from the clock edge, early
                       and late, against the view's arc times the SDC's cell
                       derate
   least period        worst register path as setup, plus the setup
                       uncertainty
   ==================  =========================================================

A figure that differs by more than 3 ps is a miss. So is an arc of the view
for which the block has no path, and a port that the view lacks. A port that
the block times by an exception alone (``rst_n`` and ``presetn`` under
``set_max_delay``, and the scan inputs whose first flop is on ``pclk``) has
no figure to compare, and its arcs are listed as not compared. The check also
writes the notes of each corner, which list every compared arc whose worst
path passes through an SRAM. Those figures rest on the typical-only SRAM
views and are estimates.

The LEF check compares the abstract's size with the die, each pin's
direction, layer and shapes with the DEF, and requires ``VDD`` and ``VSS`` on
M8 and M9, whole-die obstructions on M1 to M6, none on M8 and M9, and M7
obstructions that cover the die outside the reserved stripes and come no
nearer than one spacing to any of them.

The pin check holds the abstract to release 1.1's abstract, because
releases 1.2 to 1.4 must replace it in the chip with no change around it.
``scripts/lef_pins.py`` reads the macro of each file and compares its
``SIZE``, its set of pins and, for each pin, the direction, the use and
every port's shapes, each with its layer and coordinates in database units.
It lists every difference and fails on any, and it also fails on a file that
it cannot read or that holds no macro, size or pins. The abstract under test
can be pointed elsewhere with ``HANDOFF_PINS_LEF``. Obstructions are left to
the LEF check, since they follow the die and the reserved stripes.

The SDC check holds each hand-off SDC to the sign-off SDC of its mode at its
corner. Two sessions of the layout tool read the routed database with the
parasitics of ``HANDOFF_PARASITICS``, one with each SDC, and leave the clocks
as the SDC sets them. Each writes the worst setup and hold slack of every
input and output port, for a rising and a falling edge at the port, and the
worst setup and hold slack from each clock to each, register paths included,
so that an exception between the clocks counts even where it touches no
port. ``scripts/handoff_sdc_check.py`` compares the two. A slack that differs
by more than 1 ps (``HANDOFF_SDC_TOLERANCE``) is a miss, and so is a slack
that one SDC times and the other does not. The ports that neither SDC times
are listed by name, and so are those timed on some sides or edges only. The
hand-off SDCs under test can be pointed elsewhere with ``HANDOFF_CHECK_SDCS``,
and they are timed afresh on every check.

7. Results
==========

The mainline's final layout is R33, a new layout of the RTL of commit
``24104cd`` with the flow of commit ``b29cb45``, which places every ``pclk``
register, latch and clock gate in a region beside the APB pins (Picabo-TXS
Block Specification, section 7.2). It was made in the work tree (final DEF
MD5 ``45edac7cd6e9...``, final database ``ef13e6e4a018...``). The figures
below are from ``make handoff`` on R33 with the parasitics of run F25, the
whole sign-off of R33, which gave SIGNOFF PASS with 30 checks.
``HANDOFF_PARASITICS`` was set to ``build/signoff/full/parasitics/%.spef``,
``HANDOFF_THREADS`` to 4 and ``HANDOFF_PINS_REFERENCE`` to release 1.3's
abstract (below), because release 1.1's abstract is written from the ECO
database of release 1.1's worktree, which is not built here. ``make
handoff-pins`` was run after it with the same reference. Every check passed.
R30 and R31, earlier layouts of the same RTL, were not handed off, because
R30's APB registers were placed far from their pins, which made its ``pclk``
arrival 87 ps later, and R31's ``pclk`` region kept port buffers up to
34.5 um from their pins.

Each view's least period, which counts the 27 ps setup uncertainty, is given
below against release 1.3's layout R29, whose views were measured with the
parasitics of run F19.

.. table::

   ======  =============  =============  =============  =============
   Corner  Least period,  Least period,  Least period,  Least period,
           ``clk``, R33   ``clk``, R29   ``pclk``, R33  ``pclk``, R29
           (ps)           (ps)           (ps)           (ps)
   ======  =============  =============  =============  =============
   SS      797.1          802.9          543.8          539.7
   TT      578.6          580.8          382.1          382.0
   FF      513.8          524.5          294.2          296.1
   ======  =============  =============  =============  =============

The worst ``clk`` register path of R33 runs from ``u_seq.feedback_dest[4]``
to ``u_seq.entry_best[0][1]`` at SS and TT. At FF it runs from the read data
of path bank 0 to the write data of path bank 5, through an SRAM, and the
notes file of FF names it. No other compared arc's worst path passes through
an SRAM. The ``pclk`` figure comes from the APB reset synchronizer
(``u_pclk_rst.held``) to ``u_apb.p_drain`` at every corner. That path passes
eight hold buffers, which take 249 ps of it at SS. The paths from ``pclk``
flops to the lockup latches, which capture on the falling edge, leave more
slack and set no figure. The ``pclk`` figures lie within 4.1 ps of R29's,
and R29's ``pclk`` path was not compared. R33's ``pclk`` tree holds 13
buffers against 22 on R29, counted in the hand-off netlists. ``pclk`` runs
at 200 MHz, so the view's figure is far below its period.

The check compared 5,650 arcs at each corner, 12 more than on R29, which
are the setup and hold arcs of three scan inputs. The scan inputs whose
chains start on a ``pclk`` flop are ``scan_in[1:0]`` on R33, and their arcs
are listed as not compared. The arcs were not matched one by one against
R29's. The largest differences are these:

.. table::

   ======  ===========  ===========  =================  =================  ======
   Corner  Setup (ps)   Hold (ps)    Clock to output    Least period (ps)  Misses
                                     (ps)
   ======  ===========  ===========  =================  =================  ======
   SS      +0.93        -0.17        +0.90              -0.35              0
   TT      +0.98        -0.15        +0.45              +0.02              0
   FF      +0.84        -0.15        +0.48              -0.04              0
   ======  ===========  ===========  =================  =================  ======

The largest, +0.98 ps at ``apb_paddr[0]`` (TT, falling setup), is within the
3 ps tolerance. The view takes the wire before an input's first cell as a
lumped pin capacitance driven by a ramp, while the block's timing drives it
through its resistance, so the layout keeps each port's own cell at its pin
once placement's repair is done. Seven inputs of R10 with 10.5 to 35.3 fF of
wire before their first cell had missed by up to 6.7 ps, and since R13 the
flow also keeps an inverter that is a port's only load at the pin. On R33
every port's first cell stands within 6.4 um of its pin (``wr_desc[0]``),
and no input but the clocks carries more than 1.42 fF in the views
(``wr_desc[94]``, SS).

The abstract's two checks gave these results:

.. table::

   =========  ==========================  ================================  ==============
   Check      Compared with               Items                             Outcome
   =========  ==========================  ================================  ==============
   LEF        R33's final DEF and its     1,541 pins, 45 supply shapes on   PASS, 0 misses
              reserved stripes            each of ``VDD`` and ``VSS``, 34
                                          M7 obstructions between 33
                                          stripes
   Pins       release 1.3's abstract      1,541 pins with 1,629 shapes,     PASS, 0
              (R29)                       and the size                      differences
   =========  ==========================  ================================  ==============

Release 1.3's abstract was written by the rule of section 1 from R29's final
database in release 1.3's worktree (MD5 ``1409e0e339d0...``, as in release
1.3's record) into ``build/handoff-1.3``. R33's abstract is the same file
byte for byte, obstructions and supply straps included, and so are the two
stripe lists. The hand-off of R29 had found release 1.3's abstract the same
file as release 1.1's and release 1.2's, so R33's abstract equals release
1.1's as well, although it was not compared with it here. The abstract's
script and the stripe procedures have not changed since release 1.1's
commit.

The SDCs were written and checked with F25's parasitics. Both modes count
from the same arrivals, which are these:

.. table::

   ======  =====  =========  ============================================  ==========  =========
   Corner  Clock  Mean (ps)  Reference register                            Early (ps)  Late (ps)
   ======  =====  =========  ============================================  ==========  =========
   SS      clk    307.39     ``u_hdr.entry[44][2]$_DFFE_PP_``              281.40      333.38
   SS      pclk   70.00      ``u_apb.hold_wdata[8]$_DFFE_PP_``             62.61       77.35
   TT      clk    232.69     ``u_hdr.entry[34][60]$_DFFE_PP_``             213.15      252.24
   TT      pclk   51.27      ``u_apb.hold_wdata[4]$_DFFE_PP_``             46.23       56.32
   FF      clk    191.60     ``u_hdr.entry[30][73]$_DFFE_PP_``             175.98      207.21
   FF      pclk   41.44      ``u_apb.rdata_q[25]$_SDFFE_PP0P_``            37.61       45.28
   ======  =====  =========  ============================================  ==========  =========

These are 4.4 to 5.0 ps earlier on ``clk`` and 28.5 to 46.5 ps earlier on
``pclk`` than on R29 with F19's parasitics (``clk`` 312.23, 237.07 and
196.60 ps, ``pclk`` 116.54, 86.14 and 69.96 ps at SS, TT and FF). The
outputs' credits were 8.60 to 34.14 ps at SS, 5.70 to 21.11 ps at TT and
4.19 to 17.22 ps at FF. The least are those of ``apb_`` outputs. The largest
at SS is that of ``scan_out[8]`` in the shift mode, and at TT and FF that of
``fb_ready``, which some ``scan_out`` ports share in the shift mode. The
check compared the slacks as follows, and found no miss:

.. table::

   =====  ======  ===========  ===============  ==================  ===================
   Mode   Corner  Ports timed  Slacks compared  Largest difference  Largest difference,
                                                at a port (ps)      clock pairs (ps)
   =====  ======  ===========  ===============  ==================  ===================
   func   SS      1,418        5,661            +0.009              +0.004
   func   TT      1,418        5,661            -0.006              -0.003
   func   FF      1,418        5,661            -0.005              +0.001
   shift  SS      1,434        5,734            +0.009              +0.004
   shift  TT      1,434        5,734            -0.006              -0.003
   shift  FF      1,434        5,734            -0.005              -0.002
   =====  ======  ===========  ===============  ==================  ===================

Neither SDC times 121 ports in the func mode and 105 in the shift mode:
``fb_data[63:29]``, ``pld_tkeep`` and ``wr_desc[123:120]``, which the block
does not read, ``scan_en`` and ``scan_mode``, which the case analysis holds,
and in the func mode ``scan_out``, whose gate the held ``scan_en`` closes.
``rst_n``, ``presetn`` and the scan inputs ``scan_in[1:0]``, whose chains
start on ``pclk`` flops, are timed for setup alone in the func mode, under
their bounds, and the clock ports on some edges only. The scan inputs differ
from R29's (``scan_in[3:0]`` and ``scan_in[10]``) because R33's chains were
stitched afresh at placement.

Release 1.3's views of R29, built with F19's parasitics, had passed every
check with 5,638 arcs at each corner and differences within 1.00 ps
(``apb_pwdata[7]``, TT, falling setup), least periods of 802.9, 580.8 and
524.5 ps on ``clk`` and 539.7, 382.0 and 296.1 ps on ``pclk`` at SS, TT and
FF, an abstract equal to release 1.1's and release 1.2's, and SDC slacks
within 0.009 ps (5,655 ``func`` and 5,734 ``shift`` slacks). Their build and
check took 2 minutes with 4 threads.

Release 1.2's views of R26, built with F15's parasitics, had passed every
check with 5,642 arcs at each corner and differences within 1.00 ps
(``apb_pwdata[5]``, SS, falling setup), the same abstract, and SDC slacks
within 0.007 ps (5,657 ``func`` and 5,734 ``shift`` slacks). Their build and
check took 5 minutes with 3 threads.

7.1 Release 1.1
---------------

Release 1.1's views were built at its own commit from the database, DEF,
GDS and chain file of ECO E1 on R16, timed with the parasitics of sign-off
run F10 in the work tree and of run F13 in a clean clone. The Liberty
views, abstract, netlist, SPEFs and SDCs of the two builds are the same byte
for byte (Picabo-TXS Release 1.1, section 3). Every check passed. The
Liberty check compared 5,642 arcs at each corner, four more than on R16,
since ``pld_tlast`` gained setup and hold arcs. Its largest differences were -0.95 ps for setup, -0.18 ps for
hold and +0.75 ps for clock to output, all at SS. The least ``clk`` period
was 805.5, 607.2 and 542.6 ps at SS, TT and FF. The LEF check passed with
all 1,541 pins and the 33 reserved stripes kept open, and the SDCs gave
every port slack within 0.008 ps of the sign-off SDC in both modes (5,657
``func`` and 5,734 ``shift`` slacks).

7.2 Release 1.0
---------------

Release 1.0's views were built on R16 (commit ``da3c88e``), with the SDCs
measured on the parasitics of sign-off run F8. Every check passed with 5,638
arcs at each corner and differences within 0.93 ps, least periods of 805.5,
607.2 and 542.4 ps on ``clk`` and 447.0, 320.3 and 251.1 ps on ``pclk`` at
SS, TT and FF, 1,541 pins in the abstract, and SDC slacks within 0.008 ps
(5,653 ``func`` and 5,730 ``shift`` slacks). The same SDC check with SDCs
measured on the hand-off's own SPEF passed on that SPEF, with at most
0.008 ps.

7.3 Faults found
----------------

Each part of the check was seen to fail on views known to be wrong. The
Liberty views and the abstract below are of layout R12:

.. table::

   ==========================================  ==================================
   View under test                             Outcome
   ==========================================  ==================================
   SS view with the rising setup table of      a new miss, ``pld_tdata[0]``
   ``pld_tdata[0]`` raised by 10 ps            +10.03 ps (8 to 9 misses)
   FF view written with SS, TT and FF loaded   least period +237.4 ps on ``clk``
                                               and +227.9 ps on ``pclk``, the SS
                                               figures (11 to 13 misses)
   SS view written from the functional SDC     the same file as the good view, so
   with the driver on ``clk``                  no fault to find
   abstract as written, before the M7 and      36 misses, with all 33 stripes
   supply layers were cut back                 covered on M7 and with M8 and M9
                                               obstructed
   ==========================================  ==================================

The shifted table was made by a short edit of a copy of the SS view, and the
other two views by the view session with the changes named, all in a scratch
folder. The bad views were run through ``make handoff-check
HANDOFF_CHECK_LIBS=FOLDER``, and the abstract through ``handoff_check.py lef``
directly.

The SDCs below are copies of R16's SDCs, made with F8's parasitics, with one
change each:

.. table::

   ==========================================  ======================================
   SDC under test                              Outcome
   ==========================================  ======================================
   func, SS: the 364 ps inputs' maximum delay  1,278 misses, every one -5.00 ps, at
   raised by 5 ps                              the ``dma_ready``, ``pld_`` and
                                               ``wr_`` inputs
   func, TT: the bound from ``pclk`` to        5 misses: setup from ``pclk`` to
   ``clk`` and its hold exception left out     ``clk`` at 26.81 against 516.24 ps,
                                               and hold timed by the copy alone
   func, FF: the bound on ``rst_n`` and its    2 misses: ``rst_n`` untimed against
   hold exception left out                     796.67 and 814.54 ps
   shift, SS: ``set_propagated_clock`` left    5,738 misses, up to 388.0 ps
   out
   shift, FF: the ``apb_`` outputs' credit of  68 misses, every one -8.10 ps
   8.10 ps left out of their maximum delay
   ==========================================  ======================================

The copies were edited in a scratch folder and run through ``make
handoff-check HANDOFF_CHECK_SDCS=FOLDER``. The untouched shift SDC at TT in
the same folder passed.

The pin check was run through ``make handoff-pins HANDOFF_PINS_LEF=FILE`` on
a copy of R21's abstract, which is the same file as R26's, in a scratch
folder:

.. table::

   ==========================================  ======================================
   Abstract under test                         Outcome
   ==========================================  ======================================
   ``pkt_tdata[100]`` moved up by 0.096 um     2 differences, the old M4 shape
   (y 183.552 to 183.648 um)                   missing and the new one added
   reference named but not built               make stops, as no rule makes it
   ==========================================  ======================================

The untouched abstract passed against the same reference.

8. Not checked
==============

The copies of the GDS, DEF and database are compared with the files that
they are copied from and with nothing else here. Run F25 read that GDS and
DEF, whose SHA-256 digests are the ones in its report, and sign-off was not
run again as part of the hand-off. The fitted layer RC's correlation is
recorded with the RC correlation runs. No view is written for the shift
mode.

On R33 the layout tool read the abstract and the three views with the kit's
LEFs and slow views, in a scratch session, and linked the netlist (88,914
instances, against 90,863 on R29). Its only warnings were that the 16
``scan_out`` pins have no timing arc, since they have no timed path in the
``func`` mode, and that the three views hold the same cell, since they were
read in one session. OpenROAD read the same kind of files without a warning
on R16 only. The netlist was not simulated or proved equal to the DEF here.

The SDC check compares port slacks and the worst path between each pair of
clocks, so a change to an exception between registers that leaves all of
these alone is not seen. The SDCs hold for this routed block and the
parasitics that they name. On R16, OpenSTA 3.1.0 read the func SDC at SS
with the hand-off netlist and F8's SS parasitics without a warning, gave a
worst setup slack of +112.84 ps on ``clk`` and came within 0.12 ps of the
layout tool at five ports. That was not repeated on a later layout, and the
SDCs were not checked in full with another timer.

The pin check compares the abstract with an earlier release's, not the
chip's own use of the pins. On R33 it compared with release 1.3's abstract,
rebuilt from R29's final database, and release 1.1's was neither rebuilt
nor read. The views of R33 rest on the parasitics of F25, which passed R33
on the 30 checks of the whole sign-off, DRC and LVS among them.
