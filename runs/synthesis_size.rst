Synthesis size and window depth
===============================

We synthesised the full RTL with the flow's synthesis (``make synth``: ORFS
Yosys, CORNER = WC, LVT RVT SLVT, hierarchical so that cells keep their
unit) to set ``WINDOW_DEPTH``. The plan sets it once, after the first
synthesis, to the value whose cell count comes nearest 48,000.

Counts
------

Cells per unit, from ``flow/synth_report.tcl`` (16 and 48) and Yosys's
hierarchical ``stat`` of the first run (32). The 32 run used earlier versions
of the distributor and retire unit, a few hundred cells apart from the later
ones.

.. list-table::
   :header-rows: 1

   * - Unit
     - depth 16
     - depth 32 (first run)
     - depth 48
   * - ``u_window``
     - 31,791
     - 67,360
     - 105,156
   * - ``u_retire``
     - 41,203
     - 41,508
     - 40,312
   * - ``u_distributor``
     - 12,889
     - 12,779
     - 12,877
   * - ``u_state_unit``
     - 10,952
     - 10,984
     - 10,952
   * - ``u_ingress``
     - 4,165
     - 4,165
     - 4,165
   * - ``u_port_queue_*`` (four)
     - 8,924
     - 8,924
     - 8,924
   * - ``u_payload``
     - 1,692
     - 1,622
     - 1,701
   * - ``u_regs``
     - 1,397
     - 1,399
     - 1,399
   * - total cells
     - 113,047
     - 148,775
     - 185,520
   * - standard-cell area (um2)
     - 14,516
     - 18,800
     - 23,705

The window grows by about 2,300 cells an entry. Every depth lies far above
48,000, so the smallest accepted depth, 16, is the one nearest the plan and
is now the default. The bench's throughput and latency figures are the same
at 16 as at 32 (1000 beats per 1,000 cycles, worst issue latency 9).

Cause and what follows
----------------------

The plan's estimate of 7,000 um2 for the standard cells missed the cost of
the flop-based tables, which the mapped netlist shows:

* The retire unit keeps 5,870 flops, most of them the per-batch scoreboard
  (256 numbers with generation, ports and the last draw's sequence number),
  and reads all 256 entries every cycle for four completion ports, the
  retire head and the free-number search.
* The state unit's 128 reference counters are about 5,000 cells.
* Each window entry costs about 2,300 cells, of which 230 are flops and the
  rest compare and update logic.

The size stays open (signoff/pending, ``size_plan``). The next RTL work is the
retire scoreboard: carrying each batch's last sequence number in the close
record removes 2,304 flops and a 256-way read, and the generation can live in
the offer path. No logic was added or removed to reach a size.
