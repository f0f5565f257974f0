# Maracal-DBC

Maracal-DBC is the draw-batch coalescer between a GPU's command processor and
its four geometry front ends. It hashes each pipeline state block, holds the
open batches in a window of flops, concatenates abutting draws into them,
issues each closed batch to a front end by credit, and returns retire reports
in API order. It is one flat block, `maracal_dbc`, in ASAP7 at 850 MHz with
16 SRAM macros.

![Placed layout](runs/placed_layout.png)

The picture is the detailed placement of the RTL at commit 6532dc2: cell
density in grey, the state table (blue, west), payload store (green), port
queues (yellow, south) and sequence table (purple, east).

**The block is not signed off.** It has been taken through detailed
placement. Scan stitching, the clock tree, routing, GDS and a whole sign-off
run have scripts but have not been run on the design yet. The Murphi window
model finds one case in which a resource close breaks the nine-cycle bound by
one edge (doc/protocol_model.rst). Open items are in `signoff/pending`.

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Command throughput | 1 beat per cycle | 1000 beats per 1,000 cycles | bench `test=workload`, commit f085ae2 |
| Issue latency | at most 9 cycles | 9 | bench `test=workload`, commit f085ae2 |
| Size | about 48,000 cells | 113,047 cells at `WINDOW_DEPTH` 16 (open) | synthesis, runs/synthesis_size.rst |
| Standard-cell area | (7,000 um2 planned) | 14,516 um2 at synthesis | same |
| Outline | 3:2, long side north, 53% at floorplan | 245.595 x 163.730 um, 52.94% at floorplan | doc/floorplan.rst |
| Setup at SS, placed | within 5% of 1176 ps | WNS +2.5 ps, TNS 0 (before the clock tree) | runs/place_resized.rst |
| Hold at FF, placed | no target before the clock tree | WNS -14.2 ps | same |
| Setup and hold at SS and FF, routed | met with OCV | not run | |
| Skew with macro latency | 80 ps | not run on the design | |
| Insertion delay | 350 ps | not run on the design | |
| Hold buffers | under 10% of cell area | not run on the design | |
| SLVT share | at most 32% of cells | 22.7% at synthesis | synthesis report |
| IR drop | 3% per rail | not run | |
| Mutants | 85% of 30, 70% of 20 in control | 60% of 30 (open), control passed | `signoff --only mutants`, commit f085ae2 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` behavioural models of the four SRAM macros |
| `tb/` | self-checking testbench (`maracal_dbc_tb`), its runs in `design.json` |
| `model/` | transaction-level reference model; `model/murphi/` protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and our own Tcl stages, pin-order file |
| `scripts/` | macro views with internal clock latency, floorplan sizing and checks, own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, design review, integration notes, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs that our own checks must fail on |

## Tools

The project needs the machine's installed tools: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus
Verilog, KLayout, rumur (for `make model` only), and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | the CI test: `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages, each rerun when the content of its inputs changes |
| `make bench-quick`, `make bench-depths` | the bench at the default depth, and at depths 16 and 48 |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the whole sign-off run |

`.ci/run` installs what it needs and calls `make test`.
