#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[2]
BUILD = ROOT / "build"
STAGES = BUILD / "stages"

# a checkout may sit at any path, and its build folder is a link
BASES = sorted([(str(BUILD), "<build>"), (str(BUILD.resolve()), "<build>"),
                (str(ROOT), "<root>"), (str(ROOT.resolve()), "<root>")], key=lambda base: -len(base[0]))

# ORFS settings that follow the results folder's state or the calling make, not the stage
UNSETTLED = {"MAKEFLAGS", "MAKEFILE_LIST", "CURDIR", "SHELL", "TIME_TEST", "QT_QPA_PLATFORM",
             "UNSET_VARIABLES_NAMES", "COMMAND_LINE_ARGS", "YOSYS_DEPENDENCIES",
             "RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V"}


def normal(text):
    for base, name in BASES:
        text = text.replace(base, name)
    return text


def label(path):
    path = Path(path).resolve()
    for base, name in sorted(((BUILD.resolve(), "build"), (ROOT.resolve(), "")), key=lambda base: -len(str(base[0]))):
        if path.is_relative_to(base):
            return str(Path(name) / path.relative_to(base))
    return str(path)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def stamp_path(stage):
    return STAGES / f"{stage}.json"


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError):
        return None


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(str(ROOT / pattern))) or [str(ROOT / pattern)]
        for match in matches:
            path = Path(match)
            if path.is_dir():
                files += sorted(item for item in path.rglob("*")
                                if item.is_file() and "__pycache__" not in item.parts)
            else:
                files.append(path)
    return files


def sourced(path, seen):
    """A Tcl hook and the sibling scripts that it names."""
    if path in seen:
        return
    seen.add(path)
    if path.suffix != ".tcl":
        return
    text = path.read_text(errors="replace")
    for sibling in path.parent.glob("*.tcl"):
        if sibling.name in text:
            sourced(sibling, seen)


def orfs_settings(command, stages, parts, files):
    """The resolved ORFS variables that the stage reads, by the stage lists of variables.yaml."""
    import yaml

    query = [word for word in command if not word.startswith("do-")] + ["-s", "print-ISSUE_VARIABLES"]
    result = subprocess.run(query, capture_output=True, text=True, env=child_environment())
    if result.returncode != 0 or "ISSUE_VARIABLES:" not in result.stdout:
        raise SystemExit(f"cannot read the ORFS settings: {result.stderr.strip()[-800:]}")
    flow_home = command[command.index("-C") + 1] if "-C" in command else os.environ["FLOW_HOME"]
    known = yaml.safe_load(Path(flow_home, "scripts/variables.yaml").read_text())
    settings = {}
    for line in result.stdout.split("ISSUE_VARIABLES:", 1)[1].splitlines():
        name, equal, value = line.strip().partition("=")
        if equal and name not in UNSETTLED:
            settings[name] = value.strip()
    work = Path(settings.get("WORK_HOME", "/nonexistent")).resolve()
    for name, value in settings.items():
        listed = (known.get(name) or {}).get("stages")
        if listed and "All stages" not in listed and not set(listed) & set(stages):
            continue
        parts[f"setting {name}"] = text_digest(normal(value))
        for word in value.split():
            path = Path(word)
            if not word.startswith("/") or not path.is_file() or path.suffix == ".mk":
                continue
            path = path.resolve()
            inside = path.is_relative_to(ROOT.resolve()) or path.is_relative_to(BUILD.resolve())
            if inside and not path.is_relative_to(work):
                files.append(path)


def child_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    return environment


def key_parts(args, commands):
    """Every input of the stage by name and content hash; missing inputs by name."""
    parts = {"command": text_digest(normal(json.dumps(commands)))}
    missing = []
    files = expand(args.inputs)
    if args.orfs:
        orfs_settings(commands[0], args.orfs.split(","), parts, files)
    seen = set()
    for path in files:
        if not path.is_file():
            missing.append(label(path))
            continue
        sourced(path.resolve(), seen)
    for path in sorted(seen):
        parts[f"file {label(path)}"] = digest(path)
    for stage in args.after:
        for name in read_json(stamp_path(stage))["results"]:
            path = ROOT / name
            if path.is_file():
                parts[f"result {name}"] = digest(path)
            else:
                missing.append(name)
    return parts, missing


def changed(parts, stamp):
    if stamp is None:
        return ["no earlier run"]
    before = stamp.get("parts", {})
    names = sorted(name for name in set(parts) | set(before) if parts.get(name) != before.get(name))
    if stamp.get("status") not in ("pass", "fail"):
        names.append("the last run stopped before it finished")
    return names or ["its results changed"]


def finished(stamp, key):
    return stamp is not None and stamp.get("status") in ("pass", "fail") and stamp.get("key") == key and results_hold(stamp)


def clock(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def note(stage, action, detail=""):
    path = STAGES / f"{stage}.last"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps({"action": action, "time": time.time(), "detail": detail}))
    print(f"{stage}: {action}{', ' + detail if detail else ''}", flush=True)


def split_commands(words):
    commands = [[]]
    for word in words:
        if word == "--":
            commands.append([])
        else:
            commands[-1].append(word)
    return [command for command in commands if command]


def run_commands(commands, log):
    """Runs each command in turn, into the stage log; a trailing >FILE also copies its output there."""
    child = None

    # The command runs in a process group of its own, so that a stop reaches
    # every tool that ORFS's nested make starts, not only the first make.
    def stop(number, frame):
        if child is not None and child.poll() is None:
            os.killpg(child.pid, signal.SIGTERM)
        raise SystemExit(128 + number)

    for number in (signal.SIGTERM, signal.SIGHUP, signal.SIGINT):
        signal.signal(number, stop)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        for command in commands:
            copy = None
            if command[-1].startswith(">"):
                copy = Path(command[-1][1:])
                command = command[:-1]
                copy.parent.mkdir(parents=True, exist_ok=True)
            stream.write(f"$ {' '.join(command)}\n")
            stream.flush()
            child = subprocess.Popen(command, cwd=ROOT, env=child_environment(), stdout=subprocess.PIPE,
                                     stderr=subprocess.STDOUT, text=True, errors="replace", start_new_session=True)
            output = open(copy, "w") if copy else None
            for line in child.stdout:
                stream.write(line)
                if output:
                    output.write(line)
            status = child.wait()
            if output:
                output.close()
            if status != 0:
                return status
    return 0


def verdict(log, status):
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
    for line in reversed(lines):
        if line.startswith("SIGNOFF "):
            return line
    for line in reversed(lines):
        if re.search(r"\b(PASS|FAIL)\b", line):
            return line[:70]
    return "pass" if status == 0 else "fail"


def run(args):
    commands = split_commands(args.command)
    stage = args.stage
    stamp = read_json(stamp_path(stage))
    marker = STAGES / "dry" / f"{stage}.pending"
    session = os.environ.get("RF_RUN_START", "")
    waiting = [name for name in args.after
               if (read_json(stamp_path(name)) or {}).get("status") not in ("pass", "fail")]

    if args.dry_run:
        pending = [name for name in args.after if pending_in(name, session)]
        if pending or waiting:
            action = f"would run after {', '.join(pending or waiting)}"
            marker.parent.mkdir(parents=True, exist_ok=True)
            marker.write_text(session)
            note(stage, action)
            return 0
        parts, missing = key_parts(args, commands)
        if missing:
            action = f"cannot run, missing {', '.join(missing[:4])}"
        elif finished(stamp, key_of(parts)):
            note(stage, "would skip", f"unchanged since {stamp['finished']}")
            return 0
        else:
            reasons = changed(parts, stamp)
            action = f"would run, changed: {', '.join(reasons[:6])}{' ...' if len(reasons) > 6 else ''}"
        marker.parent.mkdir(parents=True, exist_ok=True)
        marker.write_text(session)
        note(stage, action)
        return 0

    if waiting:
        note(stage, "failed", f"{', '.join(waiting)} has not finished")
        return 1
    parts, missing = key_parts(args, commands)
    if missing:
        note(stage, "failed", f"missing input {', '.join(missing)}")
        return 1
    key = key_of(parts)
    if finished(stamp, key):
        note(stage, "skipped", f"inputs unchanged since {stamp['finished']}, {stamp['result']}")
        return 0

    # the stamp says running until the stage finishes, so that a stop leaves it unfinished
    reasons = changed(parts, stamp)
    stamp_path(stage).parent.mkdir(parents=True, exist_ok=True)
    stamp_path(stage).write_text(json.dumps({"key": key, "parts": parts, "status": "running"}, indent=1) + "\n")
    log = Path(args.log) if args.log else STAGES / f"{stage}.log"
    note(stage, "running", f"changed: {', '.join(reasons[:6])}{' ...' if len(reasons) > 6 else ''}; log {label(log)}")
    start = time.time()
    try:
        status = run_commands(commands, log)
    except SystemExit:
        note(stage, "stopped", f"after {clock(time.time() - start)}, runs again from its start")
        raise
    seconds = time.time() - start
    if status != 0 and not (args.check and status == 1):
        tail = Path(log).read_text(errors="replace").splitlines()[-25:]
        print("\n".join(f"  {line}" for line in tail))
        note(stage, "failed", f"exit status {status} after {clock(seconds)}, log {label(log)}")
        return 1
    absent = [name for name in args.results if not Path(name).is_file()]
    if absent:
        note(stage, "failed", f"no result {', '.join(label(name) for name in absent)}")
        return 1
    record = {
        "key": key,
        "parts": parts,
        "results": {label(name): digest(name) for name in args.results},
        "status": "pass" if status == 0 else "fail",
        "result": verdict(log, status) if args.check else "done",
        "seconds": round(seconds),
        "finished": time.strftime("%Y-%m-%d %H:%M"),
    }
    stamp_path(stage).parent.mkdir(parents=True, exist_ok=True)
    stamp_path(stage).write_text(json.dumps(record, indent=1) + "\n")
    note(stage, "ran", f"{clock(seconds)}, {record['result']}")
    return 0


def pending_in(stage, session):
    marker = STAGES / "dry" / f"{stage}.pending"
    return marker.is_file() and marker.read_text() == session


def key_of(parts):
    return text_digest(json.dumps(parts, sort_keys=True))


def results_hold(stamp):
    for name, value in stamp.get("results", {}).items():
        path = ROOT / name
        if not path.is_file() or digest(path) != value:
            return False
    return True


def table(args):
    session = float(os.environ.get("RF_RUN_START", "0") or 0)
    rows = [("stage", "this run", "wall time", "result", "finished")]
    failed = False
    for stage in args.stages:
        stamp = read_json(stamp_path(stage)) or {}
        last = read_json(STAGES / f"{stage}.last") or {}
        action = last.get("action", "-") if last.get("time", 0) >= session else "-"
        if action.startswith("would run") or action.startswith("cannot run"):
            action = " ".join(action.split()[:2]).rstrip(",")
        done = stamp.get("status") in ("pass", "fail")
        result = stamp.get("result", "not run") if done else ("unfinished" if stamp else "not run")
        if stamp.get("status") != "pass" or action == "failed":
            failed = True
        rows.append((stage, action, clock(stamp["seconds"]) if done else "-", result, stamp.get("finished", "-") if done else "-"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    text = "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)
    out = Path(args.out) if args.out else STAGES / "table.txt"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text + "\n")
    print(text)
    return 1 if failed and not args.dry_run else 0


def main():
    parser = argparse.ArgumentParser(description="runs a flow stage unless the content of its inputs is unchanged")
    parser.add_argument("--dry-run", action="store_true", help="say what would run, and run nothing")
    commands = parser.add_subparsers(dest="action", required=True)
    stage = commands.add_parser("run")
    stage.add_argument("stage", help="LEVEL/NAME")
    stage.add_argument("--after", nargs="*", default=[], help="stages whose results this stage reads")
    stage.add_argument("--inputs", nargs="*", default=[], help="committed files and folders, from the project root")
    stage.add_argument("--results", nargs="*", default=[], help="files the stage writes")
    stage.add_argument("--orfs", help="ORFS stages whose settings the first command is given, such as cts or route,final")
    stage.add_argument("--check", action="store_true", help="exit status 1 is a finished run that failed its check")
    stage.add_argument("--log")
    listing = commands.add_parser("table")
    listing.add_argument("--out", help="table file, build/stages/table.txt by default")
    listing.add_argument("stages", nargs="+")
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    if args.action == "run":
        args.command = words[split + 1:]
        return run(args)
    return table(args)


if __name__ == "__main__":
    sys.exit(main())
