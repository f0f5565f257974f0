#!/usr/bin/env python3
"""Usage: scan_shift.py NETLIST CHAIN_LIST WORK_DIR"""

import glob
import os
import re
import subprocess
import sys

BENCH = "tb/scan/scan_shift_tb.sv"
MACRO_MODELS = sorted(glob.glob("rtl/macros/*.sv"))
TIMEOUT_S = 1800

# The kit's Liberty leaves the clock gates without a function, so they get this model.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            fields = line.split()
            if fields and fields[0] == "chain":
                if len(fields) != 7:
                    fail(f"{path}: unreadable line: {line.strip()}")
                chains[int(fields[1])] = (int(fields[5]), int(fields[6]))
    if sorted(chains) != list(range(16)):
        fail(f"{path}: chains {sorted(chains)} given, 0 to 15 expected")
    return chains


def cell_models(netlist, work_dir):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libs = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_TT_nldm_2*.lib*")))
    if not libs:
        fail(f"no Liberty files in {lib_dir}")
    plain = []
    for lib in libs:
        target = os.path.join(work_dir, os.path.basename(lib).removesuffix(".gz"))
        if not os.path.exists(target):
            data = subprocess.run(["zcat", "-f", lib], check=True, capture_output=True).stdout
            with open(target, "wb") as output:
                output.write(data)
        plain.append(target)
    models = os.path.join(work_dir, "cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {lib}" for lib in plain] + [f"write_verilog -noattr {models}"])
    subprocess.run(["yosys", "-q", "-p", script], check=True)

    with open(models) as model_file:
        known = set(re.findall(r"^module (\S+)\(", model_file.read(), re.M))
    known |= {re.search(r"module (\w+)", open(path).read()).group(1) for path in MACRO_MODELS}
    with open(netlist) as netlist_file:
        text = netlist_file.read()
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "assign"}
    extra = os.path.join(work_dir, "extra_cells.v")
    with open(extra, "w") as extra_file:
        for name in sorted(used - known):
            if name.startswith("ICG"):
                extra_file.write(ICG_MODEL.format(name=name))
            elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
                # Physical cells have no signal pins.
                extra_file.write(f"module {name} ();\nendmodule\n")
            else:
                fail(f"no model for cell {name}")
    return [models, extra]


def main():
    if len(sys.argv) != 4:
        fail(__doc__)
    netlist, chain_list, work_dir = sys.argv[1:]
    for path in (netlist, chain_list, BENCH):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(work_dir, exist_ok=True)
    chains = read_chains(chain_list)
    models = cell_models(netlist, work_dir)

    binary = os.path.join(work_dir, "scan_shift.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", BENCH, netlist, *models, *MACRO_MODELS],
                   check=True)
    plusargs = []
    for chain, (length, inversions) in sorted(chains.items()):
        plusargs += [f"+length{chain}={length}", f"+inversions{chain}={inversions}"]
    try:
        run = subprocess.run(["vvp", "-n", binary, *plusargs], capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIMEOUT_S} s")
    print(run.stdout, end="")
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("scan_shift: ")]
    if run.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("scan_shift: PASS"):
        if not verdicts:
            fail(f"simulation ended without a verdict (exit {run.returncode}): {run.stderr.strip()[-500:]}")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"could not run: {error}")
