# Maracal-DBC

Maracal-DBC is the draw-batch coalescer between a GPU's command processor and
its four geometry front ends. It hashes each pipeline state block, holds the
open batches in a window of flops, concatenates abutting draws into them,
issues each closed batch to a front end by credit, and returns retire reports
in API order. It is one flat block, `maracal_dbc`, in ASAP7 at 850 MHz with
16 SRAM macros.

![Ninth pass, routed](runs/pass9_routed.png)

The picture is the final GDS of the ninth back-end pass (runs/pass9.rst), of
the RTL of 9aa6b7d, drawn on M2 to M5. The SRAM macros are the empty boxes
along the west, south and east edges, since their views have no layout.

**The block is not signed off.** The RTL is that of commit 0916199. It
issues closed batches on two lanes, so that batches left open no longer stall
the input or delay the batches that draws close (doc/spec.rst, "Sizes" and
"Pipeline"), and it is back within the size that the frozen outline allows:
122,898 cells and 15,347.4 um2 at synthesis and 52.71% at floorplan
(runs/pass12.rst). Its bench passes at depths 16, 32 and 48, but its layout
has not been through the route and the sign-off run. The twelfth pass,
`make signoff ECO_ROUND=0` at 0916199 from an empty build folder, reached the
end of the global route without overflow (setup +10.4 ps and hold +11.4 ps
on the global route's parasitics after its repairs) and is in the detailed
route (runs/pass12.rst). The eleventh pass, of the two-lane RTL of 2e5f412 before the
size repair, ended its global route with setup +11.5 ps and hold +8.0 ps and
no overflow (flow figures) and stopped in the detailed route
(runs/pass11.rst). The last layout through the whole sign-off run is the
ninth pass, of the single-lane RTL of 9aa6b7d, which gave SIGNOFF FAIL. Its
figures below are marked with that RTL and stand until a layout of the
current RTL replaces them.

Open items, each a row in `signoff/pending`:

| Open item | Figure | Target | Run | Key |
| --- | --- | --- | --- | --- |
| Hold at FF | -9.1 ps on 65 endpoints (196.7 ps in all), in both modes; -0.2 ps on 1 endpoint at TT | 0 | sign-off slack group, ninth pass (RTL 9aa6b7d) | `maracal_dbc:slack:hold/*` |
| Setup at SS | -0.3 ps on 1 endpoint in func | 0 | same | `maracal_dbc:slack:setup/func/SS` |
| Signal slew at SS | 4 pins at 0.3236 ns in both modes | 0.32 ns | sign-off electrical group, ninth pass (RTL 9aa6b7d) | `maracal_dbc:electrical:slew/*` (RTL 9aa6b7d) |
| Clock slew at the registers | 69.2 ps at TT on 6 pins of one leaf, in both modes | 60 ps | sign-off clocks group, ninth pass (RTL 9aa6b7d) | `maracal_dbc:clocks:slew/*` (RTL 9aa6b7d) |
| Size | 122,898 cells at synthesis of 0916199; 104,980 cells, buffers and ties aside, in the ninth pass's sign-off | 72,000 (1.5 x 48,000) | synthesis in the twelfth pass; sign-off size group, ninth pass (RTL 9aa6b7d) | `maracal_dbc:size`, `size_plan` |
| Skew at SS | 91.8 ps (estimate) | 80 ps | `scripts/clock_skew.tcl`, ninth pass (RTL 9aa6b7d) | `clock_insertion` |
| Insertion delay at SS and TT | 472.1 and 364.6 ps (estimate) | 350 ps | same | `clock_insertion` |

The ninth pass's timing and slew misses came from the route, which took
setup 56 ps and the worst clock leaf 24 ps beyond the global route's figures,
and from a hold miss of 6.6 ps that the global route left because its second
repair then ran only on a setup miss. The flow now runs that repair on a hold
miss too, sizes the leaves to 40 ps at the global route, and after the route
repairs hold and slew by threshold swaps in OpenSTA (`flow/hold_swaps.tcl`).
The swaps were tried on the eleventh pass's repaired clock tree with
placement parasitics only (hold -4.4 to +3.0 ps with 60 swaps, setup +3.3 ps
before and after); none of these changes has been through a detailed
route and a sign-off run yet. The seventh pass, of the RTL of 82adca0, ran the routed
repair round and gave SIGNOFF PASS (runs/pass7.rst). In the ninth pass's
sign-off run, placement, structure, design, grid, crossings, equiv, LVS
(metal traced to the cells' pins, since the kit has no LVS deck), parasitics,
corners, macros, DRC (on the 89 of 442 windows that the deck drew), power,
exceptions, constrained, sdc, IR drop (2.71% / 2.51%, static, an estimate),
routing and rtl passed. Figures that touch the SRAM macros rest on their
typical-only abstract views and are estimates.

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Command throughput | 1 beat per cycle | 1000 beats per 1,000 cycles in the workload; no stall at depths 16 and 48 with `WINDOW_DEPTH` batches left open ahead of a draw in every cycle that closes a batch, with old batches beside new states, with old batches beside zero-count joins, and in 20,000 beats of mixed traffic | bench `test=workload`, `test=sustained_open`, `test=aged_states`, `test=resource_joins`, `test=mixed`, RTL 0916199, bench 693dcfb |
| Issue latency | at most 9 cycles | largest 9 edges over every draw-closed batch of every run at depths 16 and 48, with no exemption; 6 edges once back-pressure or a credit stall has ended | every bench run, `test=ready_recovery`, `test=credit_recovery`, RTL 0916199, bench 693dcfb |
| Size | about 48,000 cells, at most 72,000 synthesised; at most the 123,551 cells of the RTL freeze | 122,898 cells at synthesis of 0916199 at `WINDOW_DEPTH` 16 (open against 48,000); 104,980 cells, buffers and ties aside, in the ninth pass | `make synth` in the twelfth pass (runs/pass12.rst); sign-off size group, ninth pass (RTL 9aa6b7d) |
| Standard-cell area | (7,000 um2 planned); at most the 15,437.3 um2 of the RTL freeze | 15,347.4 um2 at synthesis of 0916199; 17,665.8 um2 in the ninth pass's final views | twelfth pass (runs/pass12.rst); ninth pass (RTL 9aa6b7d) |
| Outline | 3:2, long side north, 53% at floorplan | 251.481 x 167.654 um (42,161.6 um2), frozen; 52.71% at floorplan for 0916199 | flow/stages.mk, `scripts/check_floorplan.py` on the twelfth pass's floorplan |
| Setup at SS, placed | within 5% of 1176 ps | WNS +4.0 ps, TNS 0 | twelfth pass (RTL 0916199), runs/pass12.rst; +14.4 ps in the ninth pass (RTL 9aa6b7d) |
| Setup and hold, global route | met with OCV | setup +10.4 ps, TNS 0, hold +11.4 ps after two repairs (flow figures), no overflow | twelfth pass (RTL 0916199), runs/pass12.rst; setup +4.7 ps, hold -6.6 ps in the ninth pass (RTL 9aa6b7d) |
| Detailed route | clean | 0 violations after six iterations (1 h 37 min on 8 threads) | ninth pass, flow 0165bb2 (RTL 9aa6b7d) |
| Setup and hold, routed (flow extraction) | met with OCV | setup -51.3 ps, hold -9.1 ps; setup +2.0 ps after 21 threshold swaps, -0.3 ps in the final views | ninth pass, flow 8eb9e3f (RTL 9aa6b7d) |
| Setup, routed and extracted | met in both modes | -0.3 ps at SS on 1 endpoint in func (open) | whole sign-off run on the ninth pass (RTL 9aa6b7d) |
| Hold, routed and extracted | met in both modes | -9.1 ps at FF on 65 endpoints, -0.2 ps at TT on 1 (open) | same (RTL 9aa6b7d) |
| Final netlist against synthesis | `equiv`, `structure`, `gatesim` pass | equiv and structure pass; gatesim passes every run but the listed `sustained_open` on both netlists | same (RTL 9aa6b7d) |
| Clock slew at the registers | 60 ps at TT | 69.2 ps at TT on 6 pins of one leaf (open) | same (RTL 9aa6b7d) |
| Signal slew and port buffers | Liberty's limits, a buffer at each input | 4 pins at 0.3236 ns against 0.32 ns at SS (open); port buffers pass | same (RTL 9aa6b7d) |
| Routing | no violation | pass | same (RTL 9aa6b7d) |
| DRC | no error beyond a stock block's | pass on the 89 of 442 windows drawn | same (RTL 9aa6b7d) |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | same (RTL 9aa6b7d) |
| IR drop | 3% per rail | 2.71% on VDD, 2.51% on VSS (static, estimate) | same (RTL 9aa6b7d) |
| Rebuild from a clean checkout | one `make signoff` chain, every stage to GDS and the whole sign-off run | not done for the current RTL: the twelfth pass runs the chain at 0916199 from an empty build folder (runs/pass12.rst), and the eleventh pass (RTL 2e5f412) ran it to the clock tree in one session and on from its saved databases in the next into the detailed route, where it stopped with its session; the ninth pass (RTL 9aa6b7d) ran every stage within one session, but with flow changes between its stages | runs/pass12.rst, runs/pass11.rst, runs/pass9.rst |
| Skew with macro latency | 80 ps | 91.8 / 56.8 / 43.6 ps at SS / TT / FF (estimate) | `scripts/clock_skew.tcl` on the final views of the ninth pass (RTL 9aa6b7d) |
| Insertion delay | 350 ps | 472.1 / 364.6 / 309.1 ps at SS / TT / FF (estimate) | same (RTL 9aa6b7d) |
| Insertion delay, H-tree trunk at the tree stage | 350 ps | 427.1 / 337.2 / 289.8 ps at SS / TT / FF (placement estimate; flow keeps its trunk) | probe on the sixth pass's scan database, runs/tree_probe.rst |
| Insertion delay, gate clones on flat taps under the H-tree | 350 ps | 401.5 / 312.8 ps at SS / TT, 4,038 pad buffers (placement estimate; not in the flow) | probe on the same database, runs/tree_probe.rst |
| Hold buffers | under 10% of cell area | 4.87% (11,808 buffers, 860.8 of 17,665.8 um2) | `scripts/hold_buffer_area.tcl`, final views of the ninth pass (RTL 9aa6b7d) |
| SLVT share | at most 32% of cells | 16.7% (21,701 of 129,818) | `scripts/vt_share.tcl`, same views (RTL 9aa6b7d) |
| Scan shift and four-state reset | every chain shifts; no control output unknown | 16 chains pass; 425 samples known | `scripts/scan_shift.py`, `scripts/reset_xcheck.py`, same views (RTL 9aa6b7d) |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (3 more proved equivalent), 19 of 20 in control. Survivors: four change the free-slot search or a slot's reference count only where more than 60 payload or state slots are in use (at most 30 can be at `WINDOW_DEPTH` 16), and one in control is a reset that every draw overwrites before it is read | `signoff run --only lock,design,bench,coverage,mutants` in CI at 693dcfb (RTL 0916199) |
| Coverage | 90% of lines and branches | 100% of lines (1,250 of 1,250), 99.6% of branches (463 of 465) | same |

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
| `runs/` | table of runs and a record of each run that decided something; `runs/pass9_hold_swaps.tcl` is the ninth pass's hold-swap ECO, removed from the flow, outside the flow and CI, which runs at commit 21948b8 (runs/pass9.rst); `runs/tree_probe_cts.tcl` and `runs/tree_probe_leafgate.tcl` are clock-tree probes outside the flow and CI, run on the sixth pass's scan database at commit a901651 (runs/tree_probe.rst) |
| `tests/` | inputs that our own checks must fail on |

## Tools

The project needs the machine's installed tools: Yosys with read_slang,
OpenROAD, OpenSTA (`sta`, for the hold ECO stage) and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus
Verilog, KLayout, rumur (for `make model` only), and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS
counts as signed off.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the bench at depths 16 and 48, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages, each rerun when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make route-clean`, `make eco`, `make eco-hold`, `make finish` | scan chains, clock tree and repair, global route with its repair (input port buffers, clock leaves sized to 40 ps at SS, setup with a 10 ps margin, hold with 12 ps), the two detailed-routing stages, extraction and the repair round on the routed database, the hold ECO (threshold swaps for setup; then `flow/hold_swaps.tcl`, in OpenSTA alone on the extraction, swaps cells on paths under 3 ps of hold to slower flavours where they keep 5 ps of setup, and the drivers of pins over their slew limit to faster ones; `flow/apply_swaps.tcl` applies every swap, so no route follows; with `HOLD_ECO_ROUTE=1`, where hold or a clock leaf still misses, leaf splits and hold buffers with a route of the changed nets), and the final views with the GDS. The repair round (leaf sizing and splits, setup and hold repair, full reroute) runs only where the route reads hold under 1 ps, a clock leaf over 60 ps at SS, or a setup miss that threshold swaps do not repair; otherwise it copies the route |
| `make views` | the hand-off views of the final database under `build/views/`: GDS, LEF abstract, Liberty at SS and FF, clock and timing reports at SS and FF (each corner in a session of its own), netlist, SPEF, the SDC of each mode and the scan chain list (doc/integration.rst) |
| `make bench-quick`, `make bench-depths` | the bench at the default depth, and at depths 16 and 48; a run listed in `signoff/pending` is reported as a listed miss, and fails the target if it passes |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS, our own checks, then the whole sign-off run. Detailed routing runs iterations 0 to `ROUTE_ITERATIONS` (64, to the end); for a quick look, a smaller value bounds it, and a second stage then removes every signal wire and routes the block again to `ROUTE_CLEAN_ITERATIONS` (`none` by default, which leaves it out). A route that ends below 64 iterations leaves out the routed repair, for a first, dirty pass. `ECO_ROUND=0` leaves the repair round out even where the route needs it, and the stage reports what it leaves open. The hold ECO stage keeps to its threshold swaps and leaves any hold or clock-leaf miss that it finds open for sign-off to judge (`HOLD_ECO_ROUTE=0`, the default); `HOLD_ECO_ROUTE=1` adds its routed repair, whose incremental route walks the whole die in each iteration (about 30 minutes each at this size) and has not yet run to its end |

The stages are keyed by the content of their inputs and by their thread
count (8 threads, routing included), so a run with another `NUM_CORES`
starts again from synthesis and one with another `ROUTE_CORES` from
detailed routing.

`.ci/run` installs what it needs and calls `make test`.
