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
   SDC of each mode   ``sdc/picabo_txs_func.sdc``,         copies of the committed   sign-off timing
                      ``sdc/picabo_txs_shift.sdc``         files
   SDC of the views   ``sdc/picabo_txs_views.sdc``         make rule                 the rule tests its change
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
   ====================  ==========================================================

Each corner takes its own session of the layout tool with 4 threads
(``HANDOFF_THREADS``). The whole build and check took 2 minutes 20 seconds
and 1 GB of disk.

2. Timing views
===============

Each Liberty view is written in a session that holds exactly one corner, SS,
TT or FF, with the cells of that corner and the SRAMs' typical views. The
session extracts the routed layout, reads the extraction and the SDC of the
views, and writes the block as one cell, ``picabo_txs``, of a library named
``picabo_txs_CORNER``. Clocks are propagated through the block's own tree.

The SDC of the views is the functional SDC with the port driver
(``BUFx4_ASAP7_75t_R``) on the data inputs alone. A driver on ``clk`` or
``pclk`` would count its delay into every arc. The layout tool's timing model
was seen to leave the clock driver out anyway (a view written from the plain
functional SDC at SS was byte for byte the same), and the views still use the
SDC without it.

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
  starts at the pin's own capacitance (up to 33 fF on ``apb_prdata``). Both the
  layout tool's timer and OpenSTA add that capacitance to the load.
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

The SDC of each mode is the committed file that sign-off reads. Both files
take the port budgets from the mean clock arrival at the block's registers
through the sign-off command's ``/opt/signoff/sdc.tcl``, which needs
``::clock_tree_built`` set to 1 before the file is read on the routed netlist,
with the parasitics read before and again after it. The port budgets and
drivers are those of Picabo-TXS Integration Notes, section 3.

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

7. Results
==========

The figures below are from ``make handoff`` on layout run R16 (commit
``da3c88e``). Each view's least period, which counts the 27 ps setup
uncertainty, is given first.

.. table::

   ======  =============  =============
   Corner  Least period,  Least period,
           ``clk`` (ps)   ``pclk`` (ps)
   ======  =============  =============
   SS      805.5          447.0
   TT      607.2          320.3
   FF      542.4          251.1
   ======  =============  =============

On R13 the ``clk`` figures were 787.5, 615.2 and 551.1 ps, and the
``pclk`` figures 455.7, 329.0 and 260.5 ps.

No compared port arc's worst path passes through an SRAM at SS. At TT and
FF one does, and the notes file of each corner names it.

The check compared 5,638 arcs at each corner. Its largest differences are
these:

.. table::

   ======  ===========  ===========  =================  =================  ======
   Corner  Setup (ps)   Hold (ps)    Clock to output    Least period (ps)  Misses
                                     (ps)
   ======  ===========  ===========  =================  =================  ======
   SS      -0.75        -0.17        +0.75              -0.47              0
   TT      +0.91        -0.15        +0.39              +0.02              0
   FF      -0.93        -0.15        +0.49              +0.02              0
   ======  ===========  ===========  =================  =================  ======

Every compared arc agrees within 1 ps at every corner. The view takes the
wire before an input's first cell as a lumped pin capacitance driven by a
ramp, while the block's timing drives it through its resistance, so the
layout keeps each port's own cell at its pin once placement's repair is
done. On R10, seven inputs with 10.5 to 35.3 fF of wire before their first
cell had missed by up to 6.7 ps. On R12, whose flow moved buffers alone,
the two inputs whose only load was an inverter far from the pin
(``apb_pwdata[10]`` and ``apb_pwdata[23]``) still missed by up to 4.4 ps at
SS. Since R13 the flow keeps such an inverter at the pin as well.

The abstract passed the LEF check with all 1,541 pins, 45 supply shapes on
each of ``VDD`` and ``VSS``, and 34 M7 obstructions between 33 reserved
stripes.

The check was seen to fail on views of layout R12 known to be wrong:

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

8. Not checked
==============

The copies of the GDS, DEF and database are not compared with anything
here. Sign-off reads the GDS and DEF that they are copied from, and it was
not run on this layout as part of the hand-off. The fitted layer RC's
correlation is recorded with the RC correlation runs. OpenROAD read the
abstract and the three views without a warning, and linked the netlist
(87,143 instances) against the kit's libraries, but the netlist was not
simulated or proved equal to the DEF here. No view is written for the shift
mode. The SDC files are the committed ones and are not rewritten for another
tool.
