#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SLACK_TOLERANCE_PS = 0.5
IR_SHARE_PCT = {"rf_slice": 0.5, "shader_rf": 2.0}
IR_LIMIT_PCT = 2.5


def figures(text, source):
    found = {}
    for kind, side, value in re.findall(rf"^HANDOFF {source} (worst|total|input|output) (max|min) slack (\S+) ps$",
                                         text, re.MULTILINE):
        found[f"{kind} {side}"] = float(value)
    return found


def sdc(args):
    written = Path(args.written).read_text()
    checked = Path(args.checked).read_text()
    name = Path(args.checked).stem.removeprefix("timing_")
    sdc_file = Path(args.checked).parent.parent / f"{name}.sdc"
    failures = []

    # the file itself
    text = sdc_file.read_text() if sdc_file.is_file() else ""
    if not text:
        failures.append(f"{sdc_file} is missing or empty")
    if re.search(r"^\s*source\b", text, re.MULTILINE):
        failures.append("the SDC sources a file")
    if "reference_pin" in text:
        failures.append("a port delay still has a reference pin")
    delays = re.findall(r"^set_(?:input|output)_delay (\S+)", text, re.MULTILINE)
    for value in delays:
        try:
            float(value)
        except ValueError:
            failures.append(f"a port delay is not a number: {value}")
            break
    made = re.search(r"^HANDOFF port delays made numbers: (\d+)$", written, re.MULTILINE)

    # read back in a fresh session
    reading = re.search(r"^HANDOFF reading .*?$(.*?)^HANDOFF read$", checked, re.MULTILINE | re.DOTALL)
    if not reading:
        failures.append("the SDC was not read back")
        complaints = []
    else:
        complaints = [line for line in reading.group(1).splitlines() if re.search(r"warning|error", line, re.IGNORECASE)]
    for line in complaints[:10]:
        failures.append(f"read back: {line.strip()}")

    # the same slack as the flow's SDC
    flow = figures(written, "flow")
    handoff = figures(checked, "handoff")
    rows = []
    for key in ("worst max", "input max", "output max", "worst min", "input min", "output min"):
        if key not in flow or key not in handoff:
            if key.startswith("worst"):
                failures.append(f"no {key} slack")
            continue
        difference = handoff[key] - flow[key]
        rows.append((key, flow[key], handoff[key], difference))
        if abs(difference) > SLACK_TOLERANCE_PS:
            failures.append(f"{key} slack {handoff[key]:.2f} ps against {flow[key]:.2f} ps with the flow's SDC")

    print(f"hand-off SDC {sdc_file.name}: {len(delays)} port delays, "
          f"{made.group(1) if made else 'no'} of them counted from a reference pin before")
    print(f"read back in a fresh OpenSTA session: {len(complaints)} warnings")
    unclocked = re.search(r"^HANDOFF register clock pins (\d+), unclocked (\d+)$", checked, re.MULTILINE)
    if unclocked:
        print(f"register clock pins: {unclocked.group(1)}, left unclocked by OpenSTA: {unclocked.group(2)}")
        if int(unclocked.group(2)):
            failures.append(f"{unclocked.group(2)} registers get no clock")
    else:
        failures.append("no count of unclocked registers")
        for name in re.findall(r"^HANDOFF unclocked (\S+)$", checked, re.MULTILINE):
            print(f"  unclocked {name}")
    print(f"{'slack':<12} {'flow SDC':>10} {'hand-off':>10} {'difference':>11}")
    for key, before, after, difference in rows:
        print(f"{key:<12} {before:>10.2f} {after:>10.2f} {difference:>11.2f}")
    for key in ("total max", "total min"):
        if key in handoff:
            print(f"{key:<12} {'':>10} {handoff[key]:>10.2f}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("SDC CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def signoff_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        print(f"FAIL {path} is missing: run make signoff, or signoff run with --out {folder}")
        return None
    return json.loads(path.read_text())


def ir(args):
    reports = {}
    for folder in args.folders:
        report = signoff_report(folder)
        if report is None:
            return 1
        reports[Path(folder).name] = report
    drops = {}
    failed = False
    for level, report in reports.items():
        check = report.get("checks", {}).get("ir")
        if check is None or not check.get("items"):
            print(f"FAIL {level}: the sign-off report has no IR drop check")
            return 1
        for item in check["items"]:
            match = re.match(r"drop/(\S+)$", item.get("name", ""))
            value = re.match(r"([\d.]+) %.*?([\d.]+) mV at (.*)$", item.get("text", ""))
            if match and value:
                drops.setdefault(match.group(1), {})[level] = (float(value.group(1)), float(value.group(2)), value.group(3))
        print(f"{level}: ir {check.get('status', 'unknown')}; {'; '.join(check.get('notes', []))}")
    if not drops:
        print("FAIL no IR drop per supply net in the sign-off reports")
        return 1
    print(f"{'rail':<6} " + " ".join(f"{level + ' %':>13}" for level in reports) + f" {'sum %':>8} {'limit %':>8}")
    for rail, values in sorted(drops.items()):
        missing = [level for level in reports if level not in values]
        if missing:
            print(f"FAIL {rail}: no figure from {', '.join(missing)}")
            failed = True
            continue
        total = sum(value[0] for value in values.values())
        cells = " ".join(f"{values[level][0]:>13.3f}" for level in reports)
        print(f"{rail:<6} {cells} {total:>8.3f} {IR_LIMIT_PCT:>8.1f}")
        for level, (value, millivolts, place) in values.items():
            share = IR_SHARE_PCT.get(level)
            print(f"  {level} {rail}: {value:.3f}% ({millivolts:.2f} mV) at {place}, share {share}%")
            if share is not None and value > share:
                print(f"FAIL {level} {rail}: {value:.3f}% against its share of {share}%")
                failed = True
        if total > IR_LIMIT_PCT:
            print(f"FAIL {rail}: {total:.3f}% over both levels against {IR_LIMIT_PCT}%")
            failed = True
    for level, report in reports.items():
        print(f"{level}: sign-off run SIGNOFF {report.get('verdict', 'unknown')}")
    print("IR " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def decks(args):
    failed = False
    for folder in args.folders:
        report = signoff_report(folder)
        if report is None:
            return 1
        level = Path(folder).name
        for name in ("drc", "lvs"):
            check = report.get("checks", {}).get(name)
            if check is None:
                print(f"FAIL {level} {name}: not in the sign-off report")
                failed = True
                continue
            status = check.get("status", "unknown")
            figures = ", ".join(f"{key} {value.get('value')}" for key, value in check.get("figures", {}).items())
            print(f"{level} {name}: {status}{', ' + figures if figures else ''}")
            for item in check.get("items", []):
                print(f"  {item.get('status', '')} {item.get('name', '')}: {item.get('text', '')}")
            for line in check.get("notes", []):
                print(f"  note: {line}")
            if status not in ("pass", "n/a"):
                failed = True
    print("DRC AND LVS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def scan(args):
    flush = Path(args.flush).read_text()
    clocks = {}
    for port, clock, enable, last in re.findall(r"^HANDOFF chain (\d+) clock (\S+) enable (\S*) last (\S+)$",
                                                Path(args.clocks).read_text(), re.MULTILINE):
        clocks[int(port)] = (clock, enable, last)
    rows = []
    failed = "PASS scan flush" not in flush
    for port, length, inverted, result in re.findall(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s+(pass.*|FAIL.*)$", flush, re.MULTILINE):
        port = int(port)
        clock, enable, last = clocks.get(port, ("unknown", "unknown", ""))
        where = last.split("/", 1)[0] if last.startswith("u_slice") else "shader_rf"
        flushed = "pass" if result.startswith("pass") else "fail"
        if flushed != "pass" or clock in ("unknown", "none") or "," in clock or enable != "scan_en":
            failed = True
        rows.append((str(port), f"scan_in[{port}]", f"scan_out[{port}]", length, inverted, clock, enable, where, flushed))
    if not rows:
        print("FAIL no chain in the scan flush report")
        return 1
    header = ("chain", "input", "output", "length", "inverting", "clock", "scan enable", "flops in", "flush")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("SCAN CHAINS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="reports of the hand-off")
    commands = parser.add_subparsers(dest="action", required=True)
    command = commands.add_parser("sdc", help="a hand-off SDC against the flow's, from their sessions' logs")
    command.add_argument("written")
    command.add_argument("checked")
    command = commands.add_parser("ir", help="static IR drop per rail at each level and over both")
    command.add_argument("folders", nargs="+")
    command = commands.add_parser("decks", help="DRC and LVS from the sign-off runs")
    command.add_argument("folders", nargs="+")
    command = commands.add_parser("scan", help="the scan chain list")
    command.add_argument("flush")
    command.add_argument("clocks")
    args = parser.parse_args()
    return {"sdc": sdc, "ir": ir, "decks": decks, "scan": scan}[args.action](args)


if __name__ == "__main__":
    sys.exit(main())
