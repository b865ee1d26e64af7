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

The picture is the final layout, run R12, drawn without routing by
`make picture-floorplan` (script `flow/scripts/picture_floorplan.py`,
committed with it). Each macro is outlined and named by its role, standard
cells are coloured by the unit that their instance names give, and the bars
at the edges mark the port groups. The routed layout is in
`doc/layout.png`, drawn by `make picture-final`.

## Status

The block is **signed off**. The whole sign-off run F4 on layout run R12
gave `SIGNOFF PASS` (29 checks passed, 5 not applicable), and the project's
own checks in the same `make signoff` passed: scan shift through all 16
chains, no control output unknown after reset, the M7 tracks, the SLVT share,
the clock report, the floorplan check, and both correlations of the layout
estimates with sign-off. F4 was made by `make signoff` from a clean clone of
commit d95515b with an empty build folder; it rebuilt the netlist and the
final database of R12 bit for bit. The RTL is frozen at six paths from
commit 5718070.

This commit is release 1.0, recorded in `runs/release-1.0.rst`. The run
with the release bars (F5, on the same layout) did not pass: the timing
audit of one mode and corner, which four timing checks share, ran out of
its 60-minute time-out while other jobs ran beside it, and every other check
passed. The configuration now doubles the time-outs, and the release run is
still to be repeated.

What is still open or weak:

- Three mutants survive the bench: the aligner's idle-term mutant (7), for
  which the equivalence proof gave no answer, and the flight-room cut
  condition (28) and the feedback victim compare (110), which change the
  ports under input sequences that the mutant record (`runs/mutants.rst`)
  gives but that no run has yet. F4 counted five survivors; the race and
  core_reset runs catch two more since commit e0c14be (28 of 30 and 19 of
  20 by the mutant check on that commit).
- The hand-off check of the Liberty views misses at two APB inputs,
  `apb_pwdata[10]` and `[23]`, by up to 4.4 ps at SS, because their first
  cell stands away from the pin (`doc/handoff.rst`), so `make handoff` ends
  with that failure.
- Every figure that involves an SRAM rests on the fakerams' typical-only
  views or on the specification's power figures and is an estimate.

## Targets and results

The table compares each target of the specification with the measurement
of the final run. Sign-off figures are from run F4 on layout R12 (commit
d95515b, RTL of commit 5718070) and stand in `runs/signoff.csv`; bench
figures are F4's bench runs. The run records in `runs/` give the details.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | met, worst setup slack +125.7 ps (`func`, SS) | F4 |
| Hold, 8 ps uncertainty | met at every corner | met, worst hold slack +7.1 ps (FF) | F4 |
| Packet rate, 256-byte bodies | 5 cycles | 5.000 cycles | F4, bench `test=workload` |
| Packet rate, one queue and mixed lengths | one beat a cycle | 5.000 cycles (one queue), 34.000 cycles for 64- and 2-beat packets in turn (limit 34.34) | bench `test=rate`, commit 4077857 |
| Send to first header, idle block | 10 cycles | 9 cycles | F4, bench `test=latency` |
| Second queue's first packet (review R5, corrected) | next out after the first queue's first packet | asserted in `test=pending`; header 30 edges after its send | F4 |
| DMA return storage | 256 beats | at most 255 beats in any run | F4, `bench_max_dma_beats_max` |
| Instances before scan | 72,529, corrected from about 50,000 | 72,514 cells and 15 macros | synthesis S4, commit 4077857 |
| SLVT share of cells | at most 32% | 6.5% of the final cells | `make checks`, R12 |
| Outline | 3:2, 47% starting utilization | 199.152 x 298.62 um die, 47.01% starting, 53.5% final | F4 |
| Die area | at most 60,000 um2 | 59,471 um2 | F4 |
| Signal layers, M7 third kept free | M1 to M7, a third of the M7 tracks | M2 to M7; 1,038 of 3,112 tracks reserved and free | `make checks`, R12 |
| Global-route overflow | none | none | R12 |
| Static IR drop per rail | 2% | 1.29% (9.0 mV) at 96.7 mW | F4 |
| Clock skew at port registers, clock slew | sign-off limits | 15.1 ps skew, 34.0 ps slew | F4 |
| DRC, LVS, router violations | none | none | F4 |
| Layer RC correlation at global route | 5% mean, 10% at P95 | 1.38% and 2.03% (arrival), 1.66% and 3.37% (data delay) | `make correlation`, R12 and F4 |
| Stage margins | cover the slack change to sign-off | setup 97 and 40 ps against 78 and 36 measured, hold 14 and 8 ps against 12 and 5; no endpoint that met its global-route target fails | `make correlation`, R12 and F4 |
| Scan | 16 balanced chains | 16 chains of 1,385 and 1,386 flops, all shifted | `make checks`, R12 |
| Mutants caught | 85% of 30, 70% of 20 | 87% (26) and 95% (19); 93% (28) and 95% (19) on commit e0c14be | F4; `--only mutants` on e0c14be |
| Coverage | 90% lines and branches | 100% lines, 100% branches | F4 |

The chip-level notes, with the layout figures that integration needs, are
in `doc/integration.rst`, and the hand-off views in `doc/handoff.rst`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, checks that the committed test cases
are what the model writes, runs the sign-off command's function checks (lock,
design, bench and mutants), synthesizes, places the design through detailed
placement, proves the placed netlist equal to the RTL, runs the sign-off
command's early constraint check on the placed design, and holds the placed
design to the floorplan and scan targets. It ends with a line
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
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off, the own checks and the correlation |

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
