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

The picture is placement P7, the netlist of synthesis run S4 on the fixed
outline. Each macro is outlined and named by its role, standard cells are
coloured by the unit that their instance names give, and the bars at the
edges mark the port groups. It is drawn without routing by
`make picture-floorplan FLOORPLAN_DEF=build/pnr/placed.def`, whose script
`flow/scripts/picture_floorplan.py` is committed with it.

## Status

The block is **not signed off**. The RTL is frozen at six paths from commit
5718070, the outline is fixed, and the six-path design has been synthesized
(run S4) and placed (run P7), but not yet routed or signed off. The latest
whole sign-off run, F3 on layout run R6, was made at eight paths with 17
macros on an earlier outline. It passed all 27 checks that apply, among them setup and
hold in both modes at every corner, DRC, LVS, IR drop, equivalence with the
RTL, gate-level simulation, coverage and mutants, and recorded its figures in
`runs/signoff.csv`. Its one open goal is the design review's R5 sequence: a
second queue's first header comes 30 cycles after its send against 15,
because packets leave in the order cut and the first queue's body waits for
its DMA return. It is listed in `signoff/pending` with its cause. Two
mutants survive the bench, and neither was seen to change a port
(`runs/signoff-r6.rst`).

## Targets and results

The table compares each target of the specification with the latest
measurement. Each figure names the run that made it, and the run records in
`runs/` give the details. Bench figures are from all 12 testbench runs on
commit 4077857, which passed. Sign-off figures are from the whole run F3 on
layout run R6 (commit dd1d5ec, RTL of commit 20e2341), at eight paths, and
stand until the six-path layout is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | met, worst setup slack +83 ps (`func`, SS) | sign-off F3, R6 (8 paths) |
| Hold, 8 ps uncertainty | met at every corner | met, worst hold slack +12.9 ps (FF) | sign-off F3, R6 (8 paths) |
| Packet rate, 256-byte bodies | 5 cycles | 5.000 cycles | bench `test=workload` |
| Packet rate, one queue and mixed lengths | one beat a cycle | 5.000 cycles (one queue), 34.000 cycles for 64- and 2-beat packets in turn (limit 34.34) | bench `test=rate` |
| Send to first header, idle block | 10 cycles | 9 cycles | bench `test=latency` |
| Second queue's first header (review R5) | 15 cycles | 30 cycles (open) | bench `test=pending` |
| DMA return storage | 256 beats | at most 255 beats in any run | bench, `FIGURE dma_beats_max` |
| Instances before scan | 72,529, corrected from about 50,000 | 72,514 cells and 15 macros | synthesis S4, commit 4077857 |
| SLVT share of cells | at most 32% | 3.7% of the final cells | `make checks`, R6 (8 paths) |
| Outline | 3:2, 47% starting utilization | 199.152 x 298.62 um die, 47.01% starting utilization | placement P7 |
| Die area | at most 60,000 um2 | 59,471 um2 | placement P7 |
| Signal layers, M7 third kept free | M1 to M7, a third of the M7 tracks | 1,038 of 3,112 tracks reserved by blockages, free of grid shapes | placement P7 |
| Static IR drop per rail | 2% | 1.00% (7.0 mV) at 103.4 mW | sign-off F3, R6 (8 paths) |
| Clock skew at port registers, clock slew | sign-off limits | 16.4 ps skew, 33.0 ps slew | sign-off F3, R6 (8 paths) |
| DRC, LVS, router violations | none | none | sign-off F3, R6 (8 paths) |
| Layer RC correlation at global route | 5% mean, 10% at P95 | 1.07% and 2.37% (arrival), 1.29% and 3.24% (data delay) | `make rc-correlate`, R6 and F3 (8 paths) |
| Scan | 16 balanced chains | 16 chains of 1,385 and 1,386 flops | placement P7 |
| Mutants caught | 85% of 30, 70% of 20 | 93% and 100% | sign-off F3, R6 (8 paths) |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | sign-off F3, R6 (8 paths) |

The SRAM views are typical only, so every path and power figure that
involves a macro is an estimate. The chip-level notes, with the layout
figures that integration needs, are in `doc/integration.rst`.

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
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the own checks |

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
| `runs/` | the run table and a record of each run that decided something |
