.. ===========================================================================
.. spec.rst -- Picabo-TXS block specification
.. ===========================================================================

==============================
Picabo-TXS Block Specification
==============================

1. Design
=========

Picabo-TXS is the transmit segmenter of one 400 Gb/s pipe of a
reliable-datagram NIC. Software posts sends that name a send queue, a
destination and a list of scatter-gather entries. The block cuts each message
into packets of at most one MTU, reads their payload by DMA, aligns it to byte
0, appends a CRC-32 and sends every packet as one header beat and its body
beats on a 512-bit AXI4-Stream. Each packet is given the least congested
eligible path of its destination and that path's next sequence number.

The block is one flat level, ``picabo_txs``, in the ASAP7 kit. What is seen at
its ports and registers is specified in the Picabo-TXS Interface document, and
the units and the streams between them in Picabo-TXS Unit Interfaces.

2. Targets
==========

The block is built to the targets below. None of them is relaxed.

.. table::

   =======================  ====================================================
   Item                     Target
   =======================  ====================================================
   Core clock ``clk``       1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 5% OCV
   Hold                     also at FF, 0.77 V
   APB clock ``pclk``       200 MHz, asynchronous to ``clk``
   Clock uncertainty        27 ps setup, 8 ps hold
   Throughput               one 64-byte beat per cycle, a 256-byte packet in 5
   Latency                  send accepted to first header beat, 10 cycles
   Size                     72,529 instances before scan (run S4), 15 macros
   Vt mix                   SLVT at most 32% of cells
   Outline                  rectangle, 3 high by 2 wide, 47% starting utilization
   Routing                  signals on M1 to M7, a third of M7 tracks kept free
   Power                    M8 and M9 for supply only
   IR drop                  2% static per rail
   Scan                     16 balanced chains, clock gating throughout
   =======================  ====================================================

The planned size was about 50,000 instances before scan, with 8 paths per
destination and 17 macros. It is corrected to the count measured at 6 paths,
the setting nearest the plan, because the work-request unit, the aligner,
the 48-entry header FIFO and the skid buffers exceed their estimates and
each of them serves the function. The measurements are below.

.. table::

   ===========  =============  =====  ======  ======  =========  ==========  =====
   Run          Commit         Paths  Cells   Macros  Registers  Area (um2)  Slack
   ===========  =============  =====  ======  ======  =========  ==========  =====
   trial        ``76fd4a0``    6      69,318  15      22,014     26,255      +3 ps
   S4           ``4077857``    6      72,514  15      22,177     26,431.8    +1 ps
   ===========  =============  =====  ======  ======  =========  ==========  =====

Areas are Liberty areas with the macros included, and slack is the synthesis
estimate. The trial preceded the staging ring, the return credit and
``QUEUE_BUSY``.

3. Data flow
============

3.1 Work requests and scheduling
--------------------------------

Descriptors enter a four-entry FIFO. SGE writes go to the SGE table in order.
A send opens its queue's message at once, or waits in a four-entry pending
table while its queue's previous message is open, so one busy queue never
blocks the others. Open queues are served round-robin, one packet per turn,
and a queue's next packet is cut only once its previous packet has a path
and its SGE walk is done.

The queue-state word of an open message (message ID, destination, remaining
length, offset, SGE cursor) is written after a packet and read before the
queue's next turn, which takes 9 cycles from cut to cut. A queue that is
served alone skips both: its next packet, or the first packet of its oldest
pending send, is cut from registers. For a packet alone in flight that
happens in the cycle after its path is chosen and its walk ends, 3 cycles
after its own cut, so one queue of short messages keeps the rate. With two
queues in turn, each is cut again from registers once its previous packet's
results are in.

3.2 Path sequencer
------------------

Every destination has six paths, each with its record in a path bank of its
own. The sequencer holds two destinations' records in flops, a two-entry
cache tagged by destination. A miss reads all path banks at the destination
at once. The pick takes the eligible path with the lowest score, with ties rotating
from the destination's last choice. The chosen path's sequence number is
read, incremented and written back into the cache entry in one cycle, so a
packet to the same destination can follow in the next cycle. A dirty entry
that is not the most recently used is written back to the banks in idle
cycles, so a miss on an idle block always finds a clean entry. Feedback words
and APB record commands update cached records in place, or read, modify and
write one bank otherwise.

A packet whose destination has no eligible path is not sent. Its queue is
parked, and is served again once a feedback word or record write with its
eligible bit at 1 has been applied to any record. Other queues go on.

3.3 Gather, alignment and CRC
-----------------------------

The gather unit walks the SGEs of a packet when it is cut, four consecutive
entries a cycle, because the table is interleaved over four banks by index
modulo 4. SGE writes are applied between walks. A waiting write and a cut
take turns there, but a write goes first once a send has been taken after
it, so a send always walks a table that holds every write taken before it,
and writes taken after a send never hold its cuts. The packet's DMA requests wait until its path has been chosen, and
are then issued at one a cycle. Up to 256 returning beats and 48 requests
may be outstanding. That hides a DMA round trip of 220 cycles at full rate
with an MTU of 256 bytes, and of 180 cycles at 4,096, and it bounds the DMA
engine's return storage at 256 beats. While the block
is disabled and has no request outstanding, returning beats are taken and
discarded, so data of requests made before a core reset never becomes
payload.

The aligner rotates each returned beat by the difference between the lane of
its first byte and the packet's running offset, and merges it with the held
partial beat, so each packet's payload reaches staging as whole beats from
byte 0. The CRC unit computes each packet's CRC-32 from the same beats. Its
64-byte data term is reduced in a pipelined XOR tree outside the 32-bit state
loop, and a last beat is finished by a cascade of 32, 16, 8, 4, 2 and 1 byte
stages.

From release 1.1 the aligner also compares the last flag of every beat that
it takes with the end of its head request, which it knows from its own beat
count, and a mismatch sets a status bit that holds until the core reset. The
flag rides in the payload skid buffer's word beside the data. Drained beats
never reach the aligner, and its head count is loaded with each request, so
nothing from before a reset is compared.

3.4 Staging and output
----------------------

The four staging macros form one ring of 128 beats: even beats in macros 0
and 1 (low and high 256 bits), odd beats in macros 2 and 3. The writer fills
the ring in order while it has room, and the reader starts packet k once its
last beat is written. A read and a write in one cycle always use opposite
macro pairs: where both would use the same pair, the write waits one cycle,
after which the two alternate. Long and short packets therefore share the
ring without waiting for each other's buffer.
The output sends a packet's header beat as soon as it is ready, and its body
once the whole body is staged, appending the CRC after the last payload byte.

3.5 Ready inputs
----------------

Every input is registered at the pin except ``pkt_tready`` and ``dma_ready``.
These two select between holding and loading their output registers through
a mux, not through a clock gate, so a beat passes exactly once and at full
rate. A registered ready would be seen one edge late, and the block would
either send a taken beat again or halve the rate.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

``clk`` clocks the whole block but the APB slave, which runs on ``pclk``. The
one crossing is the APB access. A four-phase request and acknowledge
handshake, idle at both low, carries it, with address and data held while the
request is open. Each handshake bit, and each domain's view of the other
domain's reset, passes a two-flop synchronizer behind the ``txs_sync``
wrapper.

Clock gates are inferred at synthesis throughout, with ``ICGx*`` cells whose
test enable is ``scan_en``. Each SRAM is clocked through a gate of its own
behind the ``txs_clock_gate`` wrapper, enabled by the macro's own chip
enable, so that a macro is clocked only in cycles that access it. The gates
of the two macros of one staging buffer share their enable net but not
their cell, and each path bank's gate follows that bank's own enable,
because feedback words and APB record writes open one bank alone.

The SRAM gates hang on the register tree, not on a tree of their own. Each
gate stands beside its macro's clock pin and drives that pin alone. Once the
tree is built, the gate takes its clock from the net that feeds the leaf
buffer nearest to it or from a net up to three buffer levels higher, the one
whose lead over that leaf's registers comes nearest 63 ps at the clock tree's
estimate, as release 1.0's macro clock buffers had. A lead of the macro clock
lowers the hold time that the SRAM inputs need from the data path and gives
the read paths into the registers more time, while it takes time from the
paths into the SRAM inputs and hold from the read data. The gate's enable must
settle before the gate's own clock edge, which comes earlier than the
registers', and it is timed as a clock-gating check.

4.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released by a two-flop synchronizer. Flops reset synchronously from the
synchronizer output, because no ASAP7 scan flop has an asynchronous reset.
Pure data registers have no reset. What each reset alone does at the ports is
specified in Picabo-TXS Interface, section 9.

4.3 Modes
---------

Sign-off times two modes, as below.

.. table::

   =========  ======  ==================  ============================
   Mode       clk     pclk                Case analysis
   =========  ======  ==================  ============================
   ``func``   909 ps  5 ns, asynchronous  ``scan_mode`` 0, ``scan_en`` 0
   ``shift``  10 ns   10 ns, in phase     ``scan_mode`` 1, ``scan_en`` 1
   =========  ======  ==================  ============================

Every scan flop is on one of 16 chains of equal length within one flop. In
shift mode both clock ports carry the 100 MHz tester clock, and a chain that
passes from the ``pclk`` tree to the ``clk`` tree does so through a lockup
latch.

5. Memories
===========

The block holds 15 macros, each a kit fakeram behind a wrapper. Their
Liberty is typical only, so timing derates them by 10%, and their power is
the estimate below.

.. table::

   ==========================  =====================  =====  ============  =====
   Use                         Macro                  Count  Size (um)     mW
   ==========================  =====================  =====  ============  =====
   Send-queue state 256 x 128  ``fakeram_256x128``    1      16.72 x 84.0  2.4
   SGE table 1,024 x 64        ``fakeram_256x64``     4      16.72 x 42.0  1.2
   Path records 256 x 64       ``fakeram_256x64``     6      16.72 x 42.0  1.2
   Staging ring 128 beats      ``fakeram7_64x256``    4      33.25 x 46.8  2.4
   ==========================  =====================  =====  ============  =====

The macros have one port, no write mask and all pins on their west edge on
M4, and they block M1 to M4. Their read data is captured in the cycle after
the read. Because a macro is clocked only when it is accessed, its read data
holds from one read until its next access, and no unit depends on that.
Read data leaves the pin about 240 ps after the clock with the derate, which
leaves some 600 ps for wire and logic before the next flop.

6. Latency
==========

The first header beat of a send on an idle block leaves within the budget
below, counted in rising edges from the one that samples the send (edge 0).

.. table::

   ======  ===========================================================
   Edge    Event
   ======  ===========================================================
   0       descriptor captured at the pin
   1       queue-state read
   2       queue state captured, message opened
   3       first packet cut
   4       path banks read at the destination into a clean cache entry
   5       path records captured in the cache
   6       path picked
   7       sequence number assigned, header fields captured
   8       header beat in the ``pkt_`` output register
   9       header beat transferred
   ======  ===========================================================

This is 9 edges against the limit of 10. A miss that must first write back a
dirty entry costs one more edge, and happens only under contention, because
idle cycles clean the cache. The SGE walk runs beside the pick, and the DMA
requests follow it, off this path.

7. Floorplan
============

7.1 Outline
-----------

The outline was fixed at RTL freeze from synthesis run S4 (commit
``4077857``) and is written into the flow's settings as numbers, so that a
later synthesis or an ECO cannot move it. The derivation is below.

.. table::

   ===============================  ==========================================
   Item                             Value
   ===============================  ==========================================
   Standard cells of S4             12,106.5 um2 (Liberty areas)
   Macros                           14,651.3 um2 (LEF sizes, 15 macros)
   Core at 47%                      56,931 um2
   Core, 3 high by 2 wide           194.832 x 292.14 um (902 x 0.216 um
                                    sites, 1,082 rows of 0.27 um)
   Starting utilization             47.01%
   Core margins                     2.16 um west and east, 3.24 um south and
                                    north
   Die                              199.152 x 298.62 um, 59,471 um2
   ===============================  ==========================================

The core width is a multiple of four sites and the height a whole number of
rows, and the margins keep the die at 3:2 as well. The die stays within the
specification's bound of 60,000 um2.

7.2 Regions
-----------

The floorplan follows the data flow. Payload and DMA requests use the west
edge, the packet stream the east edge, feedback the north edge, and work
requests, APB, scan, clocks and resets the south edge. Region sizes were set
by the macro placement script from the unit areas of the synthesized netlist.
From release 1.2 on, the pins and macros are placed where release 1.1 has
them (section 10), so a new synthesis moves neither.

.. table::

   ==============  ================================================================
   Region          Contents
   ==============  ================================================================
   Path banks      six banks in two columns of three near the middle of the north
                   edge, the west column mirrored and the east one as drawn, so
                   that every bank's pins face one channel, which holds the record
                   cache, the pick and the feedback skid buffer
   West            ``pld_`` and ``dma_`` registers, aligner and CRC, from the SGE
                   row up to the north edge
   Staging         four macros in two columns, pins facing one channel, the west
                   column under the path banks and the east column raised
   East            header FIFO, output merge and ``pkt_`` registers, east of the
                   staging columns and of the path banks
   South-west      SGE banks in one row of two mirrored pairs, gather unit
   South-east      work-request unit, APB, queue-state macro in the corner with
                   its pins facing west
   ==============  ================================================================

All six banks are read into one cache entry in the same cycle, and the pick
and the sequence loop work on that entry. With the banks in two facing
columns the wires from each bank to its records in the cache are short and
alike, and the pick spans the 137 um height of the columns. The plan for
eight banks, two rows of four mirrored pairs across the whole width, took a
band 88 um high. The two columns take 61 um of width instead, so the west
side is free up to the north edge for the datapath, whose local density then
stays well under 55%, and the north-east corner takes the 48-entry header
FIFO next to the output.

The staging channel is 41.9 um wide. Each staging macro has its 256
read-data pins on every M4 track of the lowest 12.3 um of its pin edge, and
its write-data pins likewise, so both faces' runs need room to turn onto
vertical tracks. A channel sized by the staging logic alone, 30.7 um,
overflowed at those pins in layout runs R7 and R9. The band ends west of
the east staging column, and that column stands 17 um higher than the west
one, because every wire from the channel to the south passes beside its
lower corner. The channel's north-west corner, east of the west column's top
and south of the west path banks (87.3 to 100.0 um by 135.0 to 157.6 um), is
where the CRC's nets cross the channel's buses. A soft blockage caps its
cells at 35% during global placement, because filled to about 50% it left
gcell edges over the global route's capacity there.

Every register, latch and clock gate of ``pclk`` is placed in a region beside
the APB pins, 118.0 to 148.0 um by 10.0 to 30.0 um. Without it the placer
can draw the APB data registers toward the register file, up to 180 um from
their pins, and the ``pclk`` tree grows with them. Global placement keeps
other cells out of the region, so it leaves the rows along the edge to the
port buffers, and the column under the staging channel's south mouth
(x = 115 um) to the channel's nets. The region is removed after detailed
placement.

Macros keep R0 or MY orientation and are placed by script with a 2.16 um
halo, on the site grid in x and every eighth row in y. The 512-bit buses
cross the staging columns on M6, the only horizontal signal layer over the
macros. Global routing takes 25% of the tracks away on the other layers for
what detailed routing loses to pins and vias, and none on M6, which has no
pins. Global routing must show no overflow, and local density over the
datapath region stays near 55% at most. Every port's buffer stands at its
pin.

8. Power and routing
====================

M1 and M2 rails feed the rows. M5 straps cross every macro's M4 supply pins,
and M6 and M7 straps carry the supply up to M8 and M9, whose straps are the
block's supply pins. Routing blockages keep a third of the M7 tracks free of
any block shape for the chip's own routing, and no M7 strap or via lands in
them. The strap pitch is derived from the block's power and the 2% drop
budget in the power-grid script.

9. Verification
===============

A Python reference model computes every packet of a test case. The
self-checking testbench checks the block against it, and its sustained run
gives the measured packet rate and the activity for power. The sequencer's
record updates were model-checked before its RTL was written, as Picabo-TXS
Sequencer Protocol Models describes.

10. Releases
============

Release 1.0 is the block as first signed off, on layout run R16. Release 1.1
adds the DMA return check of the Picabo-TXS Interface document, sections 6.2
and 8.2, as a functional ECO on release 1.0's routed database, without a new
layout. Both are rebuilt from their own release commits, which the README
names, in a worktree of their own.

Release 1.2 is a new layout of release 1.1's function, made to recover
power, and a drop-in replacement for release 1.1. Its RTL is release 1.1's
with each SRAM clocked through a gate of its own (section 4.1). Every pin
and every macro is placed at release 1.1's position before global placement,
from a placement file written from release 1.1's final layout, so the ports,
pins, pin order, outline, macro placement and power grid are release 1.1's.
The DC versions of the clock gates are barred from the layout, because their
clock pins load the tree 2.7 times as much as the plain gates do. The
results and their causes are in the run records.
