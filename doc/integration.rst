.. ===========================================================================
.. integration.rst -- notes for chip integration
.. ===========================================================================

=============================
Picabo-TXS Integration Notes
=============================

1. Block
========

``picabo_txs`` is delivered as a hard block: a routed database and GDS, a
LEF abstract, Liberty timing views for the slow, typical and fast corners, the
final netlist, extracted parasitics and the constraints of both modes. Two
copies serve the two transmit pipes of the NIC. The block's ports, registers
and behaviour are specified in Picabo-TXS Interface, and its targets in
Picabo-TXS Block Specification.

2. Clocks and resets
====================

``clk`` must be the core clock at up to 1.1 GHz, and ``pclk`` the APB clock at
up to 200 MHz. They are asynchronous, and the block synchronizes the one
crossing itself. The port budgets below assume that the chip's clock reaches
the block's registers at the mean insertion delay that the Liberty views give,
so the chip's tree must balance to that latency.

``rst_n`` and ``presetn`` may be asserted at any time without a clock and must
be released while their clocks run. After ``rst_n`` the MAC must drop a
partial packet, because the block cuts an unfinished packet short. The DMA
engine need not be reset with the block: while ``CTRL.ENABLE`` is 0 the block
takes and drops the data of requests that it made before the reset
(Picabo-TXS Interface, section 9.2).

The DMA engine's return storage must hold 256 beats of this block's requests,
which is the most that the block keeps requested and not yet returned.

3. Port budgets
===============

Every port is timed against the mean clock arrival at the block's registers.
The budgets are the time that the chip may use outside the block.

.. table::

   ===========  ==========  ==========  ===========================================
   Ports        Edge        Budget      Notes
   ===========  ==========  ==========  ===========================================
   ``pld_``     west        364 ps      payload return
   ``dma_``     west        364 ps      ``dma_ready`` reaches 66 flops in the block
   ``wr_``      south       364 ps      work requests
   ``fb_``      north       455 ps      feedback
   ``pkt_``     east        455 ps      ``pkt_tready`` reaches some 580 flops
   ``apb_``     south       2.25 ns     on ``pclk``
   ``scan_``    south       40%         of the period in both modes
   ===========  ==========  ==========  ===========================================

Each input is modelled as driven by ``BUFx4_ASAP7_75t_R`` and each output as
loaded by 4 fF.

4. Software
===========

The path banks are not initialized. After every core reset, software must
write every path record of every destination that it will send to, and wait
until the DMA engine holds none of the block's requests, then set
``CTRL.ENABLE``. Until then ``wr_ready`` stays low. The SGEs of a send must
not be rewritten before its message closes, which ``QUEUE_BUSY`` shows for
each queue.

5. Physical
===========

The block's supply pins are the ``VDD`` and ``VSS`` straps on M8 and M9. Its
signal routing stays on M1 to M7, and a third of the M7 tracks over the block
are kept free of any block shape for the chip's own routes. The static IR drop
limit of 2% per rail holds for the block alone with its supply taken at its
top straps. The chip's own drop down to those straps adds to it, so the
chip's grid must keep its own share within what remains of the chip-level
budget.

6. Test
=======

Scan uses 16 chains between ``scan_in`` and ``scan_out``, shifted with
``scan_mode`` and ``scan_en`` high and one 100 MHz tester clock on both
``clk`` and ``pclk``. The chains' order is delivered with the netlist.
