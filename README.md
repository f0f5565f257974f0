# Maracal-DBC

Maracal-DBC is the draw-batch coalescer between a GPU's command processor and
its four geometry front ends. It hashes each pipeline state block, holds the
open batches in a window of flops, concatenates abutting draws into them,
issues each closed batch to a front end by credit, and returns retire reports
in API order. It is one flat block, `maracal_dbc`, in ASAP7 at 850 MHz with
16 SRAM macros.

![Ninth pass, routed](runs/pass9_routed.png)

The picture is the final GDS of the ninth back-end pass (runs/pass9.rst),
drawn on M2 to M5. The SRAM macros are the empty boxes along the west, south
and east edges, since their views have no layout.

**The block is not signed off.** The RTL is that of commit 9aa6b7d. Its
layout, the ninth back-end pass, was built from an empty build folder by
`make signoff ECO_ROUND=0 SIGNOFF_ARGS=--record` with the flow of commit
8eb9e3f, whose stage inputs are those that ran (runs/pass9.rst). The route
is clean, but the routed repair round was left out (`ECO_ROUND=0`) because
its full reroute would not have ended within the session, so the misses that
it repairs stay open. The flow at the head of the tree already differs in
two places that this layout predates: the global route's second repair now
also runs on a hold miss (e64e413), and the round's trial keeps to setup
swaps (d66798f).

The whole sign-off run on these views gave SIGNOFF FAIL: 19 groups passed,
and gatesim, slack, clocks and electrical failed on the items below, which
were listed after the run. Open items, each a row in `signoff/pending`:

| Open item | Figure | Target | Run | Key |
| --- | --- | --- | --- | --- |
| Hold at FF | -9.1 ps on 65 endpoints (196.7 ps in all), in both modes; -0.2 ps on 1 endpoint at TT | 0 | sign-off slack group, ninth pass | `maracal_dbc:slack:hold/*` |
| Setup at SS | -0.3 ps on 1 endpoint in func | 0 | same | `maracal_dbc:slack:setup/func/SS` |
| Signal slew at SS | 4 pins at 0.3236 ns in both modes | 0.32 ns | sign-off electrical group, ninth pass | `maracal_dbc:electrical:slew/*` |
| Clock slew at the registers | 69.2 ps at TT on 6 pins of one leaf, in both modes | 60 ps | sign-off clocks group, ninth pass | `maracal_dbc:clocks:slew/*` |
| Size | 104,980 cells, buffers and ties aside | 72,000 (1.5 x 48,000) | sign-off size group, ninth pass | `maracal_dbc:size`, `size_plan` |
| Skew at SS | 91.8 ps (estimate) | 80 ps | `scripts/clock_skew.tcl`, ninth pass | `clock_insertion` |
| Insertion delay at SS and TT | 472.1 and 364.6 ps (estimate) | 350 ps | same | `clock_insertion` |
| Full input rate with batches left open | 13 stall cycles at `WINDOW_DEPTH` 16, 45 at 48; draw-closed batches up to 21 and 53 edges | no stall, 9 edges | bench `test=sustained_open`, RTL 9aa6b7d | `maracal_dbc:bench:run/...`, the coverage and mutants rows that it stops, and the two gatesim rows of the same run |

The timing and slew misses come from two places. The route took setup
56 ps and the worst clock leaf 24 ps beyond the global route's figures,
further than the margins placed at global route. Hold already missed by
6.6 ps at global route, because the second repair there ran only on a setup
miss (since fixed), and the route took it 2.5 ps further. Each needs cells
added or moved, which only the routed repair round with its full reroute
provides. The seventh pass, of the RTL of 82adca0, ran that round and gave
SIGNOFF PASS (runs/pass7.rst).

The size group and the bench, coverage and mutants groups end OPEN on their
listed rows. Placement, structure, design, grid, crossings, equiv, LVS
(metal traced to the cells' pins, since the kit has no LVS deck),
parasitics, corners, macros, DRC (on the 89 of 442 windows that the deck
drew), power, exceptions, constrained, sdc, IR drop (2.71% / 2.51%, static,
an estimate) and routing pass, and so does the rtl group, in which 49 of 52,553 compare
points rest on 20,000 random cycles rather than a proof. Figures that touch the SRAM macros rest
on their typical-only abstract views and are estimates. Hold-buffer area
(4.87%), SLVT share (16.7%), scan shift and the four-state reset run pass.
`make signoff` ends with status 2 while `scripts/clock_skew.tcl` misses its
targets.

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Command throughput | 1 beat per cycle | 1000 beats per 1,000 cycles in the workload; 3,002 abutting draws and about 20,000 beats of mixed traffic with no stall at depths 16 and 48; 13 and 45 stall cycles with batches left open (open item) | bench `test=workload`, `test=sustained`, `test=sustained_open`, RTL 9aa6b7d, bench 8fa91b7 |
| Issue latency | at most 9 cycles | 9 in the workload, on the Murphi finding-1 sequence and over 3,792 draw-closed batches among resource closes; up to 21 and 53 edges with batches left open (open item) | bench `test=workload`, `test=resources`, `test=close_latency`, `test=sustained_open`, RTL 9aa6b7d, bench 8fa91b7 |
| Size | about 48,000 cells, at most 72,000 synthesised | 104,980 cells, buffers and ties aside, at `WINDOW_DEPTH` 16 (open); 124,061 cells at synthesis | sign-off size group, RTL 9aa6b7d, ninth pass |
| Standard-cell area | (7,000 um2 planned) | 15,446.4 um2 at synthesis, 17,665.8 um2 in the final views | synthesis of RTL 9aa6b7d, final views of the ninth pass (runs/pass9.rst) |
| Outline | 3:2, long side north, 53% at floorplan | 251.481 x 167.654 um (42,161.6 um2), 53.04% at floorplan | RTL 9aa6b7d, flow/stages.mk, CI floorplan check at 8273b70 |
| Setup at SS, placed | within 5% of 1176 ps | WNS +14.4 ps, TNS 0 | ninth pass, runs/pass9.rst |
| Setup and hold, global route | met with OCV | setup +4.7 ps, hold -6.6 ps after repair (flow figures), no overflow | ninth pass, flow 9b91944 |
| Detailed route | clean | 0 violations after six iterations (1 h 37 min on 8 threads) | ninth pass, flow 0165bb2 |
| Setup and hold, routed (flow extraction) | met with OCV | setup -51.3 ps, hold -9.1 ps; setup +2.0 ps after 21 threshold swaps, -0.3 ps in the final views | ninth pass, flow 8eb9e3f |
| Setup, routed and extracted | met in both modes | -0.3 ps at SS on 1 endpoint in func (open) | whole sign-off run on the ninth pass |
| Hold, routed and extracted | met in both modes | -9.1 ps at FF on 65 endpoints, -0.2 ps at TT on 1 (open) | same |
| Final netlist against synthesis | `equiv`, `structure`, `gatesim` pass | equiv and structure pass; gatesim passes every run but the listed `sustained_open` on both netlists | same |
| Clock slew at the registers | 60 ps at TT | 69.2 ps at TT on 6 pins of one leaf (open) | same |
| Signal slew and port buffers | Liberty's limits, a buffer at each input | 4 pins at 0.3236 ns against 0.32 ns at SS (open); port buffers pass | same |
| Routing | no violation | pass | same |
| DRC | no error beyond a stock block's | pass on the 89 of 442 windows drawn | same |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | same |
| IR drop | 3% per rail | 2.71% on VDD, 2.51% on VSS (static, estimate) | same |
| Rebuild from a clean checkout | one `make signoff` chain, every stage to GDS and the whole sign-off run | every stage of the ninth pass ran from an empty build folder within one session, but the flow changed between its stages, so no unbroken `make signoff` chain at one commit has run on this RTL; the stage inputs at 8eb9e3f are those that ran | runs/pass9.rst |
| Skew with macro latency | 80 ps | 91.8 / 56.8 / 43.6 ps at SS / TT / FF (estimate) | `scripts/clock_skew.tcl` on the final views of the ninth pass |
| Insertion delay | 350 ps | 472.1 / 364.6 / 309.1 ps at SS / TT / FF (estimate) | same |
| Insertion delay, H-tree trunk at the tree stage | 350 ps | 427.1 / 337.2 / 289.8 ps at SS / TT / FF (placement estimate; flow keeps its trunk) | probe on the sixth pass's scan database, runs/tree_probe.rst |
| Insertion delay, gate clones on flat taps under the H-tree | 350 ps | 401.5 / 312.8 ps at SS / TT, 4,038 pad buffers (placement estimate; not in the flow) | probe on the same database, runs/tree_probe.rst |
| Hold buffers | under 10% of cell area | 4.87% (11,808 buffers, 860.8 of 17,665.8 um2) | `scripts/hold_buffer_area.tcl`, final views of the ninth pass |
| SLVT share | at most 32% of cells | 16.7% (21,701 of 129,818) | `scripts/vt_share.tcl`, same views |
| Scan shift and four-state reset | every chain shifts; no control output unknown | 16 chains pass; 425 samples known | `scripts/scan_shift.py`, `scripts/reset_xcheck.py`, same views |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (4 more proved equivalent), 19 of 20 in control | `signoff --only mutants` on a copy of commit 1237db5 whose run list leaves out the listed `test=sustained_open`; in the committed list the check stops at that run (open item `maracal_dbc:mutants:run`) |
| Coverage | 90% of lines and branches | 99.8% of lines (1,184 of 1,186), 99.3% of branches (420 of 423) | `signoff --only coverage` on the same copy; in the committed list it stops at that run too (`maracal_dbc:coverage:run`) |

Figures after the tree rest on the macros' abstract views and on the planned
internal latencies, so they are estimates. The earlier passes' figures are in
runs/runs.rst and their records.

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
