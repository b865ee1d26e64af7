.. ===========================================================================
.. checks.rst -- the project's own checks beside sign-off
.. ===========================================================================

=============================
Picabo-TXS Design Checks
=============================

1. Design
=========

The sign-off command judges the testbench, equivalence, timing, layout and
the kit's decks. Six short checks of the project cover the targets that it
does not measure: the scan shift, unknown outputs after reset, the APB
crossing at a reset of one domain, the M7 tracks kept for the chip, the SLVT
share and the clock tree's insertion delay. Each is a make target in
``checks/checks.mk`` and reads the RTL or files that the flow has already
written, so it never starts synthesis or layout. ``make checks`` runs them
all and fails if any fails. A seventh, ``make check-floorplan``, holds the
placed design to the floorplan and scan targets (section 6), and ``make
check-fixed-placement`` holds a placed or final DEF's pins and macros to
release 1.1's placement file. CI also judges the placed design's setup
against the placement margin with ``make placed-timing`` (section 7).
``make power-reports`` splits a sign-off run's power check by class of cell
and fails when the standard cells draw more than 23.5 mW, release 1.2's
goal (the release 1.2 power record, section 2).

A check fails when its input is missing, when a line of it can't be read, or
when its simulation or script ends in an error. The simulator and its options
are set in ``tools/``.

2. Checks
=========

The checks and the limits that they hold are listed below, each with the
section of Picabo-TXS Block Specification, Picabo-TXS Interface or Picabo-TXS
Design Review that sets its limit.

.. table::

   ========================  ======================================================  =============================================
   Target                    Holds the design to                                     Limit from
   ========================  ======================================================  =============================================
   ``check-scan``            each of the 16 chains shifts a pattern from             Block Specification, section 4.3;
                             ``scan_in`` to ``scan_out`` in exactly its length in    Interface, section 9.4
                             tester cycles, with the polarity that its flops and
                             inverters give
   ``check-xreset``          no control output is unknown from the fourth edge       Interface, sections 9.2 and 9.3;
                             after both resets are asserted until 400 idle core      Block Specification, section 4.2
                             cycles after their release
   ``check-apb-split``       an APB access cut by a reset of one domain alone, or    Interface, sections 9.2 and 9.3
                             by a core reset that asserts again in the ``pclk``
                             cycle after its release, is applied at most once and
                             only as issued, ends with ``apb_pslverr`` or its full
                             read data, and later accesses complete within 200
                             ``pclk`` cycles, for every split of the flops that
                             capture the reset at its edge
   ``check-apb-split-5ns``   the same at a ``pclk`` period of 5 ns                   Interface, sections 9.2 and 9.3
   ``check-m7``              at least a third of the M7 tracks over the die are      Block Specification, section 8;
                             free of every shape of the block, and as many of the    Design Review, finding R10
                             tracks under the reserving routing blockages
   ``check-m7-fixture``      the M7 check still refuses a strap in the reserved      ``tests/cases/m7_strap.def``
                             tracks
   ``check-vt``              SLVT cells are at most 32% of the standard cells        Block Specification, section 2
   ``check-clock``           a clock tree is built, and reports the insertion        Block Specification, section 4.1
                             delay (least, mean and largest) and skew at the
                             registers and macros of each clock
   ========================  ======================================================  =============================================

3. Inputs
=========

Every input is a make variable, so the checks can run on a later database.
The defaults are below.

.. table::

   ===================  =================================  =================================================
   Variable             Default                            Use
   ===================  =================================  =================================================
   ``SCAN_DEF``         ``build/pnr/placed.def``           design whose netlist is shifted
   ``SCAN_NETLIST``     written from ``SCAN_DEF``          a gate netlist given directly instead
   ``SCAN_CHAINS``      ``build/pnr/scan_chains.txt``      chain order written by the scan stitching
   ``XRESET_RTL``       ``rtl/*.sv``                       RTL simulated for unknown outputs
   ``APB_SPLIT_RTL``    ``txs_apb`` and synchronizers      APB slave simulated at a one-domain reset
   ``APB_SPLIT_FLAGS``  none                               extra simulator options (``+drop_answer=N``)
   ``M7_DEF``           ``build/pnr/placed.def``           design whose M7 tracks are counted
   ``VT_NETLIST``       ``build/synth/picabo_txs.v``       netlist or DEF whose cells are counted
   ``VT_MAX_PCT``       32                                 largest SLVT share allowed
   ``CLOCK_DEF``        ``build/pnr/placed.def``           design after the clock tree
   ``CLOCK_SPEF``       none                               parasitics, else estimated from placement
   ``CLOCK_FANOUT``     64                                 largest load count of a clock net with a tree
   ===================  =================================  =================================================

``make signoff`` runs the checks with ``SCAN_DEF``, ``M7_DEF``, ``CLOCK_DEF``
and ``VT_NETLIST`` set to the final DEF.

4. Method
=========

4.1 Scan shift
--------------

The netlist is written from the DEF without tap, fill and decap cells. Each
chain is traced from ``scan_in`` through the scan inputs, the lockup latches
and any buffers and inverters to the gate at ``scan_out``, and from that gate
through buffers and inverters to the port, and the order must equal the
chain file. The gate is an AND2 cell, or a NAND2 cell with an inverter
after it where repair has remapped the AND gate, and a NAND2 counts as one
inversion. The inversions on the way give the chain's polarity, because
each ASAP7 scan flop passes its state on from QN.

The four-state simulation holds ``scan_mode`` and ``scan_en`` at 1, drives
``clk`` and ``pclk`` from one 100 MHz clock and ties the functional inputs
low. Each chain gets 64 bits of 0011 rotated by its own number and then a
walking one at a place of its own, so a swapped output is seen too. The chain
passes when its output repeats that pattern after exactly its length and with
its polarity. Combinational cells use the kit's Verilog models, and the
sequential cells have simple models of their own with a 20 ps clock-to-output
delay, because a flop behind a clock gate sees its clock a few delta cycles
late in a zero-delay simulation.

4.2 Unknown outputs after reset
-------------------------------

The RTL is simulated in four states with the SRAM models of ``tb/models/``,
whose read data is unknown outside the cycle after a read. ``clk`` runs at
909 ps and ``pclk`` at 5 ns with an uneven phase. Both resets are asserted
between edges, ``rst_n`` is released after 16 ``clk`` edges and ``presetn``
4 ``pclk`` edges later. Handshake inputs stay idle, ``pkt_tready`` and
``dma_ready`` are high, and every data, address and scan input is unknown.

The outputs below are sampled on each falling edge of their clock from the
fourth edge after assertion on.

.. table::

   ======  ====================================================================
   Clock   Outputs
   ======  ====================================================================
   clk     ``wr_ready``, ``dma_valid``, ``pld_tready``, ``pkt_tvalid``,
           ``pkt_tlast``, ``pkt_tkeep``, ``fb_ready``, ``scan_out``
   pclk    ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
   ======  ====================================================================

4.3 M7 tracks
-------------

The vertical M7 tracks are taken from the DEF's ``TRACKS X`` for M7, and a
track counts when its wire lies inside the die. A track is free when a wire
of the least width (32 nm) on it keeps the spacing that the wider of the two
needs (32 nm, or 72 nm beside a shape wider than 32 nm, from the technology
LEF) from every M7 shape of the block. Shapes are special and signal wires,
vias with an M7 layer, pins, fill, macros with M7 geometry and blockages
owned by a cell. Routing blockages of the layer count as free, because they
are the chip's reservation. At least a third of the tracks, rounded up, must
be free, and as many must be free under routing blockages that span the
whole die.

4.4 SLVT share
--------------

Instances are counted by the flavour at the end of their cell name (``_SL``,
``_L``, ``_R``). Macros and tap, fill and decap cells are left out.

4.5 Clock report
----------------

OpenROAD reads the DEF, the slow Liberty and the functional constraints. Each
clock's network is walked from its port through buffers, inverters and clock
gates. Where a net of it drives more than ``CLOCK_FANOUT`` pins, the check
fails with "no clock tree". Otherwise the clocks are propagated and the late
rising arrival is read at every register and macro clock pin.

4.6 APB crossing at a reset of one domain
-----------------------------------------

``txs_apb`` is simulated alone in four states, with the top's two reset
synchronizers and a stand-in for ``txs_cfg``. The stand-in answers each
``creq_pulse`` one ``clk`` cycle later, unless ``rst`` is asserted, with read
data made from the address (``{4'hc, addr, 4'h3, addr}``) and no error, and
it logs every access that it is given. ``+drop_answer=N`` makes it leave the
Nth access unanswered. ``clk`` runs at 909 ps and ``pclk`` at 2.5 ns, or at
the period in picoseconds that ``+pclk_ps=N`` gives (5,000 for the 5 ns of
the ``func`` mode). Their phase repeats every 909 ``pclk`` periods
(2,272.5 ns at 2.5 ns), and each run starts there by resetting both
domains.

A synchronizer output that asserts asynchronously can reach the flops of
the other domain inside their capture window, and each flop may then see it
asserted or not yet asserted. The bench drives two copies of the slave
alike to emulate this. The seen copy gets the reset 3 ps before the
window's edge and the late copy 3 ps after it. Between the two resets the
terms that the flops capture are read in both copies, and 1 ps after the
edge the flops of every term that differs are compared. The groups of a
split are forced to the late copy's values in the seen copy for 1 ps and
then released, so that they run on from there. Only the seen copy is
checked. The cases are given in the table below.

.. table::

   ======  ===========  ==================================  ======================  ==================================
   Case    Reset        Window edge                         Captured terms          Groups
   ======  ===========  ==================================  ======================  ==================================
   core    ``presetn``  the ``clk`` edge after ``c_start``  ``c_start``             ``c_busy``, ``creq_pulse``,
                        rises for a write of 0x028                                  ``creq_write``, ``creq_addr``,
                                                                                    ``creq_wdata``
   APB     ``rst_n``    the ``pclk`` edge after             ``done_ok``,            ``ready_q``, ``error_q``, each
                        ``done_ok`` rises for a read of     ``done_error``,         half of ``rdata_q``,
                        0x024                               ``launch``              ``hold_write``, ``hold_addr``,
                                                                                    ``hold_wdata``
   again   ``rst_n``    the ``pclk`` edge after the one     as in the APB case      as in the APB case
                        (E) at which ``p_core_rst`` falls
                        after a core reset, for a read of
                        0x004 or a write of 0x028 whose
                        access phase is sampled at E
   ======  ===========  ==================================  ======================  ==================================

Flops that the synchronizer output resets (``c_live``, ``c_ack``,
``p_req`` and the handshake synchronizers) are not split, because the
output stays asserted and resets them again at the next edge. A first run
without a split finds the groups that differ, and every split of them is
run after it. Where the captured terms agree in both copies, nothing is
forced and the design runs as it is.

Each run makes one access before the cut one (a read of 0x004 in the core
case, a write of 0x010 in the APB case). The master drops the cut write
when ``presetn`` falls. The reset is held for 20 ``pclk`` or 16 ``clk``
cycles, and a read of 0x000, a write of 0x03c and a read of 0x03c follow
its release.

The again case also reads 0x004 first, so ``apb_prdata`` already holds the
data that the cut read should return, and only the stand-in's log can show
a cut read that completed without reaching it. ``rst_n`` is then held low
for 30 ns. The core reset synchronizer releases at a ``clk`` edge, and
``p_core_rst`` falls at the second ``pclk`` edge after it, edge E. The bench
predicts E from the clock phases to start the cut access in time, and the
window finds E in the seen copy. ``rst_n`` falls again at the window's edge,
E + 1, and is held for 16 ``clk`` cycles. The case runs once with a cut
read and once with a cut write.

The stand-in cannot tell two reads of one address apart, so an access that
it is given counts for the last access issued before it with the same
direction, address and write data. A run fails when any of the following
is seen:

* an access other than the cut one gets no ``apb_pready`` within 200
  ``pclk`` cycles, ends with ``apb_pslverr``, or reads other data than the
  stand-in gave
* the cut read ends without ``apb_pslverr`` and with other data
* the stand-in is given an access that was never issued, or one access
  twice, or the cut access after the reset was released
* a completed access never reached the stand-in
* an edge of the other clock lies within 3 ps of the window's edge
* in the again case, ``p_core_rst`` does not fall within 200 ``pclk``
  cycles, the cut access phase is not sampled at E, or just before E + 1
  ``p_core_rst`` is not asserted in the seen copy alone

The bench prints ``APB-SPLIT PASS`` only when every run passes.

5. Results
==========

On release 1.4's final layout R33 (commit ``b29cb45``) every check passed in
the work tree with the variables that ``make signoff`` sets, in the target
of sign-off run F25: 16 chains traced and shifted in 1,498 tester cycles
(six of 1,386 flops and ten of 1,385, 22,166 scan flops), no control output
unknown after reset on the gated RTL, the APB crossing passed its split
captures at ``pclk`` periods of 2.5 and 5 ns, 1,647 of 3,112 M7 tracks free
with the 1,038 reserved ones all free, SLVT 7.8% of the cells, and the clock
report (``clk`` registers 395.8 to 523.3 ps (mean 444.2) and macros 311.4 to
479.4 ps (mean 377.3), ``pclk`` registers 78.0 to 88.4 ps (mean 81.4), by
the placement estimate). The floorplan check passed on R33's placed DEF, the
port-cell item among its items, and ``make check-fixed-placement`` found the
pins and macros of the same placement, built by CI in a clean clone of
commit ``ab00926``, equal to release 1.1's. On release 1.3's final layout R29
(commit ``0b0e596``) every
check had passed likewise in run F19's target, with 1,668 M7 tracks free and
SLVT 11.2%, before the APB split's again case existed. On release 1.2's final layout
R26 (commit ``80c7656``) every check but the APB split, which came later, had passed likewise, with one of
1,386 and 15 of 1,385 flops in the chains and SLVT 8.4%. Release 1.0's
results on R16 follow.

The checks ran in the whole sign-off run F8, by ``make signoff`` on the
final DEF of layout run R16 (commit ``da3c88e``), with 22,169 scan flops, 15
macros and 87,023 standard cells besides tap, fill and decap cells. In F8
``check-scan`` failed on chain 9, although the shift simulation passed on
all 16 chains. The global route's repair had remapped the AND gate before
``scan_out[9]`` into a NAND2 gate and an inverter, and the tracer knew only
the AND2 cell, so it printed the line below.

::

   9   1385        1        1385  FAIL  after u_seq.feedback_score[10]$_DFFE_PP_ the chain reaches no scan input

From commit ``1c5e32d`` the tracer takes the NAND2 cell as the gate, and
``make checks`` then passed on the layout of F8 in the same clone. The table
gives that run, and the floorplan check from F8 itself. Logs are under
``build/checks/``.

.. table::

   ====================  ===============================  =======  ==================================================
   Target                Input                            Result   Figures
   ====================  ===============================  =======  ==================================================
   ``check-scan``        ``build/pnr/final.def``          pass     9 chains of 1,386 flops and 7 of 1,385, four with
                                                                   a lockup latch and seven inverting, all shifted
                                                                   in 1,498 tester cycles
   ``check-xreset``      ``rtl/*.sv``                     pass     no control output unknown over 437 ``clk`` and
                                                                   79 ``pclk`` edges
   ``check-m7``          ``build/pnr/final.def``          pass     1,582 of 3,112 tracks free, 1,038 reserved and all
                                                                   free, 1,038 needed
   ``check-m7-fixture``  ``tests/cases/m7_strap.def``     pass     the strap in the reserved tracks is refused
   ``check-vt``          ``build/pnr/final.def``          pass     SLVT 7.7% (6,711 cells)
   ``check-clock``       ``build/pnr/final.def``          pass     ``clk`` registers 435.8 to 544.5 ps (mean
                                                                   481.2) and macros 308.2 to 512.4 ps (mean
                                                                   418.1), ``pclk`` registers 252.0 to 292.7 ps,
                                                                   all by the placement estimate
   ``check-floorplan``   ``build/pnr/placed.def``         pass     every item of section 6
   ====================  ===============================  =======  ==================================================

The ECO floorplan check of release 1.1 and the placed timing came after F8, and both were run
on R16's files from the work tree and passed, as below. R16's final DEF and
chain file stood in for an ECO's own, which did not exist yet.

.. table::

   ========================  ==================================  =======  ==============================================
   Target                    Input                               Result   Figures
   ========================  ==================================  =======  ==============================================
   ECO floorplan check       ``build/pnr/placed.def``,           pass     every item of section 6 on the placed DEF;
                             ``build/pnr/final.def``,                     on the final DEF 1,539 pins in the placed
                             ``build/pnr/scan_chains.txt``                order, 1,038 of 3,112 M7 tracks reserved, 16
                                                                          chains of 1,385 to 1,386 flops, all 22,173
                                                                          chained cells present
   ``placed-timing``         ``3_place.odb`` of R16              pass     worst clocked setup +13.0 ps, less the
                                                                          134 ps margin -121.0 ps against -206 ps
   ========================  ==================================  =======  ==============================================

The clock report estimates wires from placement, so its arrivals are not
sign-off's, which extracts the routed layout and judges skew at the port
registers itself. The macros see the clock earlier than the registers
because R16 feeds each SRAM's own clock buffer from one buffer level
further up the tree.

Each check was also seen to fail on a bad input, as below.

.. table::

   ================  ================================================  ===========================================
   Target            Bad input                                         Printed
   ================  ================================================  ===========================================
   ``check-scan``    the scan input of one flop of chain 6 tied low    chain 6 "reaches no scan input" in the
                                                                       netlist, and no shift length is found
   ``check-scan``    the NAND2 gate before ``scan_out[9]`` made a      chain 9 "reaches no scan input" in the
                     NOR2 gate in a copy of the R16 netlist            netlist, and no shift length is found
   ``check-xreset``  the reset of ``pkt_tvalid`` removed               ``pkt_tvalid`` unknown on 15 ``clk`` edges
   ``check-m7``      ``tests/cases/m7_strap.def``                      2 free and 2 reserved tracks free, 7 needed
   ``check-vt``      ``VT_MAX_PCT=5``                                  SLVT share 5.9% against at most 5%
   ``check-clock``   the placed design                                 no clock tree for ``clk`` and ``pclk``
   floorplan check   a copy of the flow settings with the die at       the die "as the flow fixes it" fails
                     205.0 x 307.5 um
   floorplan check   a copy of the limits with the die bound at        die 59,471 um2 against 55,000 fails
                     55,000 um2
   ECO floorplan     a copy of R16's final DEF with ``pkt_tdata[0]``   the pin sides fail at ``pkt_tdata[0]``, and
                     moved to the west edge                            the order at the east edge's position 253
                                                                       and the west edge's position 75
   ECO floorplan     a copy of R16's final DEF with ``pkt_tdata[0]``   the order fails at the east edge's position 253
                     and ``pkt_tdata[1]`` swapped
   ECO floorplan     a copy of R16's chain file with the last flop of  chains of 1,385 to 1,389 fail
                     chains 0 to 3 moved to the end of chain 10
   ECO floorplan     a copy of R16's final DEF without its M7 routing  the M7 tracks (0 of 3,112 reserved), the
                     blockages, and a chain file with one flop         positions, the chained flops in the DEF,
                     renamed, chain 1's position 5 dropped and chain   the scan flops on no chain (2) and the
                     15's last flop marked a synchronizer              chain end fail
   ECO floorplan     a copy of R16's final DEF with ``pkt_tdata[0]``   the pin layers and the supply item (1 shape)
                     on M8 and an M7 supply stripe at x = 3.0 um, in   fail
                     a reserved track
   placed timing     ``RC_MARGIN_ARGS="--margin                        -121.0 ps against at least -100 fails
                     PLACE_SETUP_RECOVERY=100"``
   placed timing     a copy of the functional SDC with ``clk`` at      worst clocked slack -116.0 ps, less the
                     780 ps                                            margin -250.0 ps against -206, fails
   ================  ================================================  ===========================================

The M7 check reads the final DEF, so its count takes in the signal wiring
too.

``check-apb-split`` came after R26 and reads the RTL alone. Its again case
came after release 1.3, whose ``txs_apb.sv`` (commit ``99d3c0d``, unchanged
since commit ``5644f05``) took ``p_core_rst`` into ``done_error`` directly,
so that a core reset asserted again in the cycle after its release reached
``ready_q``, ``error_q`` and ``rdata_q`` between two edges. The bench with
all its cases was run with ``BUILD`` set to a folder of its own on the
present RTL, whose ``done_error`` reads flops alone, on ``txs_apb.sv`` of
commits ``99d3c0d`` and ``0c35f43`` given by ``APB_SPLIT_RTL``, and on the
bad inputs below. The make target and each simulation of a copy of the
bench took under 0.2 s.

.. table::

   ========================================  =======  ==================================================
   Input                                     Result   Printed
   ========================================  =======  ==================================================
   present RTL                               pass     4 runs, no split: ``c_start`` is 1 and
                                                      ``done_ok`` 1 in both copies in the first two
                                                      cases, ``done_error`` 1 in both copies in the
                                                      again cases, whose cut read and write end with
                                                      ``apb_pslverr`` and never reach the stand-in
   the same, ``+pclk_ps=5000``               pass     4 runs, no split
   ``txs_apb.sv`` of ``99d3c0d``             fail     8 of 34 runs; the core and APB cases pass, and
                                                      in the again cases ``done_error`` is 1 seen and
                                                      0 late, so ``ready_q``, ``error_q`` and both
                                                      halves of ``rdata_q`` differ
   the same, splits with ``error_q`` late    fail     8 runs: "cut read 0x004 completed and was never
   and ``ready_q`` seen                               applied", or the same of the cut write of 0x028,
                                                      and where part of ``rdata_q`` is kept seen also
                                                      "cut read 0x004: read 0x00000000, not
                                                      0xc0043004" (or 0xc0040000, 0x00003004)
   the same, ``+pclk_ps=5000``               fail     the same 8 of 34 runs
   ``txs_apb.sv`` of ``0c35f43``             fail     33 of 72 runs; in the core and APB cases the
                                                      same 25 of 40 runs as when the check came (8
                                                      with ``c_busy`` late and ``creq_pulse`` seen,
                                                      14 with ``creq_pulse`` late and part of
                                                      ``creq_*`` seen, 3 with ``error_q`` late and
                                                      part of ``rdata_q`` seen), and in the again
                                                      cases the 8 runs of ``99d3c0d``
   present RTL, ``+drop_answer=2``           fail     the core case's later accesses get no
                                                      ``apb_pready`` within 200 ``pclk`` cycles
   a copy of the bench that forces           fail     the same
   ``creq_pulse`` low just after the core
   case's edge
   a copy of the bench with ``pclk``         fail     "the window at 2360.219 ns holds an edge of the
   shifted by 81 to 83 ps                             other clock"
   a copy of the bench that waits 310        fail     "the window at 7715.137 ns holds an edge of the
   more ``pclk`` cycles before the again              other clock", a ``clk`` edge 1 ps after it
   case's first reset
   a copy of the bench that starts the cut   fail     "access phase at 6942.637 ns, not a cycle before
   access one cycle late                              the edge at 6942.637 ns", and on ``99d3c0d``
                                                      nothing else, because ``done_error`` is then 0
                                                      in both copies
   a copy of the bench that starts the cut   fail     "access phase at 6937.637 ns, not a cycle before
   access one cycle early                             the edge at 6942.637 ns"
   a copy of the bench with the window's     fail     "access phase at 6940.137 ns, not a cycle before
   edge at E + 2                                      the edge at 6945.137 ns"
   a copy of the bench in which the seen     fail     "p_core_rst 0 seen and 0 late just before
   copy's second ``rst_n`` fall comes                 6942.637 ns, not 1 and 0"
   with the late copy's, after E + 1
   a copy of the bench with the first        fail     "p_core_rst did not fall within 200 pclk cycles"
   core reset held for 600 ns
   ``APB_SPLIT_RTL`` without                 fail     the simulator's elaboration error, and no
   ``txs_sync.sv``                                    verdict
   ========================================  =======  ==================================================

The splits that pass on ``0c35f43`` keep ``c_busy`` and ``creq_pulse``
seen, or take ``creq_pulse`` late with every ``creq_*`` group, and in the APB
case keep ``error_q`` seen or take every group late. In the again case on
``99d3c0d`` and ``0c35f43`` every split fails that takes ``error_q`` late and
keeps ``ready_q`` seen, and every other split passes. ``check-apb-split``
runs ``pclk`` at 2.5 ns, and ``check-apb-split-5ns`` runs the same bench with
``+pclk_ps=5000``, which gave the 5 ns rows above. Only the bench's own splits were run. No
gate netlist, and no timing of the real capture window, was simulated.

6. Floorplan and scan check
===========================

``make check-floorplan`` holds the placed design and the flow's settings
to the floorplan and scan targets, and runs in CI after placement. It reads
the placed DEF, the flow's settings, the generated cell lists, the chain
file, the synthesized netlist and the locked limits. Each item below is one
line of its output.

.. table::

   ==============  ==============================================================
   Group           Items
   ==============  ==============================================================
   Outline         die and core at 3:2; die and core equal to the numbers that
                   the flow fixes; die area within the locked limit; starting
                   utilization of the synthesized netlist's instances between
                   46.5% and 47.5% of the core
   Macros          six path banks, four SGE banks, four staging macros and one
                   queue-state macro, each with its role; R0 or MY only; inside
                   the die and on the manufacturing grid; no macro or cell
                   within another macro's halo
   Regions         path banks in the north half, in two columns facing one
                   cache channel of at least a pin channel's width, centred in
                   the middle third of the width; SGE banks in one row at the
                   south-west; staging in two columns; queue state in the
                   south-east corner with its pins facing west; paired macros'
                   pins facing a shared channel
   Density         20 um bins over the datapath region, west of staging and of
                   the path banks, at most 58%
   Pins            every signal pin on its edge by prefix, ``pkt_`` above the
                   queue-state macro; the first cell of every port but ``clk``
                   and ``pclk`` within 10 um of its pin (Manhattan distance to
                   the cell's origin), since every port's buffer stands at its
                   pin
   Layers          signal routing M2 to M7 with M7 the top; pins on M1 to M7; a
                   third of the M7 tracks under routing blockages; no supply
                   shape or via on M7 in them
   Scan            16 chains traced from ``scan_in`` to ``scan_out``; lengths
                   within one flop; no scan flop off a chain; no chain ending on
                   a synchronizer's first stage
   ==============  ==============================================================

The port-cell item came with release 1.4. It passed on R29's placed DEF
and on R30's final DEF, whose port cells stood at most 6.8 um from their
pins, and failed on the final DEF of layout R31, whose pclk region had kept
the port buffers of the 234 ports beside it 12.9 to 34.5 um away ("234
not, such as apb_paddr[11] at 34.5 um").

The floorplan check also has an ECO form (``--eco-def`` and ``--eco-chains``
of ``scripts/check_floorplan.py``), which held release 1.1's ECO to the pins,
the M7 reserve and its own chain file. Release 1.2 is a new layout, and no
target of the mainline runs that form.

7. Placed timing
================

Placement repairs no timing, and its estimate is optimistic by up to the
placement margin ``PLACE_SETUP_MARGIN`` of ``flow/margins.mk``. An
endpoint's placed slack less that margin is therefore the least that
sign-off can be expected to give it before any repair, and the clock tree
and global route must make up the rest. ``PLACE_SETUP_RECOVERY`` is the
largest slack that they have been seen to add to such an endpoint. Both
are derived in Picabo-TXS Layer RC and Stage Margins, section 9.

``make placed-timing`` times the placed database (``3_place.odb``) in the
``func`` mode at SS with ideal clocks and the placement estimate, in the
same session as the placement row of the stage margins. It fails when the
worst clocked setup slack less ``PLACE_SETUP_MARGIN`` is below minus
``PLACE_SETUP_RECOVERY``. Endpoints under a ``set_max_delay`` bound are
listed beside it and not judged, for the reason given in that section. CI
runs it after placement, and it takes about 4 s. A pass does not promise
that sign-off will pass, since the recovery was reached at one endpoint and
is no capacity of the repair. It stops a placement that needs more from the
later stages than they have given on this block.
