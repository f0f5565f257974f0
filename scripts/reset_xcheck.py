#!/usr/bin/env python3
"""Usage: reset_xcheck.py WORK_DIR rtl [RTL_FILE ...] | reset_xcheck.py WORK_DIR netlist NETLIST"""

import glob
import json
import os
import subprocess
import sys

from scan_shift import cell_models

BENCH = "tb/reset/reset_xcheck_tb.sv"
MACRO_MODELS = sorted(glob.glob("rtl/macros/*.sv"))
GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_L.sv"
TIMEOUT_S = 1200


def fail(message):
    print(f"reset_xcheck: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3 or sys.argv[2] not in ("rtl", "netlist"):
        fail(__doc__)
    work_dir, mode, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(work_dir, exist_ok=True)

    if mode == "rtl":
        # Icarus cannot read the SystemVerilog as written, so Yosys elaborates it first, with the options of
        # synthesis: SYNTHESIS defined and assertions ignored, since the frontend does not elaborate $onehot0 (the
        # bench checks the assertions). Its multiplexers pass an unknown select on as unknown, which is stricter
        # than the if statements of the source.
        if not files:
            design = json.load(open("design.json"))
            files = design["files"]
        sources = [*files, *MACRO_MODELS, GATE_MODEL]
        for path in sources:
            if not os.path.exists(path):
                fail(f"{path} is missing")
        elaborated = os.path.join(work_dir, "rtl_elaborated.v")
        subprocess.run(["yosys", "-q", "-p",
                        f"read_slang -D SYNTHESIS --ignore-assertions {' '.join(sources)} --top maracal_dbc; proc; opt_clean; write_verilog -noattr {elaborated}"],
                       check=True)
        design_files = [elaborated]
    else:
        if len(files) != 1 or not os.path.exists(files[0]):
            fail("one existing netlist expected")
        design_files = [files[0], *cell_models(files[0], work_dir), *MACRO_MODELS]

    binary = os.path.join(work_dir, "reset_xcheck.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "reset_xcheck_tb", BENCH, *design_files], check=True)
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIMEOUT_S} s")
    print(run.stdout, end="")
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("reset_xcheck: ")]
    if run.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("reset_xcheck: PASS"):
        if not verdicts:
            fail(f"simulation ended without a verdict (exit {run.returncode}): {run.stderr.strip()[-500:]}")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"could not run: {error}")
