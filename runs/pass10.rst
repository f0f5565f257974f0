Tenth back-end pass: the two-lane RTL to global route
=====================================================

The RTL of 511dcdb issues closed batches on two lanes (commits 197ecc2 and
511dcdb), so that resource closes never delay draw closes or stall the input.
This pass took it from an empty build folder with the flow of 6b97d29, which
differs from the ninth pass's in two places: the global route's second repair
runs on a hold miss too (e64e413), and the clock leaves are sized to 40 ps at
SS there (6b97d29), since 50 ps leaves read 73.7 ps after the ninth pass's
route. It ran with ``make signoff ECO_ROUND=0`` on 8 threads and was stopped
in the global route's hold repair, because the setup repair had ended 61.7 ps
short on a path that the RTL could shorten. A first start on the RTL of
197ecc2 had been stopped in synthesis when the review of the two-lane plan
led to 511dcdb.

Synthesis to the clock tree
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth pass (9aa6b7d)
     - Tenth pass (511dcdb)
   * - Cells at synthesis
     - 124,061
     - 130,305
   * - Standard-cell area at synthesis
     - 15,446.4 um2
     - 16,218.2 um2
   * - Utilisation at floorplan (outline frozen)
     - 53.04%
     - 55.05%
   * - Setup WNS placed, SS
     - +14.4 ps
     - +2.1 ps
   * - Balanced tree
     - 341.5 to 374.7 ps, 672 pad buffers
     - 338.3 to 374.2 ps, 641 pad buffers
   * - Hold buffers at the tree
     - 7,965
     - 7,838

The units that grew are the distributor (resource queue, second issue stage),
the window (the oldest batch's record for the resource queue) and the state
unit (two releases per slot count). The utilisation check of
scripts/check_floorplan.py fails at 55.05% against 53.0% within 0.5, since
the outline stays as frozen; it is listed in signoff/pending.

Global route
------------

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1363694 um
   worst slack max -132.0
   worst slack min -40.4
   [INFO FLW-0403] 39 input port buffers
   [INFO FLW-0404] 314 clock leaf size steps
   [INFO FLW-0405] 38 clock leaves split
   [INFO FLW-0406] worst clock leaf 40.0 ps at SS
       final |       0 |     600 |       17 |      1 |    14 |    +0.0% |  -61.672 |    -8986.9 |    -3616.6 |    143 | u_state_unit/u_state_ra

No overflow (M2 54.5%, M3 52.4%, M4 43.1% of resource). The new leaf target
took 314 size steps and 38 splits, against 121 and 7 at 50 ps. The setup
repair ended at -61.7 ps on the state table's pins, against -9.4 ps in the
ninth pass, which is below the 58.8 ps floor at which the stage refuses to
start detailed routing.

A timing report of the same endpoints on the clock-tree stage's database
(placement parasitics) showed the cause:

.. code-block:: text

   Startpoint: u_distributor/r_valid$_SDFF_PP0_
   Endpoint: u_state_unit/u_state_ram_3.u_macro
     471.5 ^ u_distributor/r_valid$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
    ...   22 cells of the two lanes' port choice and the state unit ...
    1407.5 v u_state_unit/u_state_ram_3.u_macro/addr_in[1] (fakeram7_128x64)
     311.3   clock network delay (propagated) at the macro
       1.1   slack (MET)

The resource lane's issue register feeds the ports' busy and credit terms,
those feed the draw lane's port choice, the resource lane's choice waited
for that, and the state table's read enable, which also selected the
macros' address and write pins, waited for both. The macros sit across the
block from the distributor, and their clock arrives 160 ps ahead of the
distributor's flops, so the wires of the global route took the path to
-61.7 ps.

Fix
---

* 0ad12f7: the resource lane's permission comes from the early match terms
  of the draw lane's choice (no draw-lane batch, or one with a short
  matching port), so the state-table address select and the resource
  lane's read no longer wait for the draw lane's full choice.
* 2e5f412: the state table's write buffer writes in the cycles that the
  distributor marks free of reads from those early terms, so the macros'
  address and write select leave the late read decision out. Only the read
  enable still waits for the draw lane's decision, as in the single-lane
  RTL.

Both pass every run of the bench at WINDOW_DEPTH 16 and 48. The eleventh
pass (runs/pass11.rst) starts from them.

Not run
-------

Detailed routing, extraction, the final views, our own checks and the
sign-off run were not reached in this pass.
