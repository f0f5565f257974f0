Placement at window depth 16
============================

The first placement of the whole RTL at ``WINDOW_DEPTH`` 16 (RTL of commit
6532dc2): synthesis, the outline sized from the area after the scan swap and
taps, macro and pin placement, the grid, the scan swap and stitching, global
and detailed placement with repair at the slow and fast corners. Clocks are
ideal, with 5% OCV and 35 ps uncertainty.

From ``flow/place_report.tcl``::

    core 38946.4 um2, cells and taps 15422.9 um2, macros 4581.3 um2, utilisation 51.4%
    slow: setup WNS 1.9 ps, TNS 0.0 ps, hold WNS 7.5 ps
    fast: setup WNS 361.3 ps, TNS 0.0 ps, hold WNS -14.7 ps

Endpoints within 10% of the period (118 ps), by unit::

    unit               <118ps   worst_ps  startpoint -> endpoint
    u_distributor          22       95.8  u_distributor/event_batch -> u_distributor/head_state_held[27]
    u_payload              32       79.3  u_ingress/in_data[86] -> u_payload/free_count_q[7]
    u_retire             1082       17.5  u_retire/completion_tag[3][3] -> u_retire/complete[254]
    u_state_unit           33       15.8  u_distributor/event_batch -> u_state_unit/u_state_ram_3 addr_in[3]
    u_window              331        1.9  u_ingress/in_data[30] -> u_window/close_record[166]

Setup meets at placement, inside the plan's 5% (59 ps) before routing. The
window's close record and the retire unit's completion scoreboard hold the
most critical endpoints, as the unit-level estimates foresaw, so they are
where the clock tree's skew and routing will bite first. The fast-corner hold
misses of 14.7 ps are left to the repair after the clock tree, where the
macros' early clocks set the real hold picture.

``scripts/check_floorplan.py`` on the global placement passed every item:
52.58% at floorplan after the scan swap and taps, a 246.891 x 164.594 um die,
16 macros in R0 or MY, channels and blockages, 817 north pins in the frozen
order, signals on M1 to M7, and 16 chains of 16,397 scan flops.

Not run: the clock tree, routing and extraction, so none of these figures is
a sign-off figure.
