Rebuild from a clean checkout
=============================

The seventh pass (runs/pass7.rst) was signed off on views whose repair round
started from the sixth pass's saved route: the build folder's stamps showed
that no input of the stages up to detailed routing had changed, so they were
not run again. This record is of the rebuild of every stage from a fresh
clone of the repository into an empty build folder, to show that the
committed files give the signed-off block.

The whole chain takes about seven and a half hours on this machine
(synthesis to global route 1 h 6 min, detailed routing 2 h 24 min, the repair
round with its full reroute about 2 h 35 min, the final stages a few
minutes, and the whole sign-off run 1 h 6 min), which is longer than one
working session. It therefore runs in two steps in the same fresh build
folder, with no stage run twice: ``make route`` (synthesis to the end of
detailed routing), then ``make signoff SIGNOFF_ARGS=--record``, which finds
the first step's stages by their stamps and runs the rest. Both steps have
run; the second ended with SIGNOFF PASS (below).

First step: ``make route`` at commit 7fc8c5d
--------------------------------------------

A fresh clone of commit 7fc8c5d, with ``build`` linked to an empty folder,
run under ``env -i`` with only PATH, PDK_ROOT, PYTHON_EXE, FLOW_HOME and an
empty HOME, pinned to 8 processors (the flow's 8 threads, and 6 for
detailed routing). Stage ends, from the logs' times (start 17:48:16):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - macro views, synthesis and its report
     - 18:00:15
     - 12.0 min
   * - floorplan, scan swap, power grid
     - 18:02:02
     - 1.8 min
   * - global and detailed placement
     - 18:16:10
     - 14.1 min
   * - scan chains
     - 18:18:33
     - 2.4 min
   * - clock tree, constraints with the tree, repair
     - 18:32:48
     - 14.3 min
   * - global route with its repair
     - 18:53:57
     - 21.2 min
   * - detailed route, 6 threads
     - 21:18:14
     - 2 h 24.3 min

The same CI test ran beside it from a second fresh clone (``.ci/run`` with
an empty HOME, on the other 7 processors): it ended with status 0 in 53 min,
slower than alone since the two shared the machine. Run again from a fresh
clone of commit aaf4ed1 (records only changed) with the machine otherwise
idle, it ended with status 0 in 50 min.

Is the rebuild the same?
------------------------

Each database of the rebuild was compared with the one in the build folder
from which the seventh pass was signed off (made by the same inputs, by
their stamps, in earlier sessions):

* the synthesis netlist (1_2_yosys.v) and the databases of detailed
  placement, scan chains, clock tree and tree repair (3_2_detail_place.odb,
  4_1_scan.odb, 4_2_tree.odb, 4_2_setup.odb, 4_2_cts.odb) are byte for
  byte the same;
* the global route's database (5_1_grt.odb) has the same size and differs
  in 1,875 of its 137,787,689 bytes; its log is the same line for line
  apart from the run-time paths: setup -26.2 ps after the incremental
  route and +1.4 ps after repair, hold +0.2 ps, no overflow, 1,244,462 um
  of global-route wire. Which records differ was not read;
* the detailed route's log gives the same violation count after each of its
  six iterations (40,365 / 6,209 / 5,061 / 135 / 3 / 0) and the same wire
  length on every layer after each (1,024,261 um and 1,454,174 vias at the
  end) as the sixth pass's route; its database differs from that one in
  2,413 of 212,880,285 bytes. Written out as DEF (placement, nets, wires
  and vias), the two are byte for byte the same, and so are their
  1,388,105 route guides, read from each database by a short script. The
  global route's two databases, written as DEF, are the same as well.
  So the bytes that differ hold no placement, connection, wire or guide.

The router's own figures for this route: 2 h 15 min 53 s for its
iterations, peak 41,549 MB. The whole ``make route`` took 3 h 30 min.

Stage times above are this run's; the stamps of every stage in the fresh
folder equal those of the signed-off build folder.

Second step: ``make signoff SIGNOFF_ARGS=--record`` at commit 270990d
--------------------------------------------------------------------

The same checkout, brought to commit 270990d (records only changed since
7fc8c5d, so no stamp moved), in the same build folder and the same
``env -i`` environment with an empty HOME. make reported the stages from
the route-clean stage on as changed (they had not run in this folder) and
ran only those; the stages of the first step were not run again. Stage
ends, from the files' times (start 22:33:43):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - route-clean (``ROUTE_CLEAN_ITERATIONS=none``: the second routing
       stage is left out, the route's 0 violations stay)
     - 22:34:46
     - 1.1 min
   * - repair round: extraction, setup and hold repair, full reroute on 6
       threads
     - 01:12:20
     - 2 h 37.6 min
   * - hold ECO stage (threshold swaps only) and the swaps applied
     - 01:16:06
     - 3.8 min
   * - final views: fill, DEF, netlist, SDC, SPEF, GDS
     - 01:19:48
     - 3.7 min
   * - our own checks and the whole sign-off run, side by side
     - 02:23:37
     - 1 h 3.8 min

The whole ``make signoff`` took 3 h 49 min 54 s (peak resident set
47,370,332 kB, in the repair round's reroute; the router's own peak was
46,260 MB) and ended with status 2, as expected: our own clock_skew check
fails at SS and TT (open item clock_insertion); make goes on with the
sign-off run beside it (``-k``) and fails at the end.

The repair round gave, line for line, the same figures as the seventh
pass's (runs/pass7.rst): routed setup WNS -51.5 ps and TNS -718.5 ps and
hold WNS -5.3 ps before repair, 1,518 hold buffers inserted, 3,199 nets
given new global routes, reroute violations 40,908 / 6,492 / 5,023 / 103 /
2 / 2 / 0 over seven iterations (2 h 19 min 57 s), 1,025,141 um of wire and
1,462,313 vias. The hold ECO stage made the same single threshold swap
(u_window/_37726_, NAND2x1 RVT to SLVT) with setup +3.5 ps and hold +1.5 ps
by the flow's extraction.

The whole sign-off run ended::

   SIGNOFF PASS maracal_dbc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The same groups passed as in the seventh pass's run, whose line says 28
passed: here the lock group is not applicable, since a fresh clone outside
the project's working folder has no locked copy of the limits next to it to
compare with, so nothing was compared.
The lock group was passed by the seventh pass's run in the project's
working folder, on the same committed limits. The figures written by
``--record`` (setup +3.465 ps, hold +0.097 ps, 70,114 timed endpoints, cell
area 17,411 um2, wire 1,025,140 um, power 132.48 mW) make a
runs/signoff.csv byte for byte equal to the committed one.

Our own checks gave the seventh pass's figures: clock_skew skew 90.9 /
63.4 / 49.8 ps and insertion 463.6 / 355.1 / 297.4 ps at SS / TT / FF
(fails at SS and TT, as before), hold_buffer_area 3.79% (9,053 buffers,
660.0 of 17,411.3 um2), vt_share 20.6% SLVT of 126,283 cells, scan_shift
16 chains and reset_xcheck 425 samples pass. Each of the five checks'
bad-input cases failed, as it should (clock_skew 137.5 ps skew on its case,
hold_buffer_area 42.86%, vt_share 75.0%, scan_shift 1 of 16 chains,
reset_xcheck 425 of 425 samples unknown).

Are the final views the same?
-----------------------------

Compared with the signed-off build folder of the seventh pass:

* the final DEF (6_final.def) and netlist (6_final.v) are byte for byte
  the same, and so are the hold swap list and the scan chain file;
* the DEF written from the repair round's and the hold stage's databases
  (5_eco.odb, 5_hold.odb) is byte for byte the same; the databases
  themselves differ in 5,478 bytes each, as the route's did;
* the GDS differs in 2,096 bytes; with the date fields of its library and
  structure headers set to zero (262 of them, by a short script that
  walks its 20,874,340 records), the two hash the same;
* the final SPEF differs only in its date line, and the final SDC in its
  date comment and the order of two of its derate lines (sorted, the two
  are the same).

So one ``make signoff`` chain from a fresh clone into an empty build folder
gives the views that were signed off, and the whole sign-off run on them
ends with SIGNOFF PASS. The chain ran as two make invocations in one
folder, split only by the session length; no stage ran twice.

The CI test (``.ci/run`` with an empty HOME) from a fresh clone of commit
9465aab, which records this second step, ended with status 0 in 62 min
with the machine otherwise idle.
