#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/rf_slice/results/asap7/rf_slice/base"

# The core width is rounded up to 0.432 um, which lowers the utilization by under half a point.
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
EAST_PATTERNS = ("disp_*", "wb_*")
PIN_LAYERS = ("M4", "M6")
PIN_TRACK_STEP = 3
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"
SCAN_CHAINS = 8
MIN_ROW_UM = 14.0
MACRO = "fakeregfile_128x64"
MACROS_PER_BANK = 5

# physical-only cells count in no utilization
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")

results = []


def record(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def flow_settings(config, names):
    """Effective values of the flow's variables, as make sees them."""
    removed = ROOT / "build/cells/removed.txt"
    if not removed.is_file():
        raise RuntimeError(f"{removed} is missing; run scripts/approved_cells.py first")
    if "FLOW_HOME" not in os.environ:
        raise RuntimeError("FLOW_HOME is not set")
    command = ["make", "-s", "-C", os.environ["FLOW_HOME"], f"DESIGN_CONFIG={config}",
               f"DONT_USE_CELLS={' '.join(removed.read_text().split())}"]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True)
    if output.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {output.stderr.strip()[-300:]}")
    values = {}
    for line in output.stdout.splitlines():
        name, _, value = line.partition(": ")
        values[name] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise RuntimeError(f"make printed no value for {', '.join(missing)}")
    return values


def load(path):
    import odb
    if not Path(path).is_file():
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().isBlock()


def check_settings(values):
    record("settings/top_layer", values["MAX_ROUTING_LAYER"] == TOP_LAYER,
           f"MAX_ROUTING_LAYER = {values['MAX_ROUTING_LAYER']}, {TOP_LAYER} wanted")
    chains = sum(int(spec.split(":")[1]) for spec in values["SCAN_CHAINS"].split())
    record("settings/scan_chains", chains == SCAN_CHAINS,
           f"SCAN_CHAINS = {values['SCAN_CHAINS']}, {SCAN_CHAINS} chains wanted")


def check_utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL:
            continue
        cells += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * cells / core_area
    ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    record("floorplan/utilization", ok,
           f"{utilization:.2f}% of {um(block, core.dx()):.3f} x {um(block, core.dy()):.3f} um, "
           f"{UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT} wanted")
    return utilization


def check_halos(block, halo_x, halo_y):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    short = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is None or um(block, halo.xMin()) < halo_x or um(block, halo.yMin()) < halo_y \
                or um(block, halo.xMax()) < halo_x or um(block, halo.yMax()) < halo_y:
            short.append(inst.getName())
    record("floorplan/halos", macros and not short,
           f"{len(macros)} macros, halo {halo_x} x {halo_y} um wanted, missing or smaller on {short[:3]}")

    intruding = []
    for row in block.getRows():
        box = row.getBBox()
        for inst in macros:
            bbox = inst.getBBox()
            keep_x = round(halo_x * block.getDbUnitsPerMicron())
            keep_y = round(halo_y * block.getDbUnitsPerMicron())
            if box.xMin() < bbox.xMax() + keep_x and box.xMax() > bbox.xMin() - keep_x \
                    and box.yMin() < bbox.yMax() + keep_y and box.yMax() > bbox.yMin() - keep_y:
                intruding.append(row.getName())
    record("floorplan/keep_out", not intruding,
           f"{len(intruding)} rows inside a macro's halo {intruding[:3]}")

    if macros:
        column = (min(inst.getBBox().xMin() for inst in macros), min(inst.getBBox().yMin() for inst in macros),
                  max(inst.getBBox().xMax() for inst in macros), max(inst.getBBox().yMax() for inst in macros))
        covered = {"below": False, "above": False}
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            if box.xMin() > column[0] or box.xMax() < column[2]:
                continue
            if box.yMax() <= column[1]:
                covered["below"] = True
            if box.yMin() >= column[3]:
                covered["above"] = True
        record("floorplan/channels", all(covered.values()),
               f"placement blockages across the column's channels: {covered}")

    rows = block.getRows()
    short_rows = [row.getName() for row in rows if um(block, row.getBBox().dx()) < MIN_ROW_UM]
    record("floorplan/row_length", rows and not short_rows,
           f"{len(rows)} rows, {len(short_rows)} shorter than {MIN_ROW_UM} um {short_rows[:3]}")


def pin_side(inst):
    """Edge of the macro that holds its signal pins."""
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    west = east = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if (pin.xMin() + pin.xMax()) / 2 < centre:
            west += 1
        else:
            east += 1
    if west and not east:
        return "west"
    if east and not west:
        return "east"
    return "both"


def check_macros(db, block):
    grid = db.getTech().getManufacturingGrid()
    banks = {"a": [], "b": []}
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        match = re.search(r"u_bank_([ab])\b.*u_macro(\d+)$", inst.getName())
        if inst.getMaster().getName() != MACRO or not match:
            record("macros/names", False, f"{inst.getName()} is no bank macro")
            continue
        banks[match.group(1)].append((int(match.group(2)), inst))
    record("macros/count", all(len(banks[bank]) == MACROS_PER_BANK for bank in banks),
           f"bank a {len(banks['a'])}, bank b {len(banks['b'])}, {MACROS_PER_BANK} each wanted")

    for bank, wanted in (("a", "west"), ("b", "east")):
        sides = {inst.getName(): pin_side(inst) for _, inst in banks[bank]}
        wrong = [name for name, side in sides.items() if side != wanted]
        record(f"macros/bank_{bank}_pins", banks[bank] and not wrong,
               f"pins face {wanted} wanted, wrong on {wrong}")

    columns = {}
    for bank in banks:
        xs = {inst.getBBox().xMin() for _, inst in banks[bank]}
        columns[bank] = xs
        stack = sorted(banks[bank], key=lambda entry: entry[0])
        stacked = all(upper.getBBox().yMin() == lower.getBBox().yMax()
                      for (_, lower), (_, upper) in zip(stack, stack[1:]))
        record(f"macros/bank_{bank}_column", len(xs) == 1 and stacked,
               f"one column, macro 0 at the bottom, abutted: x {sorted(um(block, x) for x in xs)}")
    if len(columns["a"]) == 1 and len(columns["b"]) == 1 and banks["a"] and banks["b"]:
        a_east = banks["a"][0][1].getBBox().xMax()
        record("macros/back_to_back", a_east == min(columns["b"]),
               f"bank a ends at {um(block, a_east)} um, bank b starts at {um(block, min(columns['b']))} um")

    loose = [inst.getName() for _, entries in banks.items() for _, inst in entries
             if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")
             or inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
    record("macros/fixed_on_grid", not loose, f"off the {grid} dbu grid or not fixed: {loose[:3]}")


def check_pins(db, block):
    tech = db.getTech()
    die = block.getDieArea()
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    wrong_side = []
    wrong_layer = []
    unplaced = []
    by_track = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes() or pins[0].getPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer()
        if box.xMax() >= die.xMax():
            side = "east"
        elif box.xMin() <= die.xMin():
            side = "west"
        else:
            side = "north or south"
        wanted = "east" if any(fnmatch.fnmatchcase(name, pattern) for pattern in EAST_PATTERNS) else "west"
        if side != wanted:
            wrong_side.append(f"{name} on {side}")
        if layer.getName() not in PIN_LAYERS or layer.getRoutingLevel() > top_level:
            wrong_layer.append(f"{name} on {layer.getName()}")
        by_track.setdefault((side, layer.getName()), []).append((box.yMin() + box.yMax()) // 2)
    record("pins/placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    record("pins/sides", not wrong_side, f"east {EAST_PATTERNS}, west the rest; wrong: {wrong_side[:5]}")
    record("pins/layers", not wrong_layer, f"{PIN_LAYERS} wanted; wrong: {wrong_layer[:5]}")

    crowded = []
    for (side, layer_name), ys in by_track.items():
        pitch = tech.findLayer(layer_name).getPitch()
        ys.sort()
        gaps = [upper - lower for lower, upper in zip(ys, ys[1:])]
        if gaps and min(gaps) < PIN_TRACK_STEP * pitch:
            crowded.append(f"{side} {layer_name} {um(block, min(gaps))} um")
    record("pins/spacing", not crowded, f"every {PIN_TRACK_STEP}rd track at most; closer: {crowded}")

    supply = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    supply_layers = {box.getTechLayer().getName() for bterm in supply
                     for pin in bterm.getBPins() for box in pin.getBoxes()}
    record("pins/supply", supply and supply_layers == {SUPPLY_LAYER},
           f"{len(supply)} supply ports on {sorted(supply_layers)}, {SUPPLY_LAYER} wanted")

    level = block.getMaxRoutingLayer()
    record("routing/top_layer", 0 < level <= top_level,
           f"database routes up to level {level}, {TOP_LAYER} is level {top_level}")


def sinks(net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        found += [("port", bterm.getName()) for bterm in current.getBTerms()
                  if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif re.match(r"(BUF|INV|HB)", master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        stack.append(output.getNet())
    return found


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        net = source.getNet() if source else None
    return None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    chains = []
    problems = []
    for port in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{port}]")
        if scan_in is None:
            problems.append(f"no port scan_in[{port}]")
            continue
        chain = []
        reached = sinks(scan_in.getNet())
        while True:
            scan_flops = [inst for kind, inst in reached if kind == "flop"]
            ports = [name for kind, name in reached if kind == "port" and name.startswith("scan_out")]
            if len(scan_flops) == 1 and not ports:
                chain.append(scan_flops[0])
                if len(chain) > len(flops):
                    problems.append(f"chain {port} loops")
                    break
                reached = sinks(scan_flops[0].findITerm("QN").getNet())
                continue
            if not scan_flops and ports == [f"scan_out[{port}]"]:
                break
            where = chain[-1].getName() if chain else f"scan_in[{port}]"
            problems.append(f"chain {port} after {where} reaches {len(scan_flops)} scan inputs and {ports}")
            break
        chains.append(chain)
    record("scan/chains", not problems and len(chains) == SCAN_CHAINS,
           f"{len(chains)} chains traced from scan_in to scan_out; {problems[:3]}"
           + ("; not stitched: chains are stitched after global placement" if len(flops) and all(not chain for chain in chains) else ""))

    mixed = []
    for port, chain in enumerate(chains):
        domains = {clock_port(inst) for inst in chain}
        if len(domains) != 1 or None in domains:
            mixed.append(f"chain {port}: {sorted(str(domain) for domain in domains)}")
    record("scan/domains", chains and not mixed, f"one clock domain a chain; mixed: {mixed[:3]}")

    chained = sum(len(chain) for chain in chains)
    lengths = [len(chain) for chain in chains]
    record("scan/coverage", flops and chained == len(flops),
           f"{chained} of {len(flops)} scan flops on chains, lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed slice to its floorplan and scan targets.")
    parser.add_argument("--config", default=str(ROOT / "flow/rf_slice/config.mk"))
    parser.add_argument("--floorplan", default=str(RESULTS / "2_floorplan.odb"),
                        help="database for the starting utilization")
    parser.add_argument("--placed", default=str(RESULTS / "3_place.odb"))
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL setup: openroad is not installed")
            return 1
        os.execv(openroad, [openroad, "-python", "-exit", __file__] + sys.argv[1:])

    try:
        values = flow_settings(args.config, ["MAX_ROUTING_LAYER", "SCAN_CHAINS",
                                             "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
        check_settings(values)
        _, floorplan = load(args.floorplan)
        check_utilization(floorplan)
        db, placed = load(args.placed)
        check_halos(placed, float(values["MACRO_ROWS_HALO_X"]), float(values["MACRO_ROWS_HALO_Y"]))
        check_macros(db, placed)
        check_pins(db, placed)
        check_scan(placed)
    except Exception as error:
        record("setup", False, f"{type(error).__name__}: {error}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
