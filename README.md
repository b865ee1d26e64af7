# Picabo-TXS

Picabo-TXS (`picabo_txs`) is the transmit segmenter of one 400 Gb/s pipe of a
reliable-datagram NIC, built flat on the ASAP7 kit for a 1.1 GHz core clock.
It cuts messages into packets of at most one MTU, fetches their payload by
DMA, aligns it, appends a CRC-32 and sends each packet as a header beat and
its body on a 512-bit AXI4-Stream, after giving it the least congested
eligible path of its destination and that path's next sequence number. Each
destination has six paths. The block holds 15 SRAM macros: the send-queue
state, four SGE banks, six path banks and four staging macros.

![Floorplan](doc/floorplan.png)

The picture is the final layout, run R16, drawn without routing by
`make picture-floorplan` (script `flow/scripts/picture_floorplan.py`,
committed with it). Each macro is outlined and named by its role, standard
cells are coloured by the unit that their instance names give, and the bars
at the edges mark the port groups. The routed layout is in
`doc/layout.png`, drawn by `make picture-final`.

## Status

The current release is **1.1**, signed off (`runs/release-1.1.rst`). It is
release 1.0 with a DMA return check: `STATUS.DMA_ERROR` reports a return
whose `pld_tlast` disagrees with the block's own request end (interface,
sections 6.2 and 8.2). The check is a functional ECO on release 1.0's routed
database, not a new layout (`runs/eco1.rst`, picture `doc/eco1.png`): the
change is the patch `eco/dma_return_check.patch`, the cells that it needs
are derived from the patched synthesis against R16's own nets, and ECO run
E1 added 33 cells, removed 5 and moved none, with 94 nets rerouted and no
router violation. Its own sign-off configuration,
`signoff/picabo_txs_eco1.toml`, holds it to the same locked limits and to
R16's placement, pins and outline.

`make signoff SIGNOFF_FLAGS=--release` ran in a clean clone of commit
f51a607 with an empty build folder. It rebuilt release 1.0's netlist, final
database and DEF (layout run R16) and release 1.1's patched synthesis, ECO
database and DEF (ECO run E1) bit for bit, and both sign-off runs with the
release bars gave `SIGNOFF PASS`: F12 on release 1.0 (30 checks passed) and
F13 on release 1.1 (31 passed). The record check found each run's figures
within their tolerances of the rows written with `--record` by F8 and F11.
The project's own checks, the floorplan check and the layer RC and
stage-margin correlation passed on both layouts in the same target.

Release 1.0 (layout R16, runs F8 and F9, `runs/release-1.0.rst`) stays
signed off and buildable: its RTL, frozen at six paths from commit 5718070,
and its layout scripts and settings are unchanged, and `make signoff`
rebuilds it before release 1.1. `make handoff` builds release 1.0's views
and `make handoff-1.1` release 1.1's.

Two findings on release 1.0 were closed without changing its database.
Placement has its own setup margin, 134 ps from R16's clocked paths, judged
in the stage-margin report and in CI (`runs/rc_correlation.rst`, section
9). The hand-off now carries self-contained SDCs, one per mode and corner,
whose port slacks equal the sign-off SDC's within 0.008 ps
(`doc/handoff.rst`).

What is still open or weak:

- Two mutants survive the bench: the aligner's idle-term mutant (7), for
  which the equivalence proof gave no answer, and the flight-room cut
  condition (28), which changes only an order between queues that the
  specification leaves to timing (`runs/mutants.rst`).
- Every figure that involves an SRAM rests on the fakerams' typical-only
  views or on the specification's power figures and is an estimate.
- The stage margins are judged on one run at a time. Across the trial
  layouts the clock tree's setup optimism ranged from 75 to 337 ps, up to
  262 ps at SRAM write data wherever more hold buffers went there, so the
  clock tree's 97 ps margin holds on R16 but would not survive a flow
  change that adds such buffers.
- R13 left one global-route edge over the derated capacity by one track,
  which its records first gave as no overflow. R16 has none.
- The ECO's cells are found by evaluating the netlists on random values.
  That is evidence, and sign-off's equivalence check is the proof; ten of
  the 24 reused nets are address decodes that random values rarely turn on.
- The ECO's registers join existing clock leaves without rebalancing them,
  and three of its four scan flops took the second or third nearest chain.
- A return one beat short leaves the block waiting for the missing beat
  until a core reset; the bench injects faults on two requests only, with
  no stall on `pld_tvalid`.
- The hand-off SDCs are one per mode and corner, since the clock arrival
  that the port budgets count from differs by corner (`clk` 335.3 ps at SS,
  204.6 ps at FF).

## Targets and results

The table compares each target of the specification with the measurement
of release 1.0's final run. Sign-off figures are from run F8 on layout R16
(commit da3c88e, RTL of commit 5718070) and stand in `runs/signoff.csv`;
bench figures are F8's bench runs. The run records in `runs/` give the
details. Run F12, the same sign-off with the release bars on the rebuilt
R16 in a clean clone, gave the same figures. Release 1.1's figures follow
in a second table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | met, worst setup slack +112.8 ps (`func`, SS) | F8 |
| Hold, 8 ps uncertainty | met at every corner | met, worst hold slack +11.2 ps (FF) | F8 |
| Packet rate, 256-byte bodies | 5 cycles | 5.000 cycles | F8, bench `test=workload` |
| Packet rate, one queue and mixed lengths | one beat a cycle | 5.000 cycles (one queue), 34.000 cycles for 64- and 2-beat packets in turn (limit 34.34) | bench `test=rate`, commit 4077857 |
| Send to first header, idle block | 10 cycles | 9 cycles | F8, bench `test=latency` |
| Second queue's first packet (review R5, corrected) | next out after the first queue's first packet | asserted in `test=pending`; header 30 edges after its send | F8 |
| DMA return storage | 256 beats | at most 255 beats in any run | F8, `bench_max_dma_beats_max` |
| Instances before scan | 72,529, corrected from about 50,000 | 72,514 cells and 15 macros | synthesis S4, commit 4077857 |
| SLVT share of cells | at most 32% | 7.7% of the final cells | `make checks`, F8 |
| Outline | 3:2, 47% starting utilization | 199.152 x 298.62 um die, 47.01% starting, 53.4% final | F8 |
| Die area | at most 60,000 um2 | 59,471 um2 | F8 |
| Signal layers, M7 third kept free | M1 to M7, a third of the M7 tracks | M2 to M7; 1,038 of 3,112 tracks reserved and free | `make checks`, F8 |
| Global-route overflow | none | none | R16 |
| Static IR drop per rail | 2% | 1.09% (7.6 mV) at 96.8 mW | F8 |
| Clock skew at port registers, clock slew | sign-off limits | 18.0 ps skew, 31.3 ps slew | F8 |
| DRC, LVS, router violations | none | none | F8 |
| Layer RC correlation at global route | 5% mean, 10% at P95 | 1.26% and 2.45% (arrival), 2.06% and 3.51% (data delay) | `make correlation`, F8 |
| Stage margins | cover the slack change to sign-off | setup 97 and 40 ps against 75 and 25 measured; hold 14 ps against 10 at global route and 8 ps against 5 at the hold ECO; no endpoint that met its global-route target fails | `make correlation`, F8 |
| Hand-off views | Liberty port timing within a few ps of the block | within 1 ps at SS, TT and FF (3 ps allowed) | `make handoff`, R16 |
| Scan | 16 balanced chains | 16 chains of 1,385 and 1,386 flops, all shifted | `make checks` at 1c5e32d, F8 |
| Mutants caught | 85% of 30, 70% of 20 | 93% (28) and 100% (20) | F8 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | F8 |

Release 1.1 on ECO run E1 (commit 5aee171 for the layout, b6e673c for its
bench) was signed off by run F13, with the release bars, in a clean clone
of commit f51a607 that rebuilt E1 bit for bit. Its figures equal those of
run F11 in the work tree, which wrote release 1.1's record, but the bench's
simulation time. The figures below are F13's unless the row names another
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock and hold | as release 1.0 | worst setup +112.8 ps (SS), hold +11.2 ps (FF), unchanged | F13 |
| ECO on the released layout | no start cell moved; ports, pins, pin order, outline kept | 0 moved, 33 added, 5 removed, 0 resized, 94 nets rerouted; frozen check passed | F13 |
| Equal to the patched synthesis and RTL | proved | equiv and rtl checks passed | F13 |
| DMA return check | short, long and correct returns read back in `STATUS` | core_reset run, steps 11 and 21 to 24; both fault patches caught | F13, bench and faults |
| Mutants caught, coverage | 85% of 30, 70% of 20; 90% | 93% (28) and 100% (20); 100% lines and branches | F13 |
| Scan | 16 chains balanced within one flop | 12 of 1,386 and 4 of 1,385 flops, all shifted from the ECO's chain file | `make checks`, E1 |
| Static IR drop per rail; clock skew at port registers, clock slew | 2%; sign-off limits | 1.09% (7.6 mV) at 96.7 mW; 18.0 ps skew, 31.4 ps slew | F13 |
| DRC, LVS, router violations | none | none | F13 |
| Layer RC correlation and stage margins on the ECO | as release 1.0 | 1.29% and 2.45% (arrival); every margin covers, 8 new ends judged at the ECO | `make correlation-eco`, F13 |
| Hand-off views | as release 1.0 | Liberty within 1 ps, SDC slacks within 0.008 ps | `make handoff-1.1`, F13 |
| Placement-stage margin | set from the slack change | 134 ps against 133.7 measured on R16's clocked paths | `make stage-margins`, F8 data |

The chip-level notes, with the layout figures that integration needs, are
in `doc/integration.rst`, and the hand-off views in `doc/handoff.rst`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, checks that the committed test cases
are what the model writes, runs the sign-off command's function checks (lock,
design, bench, coverage and mutants), does the same for release 1.1 on the
patched copy of the sources (model, cases, lock, design, bench and
coverage), synthesizes, places the design through detailed placement,
judges the placed setup against the placement margin, proves the placed
netlist equal to the RTL, runs the sign-off command's early constraint
check on the placed design, and holds the placed design to the floorplan
and scan targets. It ends with a line
`N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | all testbench runs, two-state, as sign-off builds them |
| `make sim-4state` | a few testbench runs in the four-state simulator |
| `make model` | the sequencer's protocol models (outside CI, about 5 minutes) |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, power grid, scan and placement into `build/pnr/` |
| `make route`, `make final` | clock tree, routing, the hold ECO on the routed layout, final DEF and GDS |
| `make picture-floorplan` | the README's picture from `FLOORPLAN_DEF` (the final DEF by default), never starting the layout |
| `make checks` | the project's own checks beside the sign-off command |
| `make correlation` | layer RC and stage-margin correlation of a routed run against its sign-off |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, technology set-up) and their check |
| `make mutant-proofs` | equivalence proofs of the surviving mutants |
| `make placed-timing` | the placed design's setup against the placement margin |
| `make check-floorplan-eco` | the floorplan check with an ECO's final DEF and chain file |
| `make eco-src`, `eco-synth`, `eco-list`, `eco-layout` | release 1.1: the patched copy, its synthesis, the ECO's cells and the ECO on R16's routed database |
| `make handoff-1.1`, `make picture-eco` | release 1.1's hand-off views, and `doc/eco1.png` |
| `make signoff-1.0`, `make signoff-1.1` | each release's whole sign-off, own checks, floorplan check and correlation |
| `make signoff` | everything from a clean checkout to GDS for both releases |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files by `make signoff`.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design, OpenROAD-flow-scripts with the ASAP7 platform, and the team's tools for
synthesis, placement and routing, simulation and equivalence. `tools/README.rst`
names them, their versions and the step that each runs. Verilator, KLayout,
Python 3 and Rumur (for `make model`) are used as installed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the block specification: data flow, clocking, memories, floorplan |
| `doc/interface.rst` | ports, formats, registers and resets, to verify from |
| `doc/units.rst` | the unit partition and the streams between units |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review findings and the runs that cover them |
| `doc/seq_model.rst` | the sequencer's protocol models and what they found |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `doc/handoff.rst` | the hand-off views, how they are built and checked |
| `runs/` | the run table and a record of each run that decided something |
