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

The block is **not signed off**. A whole sign-off run on the routed layout
(run R2) passed 26 checks, among them setup and hold in both modes at every
corner, DRC, LVS, IR drop, equivalence with the RTL, gate-level simulation,
coverage and mutants. It failed on two scan input ports without a port
buffer, which layout run R4 mends (its timing and electrical checks pass, but
it has had no whole run yet), and on `runs/signoff.csv`, which is recorded at
that whole run. One goal is open: a second queue's first header in the design
review's R5 sequence comes after 30 cycles against 15, because packets leave
in the order cut. Each open item is listed in `signoff/pending` with its
figure and cause.

## Targets and results

The table compares each target of the specification with the latest
measurement. Each figure names the run that made it, and the run records in
`runs/` give the details. Sign-off figures are from the whole run on layout
run R2 (commit 607b84e).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | met, worst setup slack +73 ps (`func`, SS) | sign-off, R2 |
| Hold, 8 ps uncertainty | met at every corner | met, worst hold slack +3.9 ps (FF) | sign-off, R2 |
| Packet rate, 256-byte bodies | 5 cycles | 5.000 cycles | bench `test=workload` |
| Send to first header, idle block | 10 cycles | 9 cycles | bench `test=latency` |
| Second queue's first header (review R5) | 15 cycles | 30 cycles (open) | bench `test=pending` |
| Instances before scan | about 50,000 | 72,690 at 8 paths | synthesis S2, `runs/synthesis.rst` |
| SLVT share of cells | at most 32% | 13.9% | `make check-vt`, placement P6 |
| Outline | 3:2, 47% starting utilization | 204.5 x 306.7 um die, 52.6% final | sign-off, R2 |
| Signal layers, M7 third kept free | M1 to M7, 937 tracks | M2 to M7, 1,073 reserved tracks free | `make check-m7`, placement P6 |
| Static IR drop per rail | 2% | 0.99% (6.9 mV) at 100 mW | sign-off, R2 |
| Clock skew at registers, clock slew | sign-off limits | 25.9 ps skew, 39.6 ps slew | sign-off, R2 |
| DRC, LVS, router violations | none | none | sign-off, R2 |
| Scan | 16 balanced chains | 16 chains of 1,374 and 1,375 flops | `make check-scan`, placement P6 |
| Mutants caught | 85% of 30, 70% of 20 | 93% and 100% | sign-off, R2 |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | sign-off, R2 |

The SRAM views are typical only, so every path and power figure that
involves a macro is an estimate.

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
