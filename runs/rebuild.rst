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
the first step's stages by their stamps and runs the rest. Only the first
step has run; the second is not yet run.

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
