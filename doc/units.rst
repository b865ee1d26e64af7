.. ===========================================================================
.. units.rst -- unit partition and internal interfaces
.. ===========================================================================

==========================
Picabo-TXS Unit Interfaces
==========================

1. Partition
============

The block is one flat level. Its RTL is split into the units below, one
module per file under ``rtl/``. Every packet passes the units in the order
that it was cut, so no unit reorders packets.

.. table::

   ==============  ==========================================================
   Module          Function
   ==============  ==========================================================
   ``picabo_txs``  top: boundary registers, skid buffers, reset synchronizers
   ``txs_wr``      descriptor FIFO, pending table, queue state, scheduler, cut
   ``txs_gather``  SGE table, SGE walk at cut time, DMA requests, beat credit
   ``txs_seq``     six path banks, two-entry record cache, pick, sequence numbers
   ``txs_hdr``     header FIFO, first word falls through
   ``txs_align``   request FIFO, byte rotator, merge, aligned-beat FIFO
   ``txs_crc``     CRC-32 of each packet's aligned beats
   ``txs_stage``   128-beat staging ring, reader with prefetch
   ``txs_out``     header and body merge, CRC append, ``pkt_`` register
   ``txs_apb``     APB slave on ``pclk`` and the four-phase crossing
   ``txs_cfg``     registers, counters, record commands
   ==============  ==========================================================

The wrappers below hide every macro, synchronizer and hand-placed clock gate.

.. table::

   ====================  ====================================================
   Wrapper               Contents
   ====================  ====================================================
   ``txs_sram_256x64``   ``fakeram_256x64`` and its clock gate
   ``txs_sram_256x128``  ``fakeram_256x128`` and its clock gate
   ``txs_sram_64x256``   ``fakeram7_64x256`` and its clock gate
   ``txs_clock_gate``    the kit's latch clock gate (ICGx4), enabled by the
                         macro's chip enable
   ``txs_sync``          two-flop synchronizer of one bit
   ``txs_reset_sync``    reset synchronizer, asynchronous assertion
   ``txs_skid``          boundary register and two-entry skid buffer
   ====================  ====================================================

2. Conventions
==============

Every unit in the core domain has the ports ``clk`` and ``rst``. ``rst`` is
the synchronized core reset, active high, and flops that hold state reset
synchronously from it. Pure data registers have no reset.

Every stream is valid/ready with the rules of the external ports: data is
stable while valid waits. A ``*_pulse`` signal is high for exactly one cycle
per event and has no ready. Valid and data of every stream between units come
from registers of the sender, except where the latency budget in section 5
names a pass-through. A ready may be combinational, but from at most a few
gates of registers.

The macro read data of ``fakeram_*`` is valid only in the cycle after a read
with ``ce_in`` high, and is unknown otherwise. Every unit captures it in that
cycle and uses it nowhere else.

3. Internal streams
===================

The streams between units are listed below, with the sender first.

.. table::

   ===================  ==============  =========================================
   Stream               From, to        Fields
   ===================  ==============  =========================================
   ``desc``             top, wr         ``desc[127:0]``
   ``sge_wr``           wr, gather      ``index[9:0]``, ``addr[47:0]``, ``len[15:0]``
   ``cut``              wr, seq+gather  see 3.1
   ``pick_pulse``       seq, wr+gather  ``ok``
   ``plan_done_pulse``  gather, wr      ``sge_idx[9:0]``, ``sge_off[15:0]``
   ``hdr``              seq, hdr        cut fields and ``path[3:0]``, ``seq[23:0]``, ``entropy[15:0]``
   ``hword``            hdr, out        ``hword[121:0]``, bits 121 to 0 of the header beat
   ``dma``              gather, port    ``addr[47:0]``, ``len[15:0]``
   ``rinfo``            gather, align   ``lane[5:0]``, ``len[12:0]``, ``pkt_last``
   ``pld``              top, align      ``data[511:0]``, ``keep[63:0]``, ``last``
   ``abeat``            align, stage    ``data[511:0]``, ``bytes[6:0]``, ``last``
   ``crc_pulse``        crc, out        ``crc[31:0]``
   ``sbeat``            stage, out      ``data[511:0]``, ``bytes[6:0]``, ``last``
   ``fb``               top, seq        ``data[63:0]``
   ``rec``              cfg, seq        see 3.4
   ``creq``             apb, cfg        see 3.5
   ``return_error``     align, cfg      a pulse, from release 1.1
   ===================  ==============  =========================================

3.1 Cut
-------

``txs_wr`` offers one packet at a time on ``cut``. The transfer happens when
``cut_valid``, ``cut_seq_ready`` and ``cut_plan_ready`` are all high, so
``txs_seq`` and ``txs_gather`` take the packet in the same cycle. The top
forms ``cut_fire`` from the three and gives it to all of them, so neither
ready may depend on ``cut_valid``.

.. table::

   =====================  ===================================================
   Field                  Meaning
   =====================  ===================================================
   ``cut_queue[7:0]``     send queue
   ``cut_dest[7:0]``      destination
   ``cut_msg_id[15:0]``   message ID
   ``cut_offset[23:0]``   byte offset of the payload in the message
   ``cut_len[12:0]``      payload bytes, 1 to 4,092
   ``cut_first``          first packet of the message
   ``cut_last``           last packet of the message
   ``cut_sge_idx[9:0]``   SGE that holds the first payload byte
   ``cut_sge_off[15:0]``  byte offset of that byte in the SGE
   =====================  ===================================================

``txs_gather`` walks the SGEs from the cursor, queues the packet's DMA
requests and returns the cursor after the packet's last byte on
``plan_done_pulse``, in cut order. ``txs_seq`` picks the path and gives the
result on ``pick_pulse`` with ``pick_ok``, in cut order. ``txs_wr`` completes a
packet only when both have come: with the new remaining length, offset and
cursor if ``pick_ok`` is 1, and unchanged, with the queue parked, if it is 0.
It then writes the queue's state back, or cuts the queue's next packet from
registers when the queue is served alone. ``txs_gather`` issues a packet's
requests only after its ``pick_pulse`` with ``pick_ok`` 1, and drops them on
``pick_ok`` 0.

Both units also show their result a cycle or more early, for the packet
at their pick and walk stages: ``path_given`` when ``txs_seq`` chooses a
path, and ``walk_done`` with ``walk_next_idx`` and ``walk_next_off`` when the
walk ends. ``txs_wr`` reads them only while one packet is in flight, when
both stages hold that packet, and cuts its queue's next packet in the
following cycle.

``sge_wr_first`` from ``txs_wr`` is high while a send taken after the waiting
SGE write has not been cut. ``txs_gather`` then applies the write ahead of
any cut, and otherwise lets a waiting cut and write take turns.

3.2 Pick and header
-------------------

``txs_seq`` raises ``pick_pulse`` in the cycle that it assigns a packet's
sequence number, and at the same edge loads the ``hdr`` stream's register if
``pick_ok`` is 1. It assigns no packet while ``hdr_ready`` is low.
``park_pulse`` goes with each ``pick_ok`` of 0, and ``wake_pulse`` with every
feedback word or record write that is applied with its eligible bit at 1.

3.3 Payload
-----------

``txs_gather`` pushes ``rinfo`` when a request enters its two-entry issue
stage, ahead of the ``dma_`` output register, and holds the request until
``rinfo_ready``. ``txs_align`` counts a request from that push until it takes
the request's last beat, and keeps at most 48.
``txs_align`` takes the bytes of each ``pld`` beat from the ``rinfo`` at the
head of its request FIFO: the first beat of a request carries
``min(64 - lane, len)`` bytes from ``lane``, the later ones
``min(64, rest)`` from lane 0, so ``keep`` of the ``pld`` stream goes
unused. In release 1.0 ``last`` goes unused too. From release 1.1,
``txs_align`` raises ``return_error`` for one cycle when it takes a beat
whose ``last`` differs from its own count reaching zero, and ``txs_cfg``
holds it in ``STATUS.DMA_ERROR`` until the core reset. It packs each packet's payload into whole beats from byte
0, and marks the packet's last beat with ``last``. ``txs_crc``
sees the same ``abeat`` handshakes.

``txs_gather`` charges each request ``ceil((lane + len) / 64)`` beats of a
256-beat credit as it enters the issue stage, and takes one beat back with
each ``returned_pulse``, which the top forms from the ``pld`` handshake of
``txs_align``. Its ``request_none`` output is high while no beat is charged.
While ``CTRL.ENABLE`` is 0 and ``request_none`` is high, the top takes every
``pld`` beat from the skid buffer and drops it, and ``txs_align`` sees none.

3.4 Staging
-----------

``txs_stage`` writes each ``abeat`` into the next slot of a 128-beat ring.
Slot ``s`` is address ``s / 2`` of macro pair ``s % 2``, so consecutive beats
alternate between the pairs. The reader issues a read once the packet at the
head of a five-entry table of packet ends is wholly written, and keeps three
beats read ahead for ``txs_out``. A read has the pair first, so the write
waits in a cycle where both would use one pair. ``txs_out`` holds up to eight
CRCs, one for each packet whose last beat is staged or read ahead.

3.5 Record commands
-------------------

``txs_cfg`` holds ``rec_valid`` high with ``rec_write``, ``rec_dest[7:0]``,
``rec_path[3:0]``, ``rec_seq[23:0]``, ``rec_entropy[15:0]``,
``rec_score[15:0]``, ``rec_eligible`` and ``rec_last`` until ``txs_seq``
answers with ``rec_done_pulse``, which also carries the record read in the
``rec_rd_*`` fields of the same names. ``txs_cfg`` sends only paths 0 to 5,
and answers a command for any other path itself.

3.6 APB crossing
----------------

``txs_apb`` gives the core domain ``creq_pulse`` once for each access, with
``creq_write``, ``creq_addr[11:0]`` and ``creq_wdata[31:0]`` stable until
``txs_cfg`` answers with ``cack_pulse``, ``cack_rdata[31:0]`` and
``cack_slverr``. Across the domains it uses one request and one acknowledge
bit, four-phase and idle at both low, each through a ``txs_sync``. A reset
of either domain resets both ends of the handshake through a
``txs_reset_sync`` in each end's own clock, so a reset shorter than the other
domain's period is never missed.

4. Units
========

4.1 Top
-------

``txs_skid`` registers ``wr_``, ``pld_`` and ``fb_`` at the pins and adds a
two-entry skid buffer behind each. Its output comes straight from the boundary
register while the skid buffer is empty, and its ready output to the pin is a
flop. The ``dma_`` and ``pkt_`` output registers sit in ``txs_gather`` and
``txs_out``, and ``dma_ready`` and ``pkt_tready`` select between holding and
loading them through a mux, never through a clock gate's enable.

4.2 Sequencer cache
-------------------

``txs_seq`` keeps two cache entries, each a destination tag, a valid bit, a
dirty bit and six records in flops. A hit needs no bank access. On a miss
the records are read from all banks at once into a clean entry, which is the
least recently used if both are clean. A dirty entry that is not the
most recently used is written back to all banks at once in any cycle in which
the banks are otherwise free. Feedback words and record commands for a cached
destination act on the entry and mark it dirty; for another destination they
read, modify and write the one bank.

5. Latency budget
=================

The budget below adds up to the first header beat's transfer at edge 9 for a
send accepted at edge 0 by an idle block, where the destination is not cached
and a clean entry is free.

.. table::

   ======  ==========  ========================================================
   Edge    Unit        Event
   ======  ==========  ========================================================
   0       top         descriptor in the ``wr_`` boundary register
   1       wr          queue-state read, address straight from the boundary
   2       wr          queue state captured, message opened
   3       wr          ``cut`` register loaded
   4       seq         bank read, address straight from the ``cut`` register
   5       seq         records captured in the cache entry
   6       seq         path picked
   7       seq         sequence number assigned, ``hdr`` register loaded
   8       out         header in the ``pkt_`` register, through an empty FIFO
   9       port        header beat transferred
   ======  ==========  ========================================================
