Integration notes
=================

These notes are for the chip team that places ``maracal_dbc``. The ports and
registers are specified in interface.rst, and the floorplan in floorplan.rst.

Connections
-----------

* The command input, the four batch ports with their completion returns, and
  the retire output land on the north edge in the channel's frozen order, from
  west to east: command input, bat0, cpl0, bat1, cpl1, bat2, cpl2, bat3, cpl3,
  retire. The pin-order file for the channel is ``flow/pin_order.csv``,
  written by ``scripts/pin_order.py``.
* ``core_clk`` enters on the north edge between cpl1 and bat2. The register
  port, ``cfg_clk``, both resets and the test pins are on the west edge.
* Signals use M1 to M7. The supply pins are the M9 straps of the block's
  mesh (VDD and VSS). Nothing of the chip may route over the block on M8 or
  M9 apart from the supply mesh.

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's port registers, at
both corners, and are given in the constraints for both directions of each
interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Delay outside the block (input or output delay)
   * - command input (``cmd_*``)
     - core_clk
     - 590 ps
   * - batch ports (``batK_*``)
     - core_clk
     - 530 ps
   * - completion returns (``cplK_*``)
     - core_clk
     - 470 ps
   * - retire output (``ret_*``)
     - core_clk
     - 470 ps
   * - register port (``reg_*``)
     - cfg_clk
     - 2 ns

Each ready input (``batK_ready``, ``ret_ready``) drives the load enable of
its output register directly, so those inputs have about 580 ps inside the
block after their budget. ``cmd_ready`` leaves a flop.

Resets and clocks
-----------------

* ``core_rst_n`` and ``cfg_rst_n`` are asynchronous inputs, synchronised
  inside the block for assertion and release. They must stay low for at
  least 32 core_clk cycles and 8 cfg_clk cycles, with both clocks running.
* The front ends must be reset or drained together with ``core_rst_n``. A
  completion from before a core reset could otherwise match a tag issued
  after it.
* After a core reset the core uses the reset values of ``CONFIG`` and
  ``CREDIT`` until software writes them again. A reset of the register domain
  alone leaves the core on the configuration it last applied.
* ``cfg_clk`` is asynchronous to ``core_clk``. Every crossing inside the block
  is synchronised, so no timing relation between the clocks is needed.

Test
----

``scan_en`` and ``test_mode`` must be held at 0 in functional use. In shift
mode both clocks come from the tester at 10 ns, with ``scan_en`` at 1. There
are 16 chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on
core_clk and chain 15 on cfg_clk. The scan flops have only an inverting
output, so a chain may invert its data. The chain lengths are listed in the
hand-off.

Hand-off views
--------------

``make views`` writes the views of the final database under ``build/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``maracal_dbc.gds``
     - layout, in which the SRAM macros are empty cells
   * - ``maracal_dbc.lef``
     - abstract with the signal pins, the VDD and VSS straps on M9, and an obstruction over the whole block on
       every layer from M1 to M9
   * - ``maracal_dbc_slow.lib``, ``maracal_dbc_fast.lib``
     - timing models at SS and FF in functional mode, on the extracted parasitics
   * - ``maracal_dbc.v``
     - final netlist
   * - ``maracal_dbc.spef``
     - extracted parasitics, which serve both corners
   * - ``maracal_dbc_func.sdc``, ``maracal_dbc_shift.sdc``
     - constraints of each mode
   * - ``maracal_dbc_slow_clock.rpt``, ``maracal_dbc_fast_clock.rpt``
     - clock properties, latency and skew at SS and FF in functional mode, on
       the extracted parasitics
   * - ``maracal_dbc_slow_timing.rpt``, ``maracal_dbc_fast_timing.rpt``
     - worst and total negative slack for setup and hold, and the 20 worst
       setup and hold paths of each path group, at SS and FF in functional
       mode, on the extracted parasitics
   * - ``maracal_dbc_scan_chains.txt``
     - each chain's clock, scan pins, length and inversions, and its flops
       from ``scan_in`` to ``scan_out``

Notes on the views:

* Every input has setup and hold arcs to its clock, and every output a
  clock-to-output arc. The resets have a setup arc only. Inputs that no
  register samples in functional mode have no arc (``scan_en``,
  ``test_mode``, ``cmd_type[7:5]``, ``reg_wdata[23]`` and ``reg_wdata[31]``).
* The models are written without the driving cell and the load that the
  block's constraints put on the ports, so the chip's own drivers and wires
  are timed against them. They keep the block's OCV derates but not its
  clock uncertainty.
* In the SDC files each port budget refers to a named register clock pin,
  the one nearest the mean clock arrival, so they need none of the block's
  scripts.
* The clock and timing reports are timed against the block's own functional
  constraints, with the driving cell and load on every port, clock
  uncertainty and 5% OCV. Macro clock pins count with their internal
  latency. Figures on paths through the SRAM macros rest on their
  typical-only abstract views and are estimates.
