#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# Run under $PYTHON_EXE, which has KLayout's module. The instances are read
# from the database by OpenROAD's own interpreter, which has odb.
DUMP = """
import sys
import odb
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()} {dbu}\\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        name = master.getName()
        if name.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        kind = "macro" if master.isBlock() else ("clock" if name.startswith(("ICG", "BUFx12", "BUFx24")) else "cell")
        box = inst.getBBox()
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\\n")
"""

LAYERS = {"die": (0, 0), "macro": (1, 0), "cell": (2, 0), "clock": (3, 0)}
COLOURS = {"die": 0x404040, "macro": 0x3060c0, "cell": 0xe0a020, "clock": 0xd02020}


def main():
    parser = argparse.ArgumentParser(description="Write a small picture of a placed or routed database: macros and placed cells.")
    parser.add_argument("odb", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--height", type=int, default=600, help="picture height in pixels")
    args = parser.parse_args()
    if not args.odb.is_file():
        print(f"error: {args.odb} not found", file=sys.stderr)
        return 1
    openroad = shutil.which("openroad")
    if openroad is None:
        print("error: openroad not found", file=sys.stderr)
        return 1

    import klayout.db
    import klayout.lay

    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.py"
        boxes = Path(folder) / "boxes.txt"
        script.write_text(DUMP)
        subprocess.run([openroad, "-python", "-no_splash", "-exit", str(script), str(args.odb), str(boxes)],
                       check=True, stdout=subprocess.DEVNULL)
        lines = boxes.read_text().split("\n")

        layout = klayout.db.Layout()
        top = layout.create_cell("picture")
        first = lines[0].split()
        layout.dbu = 1.0 / int(first[5])
        indexes = {kind: layout.layer(*number) for kind, number in LAYERS.items()}
        top.shapes(indexes["die"]).insert(klayout.db.Box(*map(int, first[1:5])))
        counts = {}
        for line in lines[1:]:
            if not line:
                continue
            kind, *corners = line.split()
            top.shapes(indexes[kind]).insert(klayout.db.Box(*map(int, corners)))
            counts[kind] = counts.get(kind, 0) + 1
        gds = Path(folder) / "picture.gds"
        layout.write(str(gds))

        view = klayout.lay.LayoutView()
        view.load_layout(str(gds), True)
        view.max_hier()
        it = view.begin_layers()
        while not it.at_end():
            node = it.current()
            for kind, number in LAYERS.items():
                if (node.source_layer, node.source_datatype) == number:
                    node.fill_color = COLOURS[kind]
                    node.frame_color = COLOURS[kind]
                    node.dither_pattern = 1 if kind == "die" else 0
            it.next()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.zoom_fit()
        box = view.active_cellview().cell.dbbox()
        width = max(1, round(args.height * box.width() / box.height()))
        view.save_image(str(args.png), width, args.height)
    print(f"{args.png}: {width} x {args.height} pixels, {counts.get('macro', 0)} macros, "
          f"{counts.get('cell', 0)} cells, {counts.get('clock', 0)} clock cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
