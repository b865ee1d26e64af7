.. ===========================================================================
.. seq_model.rst -- model checking of the sequencer record updates
.. ===========================================================================

=====================================
Picabo-TXS Sequencer Record Models
=====================================

1. Models
=========

Packet picks, feedback words, record commands, cache fills and write-backs
all act on the path records of ``txs_seq``. Two Murphi models check that
these updates are neither lost nor reordered and that the sequencer never
stops. Both are checked by ``make model`` with Rumur, which generates C that
is compiled with ``-O2 -mcx16`` and run on two threads. The results below were
measured on the project's 15-core machine with Rumur 2025.02.02.

.. table::

   ====================  ============================  =========  ========
   File                  Kind                          States     Time (s)
   ====================  ============================  =========  ========
   ``seq_msg.m``         messages, any latency         1,997,879  42
   ``seq_pipe.m``        pipeline, one rule per clock  7,430,042  181
   ====================  ============================  =========  ========

The message model treats every transfer as a message. A cut, a feedback word
and a record command arrive from their senders, the pick goes to the header
side, and the cache sends fill reads, write-backs, feedback reads and writes
and record reads and writes to the banks through one ordered port, whose
answers come back in order after any delay. An answer that finds its
requester in another state (fill data for an entry that is not filling,
feedback read data for a destination that has become cached) is an error.

The pipeline model follows the RTL cycle by cycle. Its clock rule computes
every decision of one cycle from the registers, as the RTL does, and the
senders load their registers between clocks. It holds the ``NUM_PATHS``
banks, their read data (undefined except in the cycle after a read, so any
other use is an error), the two cache entries, the three pipeline stages
(edges 4, 5 and 6 of the latency budget), ``hdr_ready`` as a free input each
cycle, the feedback read-modify-write and the record command engine.

Both models use 2 paths, 3 destinations and 2 cache entries, the smallest
size at which a miss finds both entries in use. Destination 0 starts with a
tie between its paths, destination 1 prefers path 1, and destination 2 has
no eligible path, so the runs cover the rotating tie-break and parking.

2. Properties
=============

A reference copy of every record is updated at the cycle in which each
update is applied, in the order of section 5.4 of the interface
specification. The properties below are checked against it.

.. table::

   =============  =============================================================
   Property       Check
   =============  =============================================================
   ownership      no two valid entries hold one destination, and a clean entry
                  equals its banks (in the message model, the banks after the
                  writes still queued at the port)
   data           every record, read from its entry if cached and from its
                  bank otherwise, equals the reference, with the sequence
                  write of a picked packet counted as done
   pick           every pick chooses the path and eligibility that the
                  reference chooses from the updates applied before it
   sequence       every packet takes the sequence number that the reference
                  gave it at its pick, so none is lost or given twice
   record read    a record read returns the reference record
   wake           a wake never goes out ahead of the ``park_pulse`` of a
                  pick that did not see it
   deadlock       message model: a state with work left and no enabled rule;
                  pipeline model: 3 cycles with work left, ``hdr_ready`` high
                  and nothing done
   =============  =============================================================

3. Design rules
===============

The rules below were decided while the models were written. The RTL of
``txs_seq`` follows them, and the models check them.

.. table::

   ===  =======================================================================
   No.  Rule
   ===  =======================================================================
   1    A pick is applied at the edge that registers its path (edge 6). Its
        ``last`` bits are written at that edge and its ``seq`` at the next
        one. At one edge, picks are applied first, then the feedback word,
        then the record command.
   2    A cache entry is in use while a packet in any of the three stages
        refers to it. A miss takes an entry that is invalid or clean and not
        in use, the least recently used if both are. If there is none, the
        cut is not taken, which leaves the banks free for a write-back.
        ``cut_seq_ready`` therefore depends on ``cut_dest`` through the tag
        compare, but never on ``cut_valid``.
   3    A dirty entry that is not the most recently used is written back in
        a cycle with no other bank access and no record command, which
        shares the entry read. An update of the entry at the same edge keeps
        it dirty.
   4    Feedback for an uncached destination reads its bank in a cycle with
        no fill and writes it in the next. The write has the port before any
        other access, and a miss is not taken in that cycle.
   5    Feedback for a cached destination is applied to its entry. It waits
        while fill data is captured into either entry, because the best-path
        compare is shared, and while its entry is reallocated in the same
        cycle, after which it goes to the bank.
   6    A record command holds off cuts and new feedback words. It is
        applied once the three stages are empty and no feedback word is
        held, to its entry if cached and to its bank otherwise.
   7    A wake from an eligible bit set while a parked pick has not yet
        raised ``park_pulse`` goes out with that ``park_pulse``, in the same
        cycle. ``txs_wr`` must apply a wake that comes in the same cycle as
        a park after the park. Wakes that wait behind one park give one
        pulse.
   8    ``fb_ready`` is low while a feedback word is held or a record
        command is waiting, so a word is taken at most every second cycle.
   ===  =======================================================================

4. Counterexamples
==================

Each case below is a trace that one of the models printed while it was
written, or with the rule named in the first column removed. The testbench
must run each case and check every sequence number, pick and record read.

.. table::

   ====  ===================  =================================================
   No.   Without              Case the testbench must run
   ====  ===================  =================================================
   1     rule 4, port order   Message model, first version: both port queues
                              were full, the feedback write waited behind two
                              write-backs, and the fill data waited for the
                              feedback write, so the port stopped. Case:
                              feedback to an uncached destination while a
                              miss and a write-back of a dirty entry compete
                              for the banks.
   2     rule 2, in use       Packets to destinations 0, 1 and 2 in
                              consecutive cycles with ``hdr_ready`` low. The
                              third miss took the entry of the first packet
                              before its sequence write, and the pick used
                              another destination's records.
   3     rule 5, reallocated  A feedback word for destination 0 hit its clean
                              entry in the cycle that a miss to destination
                              2 reallocated it, and the update was lost.
   4     rule 6               A record read of a path in the cycle after a
                              packet's pick on that path returned the old
                              sequence number.
   5     rule 4, no miss      Feedback to uncached destination 0 and, in the
                              next cycle, a packet to destination 0. The fill
                              read met the feedback write at the port.
   6     rule 3               A write-back in the same cycle as a pick or
                              feedback on that entry cleared ``dirty``, and
                              the bank kept the old record.
   7     rule 7               A packet to destination 2, which has no
                              eligible path, picked at the edge where
                              feedback set an eligible bit. A wake sent at
                              once came before the packet's ``park_pulse``,
                              so its queue would stay parked.
   ====  ===================  =================================================

The pipeline model also showed that feedback applied at the fill capture
edge would be correct if it wrote over the fill data, so rule 5 waits only
because the compare is shared.

Each model was run once more with a rule broken on purpose, to show that it
fails: the pipeline model without the in-use check of rule 2, and the
message model with a miss allowed during a feedback read-modify-write. They
printed the failed data invariant and "feedback read data for a cached
destination".

5. Limits
=========

The models leave out the items below. The testbench covers them.

.. table::

   ===============================  =============================================
   Left out                         Reason or coverage
   ===============================  =============================================
   ``entropy``                      read and written with ``seq`` in every case
   scores of 16 bits, 24-bit seq    scores 0 and 1, ``seq`` modulo 2
   more than 2 paths                the pick is compared with its reference
   best-path vector                 the models pick from the records directly
   record write values              one value (``seq`` 1, score 0, eligible,
                                    ``last`` set) and one command per run
   feedback values                  score 1 eligible or score 0 not eligible,
                                    2 words in the pipeline model and 1 in the
                                    message model
   ignored feedback path            one such word, pipeline model only
   core reset                       not modelled
   parked queues in ``txs_wr``      only the order of wake and park is checked
   ``cut_plan_ready``               a cut that is not taken looks like no cut
   livelock in the message model    not checked, the pipeline model's
                                    watchdog covers it
   ===============================  =============================================

Two first versions ran past five minutes and were cut down. The pipeline
model with Rumur's liveness check and all feedback and record values took
8,370,785 states and 622 s, so the liveness check was replaced by the
watchdog and the values were reduced. The message model with two feedback
words took 37,398,789 states and 866 s, so it has one.
