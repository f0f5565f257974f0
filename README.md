# Maracal-DBC

Maracal-DBC is the draw-batch coalescer between a GPU's command processor and
its four geometry front ends. It hashes each pipeline state block, holds the
open batches in a window of flops, concatenates abutting draws into them,
issues each closed batch to a front end by credit, and returns retire reports
in API order. It is one flat block, `maracal_dbc`, in ASAP7 at 850 MHz with
16 SRAM macros.

![Fourth pass, routed](runs/pass4_routed.png)

The picture is the final GDS of the fourth back-end pass (runs/pass4.rst),
drawn on M2 to M5. The SRAM macros are the empty boxes along the west, south
and east edges, since their views have no layout.

**The block is not signed off.** The RTL is frozen at commit 82adca0
(doc/spec.rst, "Outline and RTL freeze"). The fourth back-end pass ran
`make signoff ROUTE_CLEAN_ITERATIONS=none SIGNOFF_ARGS=--record` from an
empty build folder to GDS and the whole sign-off run (runs/pass4.rst). It is
a first, dirty pass. Detailed routing stopped after two iterations with
7,174 violations, and the repair round on the routed database, which buffers
the ports and repairs slew and hold, runs only on a finished route. Global
routing had no overflow, setup +0.4 ps and hold 0.0 ps after repair.

The whole sign-off run ended with SIGNOFF FAIL in 2 h 20 min: 21 groups
passed, among them equiv, structure, gatesim, crossings, mutants, coverage,
power (132.2 mW), ir and sdc. routing, lvs, drc, slack, electrical and
clocks failed on the unfinished route or on the repair that only a finished
route gets (table below). Shift mode met setup. The rtl group, which proves
the final netlist against the RTL, failed: 2,005 of 16,417 registers and 38
macro inputs were not shown equal, with 187 RTL and 129 netlist registers
left without a partner. The figures are in runs/signoff.csv.

The cause of the rtl failure is found (runs/pass5.rst): synthesis named the
flip-flops of unpacked arrays after the words that its memory passes had
joined, so that netlist register outstanding[1][0] was RTL register
outstanding[2][0]. Synthesis now gives each bit its RTL name (commit
9ecfc94). A fifth pass with that fix routed to the end
with 4 violations, one M4 spacing fault at each of four abutted macro
stacks, and its routed repair round stopped with DRT-1231 (runs/pass5.rst).

The sixth pass (runs/pass6.rst) ran `make signoff SIGNOFF_ARGS=--record` at
commit a901651 from the floorplan on, with a gap between stacked macros
(commit 02ff06d). Global routing had no overflow, setup +1.4 ps and hold
+0.2 ps after repair. Detailed routing ended with no violation after six
iterations (2 h 10 min). On the routed database the flow read setup
-51.5 ps (TNS -0.72 ns, 54 endpoints) and hold -5.3 ps; the repair round's
resizer brought them to +2.5 ps and +2.0 ps. The round's detailed route
stopped with DRT-1231 in its first iteration and, after a retry, again in
its third, each time on a net that had kept its wires, so the run was
stopped without a round database (runs/pass6.rst). The round now removes
every signal wire and routes the whole block again from the guides
(flow/eco.tcl); that route has not yet run. This pass has no final views
and no sign-off run, so the rtl fix is not yet proven by the rtl group. The
next step is `make signoff` again: it starts from the repair round, since
the route is saved. Open items are in `signoff/pending`.

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Command throughput | 1 beat per cycle | 1000 beats per 1,000 cycles | bench `test=workload`, commit f98a043 |
| Issue latency | at most 9 cycles | 9, also on the Murphi finding-1 sequence | bench `test=workload` and `test=resources`, commit f98a043 |
| Size | about 48,000 cells | 123,551 cells at `WINDOW_DEPTH` 16 (open) | synthesis, commit 82adca0, runs/pass2.rst |
| Standard-cell area | (7,000 um2 planned) | 15,437 um2 at synthesis, 17,181.5 um2 in the final views | synthesis of RTL 82adca0 (runs/pass3.rst), final views of the fourth pass (runs/pass4.rst) |
| Outline | 3:2, long side north, 53% at floorplan | 251.481 x 167.654 um (42,161.6 um2), 53.00% at floorplan | RTL 82adca0, flow/stages.mk, doc/floorplan.rst |
| Setup at SS, placed | within 5% of 1176 ps | WNS +1.4 ps, TNS 0 (ideal clocks, macro leads modelled) | commit 0131f62, runs/pass1.rst |
| Setup at SS, after the tree | met with OCV | WNS -0.1 ps, TNS -0.1 ps (placement parasitics) | runs/pass1.rst (outline of 0680344) |
| Setup at SS, placed, latest RTL | within 5% of 1176 ps | WNS +23.6 ps, TNS 0 | commit 82adca0, runs/pass2.rst |
| Setup at SS, global route | met with OCV | WNS +0.4 ps, TNS 0 after repair, -58.2 ps before | RTL 82adca0, flow a64b004, runs/pass4.rst |
| Hold at FF, global route | met with OCV | WNS 0.0 ps after repair | RTL 82adca0, flow a64b004, runs/pass4.rst |
| Setup and hold, global route, fifth pass | met with OCV | setup +3.0 ps, hold 0.0 ps after repair, no overflow | RTL 82adca0, flow b1189ce, runs/pass5.rst |
| Detailed route, fifth pass | clean | 4 violations after iteration 64 (M4 spacing at abutted macro stacks; gap added in 02ff06d) | flow b1189ce, runs/pass5.rst |
| Setup and hold, global route, sixth pass | met with OCV | setup +1.4 ps, hold +0.2 ps after repair, no overflow | RTL 82adca0, flow a901651, runs/pass6.rst |
| Detailed route, sixth pass | clean | 0 violations after six iterations (2 h 10 min) | flow a901651, runs/pass6.rst |
| Setup and hold, routed, sixth pass | met with OCV | flow extraction: setup -51.5 ps (54 endpoints), hold -5.3 ps before the repair round; the resizer's +2.5 / +2.0 ps after it (estimate, no sign-off run) | same |
| Skew and insertion, routed, fifth pass | 80 ps, 350 ps | skew 57.9 / 87.6 ps, insertion 356.3 / 463.2 ps at TT / SS, before the repair round (estimate) | `scripts/clock_skew.tcl` on the fifth pass's 5_route.odb, runs/pass6.rst |
| Setup and hold, routed, fifth pass | met with OCV | flow extraction: setup -41.1 ps, hold -9.8 ps before the repair round; the resizer's +0.3 / +2.0 ps after it (estimate, no sign-off run) | same |
| Setup, routed and extracted | met in both modes | func: -42.0 ps at SS on 262 endpoints (TNS -2.392 ns); shift: met | whole sign-off run on the route with 7,174 violations, no routed repair, commit e2ff432, runs/pass4.rst |
| Hold, routed and extracted | met in both modes | -11.4 ps at FF on 152 endpoints, -4.5 ps at TT on 3, in both modes | same |
| Final netlist against synthesis | `equiv`, `structure`, `gatesim` pass | pass on the final netlist | same |
| Clock slew at the registers | 60 ps at TT | 79.58 ps on 33 of 16,585 pins | same |
| Signal slew and port buffers | Liberty's limits, a buffer at each input | 31 pins over 320 ps at SS; 32 inputs without a buffer | same |
| DRC | no error beyond a stock block's | 7 rules on M4 to V5, 208 markers in 89 of 442 windows | same |
| LVS | clean | 267 shorts, the router's | same |
| IR drop | 3% per rail | 2.71% on VDD, 2.52% on VSS (static, estimate) | same |
| Skew with macro latency | 80 ps | 98.8 / 74.2 / 60.1 ps at SS / TT / FF (estimate) | `scripts/clock_skew.tcl` on the final views of the fourth pass, runs/pass4.rst |
| Insertion delay | 350 ps | 468.9 / 367.3 / 313.8 ps at SS / TT / FF (estimate) | same |
| Hold buffers | under 10% of cell area | 3.14% (7,391 buffers, 538.8 of 17,181.5 um2) | `scripts/hold_buffer_area.tcl`, same views |
| SLVT share | at most 32% of cells | 18.4% (22,770 of 123,594) | `scripts/vt_share.tcl`, same views |
| Scan shift and four-state reset | every chain shifts; no control output unknown | 16 chains pass; 425 samples known | `scripts/scan_shift.py`, `scripts/reset_xcheck.py`, same views |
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
| `make signoff` | every stage to GDS, our own checks, then the whole sign-off run. Detailed routing runs iterations 0 to `ROUTE_ITERATIONS` (64, to the end); for a quick look, a smaller value bounds it, and a second stage then removes every signal wire and routes the block again to `ROUTE_CLEAN_ITERATIONS` (`none` by default, which leaves it out). A route that ends below 64 iterations leaves out the routed repair, for a first, dirty pass |

The stages are keyed by the content of their inputs and by their thread
count (8, and 6 for routing), so a run with another count starts again from
synthesis.

`.ci/run` installs what it needs and calls `make test`.
