# Maracal-DBC

Maracal-DBC is the draw-batch coalescer between a GPU's command processor and
its four geometry front ends. It hashes each pipeline state block, holds the
open batches in a window of flops, concatenates abutting draws into them,
issues each closed batch to a front end by credit, and returns retire reports
in API order. It is one flat block, `maracal_dbc`, in ASAP7 at 850 MHz with
16 SRAM macros.

![Thirteenth pass, routed](runs/pass13_routed.png)

The picture is the final GDS of the thirteenth back-end pass (runs/pass13.rst),
of the RTL of 0916199, drawn on M2 to M5. The SRAM macros are the empty boxes
along the west, south and east edges, since their views have no layout.

**The block is not signed off.** The RTL is that of commit 0916199. It
issues closed batches on two lanes, so that batches left open no longer stall
the input or delay the batches that draws close (doc/spec.rst, "Sizes" and
"Pipeline"), and it is within the size that the frozen outline allows:
122,898 cells and 15,347.4 um2 at synthesis and 52.71% at floorplan. The
thirteenth pass took it from an empty build folder through every stage to
GDS in one `make signoff ECO_ROUND=0` chain at 4ce1729, and through the whole
sign-off run (runs/pass13.rst), whose groups other than rtl had ended
when the session closed: every one passed but size and clocks, which are
open on rows of `signoff/pending`, and electrical, which failed one of 14
items. The run did not end, so no report names that item; the group's slew,
capacitance and fanout reports show no violation at any corner in either
mode. Setup and
hold are met at every corner in both modes (slack group, 36 of 36 items),
and no signal pin is over its slew limit at any corner (worst 0.2881 ns at
FF, against 0.32 ns). Open are the clock slew (over 60 ps at TT, on H-tree
leaves whose buffers stay at the
tree's taps, 26 to 36 um from their sinks), the skew at SS (80.2 ps against
80 ps), the insertion delay and the size. The routed repair round was left
out, since its full reroute would not have ended within the session.

The thirteenth pass is the last layout that reached GDS, and every layout
figure below is its own. The flow now moves each clock leaf that stands far
from its sinks to their middle at the global route (78e0be8). The fourteenth
pass (runs/pass14.rst, same RTL) ran that change to the end of the global
route: 151 leaves moved, the worst leaf at 40.0 ps at SS and no pin over
its slew limit on the global route's estimate, setup +9.0 ps and hold
+1.4 ps, no overflow. It ran twice, the second time from an empty build
folder on a new machine, with the same figures to the last digit through the
detailed route's first iteration (44,011 violations). Each time the detailed
route was stopped in its second iteration, since from an empty build folder
the chain to the end of the sign-off run takes about 8 h 30 min on 8 threads,
so no routed figure of the change exists yet.

Open items, each a row in `signoff/pending`:

| Open item | Figure | Target | Run | Key |
| --- | --- | --- | --- | --- |
| Clock slew at the registers | over 60 ps at TT in both modes; 92.1 ps at SS on the route's extraction | 60 ps | sign-off clocks group, thirteenth pass (RTL 0916199) | `maracal_dbc:clocks:slew/*` |
| Size | 122,898 cells at synthesis of 0916199; 130,036 cells in the thirteenth pass's final views | 72,000 (1.5 x 48,000) | synthesis and sign-off size group, thirteenth pass (RTL 0916199) | `maracal_dbc:size`, `size_plan` |
| Skew at SS | 80.2 ps (estimate) | 80 ps | `scripts/clock_skew.tcl`, thirteenth pass (RTL 0916199) | `clock_insertion` |
| Insertion delay at SS and TT | 463.4 and 359.3 ps (estimate) | 350 ps | same | `clock_insertion` |

The clock slew, skew and insertion figures above are the thirteenth pass's;
no routed layout of the leaf moves exists yet. The latest clock pins at SS and TT, which set the
skew and the insertion delay, are registers of the distributor's port
updates (runs/pass13.rst). In the
thirteenth pass's sign-off run, bench, coverage, mutants, design, equiv,
structure, gatesim, placement, grid, crossings, LVS (metal traced to the
cells' pins, since the kit has no LVS deck), parasitics, corners, slack,
macros, DRC, power, exceptions, constrained, sdc, IR drop (static, an
estimate) and routing passed. Figures that touch the
SRAM macros rest on their typical-only abstract views and are estimates. The
seventh pass, of the RTL of 82adca0, ran the routed repair round and gave
SIGNOFF PASS (runs/pass7.rst).

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Command throughput | 1 beat per cycle | 1000 beats per 1,000 cycles in the workload; no stall at depths 16 and 48 with `WINDOW_DEPTH` batches left open ahead of a draw in every cycle that closes a batch, with old batches beside new states, with old batches beside zero-count joins, and in 20,000 beats of mixed traffic | bench `test=workload`, `test=sustained_open`, `test=aged_states`, `test=resource_joins`, `test=mixed`, RTL 0916199, bench 693dcfb |
| Issue latency | at most 9 cycles | largest 9 edges over every draw-closed batch of every run at depths 16 and 48, with no exemption; 6 edges once back-pressure or a credit stall has ended | every bench run, `test=ready_recovery`, `test=credit_recovery`, RTL 0916199, bench 693dcfb |
| Size | about 48,000 cells, at most 72,000 synthesised; at most the 123,551 cells of the RTL freeze | 122,898 cells at synthesis of 0916199 at `WINDOW_DEPTH` 16 (open against 48,000); 104,073 cells, buffers and ties aside, and 130,036 placed cells in the thirteenth pass's final views | `make synth` and the sign-off size group, twelfth pass (RTL 0916199), runs/pass12.rst |
| Standard-cell area | (7,000 um2 planned); at most the 15,437.3 um2 of the RTL freeze | 15,347.4 um2 at synthesis of 0916199; 17,687.9 um2 in the thirteenth pass's final views | thirteenth pass (RTL 0916199), runs/pass13.rst |
| Outline | 3:2, long side north, 53% at floorplan | 251.481 x 167.654 um (42,161.6 um2), frozen; 52.71% at floorplan for 0916199 | flow/stages.mk, `scripts/check_floorplan.py` on the twelfth pass's floorplan |
| Setup at SS, placed | within 5% of 1176 ps | WNS +4.0 ps, TNS 0 | thirteenth pass (RTL 0916199), runs/pass13.rst, as in the twelfth |
| Setup and hold, global route | met with OCV | setup +9.9 ps, TNS 0, hold +4.3 ps after two repairs and the slew repair (flow figures), no overflow | thirteenth pass (RTL 0916199), runs/pass13.rst |
| Detailed route | clean | 0 violations after six iterations (2 h 5 min on 8 threads) | thirteenth pass (RTL 0916199) |
| Setup and hold, routed (flow extraction) | met with OCV | setup -32.8 ps, hold -1.2 ps; after 36 threshold swaps setup +2.2 ps; after 2 hold swaps hold +3.0 ps | thirteenth pass (RTL 0916199) |
| Setup and hold, routed and extracted | met in both modes | met: slack group 36 of 36 items | sign-off run on the thirteenth pass (RTL 0916199) |
| Final netlist against synthesis | `equiv`, `structure`, `gatesim` pass | pass | same |
| Clock slew at the registers | 60 ps at TT | over 60 ps at TT in both modes (open); 92.1 ps at SS on the route's extraction, on H-tree leaves whose buffers stay at the tree's taps | same |
| Signal slew and port buffers | Liberty's limits, a buffer at each input | no pin over its limit at any corner, worst 0.2881 ns at FF; one electrical item failed (see above) | same |
| Routing | no violation | pass | same |
| DRC | no error beyond a stock block's | pass on the 89 of 442 windows drawn | same |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | same |
| IR drop | 3% per rail | pass (static, estimate) | same |
| Rebuild from a clean checkout | one `make signoff` chain, every stage to GDS and the whole sign-off run | the thirteenth pass ran the chain at 4ce1729 from an empty build folder on a new machine through every stage to GDS and into the whole sign-off run in one session; synthesis to the clock tree repeated the twelfth pass's figures exactly | runs/pass13.rst |
| Skew with macro latency | 80 ps | 80.2 / 62.7 / 58.4 ps at SS / TT / FF (estimate; open at SS) | `scripts/clock_skew.tcl` on the final views of the thirteenth pass (RTL 0916199) |
| Insertion delay | 350 ps | 463.4 / 359.3 / 308.7 ps at SS / TT / FF (estimate; open at SS and TT) | same |
| Insertion delay, H-tree trunk at the tree stage | 350 ps | 427.1 / 337.2 / 289.8 ps at SS / TT / FF (placement estimate; flow keeps its trunk) | probe on the sixth pass's scan database, runs/tree_probe.rst |
| Insertion delay, gate clones on flat taps under the H-tree | 350 ps | 401.5 / 312.8 ps at SS / TT, 4,038 pad buffers (placement estimate; not in the flow) | probe on the same database, runs/tree_probe.rst |
| Hold buffers | under 10% of cell area | 5.20% (12,626 buffers, 920.4 of 17,687.9 um2) | `scripts/hold_buffer_area.tcl`, final views of the thirteenth pass (RTL 0916199) |
| SLVT share | at most 32% of cells | 18.5% (24,043 of 130,036) | `scripts/vt_share.tcl`, same views |
| Scan shift and four-state reset | every chain shifts; no control output unknown | 16 chains pass; 425 samples known on the RTL and the final netlist | `scripts/scan_shift.py` and `scripts/reset_xcheck.py` at 4ce1729, same views |
| Four-state run with traffic | no output in use unknown | 6,211 samples known, with 935 draws, 521 batches and 934 retire reports; its bad case (the window's age-order diagonal undriven) fails at 100 of 233 samples | `make traffic-xchecks` at 6ac562b (RTL 0916199) |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (3 more proved equivalent), 19 of 20 in control. Survivors: four change the free-slot search or a slot's reference count only where more than 60 payload or state slots are in use (at most 30 can be at `WINDOW_DEPTH` 16), and one in control is a reset that every draw overwrites before it is read | `signoff run --only lock,design,bench,coverage,mutants` in CI at 693dcfb (RTL 0916199) |
| Coverage | 90% of lines and branches | 100% of lines (1,250 of 1,250), 99.6% of branches (463 of 465) | same |

Figures after the tree rest on the macros' abstract views and on the planned
internal latencies, so they are estimates. The earlier passes' figures are in
runs/runs.rst and their records.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` behavioural models of the four SRAM macros |
| `tb/` | self-checking testbench (`maracal_dbc_tb`), its runs in `design.json`; the four-state benches for Icarus (`tb/reset/`, after reset, and `tb/xcheck/`, with traffic) and the scan-shift bench (`tb/scan/`) |
| `model/` | transaction-level reference model; `model/murphi/` protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and our own Tcl stages, pin-order file |
| `scripts/` | macro views with internal clock latency, floorplan sizing and checks, own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, design review, integration notes, protocol models |
| `runs/` | table of runs and a record of each run that decided something; `runs/pass14_leaf_move_probe.tcl` is a probe of the leaf moves on a clock-tree or global-route database, outside the flow and CI, which runs at commit 78e0be8 (runs/pass14.rst); `runs/pass13_leaf_probe.tcl` and `runs/pass13_leaf_detail.tcl` are probes of the clock leaves on the thirteenth pass's routed database, outside the flow and CI, which run at commit 4ce1729 (runs/pass13.rst); `runs/pass12_leaf_probe.tcl` is a probe of the clock-leaf measure on the twelfth pass's final database, outside the flow and CI, which runs at commit 4e128e7 (runs/pass12.rst); `runs/pass9_hold_swaps.tcl` is the ninth pass's hold-swap ECO, removed from the flow, outside the flow and CI, which runs at commit 21948b8 (runs/pass9.rst); `runs/tree_probe_cts.tcl` and `runs/tree_probe_leafgate.tcl` are clock-tree probes outside the flow and CI, run on the sixth pass's scan database at commit a901651 (runs/tree_probe.rst) |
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
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the bench at depths 16 and 48, the four-state run with traffic and its bad case, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages, each rerun when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make route-clean`, `make eco`, `make eco-hold`, `make finish` | scan chains, clock tree and repair, global route with its repair (clock leaves that stand far from their sinks moved among them, input port buffers, clock leaves sized and split to 40 ps at SS, setup with a 10 ps margin, hold with 12 ps), the two detailed-routing stages, extraction and the repair round on the routed database, the hold ECO (threshold swaps for setup; then `flow/hold_swaps.tcl`, in OpenSTA alone on the extraction, swaps cells on paths under 3 ps of hold to slower flavours where they keep 5 ps of setup, and the drivers of pins over their slew limit to faster ones; `flow/apply_swaps.tcl` applies every swap, so no route follows; with `HOLD_ECO_ROUTE=1`, where hold or a clock leaf still misses, leaf splits and hold buffers with a route of the changed nets), and the final views with the GDS. The repair round (leaf sizing and splits, setup and hold repair, full reroute) runs only where the route reads hold under 1 ps, a clock leaf over 60 ps at SS, or a setup miss that threshold swaps do not repair; otherwise it copies the route |
| `make views` | the hand-off views of the final database under `build/views/`: GDS, LEF abstract, Liberty at SS and FF, clock and timing reports at SS and FF (each corner in a session of its own), netlist, SPEF, the SDC of each mode and the scan chain list (doc/integration.rst) |
| `make bench-quick`, `make bench-depths` | the bench at the default depth, and at depths 16 and 48; a run listed in `signoff/pending` is reported as a listed miss, and fails the target if it passes |
| `make traffic-xchecks` | the four-state run with traffic (`scripts/traffic_xcheck.py`): Icarus on the RTL as Yosys elaborates it, with states, draws, flushes, back-pressure, completions and register reads, failing where an output in use is unknown; and its bad case, the window with the diagonal of its age order left undriven (`tests/cases/window_order_undriven.sed`), which must fail. A bit that nothing drives reads 0 in the two-valued bench, which starts every variable at 0, so only a four-state run shows it. From a random start (`+verilator+rand+reset+2`) the bench stops in the first nanoseconds, also on the unchanged RTL, at assertions in the register block and the window whose disable is a synchronised reset that has not yet taken the reset input, so the bench is not run that way |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS, our own checks, then the whole sign-off run. Detailed routing runs iterations 0 to `ROUTE_ITERATIONS` (64, to the end); for a quick look, a smaller value bounds it, and a second stage then removes every signal wire and routes the block again to `ROUTE_CLEAN_ITERATIONS` (`none` by default, which leaves it out). A route that ends below 64 iterations leaves out the routed repair, for a first, dirty pass. `ECO_ROUND=0` leaves the repair round out even where the route needs it, and the stage reports what it leaves open. The hold ECO stage keeps to its threshold swaps and leaves any hold or clock-leaf miss that it finds open for sign-off to judge (`HOLD_ECO_ROUTE=0`, the default); `HOLD_ECO_ROUTE=1` adds its routed repair, whose incremental route walks the whole die in each iteration (about 30 minutes each at this size) and has not yet run to its end |

The stages are keyed by the content of their inputs and by their thread
count (8 threads, routing included), so a run with another `NUM_CORES`
starts again from synthesis and one with another `ROUTE_CORES` from
detailed routing.

`.ci/run` installs what it needs and calls `make test`.
