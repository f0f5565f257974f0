Routing and final views on the placement stub
=============================================

``flow/route.tcl`` ran on the stub after the tree and hold repair of
``backend_stub_hold.rst``, with 4 threads, setup repair left out and
``ROUTE_ANYWAY`` set, since the stub logic misses the period by about a
nanosecond. ``scan_en`` was buffered at the start of the run, as the scan
stage now does.

Global route
------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              443767        233933           52.72%             0 /  0 /  0
   M3              634463        308640           48.65%             0 /  0 /  0
   M7              400631         40292           10.06%             0 /  0 /  0
   Total          2859766       1028920           35.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 741113 um
   [INFO GRT-0303] Global routing runtime = 00:02:48
   worst slack min -80.9
   [INFO RSZ-0046] Found 986 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1328 hold buffers.

There was no overflow on any layer, and no signal used a layer above M7.
Hold on the global-route estimate was -80.9 ps, against -1.5 ps after the
repair on the placement estimate of the same tree, and took another 1,328
buffers. ``pin_access`` ahead of global routing took about 25 minutes.

Two faults of the script came out and were fixed: the figures in its
``FLW-0400`` line came in seconds (``sta::worst_slack_cmd`` is now converted
with ``sta::time_sta_ui``), and ``detailed_route`` refuses
``-bottom_routing_layer``, which ``set_routing_layers`` now covers.

Detailed route
--------------

The first pass of detailed routing grew to 17 GB by 30% of its first
iteration (6,903 violations open at that point) and was killed by the kernel
when the machine ran out of memory with other jobs running. No routed stub
exists, so the DRC count and the routed timing are not measured.

Final views
-----------

To exercise ``flow/finish.tcl`` we ran it on the globally routed stub:

.. code-block:: text

   [INFO DPL-0001] Placed 72121 filler instances.
   [WARNING RCX-0107] Nothing is extracted out of 79071 nets!
   [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

Fill, the database, DEF, Verilog and SDC were written. Extraction found no
wires, as expected, so the SPEF step stops the script there. The GDS step,
run alone on the same database, streamed 6_final.gds in 56 s with the four
macro types left as empty cells. Signal vias in the GDS could not be checked
without detailed routing.

``scripts/scan_shift.py`` on that netlist (with the tree, the hold buffers of
both repairs and the stitched chains) passed in 2 minutes:

.. code-block:: text

   chain 0: length 740, 64 bits checked, 0 errors
   chain 15: length 584, 220 bits checked, 0 errors
   scan_shift: PASS 16 chains
