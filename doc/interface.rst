.. ===========================================================================
.. interface.rst -- ports, formats and registers of picabo_txs
.. ===========================================================================

=============================
Picabo-TXS Interface
=============================

1. Overview
===========

``picabo_txs`` cuts messages into packets for one 400 Gb/s transmit pipe.
Software writes scatter-gather entries (SGEs) and sends on the work-request
port. The block fetches each packet's payload with DMA read requests, aligns
the returned bytes, appends a CRC-32 and sends the packet on a 512-bit
AXI4-Stream as one header beat followed by its body beats. Every packet is
given one of its destination's ``NUM_PATHS`` paths and that path's next
sequence number.

This document describes release 1.1. Release 1.1 adds one function to
release 1.0: the block checks each DMA return's last flag against its own
request and reports a wrong beat count in ``STATUS.DMA_ERROR`` (sections 6.2
and 8.2). Ports, timing, packets and every other register are unchanged.

All functional ports except the APB port are synchronous to the rising edge
of ``clk``. The APB port is synchronous to ``pclk``. A byte lane ``i`` of a
512-bit beat is bits ``8*i+7`` to ``8*i``, and byte 0 is the first byte of the
stream. All multi-byte fields are little-endian.

2. Parameters
=============

The block has one sizing parameter. It is set to 6 in the RTL, and every
figure in this document that depends on it is given for that value.

.. table::

   =============  =========  =====  ===========================================
   Parameter      Range      Value  Meaning
   =============  =========  =====  ===========================================
   ``NUM_PATHS``  6 to 12    6      paths per destination, one path bank each
   =============  =========  =====  ===========================================

3. Ports
========

The ports are listed below by interface. Every input except ``pkt_tready``,
``dma_ready`` and the clocks and resets is sampled by a register at the
boundary. Every output comes from a register.

.. table::

   ==================  ===  =====  =====  =====================================
   Port                Dir  Width  Clock  Function
   ==================  ===  =====  =====  =====================================
   ``clk``             in   1             core clock, 1.1 GHz
   ``rst_n``           in   1             core reset, active low
   ``pclk``            in   1             APB clock, 200 MHz, asynchronous
   ``presetn``         in   1             APB reset, active low
   ``wr_valid``        in   1      clk    work request valid
   ``wr_ready``        out  1      clk    work request ready
   ``wr_desc``         in   128    clk    work request descriptor
   ``dma_valid``       out  1      clk    DMA read request valid
   ``dma_ready``       in   1      clk    DMA read request ready
   ``dma_addr``        out  48     clk    DMA read byte address
   ``dma_len``         out  16     clk    DMA read length in bytes
   ``pld_tvalid``      in   1      clk    payload beat valid
   ``pld_tready``      out  1      clk    payload beat ready
   ``pld_tdata``       in   512    clk    payload bytes
   ``pld_tkeep``       in   64     clk    payload byte enables
   ``pld_tlast``       in   1      clk    last beat of a DMA request
   ``pkt_tvalid``      out  1      clk    packet beat valid
   ``pkt_tready``      in   1      clk    packet beat ready
   ``pkt_tdata``       out  512    clk    packet bytes
   ``pkt_tkeep``       out  64     clk    packet byte enables
   ``pkt_tlast``       out  1      clk    last beat of a packet
   ``fb_valid``        in   1      clk    feedback word valid
   ``fb_ready``        out  1      clk    feedback word ready
   ``fb_data``         in   64     clk    feedback word
   ``apb_psel``        in   1      pclk   APB select
   ``apb_penable``     in   1      pclk   APB enable
   ``apb_pwrite``      in   1      pclk   APB write
   ``apb_paddr``       in   12     pclk   APB byte address
   ``apb_pwdata``      in   32     pclk   APB write data
   ``apb_prdata``      out  32     pclk   APB read data
   ``apb_pready``      out  1      pclk   APB ready
   ``apb_pslverr``     out  1      pclk   APB error
   ``scan_mode``       in   1      clk    scan test mode, 0 in operation
   ``scan_en``         in   1      clk    scan shift enable, 0 in operation
   ``scan_in``         in   16     clk    scan chain inputs
   ``scan_out``        out  16     clk    scan chain outputs
   ==================  ===  =====  =====  =====================================

Every valid/ready port transfers one item at a rising edge where both are
high. A valid, once high, stays high with its data stable until the transfer.
The block keeps to this on its own outputs. A sender may raise valid without
waiting for ready, and the block never waits for valid before raising ready.

4. Work requests
================

4.1 Descriptor formats
----------------------

A descriptor is a send or an SGE write, told apart by bits 127 to 124.

.. table::

   ========  =========  ============================================
   Bits      Field      Send (opcode 1)
   ========  =========  ============================================
   127:124   opcode     1
   119:112   queue      send queue, 0 to 255
   111:104   dest       destination, 0 to 255
   103:88    msg_id     message ID, copied into every header
   87:64     length     message length in bytes, 1 to 16,777,215
   9:0       sge_first  index of the message's first SGE
   ========  =========  ============================================

.. table::

   ========  =========  ============================================
   Bits      Field      SGE write (opcode 2)
   ========  =========  ============================================
   127:124   opcode     2
   73:64     index      SGE index, 0 to 1,023
   63:16     address    48-bit byte address
   15:0      sge_len    length in bytes, 1 to 65,535; 0 means 65,536
   ========  =========  ============================================

Bits not listed are reserved and ignored. A descriptor with another opcode,
or a send with a length of 0, is accepted and dropped, and counts in
``DROP_COUNT``.

4.2 Messages and SGEs
---------------------

A message's payload is the concatenation of SGEs ``sge_first``,
``sge_first + 1`` and so on (indices wrap modulo 1,024), each taken from its
first byte for its full length, until ``length`` bytes are covered. The rest of
the last SGE is not read.

Descriptors are processed in the order accepted. An SGE write is applied
before any later send is opened, so a send sees every SGE write that was
accepted before it. A send needs its SGEs from its acceptance until its
message closes, and the send's SGEs must not be rewritten in that time,
whether its message is open, waits in the pending table or waits in the
descriptor FIFO. ``QUEUE_BUSY`` (section 8.2) tells software when every send
of a queue has closed, so that their SGEs may be rewritten. If an SGE is
rewritten while a send needs it, each of that message's DMA requests uses
either the old or the new entry, and the order is free. An entry rewritten
shorter than the part already read is left at once, and the packet goes on
from the next entry, so every packet still requests exactly its payload
length.

The message ID of every packet comes from its send. The block reads a
queue's state word only after it has written that word for the queue's open
message, so no word of the queue-state macro is read before the block has
written it, and its contents after power-up are never seen.

4.3 Queues and the pending table
--------------------------------

Each of the 256 send queues has at most one open message. A send to a
queue without an open message opens at once. A send to a queue whose message
is still open goes to a pending table of 4 entries and is opened when that
message closes. Sends to one queue always open in the order accepted. A
message closes once its last packet has been given a path and that packet's
SGE walk has ended, which is no later than the issue of its last DMA request.

``wr_ready`` falls when the descriptor FIFO (4 entries) is full, while
``CTRL.ENABLE`` is 0 and while the core domain is in reset. The FIFO passes up
to one descriptor a cycle. A send waits at its head for a full pending table,
or a cycle at a time for the queue-state port, and an SGE write waits while
the SGE table serves the walk of a packet, about a cycle for each SGE that the
packet covers and longer while the packet's DMA requests wait.

4.4 Packets
-----------

A message is cut into packets at the maximum transfer unit (MTU) set in
``CTRL.MTU_SEL``. A packet body is its payload followed by its CRC, and is at
most the MTU, so every packet but the last of a message carries exactly
MTU - 4 payload bytes, and the last carries the rest.

Open messages are served round-robin by queue number, one packet per turn.
A queue's next packet is cut only after its previous packet has been given a
path. The MTU is read when a packet is cut, and a change applies from the next
packet on.

5. Path sequencer
=================

5.1 Path records
----------------

Each destination has six path records, paths 0 to 5, one in each path bank.
The record format is below.

.. table::

   ======  ==========  ===============================================
   Bits    Field       Meaning
   ======  ==========  ===============================================
   23:0    seq         next sequence number of the path
   39:24   entropy     entropy value copied into the header
   55:40   score       congestion score, lower is better
   56      eligible    the path may be chosen
   57      last        the path was the destination's last choice
   63:58   reserved    written 0
   ======  ==========  ===============================================

The banks are not initialized by the block. Software must write every record
of every destination that it sends to before it sets ``CTRL.ENABLE``.

5.2 Pick and sequence assignment
--------------------------------

Each packet, in the order cut, is given the eligible path of its destination
with the lowest score. Where several eligible paths share the lowest score,
the first of them in the order ``L + 1``, ``L + 2`` and so on (modulo 6) is
taken, where ``L`` is the lowest path whose ``last`` bit is set, or 5 if none
is set. The chosen path's ``last`` bit is then set and every other ``last``
bit of the destination is cleared.

The packet takes the chosen path's ``seq`` as its sequence number, and ``seq``
is incremented by one modulo 2^24. Packets to one destination may follow each
other in consecutive cycles, and each sees every change that an earlier one
made.

A packet whose destination has no eligible path is not sent. It produces no
header and no DMA request, its queue's state is not advanced, it counts once
in ``PARK_COUNT``, and its queue is parked. A parked queue is not served again
until a feedback word or an APB record write with ``eligible`` 1 is applied to
any record, whether or not that bit was set. The packet is then cut again and
picked afresh, and if it parks again it counts again in ``PARK_COUNT``. Other
queues are served meanwhile.

5.3 Feedback
------------

A feedback word sets the score and eligible bit of one record.

.. table::

   ======  ==========  ===============================================
   Bits    Field       Meaning
   ======  ==========  ===============================================
   7:0     dest        destination
   11:8    path        path, 0 to 5
   27:12   score       new congestion score
   28      eligible    new eligible bit
   63:29   reserved    ignored
   ======  ==========  ===============================================

A word whose path is 6 to 15 is accepted like any other word and ignored. It
changes no record, in the cache or in a bank, and wakes no parked queue. A
word never changes ``seq``, ``entropy`` or ``last``.

5.4 Order of updates
--------------------

Feedback words, APB record commands and packet picks all act on the same
records. Each takes effect at one cycle, in which it is said to be applied.
A pick sees exactly the updates applied before it. Where a feedback word and
an APB record command would be applied in the same cycle, the feedback word
is applied first. Feedback words are applied in the order accepted, and APB
commands in the order of their accesses. A feedback word passes an input
buffer before it is applied, and at most three words are accepted and not yet
applied at any time. A pick may therefore miss at most the last three words
accepted before its packet was cut, and an APB record command at most the
last three accepted before its access started. How these fall against it is
free.

6. DMA requests and payload
===========================

6.1 Requests
------------

A packet's payload is requested only after its path has been chosen, in
packet order, at most one request per cycle. A request never crosses an SGE
or a packet boundary. A packet's payload is requested as one request for each
SGE that it covers, for the part of that SGE inside the packet. ``dma_addr``
is the SGE's address plus the byte offset into it, and ``dma_len`` is from 1
to 4,092 bytes. The block keeps at most 256 payload beats requested and not
yet returned, and at most 48 requests requested and not yet returned. A
request counts ``ceil((dma_addr % 64 + dma_len) / 64)`` beats, the number of
``pld_`` beats that return it, from the edge that issues it until each of its
beats is taken. A DMA engine with
return storage for 256 beats of this block's requests therefore never
overflows, whatever the SGE lengths and however long ``pld_tready`` stays
low.

6.2 Returned payload
--------------------

Payload returns on ``pld_`` in request order. The beats of one request carry
its bytes in order. The first beat holds its first byte at lane
``dma_addr % 64`` and fills the lanes above it, every later beat starts at lane
0, and the last beat carries ``pld_tlast``. ``pld_tkeep`` must mark exactly
the lanes that hold bytes of the request. The DMA engine must keep the data of
every outstanding request behind ``pld_tready``, which the block may hold low
for any number of cycles.

The block takes the lanes of each beat and the end of each request from the
request itself, and does not read ``pld_tkeep``. A return with the wrong
number of beats therefore corrupts the payload of that request and of every
later one, since the block goes on taking beats by its own count.

From release 1.1 the block reports such a return. On every beat that it
takes as part of one of its requests, it compares ``pld_tlast`` with its own
end of that request, the last of the beats counted in section 6.1. A beat
with ``pld_tlast`` set that is not the request's last, or the request's last
beat with ``pld_tlast`` clear, sets ``STATUS.DMA_ERROR``. A return one beat
short thus sets it on its early last beat, and a return one beat long on the
request's last beat. After a return one beat short the block waits for a
beat that never comes, so ``STATUS`` reads ``IDLE`` 0 with ``DMA_ERROR`` 1
until a core reset. Beats that the block drains while ``CTRL.ENABLE`` is 0
(section 9.2) belong to none of its requests and are never compared, and no
count from before a core reset takes part in a compare after it. Nothing
else changes: the payload, the packets and the counters are exactly as in
release 1.0, also after an error. Release 1.0 did not read ``pld_tlast``.

7. Packet output
================

7.1 Framing
-----------

Each packet leaves as one header beat followed by its body beats. The header
beat has ``pkt_tkeep`` all ones and ``pkt_tlast`` low. Body beats carry the
payload from lane 0 upward and then the 4 CRC bytes. The last body beat has
``pkt_tlast`` high and ``pkt_tkeep`` set on its low ``n`` lanes, where ``n`` is
the number of body bytes in that beat. Lanes without ``pkt_tkeep`` are 0. A
payload whose last beat holds more than 60 bytes therefore gets one more beat
for the rest of the CRC.

Packets leave in the order cut. ``pkt_tvalid`` may fall between a header beat
and the packet's first body beat, because the header is sent once it is
ready, and the body only once all of it is staged. It may also fall between
body beats of one packet only while ``pkt_tready`` is low.

7.2 Header beat
---------------

The header beat's fields are below. All other bits are 0.

.. table::

   ========  ============  ================================================
   Bits      Field         Meaning
   ========  ============  ================================================
   15:0      msg_id        message ID from the send
   23:16     dest          destination
   31:24     queue         send queue
   55:32     offset        byte offset of the packet's payload in the message
   71:56     pay_len       payload bytes in the packet, 1 to 4,092
   75:72     path          chosen path, 0 to 5
   103:80    seq           sequence number
   119:104   entropy       entropy of the chosen path
   120       first         first packet of the message
   121       last          last packet of the message
   ========  ============  ================================================

7.3 CRC
-------

The CRC is the CRC-32 of IEEE 802.3 over the packet's payload bytes in
order: polynomial 0x04C11DB7, reflected input and output, initial value
0xFFFFFFFF and final exclusive-or 0xFFFFFFFF. Its least significant byte
follows the last payload byte. The CRC of the bytes ``"123456789"`` is
0xCBF43926.

8. Configuration and status registers
=====================================

8.1 Access
----------

The APB port is an APB3 slave with wait states. Every register lives in the
core domain, so every access crosses to it and back, and takes about 7
``pclk`` cycles from its setup phase to its completion. A write to a read-only
register is ignored and completes without error. Byte addresses are
4-aligned. An access to an address that is not listed, an access with
address bits 1 and 0 not 0, and any access while the core domain is in reset
complete with ``apb_pslverr`` high and have no effect. Reads of write-only
fields return 0. Bits that a register does not list read 0 and ignore writes,
so ``REC_CMD`` decodes bits 1 and 0 alone.

8.2 Register map
----------------

The registers are listed below.

.. table::

   ======  ==============  ======  ============  ==============================
   Offset  Name            Access  Reset         Fields
   ======  ==============  ======  ============  ==============================
   0x000   ``CTRL``        RW      0x0000_0040   [0] ENABLE, [6:4] MTU_SEL
   0x004   ``STATUS``      RO      --            [0] IDLE, [1] DMA_ERROR
   0x008   ``PARK_COUNT``  RO      0             packets parked, wrapping
   0x00C   ``PKT_COUNT``   RO      0             header beats sent, wrapping
   0x010   ``DROP_COUNT``  RO      0             descriptors dropped, wrapping
   0x014   ``PARAMS``      RO      6             [3:0] NUM_PATHS
   0x020   ``REC_SEL``     RW      0             [7:0] dest, [19:16] path
   0x024   ``REC_SEQ``     RW      0             [23:0] seq
   0x028   ``REC_INFO``    RW      0             [15:0] entropy, [31:16] score
   0x02C   ``REC_FLAGS``   RW      0             [0] eligible, [1] last
   0x030   ``REC_CMD``     WO      --            [1:0] 1 write, 2 read
   0x400   ``QUEUE_BUSY``  RO      0             [0] BUSY of queue ``(offset -
                                                 0x400) / 4``, 256 registers
   ======  ==============  ======  ============  ==============================

``MTU_SEL`` codes 0 to 4 give an MTU of 256, 512, 1,024, 2,048 and 4,096
bytes. A write of ``CTRL`` with code 5 to 7 completes with ``apb_pslverr`` and
has no effect. Clearing ``ENABLE`` stops the intake of descriptors. What the
block already holds is sent, but descriptors still in the ``wr_`` boundary
registers wait until ``ENABLE`` is set again.

``IDLE`` is 1 when no message is open or pending, no descriptor, feedback word
or payload beat waits at an input port, and every packet has left the block.

``DMA_ERROR`` is 1 once a DMA return has ended on a wrong beat (section 6.2)
and stays 1 until the core domain is reset. It reads 0 after that reset,
from the first access that completes. It is new in release 1.1, where
release 1.0 read 0.

``QUEUE_BUSY`` at ``0x400 + 4 * q`` reads 1 while the block holds a send to
queue ``q`` that has not closed: from the edge that accepts the send on
``wr_`` until its message closes (section 4.3), whether the send waits in the
boundary registers, the descriptor FIFO or the pending table, or its message
is open. A read reflects every send accepted before the access reached the
core domain. Once it reads 0 after a queue's last send, that send's SGEs may
be rewritten.

8.3 Record commands
-------------------

The path tables hold 1,536 records (256 destinations by 6 paths) and have no
addresses of their own. Software reaches them one record at a time through
the window from ``REC_SEL`` to ``REC_CMD`` (0x020 to 0x030).

A write of 1 to ``REC_CMD`` writes the record that ``REC_SEL`` names from
``REC_SEQ``, ``REC_INFO`` and ``REC_FLAGS``. A write of 2 reads that record into
the same three registers. The access completes only once the command has been
applied, so a read that follows returns the result. Section 5.2 gives the
record writes that wake parked queues.

``REC_SEL`` takes any path value from 0 to 15 without error, and reads back
as written. A write of ``REC_CMD`` while ``REC_SEL`` names path 6 to 15, or a
write of 0 or 3 to ``REC_CMD``, completes with ``apb_pslverr`` and has no
effect. It reaches no bank, leaves ``REC_SEQ``, ``REC_INFO`` and ``REC_FLAGS``
as they were, and wakes no queue.

9. Clocks and resets
====================

9.1 Domains
-----------

``clk`` clocks the whole block but the APB slave, which runs on ``pclk``. The
two clocks are asynchronous. Each reset is asserted asynchronously and
released through a two-flop synchronizer in its own domain.

9.2 Core reset alone
--------------------

From the first rising edge of ``clk`` after ``rst_n`` falls until it rises,
``wr_ready``, ``pld_tready``, ``fb_ready``, ``pkt_tvalid`` and ``dma_valid``
are low. A transfer at that first edge is discarded with everything else.
Every descriptor, open message, pending send, packet and beat inside the
block is discarded, and the counters, ``CTRL`` and ``STATUS.DMA_ERROR``
return to their reset values. A packet that was leaving on ``pkt_`` stops without ``pkt_tlast``, and
the receiver must drop it.

SGE entries, queue-state words and path records in the banks keep their
contents, but the sequencer's cache is cleared, so records that it had
changed and not yet written back are lost. That is why ``CTRL.ENABLE``
returns to 0: software must rewrite the path records before it enables the
block again.

The DMA engine may go on returning the data of requests made before the
reset. While ``CTRL.ENABLE`` is 0 and the block has no request outstanding,
it holds ``pld_tready`` high and takes and discards every ``pld_`` beat, so
that data drains without becoming payload. Software sets ``CTRL.ENABLE`` only
once the DMA engine holds no request of this block, for example after its own
reset or after a fixed time that covers its longest round trip.

An APB access made while the core domain is in reset completes with
``apb_pslverr`` and has no effect. An access that was in progress when the
core reset came is either applied once or not at all, and completes with
``apb_pslverr`` unless its ``apb_pready`` rises no later than the first
rising edge of ``pclk`` after ``rst_n`` falls.

``pld_tready`` and ``fb_ready`` rise within 4 ``clk`` cycles after ``rst_n``
rises. ``wr_ready`` stays low until software sets ``CTRL.ENABLE``. An APB
access that starts less than 2 ``clk`` cycles plus 2 ``pclk`` cycles after
``rst_n`` rises may still complete with ``apb_pslverr`` and no effect.

9.3 APB reset alone
-------------------

From the first rising edge of ``pclk`` after ``presetn`` falls until it
rises, ``apb_pready`` is low and the core domain sees no access. The APB
master must be reset by ``presetn`` too. An access that is in progress
when ``presetn`` falls is applied once or not at all, and is never applied
again after the reset. The core domain keeps running, and packets continue.

9.4 Test
--------

``scan_mode`` and ``scan_en`` are 0 in operation. In shift mode both are 1 and
``clk`` and ``pclk`` carry the same 100 MHz test clock. ``scan_in`` and
``scan_out`` form 16 chains, and ``scan_out`` is 0 in operation. While
``scan_en`` is 1 every clock gate is open, the SRAMs' own gates included, so
each SRAM is clocked on every shift edge with the enable, write enable and
address that the chains hold at that moment. The SRAM contents are therefore
not kept across a scan test, and software must write the path tables again
after one.

10. Rates and latency
=====================

With payload returning every cycle and ``pkt_tready`` high, the block sends
one beat per cycle, and a packet of 256 body bytes every 5 cycles, as long as
each packet's DMA requests return in no more beats than the packet sends, its
header included. One SGE per packet keeps to this. Each SGE boundary inside a
packet that is not on a 64-byte address adds one returned beat, and where a
packet's requests return in more beats than it sends, the returned beats set
the rate. The rate holds for one open queue as for many, and for long and
short packets in turn, since staging is one ring of 128 beats rather than one
buffer per packet. With an idle block, a send accepted at rising edge 0 to a
destination whose records are not cached sends its first header beat by
edge 10 at the latest.

The payload rate holds for a DMA round trip of up to 220 cycles at an MTU of
256 bytes and 180 cycles at 4,096 bytes, where each packet's request returns
in 65 beats and the 256-beat limit keeps three of them outstanding. The round
trip is counted from the edge that takes a request on ``dma_`` to the edge
from which its first beat is offered on ``pld_``.
