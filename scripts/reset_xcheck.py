#!/usr/bin/env python3
"""Usage: reset_xcheck.py WORK_DIR rtl [RTL_FILE ...] | reset_xcheck.py WORK_DIR netlist NETLIST"""

import glob
import json
import os
import re
import subprocess
import sys

from scan_shift import cell_models

MACRO_MODELS = sorted(glob.glob("rtl/macros/*.sv"))
GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_L.sv"
TIMEOUT_S = 1200


class CheckFailed(Exception):
    """A check that cannot run: a missing file, a bad command line or a time-out."""


def design_files(work_dir, mode, files):
    """The design as Icarus reads it: the RTL as Yosys elaborates it, or a netlist with its cell models."""
    if mode == "rtl":
        # Icarus cannot read the SystemVerilog as written, so Yosys elaborates it first, with the options of
        # synthesis: SYNTHESIS defined and assertions ignored, since the frontend does not elaborate $onehot0 (the
        # bench checks the assertions). Its multiplexers pass an unknown select on as unknown, which is stricter
        # than the if statements of the source, and a bit that nothing drives stays unknown.
        if not files:
            design = json.load(open("design.json"))
            files = design["files"]
        sources = [*files, *MACRO_MODELS, GATE_MODEL]
        for path in sources:
            if not os.path.exists(path):
                raise CheckFailed(f"{path} is missing")
        elaborated = os.path.join(work_dir, "rtl_elaborated.v")
        subprocess.run(["yosys", "-q", "-p",
                        f"read_slang -D SYNTHESIS --ignore-assertions {' '.join(sources)} --top maracal_dbc; proc; opt_clean; write_verilog -noattr {elaborated}"],
                       check=True)
        return [elaborated]
    if len(files) != 1 or not os.path.exists(files[0]):
        raise CheckFailed("one existing netlist expected")
    return [files[0], *cell_models(files[0], work_dir), *MACRO_MODELS]


def run_check(name, bench, top, argv, usage, modes=("rtl", "netlist")):
    """Runs BENCH on the design in four states and passes only on one line 'NAME: PASS' from the bench."""
    try:
        if len(argv) < 3 or argv[2] not in modes:
            raise CheckFailed(usage.strip().splitlines()[0])
        work_dir, mode, files = argv[1], argv[2], argv[3:]
        os.makedirs(work_dir, exist_ok=True)
        if not os.path.exists(bench):
            raise CheckFailed(f"{bench} is missing")
        sources = design_files(work_dir, mode, files)
        binary = os.path.join(work_dir, f"{name}.vvp")
        subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", top, bench, *sources], check=True)
        try:
            run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"simulation ran past {TIMEOUT_S} s")
    except (OSError, subprocess.CalledProcessError, CheckFailed) as error:
        print(f"{name}: FAIL could not run: {error}")
        sys.exit(1)
    print(run.stdout, end="")
    verdicts = [line for line in run.stdout.splitlines() if re.match(rf"{name}: (PASS|FAIL)\b", line)]
    if run.returncode != 0 or len(verdicts) != 1:
        print(f"{name}: FAIL could not run: the simulation gave {len(verdicts)} verdicts and exit {run.returncode}: "
              f"{run.stderr.strip()[-500:]}")
        sys.exit(1)
    if not verdicts[0].startswith(f"{name}: PASS"):
        sys.exit(1)


if __name__ == "__main__":
    run_check("reset_xcheck", "tb/reset/reset_xcheck_tb.sv", "reset_xcheck_tb", sys.argv, __doc__)
