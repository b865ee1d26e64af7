.. ===========================================================================
.. signoff-r13.rst -- whole sign-off runs on layout run R13
.. ===========================================================================

===============================
Picabo-TXS Sign-off Run on R13
===============================

1. Layout run R13
=================

On layout run R12 the hand-off check of the Liberty views missed at
``apb_pwdata[10]`` and ``apb_pwdata[23]`` by up to 4.4 ps at SS. Their only
load was an inverter that placement's repair had left 84 and 93 um from
the pin, and the flow moved only buffers to the pins. Thirty inputs were in
that state. From commit ``3bb3248`` the flow keeps a port's single inverter
at its pin as it keeps a buffer.

::

   Port buffers: 1403 buffers kept at their pins, 30 ports without a buffer of their own     (R12)
   Port buffers: 1433 buffers and inverters kept at their pins, 0 ports without a cell of their own     (R13)

R13 has the same pins, power grid, M7 blockages and scan chains as R12 (the
DEF sections and the chain file compare equal). Detailed route ended with
no violation. Global route left one gcell edge over the router's derated
capacity, by one track (16 wires against 15, at x = 128.8 um, y = 68.4 um,
by the pin edge of the staging macro ``u_buf_b_lo``), after the
incremental routes that follow its repairs; the router's log says that
real tracks were free there. This record first said that global route
ended with no overflow, which was wrong: the congestion report of the run
lists that edge. R16 has no such edge (Picabo-TXS Sign-off Run on R16). ``make handoff`` on R13
passed, with every compared arc within 1 ps of the block at SS, TT and FF.

2. Run F6
=========

The whole sign-off command ran as run F6 on R13, started by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit ``3bb3248`` with an
empty build folder. The netlist, the final database and the final DEF came
out bit for bit equal to R13 in the working tree, and the GDS equal by
KLayout's layout comparison (232 cells; the same comparison of R12's GDS
with R13's reports a difference). The target took 116 minutes on 8 cores,
the sign-off command about 100 of them.

::

   SIGNOFF PASS picabo_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks (scan shift through 16 chains, no unknown control
output after reset, the M7 tracks, the SLVT share at 5.0%, the clock
report) and the floorplan check passed. The layer RC correlation passed.
The stage-margin check failed on one end, where the hold ECO's buffer on
two sibling SRAM pins sped up the third (Picabo-TXS Layer RC and Stage
Margins, section 7.4), so the target ended with that failure.

3. Timing
=========

Worst slacks by mode and corner are below, in ps.

.. table::

   =====  ======  ======  =====
   Mode   Corner  Setup   Hold
   =====  ======  ======  =====
   func   SS      +96.8   +32.6
   func   TT      +196.3  +18.7
   func   FF      +248.6  +10.7
   shift  SS      +4824   +32.6
   shift  TT      +4865   +18.7
   shift  FF      +4887   +10.7
   =====  ======  ======  =====

The worst setup path runs from ``pkt_tready`` to ``u_out.pkt_tdata[442]``
through the output unit's hold mux, as on R12 (+125.7 ps there). On R13 it
carries three buffers of the global route's hold repair (112 ps at SS), and
with the 5% derate its capture register's clock arrives 49.5 ps before
that of the port budget's reference register. The worst
hold end is SGE bank 1's ``wd_in[32]`` at FF (+10.7 ps), which rests on the
fakerams' typical-only views. The registers of ``clk`` see the clock at
327 ps on average at SS, with 16.2 ps of skew at the port registers and
31.3 ps of clock slew at TT.

The commit message of ``3bb3248`` gives +142.4 ps of setup for R13, read
from the first path of a ``--only slack`` run's report, which lists the
path groups in turn. The worst path is the one above, at +96.8 ps.

4. Layout and power
===================

The other figures of F6 are below, beside F4's on R12.

.. table::

   ==========================  ==================================  ==================================
   Figure                      F6 (R13)                            F4 (R12)
   ==========================  ==================================  ==================================
   Standard-cell area          15,650 um2                          15,555 um2
   Utilization                 53.7%                               53.5%
   Router violations           0                                   0
   DRC violations              0 (66,959 stock markers)            0 (67,283 stock markers)
   LVS                         7 of 7 items passed                 7 of 7 items passed
   Wire length                 814,656 um                          813,882 um
   Power (workload, TT)        96.8 mW, of which macros 70.7 mW    96.7 mW, of which macros 70.7 mW
   Static IR drop              1.05% (7.3 mV)                      1.29% (9.0 mV)
   Hold buffers                8,350                               7,825
   Mutants caught              28 of 30, and 20 of 20 in control   26 of 30, and 19 of 20 in control
   Coverage                    100% of lines and of branches       100% of lines and of branches
   ==========================  ==================================  ==================================

The macros' power is the specification's estimate, and their timing views are
typical only, so power, drop and every path through a macro are estimates.
The DRC deck ran on 120 of the die's 600 windows, which the command draws at
random. The mutant check ran on the bench of commit ``0d7289f``, whose
core_reset run catches mutant 110. Mutants 7 and 28 survive (Picabo-TXS
Mutant Record).

5. Run F7
=========

``signoff run signoff/picabo_txs.toml --release`` ran as run F7 in the same
clone on the same layout, at commit ``e9ee347``, which adds F6's record to
``runs/signoff.csv``. It took 92 minutes on 8 cores and passed with the
release bars.

::

   SIGNOFF PASS picabo_txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal F6's, and its record check compared the 17 recorded
figures with F6's record and found each within its tolerance. The shared
timing audit of the ``func`` mode at SS ran for about 72 minutes and ended
89 minutes into the run, within the doubled time-out of 120 minutes, with
only short jobs of one or two threads beside it.
