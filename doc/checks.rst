.. ===========================================================================
.. checks.rst -- the project's own checks beside sign-off
.. ===========================================================================

=============================
Picabo-TXS Design Checks
=============================

1. Design
=========

The sign-off command judges the testbench, equivalence, timing, layout and
the kit's decks. Five short checks of the project cover the targets that it
does not measure: the scan shift, unknown outputs after reset, the M7 tracks
kept for the chip, the SLVT share and the clock tree's insertion delay. Each
is a make target in ``checks/checks.mk`` and reads files that the flow has
already written, so it never starts synthesis or layout. ``make checks`` runs
them all and fails if any fails.

A check fails when its input is missing, when a line of it can't be read, or
when its simulation or script ends in an error. The simulator and its options
are set in ``tools/``.

2. Checks
=========

The checks and the limits that they hold are listed below, each with the
section of Picabo-TXS Block Specification, Picabo-TXS Interface or Picabo-TXS
Design Review that sets its limit.

.. table::

   ====================  ======================================================  =============================================
   Target                Holds the design to                                     Limit from
   ====================  ======================================================  =============================================
   ``check-scan``        each of the 16 chains shifts a pattern from             Block Specification, section 4.3;
                         ``scan_in`` to ``scan_out`` in exactly its length in    Interface, section 9.4
                         tester cycles, with the polarity that its flops and
                         inverters give
   ``check-xreset``      no control output is unknown from the fourth edge       Interface, sections 9.2 and 9.3;
                         after both resets are asserted until 400 idle core      Block Specification, section 4.2
                         cycles after their release
   ``check-m7``          at least a third of the M7 tracks over the die are      Block Specification, section 8;
                         free of every shape of the block, and as many of the    Design Review, finding R10
                         tracks under the reserving routing blockages
   ``check-m7-fixture``  the M7 check still refuses a strap in the reserved      ``tests/cases/m7_strap.def``
                         tracks
   ``check-vt``          SLVT cells are at most 32% of the standard cells        Block Specification, section 2
   ``check-clock``       a clock tree is built, and reports the insertion        Block Specification, section 4.1
                         delay (least, mean and largest) and skew at the
                         registers and macros of each clock
   ====================  ======================================================  =============================================

3. Inputs
=========

Every input is a make variable, so the checks can run on a later database.
The defaults are below.

.. table::

   ================  =================================  =================================================
   Variable          Default                            Use
   ================  =================================  =================================================
   ``SCAN_DEF``      ``build/pnr/placed.def``           design whose netlist is shifted
   ``SCAN_NETLIST``  written from ``SCAN_DEF``          a gate netlist given directly instead
   ``SCAN_CHAINS``   ``build/pnr/scan_chains.txt``      chain order written by the scan stitching
   ``XRESET_RTL``    ``rtl/*.sv``                       RTL simulated for unknown outputs
   ``M7_DEF``        ``build/pnr/placed.def``           design whose M7 tracks are counted
   ``VT_NETLIST``    ``build/synth/picabo_txs.v``       netlist or DEF whose cells are counted
   ``VT_MAX_PCT``    32                                 largest SLVT share allowed
   ``CLOCK_DEF``     ``build/pnr/placed.def``           design after the clock tree
   ``CLOCK_SPEF``    none                               parasitics, else estimated from placement
   ``CLOCK_FANOUT``  64                                 largest load count of a clock net with a tree
   ================  =================================  =================================================

The placed design is the input today. Once the flow writes a routed DEF and
its netlist, ``M7_DEF``, ``SCAN_DEF`` and ``CLOCK_DEF`` are set to it.

4. Method
=========

4.1 Scan shift
--------------

The netlist is written from the DEF without tap, fill and decap cells. Each
chain is traced from ``scan_in`` through the scan inputs, the lockup latches
and any buffers and inverters to the gate at ``scan_out``, and from that gate
through buffers and inverters to the port, and the order must equal the
chain file. The inversions on the way give the chain's polarity,
because each ASAP7 scan flop passes its state on from QN.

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

5. Results
==========

The checks were run on the placed design of the current flow, which has
21,989 scan flops, 17 macros and 79,116 standard cells. Logs are under
``build/checks/``.

.. table::

   ====================  ===============================  =======  ==================================================
   Target                Input                            Result   Figures
   ====================  ===============================  =======  ==================================================
   ``check-scan``        ``build/pnr/placed.def``         pass     4 chains of 1,375 flops and 12 of 1,374, two with
                                                                   a lockup latch and 4 inverting, all shifted
   ``check-xreset``      ``rtl/*.sv``                     fail     ``apb_prdata`` unknown on every ``pclk`` edge
                                                                   checked (76 of 76), the others known
   ``check-m7``          ``build/pnr/placed.def``         pass     3,018 of 3,219 tracks free, 1,073 reserved and all
                                                                   free, 1,073 needed
   ``check-m7-fixture``  ``tests/cases/m7_strap.def``     pass     2 of 20 tracks free, 7 needed
   ``check-vt``          ``build/synth/picabo_txs.v``     pass     SLVT 5.9% (3,688 of 62,825)
   ``check-vt``          ``build/pnr/placed.def``         pass     SLVT 13.9% (11,017 of 79,116)
   ``check-clock``       ``build/pnr/placed.def``         fail     no clock tree: ``clk`` drives 3,785 pins and
                                                                   ``pclk`` 97 from the port
   ====================  ===============================  =======  ==================================================

``apb_prdata`` comes from a data register of the APB slave that has no reset,
so it stays unknown until the first access completes. With that register
cleared by the APB reset the check passes. The clock report fails until the
flow builds a clock tree.

Each check was also seen to fail on a bad input, as below.

.. table::

   ================  ================================================  ===========================================
   Target            Bad input                                         Printed
   ================  ================================================  ===========================================
   ``check-scan``    the scan input of one flop of chain 6 tied low    chain 6 "reaches no scan input" in the
                                                                       netlist, and no shift length is found
   ``check-xreset``  the reset of ``pkt_tvalid`` removed               ``pkt_tvalid`` unknown on 15 ``clk`` edges
   ``check-m7``      ``tests/cases/m7_strap.def``                      2 free and 2 reserved tracks free, 7 needed
   ``check-vt``      ``VT_MAX_PCT=5``                                  SLVT share 5.9% against at most 5%
   ``check-clock``   the placed design                                 no clock tree for ``clk`` and ``pclk``
   ================  ================================================  ===========================================

The M7 count on the placed design has no signal wiring yet, so it shows only
that the power grid stays out of the reserved tracks. Its result on the
routed design is still open.
