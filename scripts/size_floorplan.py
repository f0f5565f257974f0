"""Size the 3:2 outline so that cells, taps and macros fill the target share of the core.

Run in openroad on the database after the scan swap and the taps:
    openroad -python -no_splash -exit scripts/size_floorplan.py --db build/flow/results/2_3_pdn.odb
"""
import argparse
import math
import re
import sys
from pathlib import Path

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_LEFT = 38 * SITE_WIDTH    # core offsets on the site and row grid
CORE_BOTTOM = 8 * ROW_HEIGHT
EDGE_SPACE = 2.0               # least space between the core and the die on the north and east sides


def measure(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            areas["macros"] += area
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            areas["taps"] += area
        else:
            areas["cells"] += area
    core = block.getCoreArea()
    areas["core"] = core.dx() * core.dy() / dbu ** 2
    return areas


def outline(unit):
    """Die of 3 by 2 units, and the core that the floorplan will snap inside it."""
    width, height = 3 * unit, 2 * unit
    columns = math.floor((width - CORE_LEFT - EDGE_SPACE) / SITE_WIDTH + 1e-6)
    rows = math.floor((height - CORE_BOTTOM - EDGE_SPACE) / ROW_HEIGHT + 1e-6)
    core = (CORE_LEFT, CORE_BOTTOM, CORE_LEFT + columns * SITE_WIDTH, CORE_BOTTOM + rows * ROW_HEIGHT)
    return (0.0, 0.0, width, height), core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--stages", default="flow/stages.mk")
    parser.add_argument("--target", type=float, default=53.0, help="utilisation in percent")
    parser.add_argument("--update", action="store_true", help="write DIE_AREA and CORE_AREA into the stages file")
    args = parser.parse_args()

    areas = measure(args.db)
    target = args.target / 100.0
    # Tap count follows the row length and count, so taps are held at their measured density
    tap_density = areas["taps"] / areas["core"]
    fixed = areas["cells"] + areas["macros"]
    needed = fixed / (target - tap_density)

    # Smallest 3:2 die on a 1 nm unit whose snapped core holds the target
    unit = math.sqrt(needed / 6.0)
    while True:
        die, core = outline(round(unit, 3))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        if (fixed + tap_density * core_area) / core_area <= target:
            break
        unit += 0.001
    utilisation = 100.0 * (fixed + tap_density * core_area) / core_area

    print(f"measured on {args.db}:")
    print(f"  standard cells after the scan swap  {areas['cells']:10.1f} um2")
    print(f"  taps and end caps                   {areas['taps']:10.1f} um2 ({100 * tap_density:.2f}% of the core)")
    print(f"  macros                              {areas['macros']:10.1f} um2")
    print(f"  core                                {areas['core']:10.1f} um2, "
          f"utilisation {100 * (fixed + areas['taps']) / areas['core']:.1f}%")
    print(f"needed core at {args.target:.1f}%: ({fixed:.1f}) / ({target:.3f} - {tap_density:.4f}) = {needed:.1f} um2")
    print(f"die  {die[2]:.3f} x {die[3]:.3f} um")
    print(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} "
          f"({core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2), "
          f"utilisation {utilisation:.2f}%")

    if args.update:
        stages = Path(args.stages)
        text = stages.read_text()
        text, dies = re.subn(r"^export DIE_AREA = .*$", "export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die),
                             text, flags=re.M)
        text, cores = re.subn(r"^export CORE_AREA = .*$", "export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core),
                              text, flags=re.M)
        if dies != 1 or cores != 1:
            sys.exit(f"{stages}: DIE_AREA and CORE_AREA must each be set once")
        stages.write_text(text)
        print(f"{stages} updated")


if __name__ == "__main__":
    main()
