# Picabo-TXS

Picabo-TXS (`picabo_txs`) is the transmit segmenter of one 400 Gb/s pipe of a
reliable-datagram NIC, built flat on the ASAP7 kit for a 1.1 GHz core clock.
It cuts messages into packets of at most one MTU, fetches their payload by
DMA, aligns it, appends a CRC-32 and sends each packet as a header beat and
its body on a 512-bit AXI4-Stream, after giving it the least congested
eligible path of its destination and that path's next sequence number. It
holds 17 SRAM macros: the send-queue state, four SGE banks, eight path banks
and four staging macros.

![Routed layout](doc/layout.png)

The picture is the routed layout, drawn by `make picture-final`.

## Status

The block is **not signed off**. The RTL passes its testbench, coverage and
mutation checks, and the layout is routed with GDS. The open items are listed
in `tb/pending` and `signoff/pending`, each with its figure and cause, and
summarized below.

## Targets and results

The table compares each target of the specification with the latest
measurement. Each figure names the run that made it, and the run records in
`runs/` give the details.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | setup met in `func` at SS, TT and FF | first sign-off, `runs/signoff-first.rst` |
| Hold at FF, 8 ps uncertainty | met | met in `func`; 46 crossing endpoints short in `shift` | first sign-off |
| Packet rate, 256-byte bodies | 5 cycles | 5.000 cycles | bench `test=workload`, commit 63bbf7f |
| Send to first header, idle block | 10 cycles | 9 cycles | bench `test=latency`, commit 63bbf7f |
| Second queue's first header (review R5) | 15 cycles | 30 cycles (open) | bench `test=pending`, commit 63bbf7f |
| Instances before scan | about 50,000 | 72,690 at 8 paths | synthesis, `runs/synthesis.rst` |
| SLVT share of cells | at most 32% | 13.9% placed | `make check-vt`, run P6 |
| Outline | 3:2, 47% starting utilization | 206 x 309 um, 47% | placement run P6, `runs/placement.rst` |
| Signal layers, M7 third kept free | M1 to M7, 937 tracks | M2 to M7; 1,073 reserved tracks all free | `make check-m7`, run P6 |
| Static IR drop per rail | 2% | 0.93% VDD, 0.84% VSS (flow estimate at SS) | placement run P6 |
| Scan | 16 balanced chains | 16 chains of 1,374 and 1,375 flops | `make check-scan`, run P6 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | sign-off function group, commit 63bbf7f |
| Coverage | 90% lines and branches | 99.8% lines, 99.7% branches | sign-off function group, commit 63bbf7f |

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
| `make route`, `make final` | clock tree, routing, final DEF and GDS |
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
