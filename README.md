# Maracal-DBC

Maracal-DBC is the draw-batch coalescer between a GPU's command processor and
its four geometry front ends. It hashes each pipeline state block, holds the
open batches in a window of flops, concatenates abutting draws into them,
issues each closed batch to a front end by credit, and returns retire reports
in API order. It is one flat block, `maracal_dbc`, in ASAP7 at 850 MHz with
16 SRAM macros.

![Seventh pass, routed](runs/pass7_routed.png)

The picture is the final GDS of the seventh back-end pass (runs/pass7.rst),
drawn on M2 to M5. The SRAM macros are the empty boxes along the west, south
and east edges, since their views have no layout.

**The block is not signed off.** The RTL is that of commit 9aa6b7d. Its
layout, the eighth back-end pass (runs/pass8.rst), runs from an empty build
folder. It has reached detailed routing, with global route clean and met
(setup +0.3 ps at SS, hold +0.2 ps at FF, flow figures), but not the final
views, so every layout and sign-off figure below is of the seventh pass
(runs/pass7.rst), whose RTL is that of commit 82adca0. The eighth pass changes only the idle timer, the
resource closes and the state-table read refusal, and keeps the outline.

Open items, each a row in `signoff/pending`:

| Open item | Figure | Target | Run | Key |
| --- | --- | --- | --- | --- |
| Size | 123,905 synthesised cells | 72,000 (1.5 x 48,000) | sign-off size group, seventh pass | `maracal_dbc:size`, `size_plan` |
| Skew at SS | 90.9 ps (estimate) | 80 ps | `scripts/clock_skew.tcl`, seventh pass | `clock_insertion` |
| Insertion delay at SS and TT | 463.6 and 355.1 ps (estimate) | 350 ps | same | `clock_insertion` |
| Full input rate with batches left open | 13 stall cycles at `WINDOW_DEPTH` 16, 45 at 48; draw-closed batches up to 21 and 53 edges | no stall, 9 edges | bench `test=sustained_open`, RTL 9aa6b7d | `maracal_dbc:bench:run/...`, and the coverage and mutants rows that it stops |

The whole sign-off run on the seventh pass's views (`make signoff
SIGNOFF_ARGS=--record` at commit 270990d, from a clean checkout,
runs/rebuild.rst) passed every other group. Setup is met at SS in both modes
(+3.5 ps) and hold at FF (+0.1 ps, a thin margin), with extracted parasitics
and 5% OCV. Routing, DRC (on the 89 of 442 windows that the deck drew), LVS
(metal traced to the cells' pins, since the kit has no LVS deck), clock
slew, electrical, IR drop (2.71% / 2.51%, static, an estimate) and the rtl
group pass. In rtl, 49 of 52,217 compare points rest on 20,000 random cycles
rather than a proof. Figures that touch the SRAM macros rest on their
typical-only abstract views and are estimates. Hold-buffer area (3.79%),
SLVT share (20.6%), scan shift and the four-state reset run pass. `make
signoff` ends with status 2 while `scripts/clock_skew.tcl` misses its
targets.

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Command throughput | 1 beat per cycle | 1000 beats per 1,000 cycles in the workload; 3,002 abutting draws and about 20,000 beats of mixed traffic with no stall at depths 16 and 48; 13 and 45 stall cycles with batches left open (open item) | bench `test=workload`, `test=sustained`, `test=sustained_open`, RTL 9aa6b7d, bench 8fa91b7 |
| Issue latency | at most 9 cycles | 9 in the workload, on the Murphi finding-1 sequence and over 3,792 draw-closed batches among resource closes; up to 21 and 53 edges with batches left open (open item) | bench `test=workload`, `test=resources`, `test=close_latency`, `test=sustained_open`, RTL 9aa6b7d, bench 8fa91b7 |
| Size | about 48,000 cells, at most 72,000 synthesised | 123,905 synthesised cells at `WINDOW_DEPTH` 16 (open) | sign-off size group, RTL 82adca0, runs/rebuild.rst |
| Standard-cell area | (7,000 um2 planned) | 15,437 um2 at synthesis, 17,411.3 um2 in the final views | synthesis of RTL 82adca0 (runs/pass3.rst), final views of the seventh pass (runs/pass7.rst) |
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
| Setup and hold, routed, sixth pass | met with OCV | flow extraction: setup -51.5 ps (54 endpoints), hold -5.3 ps before the repair round; +1.1 / -1.6 ps after it and its full reroute | flow 273b13d, runs/pass6.rst |
| Repair round's full reroute, sixth pass | clean | 0 violations after six iterations (2 h 21 min) | same |
| Setup and hold, routed, seventh pass | met with OCV | flow extraction after the repair round's full reroute: setup -0.3 ps, hold +1.5 ps; +3.5 / +1.5 ps after one threshold swap in the hold ECO stage | flow c9324ad, runs/pass7.rst |
| Repair round's full reroute, seventh pass | clean | 0 violations after seven iterations (2 h 16 min), with 4 leaf splits and 1,518 hold buffers (8 ps margin) ahead of it | flow e27d14a, runs/pass7.rst |
| Skew and insertion, routed, fifth pass | 80 ps, 350 ps | skew 57.9 / 87.6 ps, insertion 356.3 / 463.2 ps at TT / SS, before the repair round (estimate) | `scripts/clock_skew.tcl` on the fifth pass's 5_route.odb, runs/pass6.rst |
| Setup, routed and extracted | met in both modes | +3.5 ps at SS, met in func and shift | whole sign-off run on the seventh pass, commit e7b3c60, runs/pass7.rst |
| Hold, routed and extracted | met in both modes | +0.1 ps at FF, met in both modes | same |
| Final netlist against synthesis | `equiv`, `structure`, `gatesim` pass | pass on the final netlist | same |
| Clock slew at the registers | 60 ps at TT | pass (every register clock pin within 60 ps at TT) | same |
| Signal slew and port buffers | Liberty's limits, a buffer at each input | pass | same |
| Routing | no violation | pass | same |
| DRC | no error beyond a stock block's | pass on the 89 of 442 windows drawn | same |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | same |
| IR drop | 3% per rail | 2.71% on VDD, 2.51% on VSS (static, estimate) | same |
| Rebuild from a clean checkout | one `make signoff` chain, every stage to GDS and the whole sign-off run | final DEF and netlist byte for byte the seventh pass's, same runs/signoff.csv | `make route` at 7fc8c5d, then `make signoff SIGNOFF_ARGS=--record` at 270990d, runs/rebuild.rst |
| Skew with macro latency | 80 ps | 90.9 / 63.4 / 49.8 ps at SS / TT / FF (estimate) | `scripts/clock_skew.tcl` on the final views of the seventh pass, runs/pass7.rst |
| Insertion delay | 350 ps | 463.6 / 355.1 / 297.4 ps at SS / TT / FF (estimate) | same |
| Insertion delay, H-tree trunk at the tree stage | 350 ps | 427.1 / 337.2 / 289.8 ps at SS / TT / FF (placement estimate; flow keeps its trunk) | probe on the sixth pass's scan database, runs/tree_probe.rst |
| Insertion delay, gate clones on flat taps under the H-tree | 350 ps | 401.5 / 312.8 ps at SS / TT, 4,038 pad buffers (placement estimate; not in the flow) | probe on the same database, runs/tree_probe.rst |
| Hold buffers | under 10% of cell area | 3.79% (9,053 buffers, 660.0 of 17,411.3 um2) | `scripts/hold_buffer_area.tcl`, final views of the seventh pass |
| SLVT share | at most 32% of cells | 20.6% (26,033 of 126,283) | `scripts/vt_share.tcl`, same views |
| Scan shift and four-state reset | every chain shifts; no control output unknown | 16 chains pass; 425 samples known | `scripts/scan_shift.py`, `scripts/reset_xcheck.py`, same views |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (4 more proved equivalent), 19 of 20 in control | `signoff --only mutants` on a copy of commit 1237db5 whose run list leaves out the listed `test=sustained_open`; in the committed list the check stops at that run (open item `maracal_dbc:mutants:run`) |
| Coverage | 90% of lines and branches | 99.8% of lines (1,184 of 1,186), 99.3% of branches (420 of 423) | `signoff --only coverage` on the same copy; in the committed list it stops at that run too (`maracal_dbc:coverage:run`) |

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
| `runs/` | table of runs and a record of each run that decided something; `runs/tree_probe_cts.tcl` and `runs/tree_probe_leafgate.tcl` are clock-tree probes outside the flow and CI, run on the sixth pass's scan database at commit a901651 (runs/tree_probe.rst) |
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
| `make cts`, `make grt`, `make route`, `make route-clean`, `make eco`, `make eco-hold`, `make finish` | scan chains, clock tree and repair, global route with its repair (input port buffers, clock leaves sized to 50 ps at SS, setup with a 10 ps margin, hold with 12 ps), the two detailed-routing stages, extraction and the repair round on the routed database, the hold ECO (threshold swaps for setup, applied by `flow/apply_swaps.tcl`; with `HOLD_ECO_ROUTE=1`, where hold or a clock leaf still misses, leaf splits and hold buffers with a route of the changed nets), and the final views with the GDS. The repair round (leaf sizing and splits, setup and hold repair, full reroute) runs only where the route reads hold under 1 ps, a clock leaf over 60 ps at SS, or a setup miss that threshold swaps do not repair; otherwise it copies the route |
| `make views` | the hand-off views of the final database under `build/views/`: GDS, LEF abstract, Liberty at SS and FF, clock and timing reports at SS and FF (each corner in a session of its own), netlist, SPEF, the SDC of each mode and the scan chain list (doc/integration.rst) |
| `make bench-quick`, `make bench-depths` | the bench at the default depth, and at depths 16 and 48; a run listed in `signoff/pending` is reported as a listed miss, and fails the target if it passes |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS, our own checks, then the whole sign-off run. Detailed routing runs iterations 0 to `ROUTE_ITERATIONS` (64, to the end); for a quick look, a smaller value bounds it, and a second stage then removes every signal wire and routes the block again to `ROUTE_CLEAN_ITERATIONS` (`none` by default, which leaves it out). A route that ends below 64 iterations leaves out the routed repair, for a first, dirty pass. `ECO_ROUND=0` leaves the repair round out even where the route needs it, and the stage reports what it leaves open. The hold ECO stage keeps to its threshold swaps and leaves any hold or clock-leaf miss that it finds open for sign-off to judge (`HOLD_ECO_ROUTE=0`, the default); `HOLD_ECO_ROUTE=1` adds its routed repair, whose incremental route walks the whole die in each iteration (about 30 minutes each at this size) and has not yet run to its end |

The stages are keyed by the content of their inputs and by their thread
count (8 threads, routing included), so a run with another `NUM_CORES`
starts again from synthesis and one with another `ROUTE_CORES` from
detailed routing.

`.ci/run` installs what it needs and calls `make test`.
