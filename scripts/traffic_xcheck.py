#!/usr/bin/env python3
"""Usage: traffic_xcheck.py WORK_DIR rtl [RTL_FILE ...]

Four-state run of tb/xcheck/traffic_xcheck_tb.sv: states, draws, flushes, back-pressure, completions and register
reads after both resets, with no output that the interface makes meaningful allowed to be unknown. A bit that
nothing drives reads unknown here, where a two-valued simulator reads it as 0. It runs on the RTL only: no netlist
has been run with this bench."""

import sys

from reset_xcheck import run_check

if __name__ == "__main__":
    run_check("traffic_xcheck", "tb/xcheck/traffic_xcheck_tb.sv", "traffic_xcheck_tb", sys.argv, __doc__, modes=("rtl",))
