#!/usr/bin/env python3
"""Vt mix and removed-cell count of a gate-level netlist."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

import approved_cells

VT_OF_TAG = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STDCELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE_HEADER = re.compile(rf"^module\s+({IDENTIFIER})")
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specparam", "genvar", "integer")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def parse_netlist(path, modules):
    """Add {module: Counter(master)} for every module of one Verilog file."""
    text = strip_comments(path.read_text())
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            if current is None:
                raise NetlistError(f"{path}: endmodule outside a module")
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        header = MODULE_HEADER.match(statement)
        if header:
            if current is not None:
                raise NetlistError(f"{path}: module {header.group(1)} starts inside {current}")
            current = header.group(1).lstrip("\\")
            if current in modules:
                raise NetlistError(f"{path}: module {current} is defined twice")
            modules[current] = Counter()
            continue
        if current is None:
            if statement.startswith("`"):
                continue
            raise NetlistError(f"{path}: text outside a module: {statement[:60]!r}")
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS:
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: statement not understood in {current}: {statement[:80]!r}")
        modules[current][instance.group(1).lstrip("\\")] += 1
    if current is not None:
        raise NetlistError(f"{path}: module {current} has no endmodule")


def netlist_from_odb(path, folder):
    verilog = Path(folder) / (path.stem + ".v")
    script = Path(folder) / "write_verilog.tcl"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{verilog}}}\n")
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    result = subprocess.run([openroad, "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not verilog.exists():
        raise NetlistError(f"openroad could not write a netlist from {path}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return verilog


def pick_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlist")
        return top
    used = {master for counts in modules.values() for master in counts}
    roots = sorted(name for name in modules if name not in used)
    if len(roots) != 1:
        raise NetlistError(f"cannot tell the top module among {roots}; name it with --top")
    return roots[0]


def flatten(modules, top):
    leaves = Counter()

    def walk(name, copies, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for master, count in modules[name].items():
            if master in modules:
                walk(master, copies * count, path + (name,))
            else:
                leaves[master] += copies * count

    walk(top, 1, ())
    return leaves


def load_removed(path):
    if path.exists():
        removed = set(path.read_text().split())
        approved_path = path.with_name("approved.txt")
        if not approved_path.exists():
            fail(f"{approved_path} is missing beside {path}")
        approved = set(approved_path.read_text().split())
    else:
        lib_dir = approved_cells.default_lib_dir()
        if lib_dir is None or not lib_dir.is_dir():
            fail(f"{path} is missing and no Liberty folder is found to build it (set FLOW_HOME)")
        _files, removed_reasons, approved_list = approved_cells.build(lib_dir, ["LVT", "RVT", "SLVT"])
        removed = set(removed_reasons)
        approved = set(approved_list)
    if not removed or not approved:
        fail("the cell list is empty")
    return removed, approved


def report(leaves, removed, approved, max_slvt):
    by_vt = Counter()
    physical = Counter()
    blocks = Counter()
    found_removed = Counter()
    unknown = Counter()
    for master, count in leaves.items():
        tag = STDCELL.search(master)
        if not tag:
            blocks[master] += count
            continue
        if master.startswith(approved_cells.PHYSICAL_PREFIXES):
            physical[master] += count
            continue
        if master in removed:
            found_removed[master] += count
        elif master not in approved:
            unknown[master] += count
        by_vt[VT_OF_TAG[tag.group(1)]] += count

    total = sum(by_vt.values())
    lines = [f"standard-cell instances: {total}"]
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_vt[vt] / total if total else 0.0
        lines.append(f"  {vt:<5} {by_vt[vt]:>8}  {share:5.1f}%")
    if physical:
        lines.append(f"fill, tap and decap instances (not counted): {sum(physical.values())}")
    for master, count in sorted(blocks.items()):
        lines.append(f"macro or block {master}: {count}")
    lines.append(f"removed cells: {sum(found_removed.values())}")
    for master, count in found_removed.most_common():
        lines.append(f"  {master} {count}")
    for master, count in unknown.most_common():
        lines.append(f"unknown cell {master}: {count}")

    slvt_share = 100.0 * by_vt["SLVT"] / total if total else 0.0
    failures = []
    if total == 0:
        failures.append("no standard cell found")
    if found_removed:
        failures.append(f"{sum(found_removed.values())} removed cells present")
    if unknown:
        failures.append(f"{sum(unknown.values())} cells of unknown masters")
    if slvt_share > max_slvt:
        failures.append(f"SLVT share {slvt_share:.1f}% above {max_slvt:g}%")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Instances are counted through the hierarchy from the top module, so a block whose netlist is given "
        "too counts once for each of its instances. Exit status 1: a removed or unknown cell, or SLVT above the cap. "
        "Exit status 2: a netlist or the cell list could not be read.")
    parser.add_argument("netlists", nargs="+", type=Path, help="Verilog netlists or .odb databases; the first holds the top")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--cells", type=Path, default=Path("build/cells/removed.txt"),
                        help="removed list from approved_cells.py, with approved.txt beside it")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="SLVT cap, percent of instances")
    args = parser.parse_args()

    removed, approved = load_removed(args.cells)
    modules = {}
    try:
        with tempfile.TemporaryDirectory() as folder:
            for path in args.netlists:
                if not path.exists():
                    raise NetlistError(f"{path} does not exist")
                if path.suffix == ".odb":
                    path = netlist_from_odb(path.resolve(), folder)
                parse_netlist(path, modules)
        top = pick_top(modules, args.top)
        leaves = flatten(modules, top)
    except NetlistError as error:
        fail(str(error))

    print(f"top: {top} ({', '.join(str(path) for path in args.netlists)})")
    lines, failures = report(leaves, removed, approved, args.max_slvt)
    print("\n".join(lines))
    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
