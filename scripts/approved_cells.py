#!/usr/bin/env python3
"""Yield-approved ASAP7 cell list, built from the installed Liberty files."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
REASONS = (
    ("below_unit_drive", "drive below x1"),
    ("nine_inputs", "nine-input complex gate"),
    ("adder_or_majority", "full adder, half adder or majority"),
)

CELL_NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)(?:x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<variant>[A-Za-z]*))?_ASAP7_75t_(?P<vt>SL|L|R)$")
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")

# physical cells drive nothing and are outside the rule
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def default_lib_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return None
    return Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"


def liberty_files(lib_dir, vts):
    files = []
    for vt in vts:
        for corner in CORNERS:
            pattern = f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"
            found = sorted(lib_dir.glob(pattern))
            if not found:
                raise SystemExit(f"error: no Liberty file matches {lib_dir / pattern}")
            files.extend(found)
    return files


def read_cells(path):
    """Return {cell: number of input pins} for one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            if "{" not in line and "}" not in line and "direction" not in line:
                continue
            rest = line
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = name
                    cells[cell] = 0
                rest = line[opened.end():]
            else:
                direction = DIRECTION.match(line)
                if direction and cell and len(stack) == 3 and stack[-1][0] == "pin":
                    if direction.group(1) == "input":
                        cells[cell] += 1
            for brace in re.findall(r"[{}]", rest):
                if brace == "{":
                    stack.append(("", ""))
                    continue
                if not stack:
                    raise SystemExit(f"error: unbalanced braces in {path}")
                kind, _name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
    if stack:
        raise SystemExit(f"error: {path} ends inside group {stack[-1][0]}")
    if not cells:
        raise SystemExit(f"error: no cell found in {path}")
    return cells


def reasons_for(cell, inputs):
    match = CELL_NAME.match(cell)
    if not match:
        raise SystemExit(f"error: cell name {cell} does not follow the ASAP7 pattern")
    function = match.group("function")
    reasons = []
    if match.group("whole") == "" and match.group("fraction"):
        reasons.append("below_unit_drive")
    if inputs == 9:
        reasons.append("nine_inputs")
    if function in ("FA", "HA") or function.startswith("MAJ"):
        reasons.append("adder_or_majority")
    return reasons


def build(lib_dir, vts):
    files = liberty_files(lib_dir, vts)
    inputs = {}
    for path in files:
        for cell, count in read_cells(path).items():
            if cell in inputs and inputs[cell] != count:
                raise SystemExit(f"error: {cell} has {inputs[cell]} inputs in one view and {count} in {path.name}")
            inputs[cell] = count
    removed = {}
    approved = []
    for cell in sorted(inputs):
        if cell.startswith(PHYSICAL_PREFIXES):
            approved.append(cell)
            continue
        reasons = reasons_for(cell, inputs[cell])
        if reasons:
            removed[cell] = reasons
        else:
            approved.append(cell)
    return files, removed, approved


def summary_lines(files, removed, approved, vts):
    lines = [f"liberty files read: {len(files)} ({', '.join(vts)}; {', '.join(CORNERS)})"]
    lines.append(f"cells found: {len(removed) + len(approved)}")
    for key, label in REASONS:
        count = sum(1 for reasons in removed.values() if key in reasons)
        lines.append(f"removed, {label}: {count}")
    overlap = sum(1 for reasons in removed.values() if len(reasons) > 1)
    lines.append(f"removed for more than one reason: {overlap}")
    lines.append(f"removed in total: {len(removed)}")
    lines.append(f"approved: {len(approved)}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Writes removed.txt (for DONT_USE_CELLS), removed_reasons.tsv, approved.txt and summary.txt.")
    parser.add_argument("--lib-dir", type=Path, default=default_lib_dir(), help="ASAP7 NLDM Liberty folder")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"], choices=sorted(VT_TAGS))
    parser.add_argument("--out", type=Path, default=Path("build/cells"), help="output folder")
    args = parser.parse_args()

    if args.lib_dir is None or not args.lib_dir.is_dir():
        raise SystemExit(f"error: Liberty folder not found ({args.lib_dir}); set FLOW_HOME or --lib-dir")

    files, removed, approved = build(args.lib_dir, args.vt)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "removed.txt").write_text("".join(f"{cell}\n" for cell in removed))
    (args.out / "removed_reasons.tsv").write_text("".join(f"{cell}\t{','.join(reasons)}\n" for cell, reasons in removed.items()))
    (args.out / "approved.txt").write_text("".join(f"{cell}\n" for cell in approved))
    lines = summary_lines(files, removed, approved, args.vt)
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
