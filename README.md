# Maracal-DBC

Maracal-DBC is the draw-batch coalescer between a GPU's command processor and
its four geometry front ends. It hashes each pipeline state block, holds the
open batches in a window of flops, concatenates abutting draws into them,
issues each closed batch to a front end by credit, and returns retire reports
in API order. It is one flat block, `maracal_dbc`, in ASAP7 at 850 MHz with
16 SRAM macros.

![Third pass at global route](runs/pass3_grt.png)

The picture is the third back-end pass after the clock tree, its repair and
global routing (RTL of commit 82adca0, runs/pass3.rst): cell density in grey,
the state table (blue, west), payload store (green), port queues (yellow,
south) and sequence table (purple, east).

**The block is not signed off.** The RTL is frozen at commit 82adca0
(doc/spec.rst, "Outline and RTL freeze"). The third back-end pass, that RTL on
its own outline (runs/pass3.rst), reaches global routing with no overflow,
setup WNS +0.7 ps and TNS 0 at SS, and hold 0.0 ps at FF, after repair; on a
replaced machine every stage up to there was rebuilt from the committed files
with the same figures. Detailed routing does not yet fit a session: the full
route was stopped twice (9,042 violations after three iterations on the first
machine; on the present one, which routes at about half that speed, the first
iteration alone took 78 minutes and left 41,194). A bounded route
(`make signoff ROUTE_ITERATIONS=1`, two iterations, 2 h 45 min) left 7,026
violations and no antenna violation; extracted with both corners, it reads
setup WNS -40.0 ps (TNS -2,504.8 ps) at SS and hold -8.7 ps at FF, figures of
a route that is not clean. Its GDS exists; of the whole sign-off run, which had
not ended at this commit, lock, size, design, structure, bench, coverage, grid,
equiv, placement and gatesim passed, our scan shift and four-state checks
passed on the final netlist, and lvs failed on the router's shorts (254), so there is no
verdict, DRC or IR figure yet.
The logic groups of the sign-off run, taken on the global-route netlist, found
six functional nets that bore `scan_out` port names and so joined the ports in
the written netlist; the finish stage now renames them, and `structure`,
`equiv` and `gatesim` then passed on that netlist. Open items are in
`signoff/pending`.

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Command throughput | 1 beat per cycle | 1000 beats per 1,000 cycles | bench `test=workload`, commit f98a043 |
| Issue latency | at most 9 cycles | 9, also on the Murphi finding-1 sequence | bench `test=workload` and `test=resources`, commit f98a043 |
| Size | about 48,000 cells | 123,551 cells at `WINDOW_DEPTH` 16 (open) | synthesis, commit 82adca0, runs/pass2.rst |
| Standard-cell area | (7,000 um2 planned) | 15,437 um2 at synthesis, 17,136.7 um2 at global route | synthesis and 5_1_grt.odb of RTL 82adca0, runs/pass3.rst |
| Outline | 3:2, long side north, 53% at floorplan | 251.481 x 167.654 um (42,161.6 um2), 53.00% at floorplan | RTL 82adca0, flow/stages.mk, doc/floorplan.rst |
| Setup at SS, placed | within 5% of 1176 ps | WNS +1.4 ps, TNS 0 (ideal clocks, macro leads modelled) | commit 0131f62, runs/pass1.rst |
| Setup at SS, after the tree | met with OCV | WNS -0.1 ps, TNS -0.1 ps (placement parasitics) | runs/pass1.rst (outline of 0680344) |
| Setup at SS, placed, latest RTL | within 5% of 1176 ps | WNS +23.6 ps, TNS 0 | commit 82adca0, runs/pass2.rst |
| Setup at SS, global route | met with OCV | WNS +0.7 ps, TNS 0 after repair, -47.9 ps before | RTL 82adca0, flow b5c19a5, runs/pass3.rst |
| Hold at FF, global route | met with OCV | WNS 0.0 ps after repair | RTL 82adca0, flow b5c19a5, runs/pass3.rst |
| Hold at FF, after the tree | met with OCV | WNS -1.7 ps (placement parasitics) | runs/pass1.rst |
| Setup and hold, routed and extracted | met in both modes | setup WNS -40.0 ps, TNS -2,504.8 ps; hold -8.7 ps (func mode, both corners in one session, route with 7,026 violations) | routed repair stage of the bounded route, flow 5b7850b, runs/pass3.rst |
| Final netlist against synthesis | `equiv`, `structure`, `gatesim` pass | pass on the global-route netlist with the port-named nets renamed (fail before: 80 registers, 6 nets) | `signoff run --only` on a copy of 5_1_grt.odb, flow 27ef297, runs/pass3.rst |
| Skew with macro latency | 80 ps | 97.8 / 69.5 / 64.9 ps at SS / TT / FF (estimate, extracted, route with 7,026 violations) | `scripts/clock_skew.tcl` on 6_final.odb of the bounded route, runs/pass3.rst |
| Insertion delay | 350 ps | 466.6 / 365.8 / 318.2 ps at SS / TT / FF (open, estimate) | same |
| Hold buffers | under 10% of cell area | 3.16% (7,420 buffers, 540.9 of 17,136.7 um2) | `scripts/hold_buffer_area.tcl` on 6_final.odb of the bounded route, runs/pass3.rst |
| SLVT share | at most 32% of cells | 18.3% (22,631 of 123,351) | `scripts/vt_share.tcl` on 6_final.odb of the bounded route, runs/pass3.rst |
| IR drop | 3% per rail | not run | |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 in control | `signoff --only mutants` on the RTL of 82adca0 with the bench of 01f6321 |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | `signoff --only coverage`, commit f98a043 |

Figures after the tree rest on the macros' abstract views and on the planned
internal latencies, so they are estimates.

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
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the bench at depths 16 and 48, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages, each rerun when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make route-clean`, `make eco`, `make finish` | scan chains, clock tree and repair, global route with repair, the two detailed-routing stages, extraction and repair on the routed database, and the final views with the GDS |
| `make views` | the hand-off views of the final database under `build/views/`: GDS, LEF abstract, Liberty at SS and FF (each corner in a session of its own), netlist, SPEF and the SDC of each mode (doc/integration.rst) |
| `make bench-quick`, `make bench-depths` | the bench at the default depth, and at depths 16 and 48 |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS, our own checks, then the whole sign-off run. Detailed routing runs iterations 0 to `ROUTE_ITERATIONS` (1), then a second stage removes the wires of the nets that its violations name and routes on to `ROUTE_CLEAN_ITERATIONS` (64); `ROUTE_CLEAN_ITERATIONS=none` leaves the second stage out, and a route that ends below 64 iterations leaves out the routed repair, for a first, dirty pass |

The stages are keyed by the content of their inputs and by their thread
count (8, and 6 for routing), so a run with another count starts again from
synthesis.

`.ci/run` installs what it needs and calls `make test`.
