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

The picture is the final layout of release 1.4, run R33, drawn without
routing by `make picture-floorplan` (script `flow/scripts/picture_floorplan.py`,
committed with it). Each macro is outlined and named by its role, standard
cells are coloured by the unit that their instance names give, the red
squares are the SRAM clock gates beside the macros' clock pins, and the bars
at the edges mark the port groups. The routed layout is in
`doc/layout.png`, drawn by `make picture-final`.

## Status

The current release is **1.4**, signed off (`runs/release-1.4.rst`).
`make signoff SIGNOFF_FLAGS=--release` ran in a clean clone of commit
17cd783 with an empty build folder. It rebuilt release 1.3's layout at its
release commit with the digests of its record, rebuilt release 1.4's
netlist, final database and DEF (layout R33) bit for bit, and its sign-off
with the release bars, run F26, gave `SIGNOFF PASS` with 31 checks, the
record check among them. The project's own checks, the floorplan check, the
layer RC and stage-margin correlation and the power split passed in the
same target. Release 1.4 is the commit that adds the last edit of its
release record.

Five releases exist, each at the commit named below.

| Release | Commit | Layout | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | 0224fed | R16 | F8, F9, F12 | `runs/release-1.0.rst` |
| 1.1 | 9baed8a | ECO E1 on R16 | F11, F13 | `runs/release-1.1.rst` |
| 1.2 | 4ca1f0e | R26 | F15, F16 | `runs/release-1.2.rst` |
| 1.3 | 99d3c0d | R29 | F19, F20 | `runs/release-1.3.rst` |
| 1.4 | the last edit of its record | R33 | F25, F26 | `runs/release-1.4.rst` |

Release 1.4 mends one fault of release 1.3's APB slave and is a new layout,
a drop-in replacement for release 1.3. The completion term `done_error` now
reads flops alone, so a core reset that asserts again in the `pclk` cycle
after its release no longer reaches the completion flops between two edges,
and an access cut by it either ends with `apb_pslverr` and no effect or is
applied once and answered truly. The directed crossing test has a case for
it that fails on release 1.3's RTL (`runs/mends-1.4.rst`). Picabo-TXS
Interface, section 9.2, now states that an access in progress at a core
reset completes without `apb_pslverr` when its `apb_pready` rises no later
than the first rising edge of `pclk` after `rst_n` falls. Placement keeps
every `pclk` register beside the APB pins. Every pin and macro stands where
releases 1.1 to 1.3 have them, placed from `flow/placement/release-1.1.txt`,
and the sign-off's frozen check holds ports, pins, pin order and outline to
release 1.3's final layout.

Release 1.3 mended three faults of release 1.2's RTL: a queue's next message
is cut from registers when the queue is served alone, and the next packet of
a queue whose packet is alone in flight is cut in the cycle after that
packet's path is chosen and its SGE walk ends, so one queue of one-packet
messages, and 5- and 2-beat packets in turn on one queue or two, keep the
packet rate. Cuts do not wait for SGE writes taken after their send, so a
send followed by a burst of writes keeps the first-header latency. An APB
access cut by a reset of one domain is applied once or not at all, and the
register port never hangs (`runs/mends-1.3.rst`).

Releases 1.0 to 1.3 stay buildable from their release commits: `make
release-layout RELEASE=1.0`, `1.1`, `1.2` or `1.3` rebuilds a release's
layout in a worktree under `build/` and compares its DEF and database with
the digests of its release record, and `make signoff` does so for release
1.3, where release 1.4's frozen check starts. Release 1.1's functional ECO
sources, which no later layout needs, are kept in `eco/release-1.1` and run
only at release 1.1's commit 9baed8a, through `make release-layout
RELEASE=1.1`. The old releases' sign-off runs F12, F13, F16 and F20 stand as
recorded. A rerun of their sign-off at their own commits is not offered,
because the locked limits and testbench have changed since each was signed
off, and a worktree under `build/` has no lock beside it.

What is still open or weak:

- Three mutants survive the testbench: the aligner's idle-term mutant, the
  flight-room cut condition and, from release 1.4, the core reset
  synchronizer's first `pclk` stage held at 0, which the directed crossing
  test catches (`runs/mutants.rst`).
- Every figure that involves an SRAM rests on the fakerams' typical-only
  views or on the specification's power figures and is an estimate. The
  fakeram views charge clock energy on every edge whatever `ce_in` is, so
  the saving of the gated SRAM clocks would be smaller with a production
  SRAM's view.
- The flow repairs the input ports' hold against the routed tree only at
  the hold ECO, because the clock tree and global route stages keep the
  reference register that the clock tree stage chose. The stage margins
  therefore judge the global route's hold at input ends only at the hold
  ECO. On R33 the ECO found nothing to repair (1,901 hold buffers on R29),
  and the layer RC correlation, which leaves out and lists the paths that
  pass the ECO's changes, left out none.
- The stage margins leave out, at placement and at the clock tree, the ends
  whose paths the global route's hold repair pads later; those ends are
  judged where they are padded (`runs/rc_correlation.rst`, section 11). The
  clock tree's and the global route's setup margins stay well above what
  the other ends need (255 and 80 ps against 85 and 44 on R33).
- The placed design's worst clocked slack, +40.8 ps at `u_stage.write_slot`
  from `u_align.abeat_valid`, is 64.2 ps below the placement margin of 105
  ps, which the later stages' repair recovers.
- The `pclk` placement region was chosen from four placements judged at
  global route (`runs/mends-1.4.rst`, section 3), and global placement
  keeps every other cell out of it.
- On one queue of 5- and 2-beat packets in turn, a rate window that starts
  at the fifth header read 3.55 cycles a packet in a scratch case (one
  bubble while the output fills); the rate run measures from the eleventh
  header, where it reads 3.500.
- A return one beat short leaves the block waiting for the missing beat
  until a core reset; the testbench injects faults on two requests only,
  with no stall on `pld_tvalid`.
- The hand-off SDCs are one per mode and corner, since the clock arrival
  that the port budgets count from differs by corner.

## Targets and results

The table compares each target of the specification with the measurement of
release 1.4. Sign-off figures are from the release run F26 on layout R33
(commit b29cb45 for the layout, 17cd783 for the clone); run F25 wrote them to
`runs/signoff.csv` in the work tree, and F26's record check found them
within their tolerances.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | met, worst setup slack +120.1 ps (`func`, SS) | F26 |
| Hold, 8 ps uncertainty | met at every corner | met, worst hold slack +7.8 ps (FF) | F26 |
| Packet rate, 256-byte bodies | 5 cycles, the largest figure of any run | 5.000 cycles (workload; one queue of one-packet messages) | F26, bench `test=workload`, `test=rate` step 31 |
| Packet rate, long and short packets in turn | one beat a cycle | 3.500 cycles a packet for 5- and 2-beat packets, on one queue and on two | bench `test=rate` steps 32, 33 |
| Send to first header, idle block | 10 cycles, the largest of any run | 9 cycles, also with 40 SGE writes behind the send | F26, bench `test=latency` step 6 |
| APB access cut by a reset of one domain | applied once or not at all, port never hangs | every split capture passes, also for a core reset that asserts again in the `pclk` cycle after its release, at `pclk` 2.5 and 5 ns (release 1.3's RTL: 8 of 34 runs fail; release 1.2's: 25 of 40) | `make check-apb-split`, `make check-apb-split-5ns` |
| Workload power at TT | at most 80.0 mW | 53.44 mW (release 1.3: 53.91), an estimate for the SRAMs | F26 |
| Standard-cell power, own split | at most 23.5 mW | 20.84 mW (release 1.3: 21.32) | `make power-reports`, F26 |
| Cell area | at most 15,537 um2 (release 1.1) | 15,115 um2 (release 1.3: 15,297) | F26 |
| Drop-in for release 1.3 | same ports, pins, pin order, outline | frozen check: 0 changes in each against release 1.3's final DEF; pins and macros equal to the placement file; LEF abstract and M7 stripes equal to release 1.3's; every port's first cell within 10 um of its pin | F26, `make check-fixed-placement`, `make check-floorplan`, `make handoff` |
| SRAM clocks gated | every macro clocked only when accessed | 9,012 edges for 9,012 accesses on the workload | `make power-reports`, F26 |
| SLVT share of cells | at most 32% | 7.8% | `make checks`, R33 |
| Outline, die area | 3:2, 47% starting; at most 60,000 um2 | release 1.1's die, 199.152 x 298.62 um, 59,471 um2 | F26 |
| Signal layers, M7 third kept free | M1 to M7, a third of the M7 tracks | M2 to M7; 1,038 of 3,112 tracks reserved and free | `make checks`, R33 |
| Global-route overflow | none | none | R33 |
| Static IR drop, port skew, clock slew | 2%; sign-off limits | 0.65% (4.5 mV); 26.3 ps skew at the port registers, 40.6 ps slew | F26 |
| DRC, LVS, router violations | none | none | F26 |
| Layer RC correlation at global route | 5% mean, 10% at P95 | 1.49% and 3.40% (arrival), 1.62% and 3.48% (data delay), over 1,000 paths | `make correlation`, F26 |
| Stage margins | cover the slack change to sign-off | placement 105, clock tree 255, global route 80 ps against 101, 85 and 44 measured with the hold-padded ends apart; hold 14 and 8 ps against 10 (ends from registers) and 5 | `make correlation`, F26 |
| Scan | 16 balanced chains | 6 of 1,386 and 10 of 1,385 flops, all shifted | `make checks`, R33 |
| Mutants caught, coverage | 85% of 30, 70% of 20; 90% | 90% (27) and 100% (20); 100% lines and branches | F26 |
| Hand-off views | Liberty port timing within a few ps of the block | 5,650 arcs a corner within 0.98 ps at SS, TT and FF; SDC slacks within 0.009 ps; largest port capacitance 1.42 fF besides the clocks |  `make handoff`, R33 with F25's parasitics |

Release 1.3's figures, from run F20 on layout R29 (commit 0b0e596 for the
layout, ee83528 for the clone), follow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | met, worst setup slack +105.8 ps (`func`, SS) | F20 |
| Hold, 8 ps uncertainty | met at every corner | met, worst hold slack +7.8 ps (FF) | F20 |
| Packet rate, 256-byte bodies | 5 cycles, the largest figure of any run | 5.000 cycles (workload; one queue of one-packet messages) | F20, bench `test=workload`, `test=rate` step 31 |
| Packet rate, long and short packets in turn | one beat a cycle | 3.500 cycles a packet for 5- and 2-beat packets, on one queue and on two (release 1.2: 7.000 and 4.500) | bench `test=rate` steps 32, 33 |
| Send to first header, idle block | 10 cycles, the largest of any run | 9 cycles, also with 40 SGE writes behind the send (release 1.2: 48) | F20, bench `test=latency` step 6 |
| APB access cut by a reset of one domain | applied once or not at all, port never hangs | every split capture of the core and APB cases passes (release 1.2's RTL: 25 of 40 runs fail); the repeated core reset case, added for release 1.4, fails 8 of 34 runs | `make check-apb-split` |
| Workload power at TT | at most 80.0 mW | 53.91 mW (release 1.2: 53.51), an estimate for the SRAMs | F20 |
| Standard-cell power, own split | at most 23.5 mW | 21.32 mW (release 1.2: 20.91) | `make power-reports`, F20 |
| Cell area | at most 15,537 um2 (release 1.1) | 15,297 um2 (release 1.2: 15,063) | F20 |
| Drop-in for release 1.2 | same ports, pins, pin order, outline | frozen check: 0 changes in each against release 1.2's final DEF; pins and macros equal to the placement file; LEF abstract and M7 stripes equal to release 1.2's | F20, `make check-fixed-placement`, `make handoff` |
| SRAM clocks gated | every macro clocked only when accessed | 9,012 edges for 9,012 accesses on the workload | `make power-reports`, F20 |
| SLVT share of cells | at most 32% | 11.2% | `make checks`, R29 |
| Outline, die area | 3:2, 47% starting; at most 60,000 um2 | release 1.1's die, 199.152 x 298.62 um, 59,471 um2 | F20 |
| Signal layers, M7 third kept free | M1 to M7, a third of the M7 tracks | M2 to M7; 1,038 of 3,112 tracks reserved and free | `make checks`, R29 |
| Global-route overflow | none | none | R29 |
| Static IR drop, port skew, clock slew | 2%; sign-off limits | 0.75% (5.3 mV); 32.9 ps skew at the port registers, 42.1 ps slew | F20 |
| DRC, LVS, router violations | none | none | F20 |
| Layer RC correlation at global route | 5% mean, 10% at P95 | 1.30% and 2.15% (arrival), 1.41% and 2.86% (data delay), over the 575 paths that the hold ECO left unchanged | `make correlation`, F20 |
| Stage margins | cover the slack change to sign-off | placement 95, clock tree 255, global route 80 ps against 72, 63 and 13 measured with the hold-padded ends apart; hold 14 and 8 ps against 8 and 4 | `make correlation`, F20 |
| Scan | 16 balanced chains | 6 of 1,386 and 10 of 1,385 flops, all shifted | `make checks`, R29 |
| Mutants caught, coverage | 85% of 30, 70% of 20; 90% | 93% (28) and 100% (20); 100% lines and branches | F20 |
| Hand-off views | Liberty port timing within a few ps of the block | 5,638 arcs a corner within 1.00 ps at SS, TT and FF; SDC slacks within 0.009 ps | `make handoff`, R29 with F19's parasitics |

Release 1.2's figures, from run F16 on layout R26 (commit 80c7656 for the
layout, 5334a69 for the clone), follow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | met, worst setup slack +116.4 ps (`func`, SS) | F16 |
| Hold, 8 ps uncertainty | met at every corner | met, worst hold slack +8.4 ps | F16 |
| Workload power at TT | at most 80.0 mW | 53.51 mW (release 1.1: 96.69), an estimate for the SRAMs | F16 |
| Standard-cell power, own split | at most 23.5 mW | 20.91 mW (release 1.1: 26.02) | `make power-reports`, F16 |
| Cell area | at most 15,537 um2 (release 1.1) | 15,063 um2 | F16 |
| Drop-in for release 1.1 | same ports, pins, pin order, outline | frozen check: 0 changes in each; pins and macros equal to release 1.1's placement file; LEF pins equal to release 1.1's | F16, `make check-fixed-placement`, `make handoff` |
| SRAM clocks gated | every macro clocked only when accessed | 9,012 edges for 9,012 accesses on the workload (release 1.1: 63,120 edges) | `make power-reports`, F16 |
| Packet rate, latency | 5 cycles; 10 cycles | 5.000 cycles; 9 cycles | F16, bench |
| SLVT share of cells | at most 32% | 8.4% | `make checks`, R26 |
| Outline, die area | 3:2, 47% starting; at most 60,000 um2 | release 1.1's die, 199.152 x 298.62 um, 59,471 um2 | F16 |
| Signal layers, M7 third kept free | M1 to M7, a third of the M7 tracks | M2 to M7; 1,038 of 3,112 tracks reserved and free | `make checks`, R26 |
| Global-route overflow | none | two gcell edges over the derated capacity by one track, with free tracks | R26 |
| Static IR drop, port skew, clock slew | 2%; sign-off limits | 1.16% (8.1 mV); 32.6 ps skew at the port registers, 42.1 ps slew | F16 |
| DRC, LVS, router violations | none | none | F16 |
| Layer RC correlation at global route | 5% mean, 10% at P95 | 0.74% and 1.43% (arrival), 1.27% and 2.90% (data delay) | `make correlation`, F16 |
| Stage margins | cover the slack change to sign-off | placement 95, clock tree 255, global route 80 ps against 77, 105 and 19 measured with the hold-padded ends apart; hold 14 and 8 ps against 8 and 4 | `make correlation`, F16 |
| Scan | 16 balanced chains | 1 of 1,386 and 15 of 1,385 flops, all shifted | `make checks`, R26 |
| Mutants caught, coverage | 85% of 30, 70% of 20; 90% | 93% (28) and 100% (20); 100% lines and branches | F16 |

Release 1.0's figures, from run F8 on layout R16 (commit da3c88e), follow.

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
| Layer RC correlation and stage margins on the ECO | as release 1.0 | 1.29% and 2.45% (arrival); every margin covers, 8 new ends judged at the ECO | correlation of the ECO, F13 |
| Hand-off views | as release 1.0 | Liberty within 1 ps, SDC slacks within 0.008 ps | hand-off of release 1.1, F13 |
| Placement-stage margin | set from the slack change | 134 ps against 133.7 measured on R16's clocked paths | `make stage-margins`, F8 data |

The chip-level notes, with the layout figures that integration needs, are
in `doc/integration.rst`, and the hand-off views in `doc/handoff.rst`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, checks that the committed test cases
are what the model writes, runs the sign-off command's function checks (lock,
design, bench, coverage and mutants), runs the directed test of the APB
crossing at a reset of one domain at two `pclk` periods, synthesizes, places the design through
detailed placement, compares its pins and macros with release 1.1's, judges
the placed setup against the placement margin, proves the placed netlist
equal to the RTL, runs the sign-off command's early constraint check on the
placed design, and holds the placed design to the floorplan and scan
targets. It ends with a line `N passed, N failed`.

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
| `make checks` | the project's own checks beside the sign-off command, `make check-apb-split` and `make check-apb-split-5ns` among them |
| `make correlation` | layer RC and stage-margin correlation of a routed run against its sign-off |
| `make placed-timing` | the placed design's setup against the placement margin |
| `make power-reports` | power by class, the `clk` tree's load and each SRAM's clock edges, from a sign-off run's power check |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, technology set-up) and their checks, the LEF's pins against release 1.1's among them |
| `make fixed-placement`, `make check-fixed-placement` | the pin and macro placement file from release 1.1's final DEF, and a DEF's pins and macros against it |
| `make release-layout RELEASE=1.0`, `1.1`, `1.2` or `1.3` | an old release's layout at its own commit, compared with its record |
| `make mutant-proofs` | equivalence proofs of the surviving mutants |
| `make signoff-main` | the mainline's whole sign-off, own checks, floorplan check, correlation and power split |
| `make signoff` | release 1.3's layout at its commit, then everything from a clean checkout to GDS and sign-off for release 1.4 |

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
