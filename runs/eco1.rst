.. ===========================================================================
.. eco1.rst -- functional ECO of release 1.1 on layout R16
.. ===========================================================================

=====================================
Picabo-TXS ECO Run E1 (Release 1.1)
=====================================

1. Change and method
====================

Release 1.1 adds the DMA return check of the Picabo-TXS Interface
document, sections 6.2 and 8.2: ``pld_tlast`` is compared with the block's
own end of each request, and a mismatch sets ``STATUS.DMA_ERROR`` until the
core reset. The change was made as a functional ECO on release 1.0's routed
database, layout R16, without a new layout. The RTL, model and test change
is ``eco/dma_return_check.patch``, which ``make eco-src`` applies to a copy
of the sources in ``build/eco/src``.

The patched copy was synthesized whole with the project's synthesis
script. It gave 71,182 cells against S4's 72,514, because synthesis is not
incremental and every unit came out differently. The ECO therefore takes
only the logic that the change needs, which ``scripts/eco_derive.py``
finds by evaluating the released synthesis, the patched synthesis and R16's
final DEF on the same random values at their common registers, ports and
macro outputs.

::

   registers: 22177 original, 22169 patched, 22165 in both, 4 new, 12 only in the original
   reuse: logic cells 90 without reuse, 10 with
   reuse: 24 nets taken from the routed database:
   self-check: every register, macro input and output equals the patched netlist, and so do the 39 listed nets that it has

The four new registers are ``u_pld_skid.pin_data[576]``, ``held_first[576]``
and ``held_second[576]`` (the ``pld_tlast`` bit of the payload skid buffer,
which synthesis had removed as unread in release 1.0) and
``u_cfg.dma_error``. The only register whose next state changed is
``u_cfg.cack_rdata[1]``, the read data bit of ``STATUS[1]``. The patched
synthesis left out 12 CRC registers (``u_crc.part_half[248]`` and 11 more)
that no port or register can observe. The ECO keeps them, and sign-off's
equivalence check accepts the layout against the patched synthesis.

Of the 90 logic cells in the fan-in cones of those five registers, the
routed layout already had 80 functions at 24 of its nets (address decodes,
the read strobe, the skid buffer's select terms, the core reset). The ECO
list therefore holds 4 registers, 10 logic cells, 24 reused nets, 14 new
nets and the port ``pld_tlast``.

2. Layout ECO
=============

``make eco-layout`` runs ``flow/scripts/eco_dma_check.tcl`` in the layout
tool on R16's ``6_final.odb``. Every start cell is locked before anything
is placed or repaired. The new cells go into free sites near their pins,
the fillers are taken out only where needed and put back after, and only
the nets whose pins changed are routed again.

.. table::

   ==============================  ==========================================
   Item                            Result
   ==============================  ==========================================
   Cells of the list               4 SDFHx1 registers, 10 logic cells
   Port buffer                     ``eco1_input_pld_tlast``, BUFx4 SLVT at
                                   the pin, as the flow keeps one per port
   Repair cells                    14 hold buffers, 4 setup buffers
   Cells removed                   5, the read-mux cells that fed only
                                   ``cack_rdata[1]``
   Cells moved                     0
   Nets with new wires             58 of 91,785 start nets, 33 new nets
   Router violations               0 after each route and in a final check
   Run time                        about 3.5 minutes on 8 threads
   ==============================  ==========================================

Each new register takes the clock leaf of its nearest sibling: ``pin_data``
and ``dma_error`` an ungated ``clk`` leaf, ``held_first`` and
``held_second`` the gated net of the other 576 bits behind the same clock
gate. Each went into a different chain of 1,385 flops, between two ``clk``
flops of that chain:

::

   ECO: scan: u_cfg.dma_error$_SDFFE_PP0P_ into chain 11 at position 551, ... 9.2 um to both, chain 1 of 7 by distance
   ECO: scan: u_pld_skid.held_first[576]$_DFFE_PP_ into chain 10 at position 703, ... 36.0 um to both, chain 3 of 7 by distance
   ECO: scan: u_pld_skid.held_second[576]$_DFFE_PP_ into chain 13 at position 216, ... 22.2 um to both, chain 2 of 7 by distance
   ECO: scan: u_pld_skid.pin_data[576]$_DFF_P_ into chain 12 at position 1036, ... 3.3 um to both, chain 2 of 7 by distance

The chains are now 12 of 1,386 and 4 of 1,385 flops, and the ECO writes its
own chain file. The picture ``doc/eco1.png`` marks the 33 cells.

The flow's own extraction gives the timing before and after, one mode and
corner at a time with the sign-off SDCs.

.. table::

   ============  ===============  ==============  ==============  ==============
   Mode, corner  Setup before     Setup after     Hold before     Hold after
   ============  ===============  ==============  ==============  ==============
   func SS       +103.47 ps       +103.46 ps      +22.61 ps       +22.60 ps
   func FF       +247.79 ps       +248.05 ps      +10.43 ps       +10.43 ps
   shift SS      +4629.75 ps      +4629.76 ps     +22.61 ps       +22.60 ps
   shift FF      +4791.05 ps      +4791.19 ps     +10.43 ps       +10.43 ps
   ============  ===============  ==============  ==============  ==============

Right after the edit the worst hold was -15.2 ps, at the new registers'
data and scan inputs, and setup had fallen to +100.1 ps at
``u_apb.creq_addr[10]``, whose net had gained loads of the reused decode.
The repair aims at a hold margin of 8 ps (the flow's ``ECO_HOLD_MARGIN``)
and a setup margin of 10 ps, and keeps R16's own worst setup slack as a
floor, so no path is left worse than the released block's worst.

3. Sign-off
===========

Run F10 was the whole sign-off of the ECO's configuration,
``signoff run signoff/picabo_txs_eco1.toml -j 8``, in the work tree on E1
(commit ``5aee171``). It took 75 minutes.

::

   PASS  frozen       6 of 6 items passed, 613 s
   PASS  equiv        6 of 6 items passed, 888 s
   PASS  rtl          7 of 7 items passed, 3031 s
   FAIL  faults       1 of 3 items passed, 161 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL picabo_txs_eco1 (not signed off): 29 passed; failed: faults, record; not applicable: antenna, rebuilt, levels

The figures that matter for the ECO are below, with release 1.0's from F8.

.. table::

   ==============================  ==============  ==============
   Figure                          F8 (R16)        F10 (E1)
   ==============================  ==============  ==============
   Worst setup, func SS            +112.84 ps      +112.84 ps
   Worst hold, func FF             +11.15 ps       +11.15 ps
   Cell area                       15,533.4 um2    15,537.1 um2
   Placed cells                    87,023          87,051
   Wire length                     811,401 um      813,140 um
   Power, workload at TT           96.81 mW        96.82 mW
   Static drop, VDD                1.09%           1.09%
   Port skew, clk at SS            18.0 ps         18.0 ps
   Timed endpoints                 96,536          96,552
   cells_added / removed / moved   --              33 / 5 / 0
   nets_rerouted                   --              94
   ==============================  ==============  ==============

The faults check failed because the bench read its cases from
``tests/cases`` relative to the project root. The configuration's bench,
coverage, mutants and gate simulation therefore ran the patched RTL and
bench on release 1.0's cases, the return check's steps never ran, and both
fault patches of the return check passed unseen. Coverage showed the same
thing, with the line that sets ``dma_error`` the only one not reached. From
commit ``b6e673c`` the patched bench takes its case folder from ``+cases``,
the copy's design file points every run at the copy's cases, and each
release's cases carry their own mark, so a bench refuses the other
release's case files. The faults check then passed alone (3 of 3). The
record check failed because ``runs/signoff.csv`` had no row for the new
configuration.

Run F11 repeated the whole sign-off on the same layout in the work tree
at commit ``b6e673c`` with ``--record``, which wrote the configuration's
18 main figures to ``runs/signoff.csv``. It took 102 minutes.

::

   PASS  faults       3 of 3 items passed, 198 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS picabo_txs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Its layout figures equal F10's. On the copy's own cases coverage is 100% of
lines and branches (the line that sets ``dma_error`` is now reached), 28 of
30 and 20 of 20 mutants are caught (the same two survivors as release 1.0),
and the workload power is 96.69 mW against F10's 96.82 mW, since the
workload case now ends with a ``STATUS`` read.

4. Problems on the way
======================

The first ECO list copied the whole cones, 90 logic cells and a second
copy of the core reset gate. Their loads on released register outputs cost
``cack_rdata[0]`` 31 ps of setup, so func SS setup fell to +72.8 ps; with
the repair aiming at R16's worst slack it came back to +87.3 ps for 17 more
buffers, and the ECO added 130 cells and changed the wires of 124 start
nets. Reusing the routed layout's own nets cut that to 33 cells and 58 start
nets, with no loss of slack.

The layout tool escapes brackets in instance and net names but not in
port nets, so each lookup tries both forms. The rows were full, so the hold
repair found no room until the fillers within 2 um of the ends that miss a
margin were taken out first. The repair first chose RVT cells, for which no
filler exists, until the flow's do-not-use list was applied. It also
removes the wires of nets that it only tries, which left an open, so every
net whose wires changed is routed again. Each detailed route disturbs
about 500 start nets even when nothing needs routing, so a route with no
net to route is skipped.

The bench could not take a 13th run (sign-off allows 12), so the return
check's cases are steps 21 to 24 of the core_reset run.

5. Not covered
==============

The random evaluation that finds the changed registers and the reused nets
is evidence, not proof. Ten of the reused nets are address decodes that are
high on about 0.1% of the vectors. Sign-off's equivalence check proves the
layout against the patched synthesis. The new registers hang on existing
clock leaves without rebalancing the tree, and their nearest siblings lie
20 to 64 um from their places. The chain choice minimises the total
distance, so three of the four flops took the second or third nearest
chain. The frozen table's exceptions and the goals' bounds follow this ECO
list and must be read again if the list changes.
