"""Hold the placed design and the flow's settings to the floorplan and scan targets.

    openroad -python -no_splash -exit scripts/check_floorplan.py --db build/flow/results/3_1_global_place.odb

Each item prints PASS or FAIL. An item that fails while signoff/pending lists its key
(check_floorplan_ITEM) prints OPEN and does not fail the run.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

import odb

UTILISATION_TARGET = 53.0
UTILISATION_TOLERANCE = 0.5
ASPECT = 1.5
CHANNEL_MIN = 4.0
ORIENTATIONS = {"R0", "MY"}
SIGNAL_TOP = "M7"
SUPPLY_PIN_LAYER = "M9"
CHAINS = {"core_clk": 15, "cfg_clk": 1}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Checks:
    def __init__(self, pending):
        self.pending = pending
        self.failed = False

    def item(self, name, passed, detail):
        if passed:
            state = "PASS"
        elif f"check_floorplan_{name}" in self.pending:
            state = "OPEN"
        else:
            state = "FAIL"
            self.failed = True
        print(f"{state} {name}: {detail}")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export (\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pending(path):
    if not Path(path).exists():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu ** 2


def utilisation(block):
    dbu = block.getDbUnitsPerMicron()
    used = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts())
    core = block.getCoreArea()
    return 100.0 * used / (core.dx() * core.dy() / dbu ** 2)


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def clock_root(iterm):
    """Port that clocks a pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        clock = inst.findITerm("CLK")
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        if clock is not None:
            iterm = clock
        elif len(inputs) == 1:
            iterm = inputs[0]
        else:
            return None
    return None


def scan_loads(net, index, depth=0):
    """SI pins and the chain's scan output reached from a net, through the buffers and inverters of repair."""
    found = []
    if any(bterm.getName() == f"scan_out[{index}]" for bterm in net.getBTerms()):
        found.append("out")
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(iterm.getInst())
        elif re.match(r"(BUF|INV|HB)", master) and depth < 8:
            output = next((term for term in iterm.getInst().getITerms() if term.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found += scan_loads(output.getNet(), index, depth + 1)
    return found


def trace_chain(block, index):
    """Flops from scan_in[index] to scan_out[index], or None when the chain is not closed."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    flops = []
    while net is not None and len(flops) <= 100000:
        loads = scan_loads(net, index)
        if loads == ["out"]:
            return flops
        following = [load for load in loads if load != "out"]
        if len(following) != 1:
            return None
        flops.append(following[0])
        net = following[0].findITerm("QN").getNet()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--floorplan-db", help="database after the scan swap and taps (default: 2_3_pdn.odb beside --db)")
    parser.add_argument("--stages", default="flow/stages.mk")
    parser.add_argument("--pins", default="flow/pin_order.csv")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    checks = Checks(read_pending(args.pending))
    settings = read_settings(args.stages)
    floorplan_path = args.floorplan_db or str(Path(args.db).with_name("2_3_pdn.odb"))
    for path in (args.db, floorplan_path, args.pins):
        if not Path(path).exists():
            sys.exit(f"FAIL input: {path} is missing")
    _, floorplan = load(floorplan_path)
    db, block = load(args.db)
    dbu = block.getDbUnitsPerMicron()

    # UTILISATION
    value = utilisation(floorplan)
    checks.item("utilisation", abs(value - UTILISATION_TARGET) <= UTILISATION_TOLERANCE,
                f"{value:.2f}% of the core at floorplan after the scan swap and taps "
                f"(target {UTILISATION_TARGET}% within {UTILISATION_TOLERANCE}); {utilisation(block):.2f}% placed")

    # OUTLINE
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    setting = [float(value) for value in settings.get("DIE_AREA", "").split()]
    checks.item("outline", abs(width / height - ASPECT) < 0.001 and setting[2:] == [width, height],
                f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, long side north; "
                f"DIE_AREA {setting[2:]}")

    # MACROS
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    checks.item("macro_orientation", len(macros) == 16 and not wrong,
                f"{len(macros)} macros, all R0 or MY" if not wrong else f"not R0 or MY: {wrong}")

    # KEEP-OUTS
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * dbu
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * dbu
    faults = []
    for inst in macros:
        box = inst.getBBox()
        keepout = odb.Rect(int(box.xMin() - halo_x) + 1, int(box.yMin() - halo_y) + 1,
                           int(box.xMax() + halo_x) - 1, int(box.yMax() + halo_y) - 1)
        for row in block.getRows():
            if overlaps(row.getBBox(), keepout):
                faults.append(f"row {row.getName()} inside the halo of {inst.getName()}")
                break
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for port in range(4):
        pair = sorted((inst for inst in macros if f"u_port_queue_{port}" in inst.getName()),
                      key=lambda inst: inst.getBBox().xMin())
        if len(pair) != 2:
            faults.append(f"port queue {port} has {len(pair)} macros")
            continue
        west, east = pair
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            faults.append(f"port queue {port} pins do not face the channel")
        if channel < CHANNEL_MIN:
            faults.append(f"port queue {port} channel {channel:.2f} um")
        mouth = odb.Rect(west.getBBox().xMax(), west.getBBox().yMax(), east.getBBox().xMin(),
                         west.getBBox().yMax() + dbu)
        if not any(overlaps(mouth, blockage) for blockage in soft):
            faults.append(f"port queue {port} channel mouth has no soft blockage")
    checks.item("keepouts", not faults, "; ".join(faults[:5]) if faults else
                f"halos {halo_x / dbu} x {halo_y / dbu} um clear of rows, four queue channels of at least "
                f"{CHANNEL_MIN} um with soft blockages over their mouths")

    # PINS
    faults = []
    north = []
    with open(args.pins) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    listed = {row["pin"] for row in rows}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getName() not in listed:
            faults.append(f"{bterm.getName()} is not in {args.pins}")
    for row in rows:
        bterm = block.findBTerm(row["pin"])
        if bterm is None:
            faults.append(f"{row['pin']} is not a port")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            faults.append(f"{row['pin']} has {len(boxes)} shapes")
            continue
        box = boxes[0]
        side = {"north": box.yMax() == die.yMax(), "west": box.xMin() == die.xMin()}
        if not side.get(row["edge"], False):
            faults.append(f"{row['pin']} is not on the {row['edge']} edge")
        if box.getTechLayer().getName() != row["layer"]:
            faults.append(f"{row['pin']} is on {box.getTechLayer().getName()}, not {row['layer']}")
        if row["edge"] == "north":
            north.append((int(row["order"]), (box.xMin() + box.xMax()) / 2, row["pin"]))
    placed = [pin for _, _, pin in sorted(north, key=lambda entry: entry[1])]
    ordered = [pin for _, _, pin in sorted(north)]
    if placed != ordered:
        first = next(index for index, (a, b) in enumerate(zip(placed, ordered)) if a != b)
        faults.append(f"north order breaks at position {first + 1}: {placed[first]} placed where "
                      f"{ordered[first]} belongs")
    checks.item("pins", not faults, "; ".join(faults[:5]) if faults else
                f"{len(rows)} pins on their edges and layers, {len(north)} north pins in the frozen order")

    # ROUTING LAYERS
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_TOP:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {SIGNAL_TOP}")
    top = LAYER_ORDER.index(SIGNAL_TOP)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if not supply and LAYER_ORDER.index(layer) > top:
                    faults.append(f"signal pin {bterm.getName()} on {layer}")
                if supply and layer != SUPPLY_PIN_LAYER:
                    faults.append(f"supply pin {bterm.getName()} on {layer}")
    checks.item("routing_layers", not faults, "; ".join(faults[:5]) if faults else
                f"signals M1 to {SIGNAL_TOP} (MAX_ROUTING_LAYER and pins), supply pins on {SUPPLY_PIN_LAYER}")

    # SCAN FLOPS
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFF") and "reset_sync" not in inst.getName()]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    checks.item("scan_flops", not plain and scan,
                f"{len(scan)} scan flops, every flop but the reset synchronisers" if not plain
                else f"{len(plain)} flops without scan, first {plain[0]}")

    # CHAINS
    faults = []
    domains = {}
    chained = 0
    for index in range(16):
        flops = trace_chain(block, index)
        if flops is None:
            faults.append(f"chain {index} is not stitched from scan_in[{index}] to scan_out[{index}]")
            continue
        roots = {clock_root(flop.findITerm("CLK")) for flop in flops}
        if len(roots) != 1:
            faults.append(f"chain {index} mixes clocks {sorted(map(str, roots))}")
            continue
        root = roots.pop()
        domains[root] = domains.get(root, 0) + 1
        if re.search(r"_sync.*stage1_q", flops[-1].getName()):
            faults.append(f"chain {index} ends on the synchroniser stage {flops[-1].getName()}")
        chained += len(flops)
    if not faults and domains != CHAINS:
        faults.append(f"chains by clock {domains}, expected {CHAINS}")
    if not faults and chained != len(scan):
        faults.append(f"{chained} of {len(scan)} scan flops in chains")
    checks.item("chains", not faults,
                "; ".join(faults[:3]) + (f" (and {len(faults) - 3} more)" if len(faults) > 3 else "") if faults
                else f"16 chains, {CHAINS['core_clk']} on core_clk and {CHAINS['cfg_clk']} on cfg_clk, {chained} flops")

    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
