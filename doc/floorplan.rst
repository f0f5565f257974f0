Floorplan
=========

The block is a 3:2 rectangle with the long side north, 251.481 um by
167.654 um. The core is inset by 2.052 um on the west and 2.160 um on the
south, which puts its corner on the site and row grid, and by about 2 um on
the other two sides. The wide interfaces enter on the north edge, and the
register port, ``cfg_clk``, the resets and the test pins on the west edge.
The sixteen macros stand along the south edge and the two sides, and the
window with its comparators takes the band under the north edge.

Outline
-------

The outline is sized from the area at floorplan, after the scan swap and the
taps, so that cells, taps and macros fill 53% of the core. Placement repair,
the clock tree and hold buffers come on top of that figure.
``scripts/size_floorplan.py`` measures the database of the power-grid stage
and writes ``DIE_AREA`` and ``CORE_AREA`` into ``flow/stages.mk``
(``make size-floorplan``). The figures below are from the synthesis of the RTL
at ``WINDOW_DEPTH`` 16 (commit 82adca0, with the abutment and room bits
computed a cycle ahead). They move with the RTL, and the
outline is fixed when the RTL is frozen.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after the scan swap
     - 16,674.7
   * - taps and end caps
     - 161.2 (0.41% of the core)
   * - macros (4 x 361.2, 2 x 351.1, 2 x 280.9, 8 x 234.1)
     - 4,581.3

The taps follow the length and number of rows, so we hold them at their
measured share of the core. The core must then be::

    A_core = (16,674.7 + 4,581.3) / (0.530 - 0.0041) = 40,415 um2

The smallest die of 3 by 2 units, on a 1 nm grid, whose snapped core holds that
figure is 251.481 um by 167.654 um (42,161.6 um2), with a core of 247.428 um
by 163.350 um (40,417.4 um2) at 53.00%. ``make check-floorplan`` holds the database to
53% within half a point.

Macros
------

The macros' signal pins all lie on one long edge (x = 0 on M4), so only R0 and
MY are used, and every pin edge faces logic or a shared channel.
``flow/macro_place.tcl`` finds each macro by its master and the instance path
of its unit, and places it from the core box and the pin spans.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Place
     - Orientation
   * - state table
     - 4 x fakeram7_128x64
     - stacked in the south-west corner, flush with both core edges
     - MY, pins east to the state unit
   * - payload store
     - 2 x fakeregfile_128x64
     - back to back above the gap between port queues 1 and 2, 6 um above them
     - R0 west, MY east
   * - port queues
     - 8 x fakeregfile_64x64
     - pairs on the south edge, each centred under its own batch port's pins
     - MY west, R0 east, facing a 4 um channel
   * - sequence table
     - 2 x fakeram7_256x32
     - stacked on the east edge, 6 um below the core top
     - R0, pins west

Macros stand flush with the core edge wherever rows beside them would be
shorter than 14 um. Rows are cut 0.54 um around every macro, and the channel
of each queue pair keeps rows 2.9 um wide for the hold buffers of the queue
pins. Each row segment ends in a tap cell at both ends, the channels included.
A soft blockage covers the 6 um above each channel mouth, so that global
placement leaves the queue pins a way north. Queue read data then crosses the
block northwards to the output registers under the batch pins.

Pins
----

``scripts/pin_order.py`` writes ``flow/pin_order.csv`` from the top module's
port list and the outline, and the floorplan stage places every port from it.
A port missing from the file stops the stage.

* North, west to east: command input, bat0, cpl0, bat1, cpl1, ``core_clk``,
  bat2, cpl2, bat3, cpl3, retire. That is 817 pins at 0.286 um on average,
  alternating M5 and M7, with two empty slots between groups, so each group's
  span follows its width. ``core_clk`` lies 142.2 um from the west end.
* West, north to south: register port, ``cfg_clk``, ``cfg_rst_n``,
  ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``. The
  112 pins alternate M4 and M6 above the state table, from 164.3 um down to
  92.8 um.

Every pin sits on a track of its layer, 0.5 um deep from the die edge.

Power grid
----------

``flow/pdn.tcl`` builds one grid for the core and a macro grid that joins the
macros' M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 5.4 (2.16 over macros)
     - straps over logic and across the macros' M4 pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over logic and macros
   * - M7
     - vertical
     - 0.544
     - 21.6
     - join M6 to M8, which both run horizontally
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh, and the block's supply pins

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um,
because pdngen's default arrays break the deck's via spacing there. The
platform gives M8 and M9 no resistance, so every stage sets them to the
extraction rules' 8.4e-3 and 8.9e-3 kohm/um. The IR budget is shared as
1.5% in the rails and first vias, 1% in M5 and M6, and 0.5% in M8 and M9.
The whole sign-off run of the seventh pass (runs/pass7.rst) reports a static
drop of 2.71% on VDD and 2.51% on VSS. Both figures are estimates, because
the SRAM macros have abstract views only.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every DFFHQN by the SDFH
of its drive (SDFHx1 for DFFHQNx1, and so on). SDFH has only QN, like the
DFFHQN it replaces, so the chains invert. The reset synchronisers stay plain.
SE goes to ``scan_en``.

After global placement, ``flow/scan_stitch.tcl`` cuts the flops into 16 chains
by place. The ``core_clk`` flops fall into 15 horizontal bands, north to
south, and each chain runs east along the lower half of its band and back west
along the upper half, so that both ends lie near the scan pins. The
``cfg_clk`` flops make chain 15. A chain never ends on the first stage of a
synchroniser. Each scan output takes over from the tie cell that the RTL
leaves on it.

Checks
------

``make ci-flow`` runs the flow through global placement and then
``flow/ci_checks.tcl`` in both modes. It fails on a constraint that matches
nothing, an unconstrained endpoint, a macro that is not fixed, not R0 or MY,
off the grid, outside the core or overlapping another, and on a supply pin
that is not on its net or a grid that does not reach every macro and tap.
In shift mode OpenSTA passes no clock edge through an ICG whose test enable is
held at 1, so the check holds the scan flops' SE pins at 1 instead of the port.
An endpoint that only a ``set_max_delay`` from an unclocked port reaches, such
as the first stage of a reset synchroniser, counts as timed. ``make
ci-checks-bad`` runs the checks on ``tests/cases/ci_unmatched.sdc``, which
misspells a port, and passes only when they fail on it.

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed
database for the utilisation at floorplan, the outline, the keep-outs and
channels, the pin edges, layers and north order against the pin-order file,
the macro orientations, the routing layers, the scan flops and the 16 chains.
``make check-floorplan-bad`` runs it on ``tests/cases/floorplan_bad.mk``, a
square outline with signals allowed onto M9, and passes only when both of
those items fail.
