#!/usr/bin/env python3
import argparse
import os
import shutil
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # the odb module exists only inside OpenROAD's interpreter
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("error: openroad not found")
    os.execv(openroad, [openroad, "-python", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

# The power grid records its bump columns, 50 um apart, on the block. Along a column the
# rails alternate every 25 um, so that each rail has its own bumps at a 50 um pitch, and
# neighbouring columns start with opposite rails.
BUMP_STEP = 25.0
PAD = 16.0
FEED_OFFSETS = (-6.0, 0.0, 6.0)
SLICE = "rf_slice"
LOG_MACRO = "fakeram_256x128"
BANK_PAIR_WIDTH = 16.72
RAILS = ("VDD", "VSS")


def microns(value, dbu):
    return value / dbu


def overlaps(box, x, y, half):
    x1, y1, x2, y2 = box
    return x + half > x1 and x - half < x2 and y + half > y1 and y - half < y2


def bump_sites(block, dbu):
    height = microns(block.getDieArea().yMax(), dbu)
    recorded = odb.dbStringProperty.find(block, "bump_columns")
    if recorded is None:
        raise SystemExit("error: the block records no bump columns, run the power grid first")
    columns = [float(value) for value in recorded.getValue().split()]
    rows = int((height - PAD) // BUMP_STEP) + 1
    first_y = (height - (rows - 1) * BUMP_STEP) / 2
    sites = []
    for column, x in enumerate(columns):
        for row in range(rows):
            rail = RAILS[(column + row) % 2]
            sites.append((rail, round(x, 3), round(first_y + row * BUMP_STEP, 3)))
    return sites


def bank_centre(block, dbu):
    centres = [microns((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2, dbu)
               for inst in block.getInsts() if inst.getMaster().getName() == SLICE]
    if not centres:
        raise SystemExit("error: no rf_slice instance")
    return sum(centres) / len(centres)


def m9_straps(block, dbu, rail):
    net = block.findNet(rail)
    if net is None:
        raise SystemExit(f"error: no {rail} net")
    straps = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() == "M9":
                straps.append(tuple(microns(value, dbu) for value in (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
    return straps


def feed_points(straps, x, y):
    points = []
    for x1, y1, x2, y2 in straps:
        centre = (x1 + x2) / 2
        if abs(centre - x) > PAD / 2:
            continue
        for offset in FEED_OFFSETS:
            if y1 <= y + offset <= y2:
                points.append((round(centre, 3), round(y + offset, 3)))
    return points


def coverage(block, dbu, sites, centre):
    # every log row and every slice's bank columns need a bump of each rail over them
    areas = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        bounds = [microns(value, dbu) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        if inst.getMaster().getName() == LOG_MACRO:
            key = f"log row at y {bounds[1]:.3f}"
            if key in areas:
                areas[key] = [min(areas[key][0], bounds[0]), bounds[1], max(areas[key][2], bounds[2]), bounds[3]]
            else:
                areas[key] = bounds
        elif inst.getMaster().getName() == SLICE:
            areas[f"bank columns of {inst.getName()}"] = [centre - BANK_PAIR_WIDTH / 2, bounds[1],
                                                          centre + BANK_PAIR_WIDTH / 2, bounds[3]]
    missing = []
    for name, box in sorted(areas.items()):
        for rail in RAILS:
            if not any(site_rail == rail and overlaps(box, x, y, PAD / 2) for site_rail, x, y in sites):
                missing.append(f"{name} has no {rail} bump")
    return len(areas), missing


def main():
    parser = argparse.ArgumentParser(description="Print shader_rf's bump map as sign-off power sources.")
    parser.add_argument("odb", type=Path, help="database of shader_rf with its power grid")
    parser.add_argument("--out", type=Path, help="TOML file to write, else standard output")
    args = parser.parse_args()

    if not args.odb.is_file():
        print(f"error: {args.odb} not found", file=sys.stderr)
        return 1
    db = odb.read_db(odb.dbDatabase.create(), str(args.odb))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    sites = bump_sites(block, dbu)
    areas, missing = coverage(block, dbu, sites, bank_centre(block, dbu))
    for message in missing:
        print(f"error: {message}", file=sys.stderr)

    sources = {rail: [] for rail in RAILS}
    straps = {rail: m9_straps(block, dbu, rail) for rail in RAILS}
    for rail, x, y in sites:
        points = feed_points(straps[rail], x, y)
        if not points:
            missing.append(f"{rail} bump at ({x}, {y}) has no {rail} strap under it")
            print(f"error: {missing[-1]}", file=sys.stderr)
        sources[rail].extend(points)

    lines = [f"# bump map of shader_rf, written by flow/scripts/top_bump_map.py from {args.odb.name}", "[power]"]
    for rail in RAILS:
        bumps = [(x, y) for site_rail, x, y in sites if site_rail == rail]
        lines.append(f"# {rail}: {len(bumps)} bumps of {PAD:g} um, {len(sources[rail])} feed points on M9")
        lines.append(f"sources.{rail} = [")
        lines.extend(f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in sources[rail])
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)

    columns = sorted({x for _rail, x, _y in sites})
    print(f"bump columns at x = {', '.join(f'{x:.3f}' for x in columns)} um, {len(sites)} bumps, "
          f"{areas} log rows and bank columns checked", file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    sys.stderr.flush()
    # OpenROAD's interpreter turns SystemExit into a failure, whatever its code
    os._exit(status)
