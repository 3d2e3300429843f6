#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402

MODELS = ["rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeregfile_128x64.sv", "tb/cells/ICGx1_ASAP7_75t_L.sv"]
OUTCOMES = ["corrected", "rolled back", "masked", "silent", "not recoverable", "hang"]
CLASSES = ["data", "predicate", "address"]
LINE = re.compile(r"CAMPAIGN\s+(\w+): (\d+) injections, (.*)")


def build_bench(out, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    files = MODELS + design["files"] + design["bench"]["files"]
    obj = out / "obj"
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(obj), "--binary", "--top-module", design["bench"]["top"], "-o", "bench",
               "--build-jobs", str(jobs), "-O1"] + [str(ROOT / name) for name in files]
    with open(out / "build.log", "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True)
    return obj / "bench"


def write_seed(seed, count, cases):
    case = make_cases.build_campaign(f"inject_campaign_{seed}", seed, count, directed=False)
    make_cases.write_case(case, str(cases))
    return case


def run_seed(bench, seed, cases, out):
    log = out / f"inject_campaign_{seed}.log"
    with open(log, "w") as handle:
        subprocess.run([str(bench), f"+test=inject_campaign_{seed}", f"+cases={cases}", "+period_ns=1.25"],
                       cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    lines = text.strip().splitlines()
    passed = "BENCH PASS" in lines[-20:] if lines else False
    counts = {}
    for match in LINE.finditer(text):
        cells = dict((name.strip(), int(value)) for value, name in
                     ((part.split()[-1], " ".join(part.split()[:-1])) for part in match.group(3).split(", ")))
        counts[match.group(1)] = (int(match.group(2)), cells)
    return passed, counts


def main():
    parser = argparse.ArgumentParser(description="longer error-injection campaign, one bench run per seed")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--first-seed", type=int, default=1001)
    parser.add_argument("--injections", type=int, default=make_cases.CAMPAIGN_INJECTIONS)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default=str(ROOT / "build" / "campaign"))
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    cases = out / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    seeds = list(range(arguments.first_seed, arguments.first_seed + arguments.seeds))
    for seed in seeds:
        write_seed(seed, arguments.injections, cases)
    bench = build_bench(out, arguments.jobs)
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda seed: run_seed(bench, seed, cases, out), seeds))

    totals = {name: [0] * (len(OUTCOMES) + 1) for name in CLASSES}
    failed = [seed for seed, (passed, _) in zip(seeds, results) if not passed]
    for _, counts in results:
        for name, (injections, cells) in counts.items():
            totals[name][0] += injections
            for index, outcome in enumerate(OUTCOMES):
                totals[name][index + 1] += cells.get(outcome, 0)
    print(f"{len(seeds)} seeds from {seeds[0]}, {arguments.injections} seeded injections each")
    print("class       injections " + " ".join(f"{outcome:>15}" for outcome in OUTCOMES))
    for name in CLASSES:
        print(f"{name:<11} {totals[name][0]:>10} " + " ".join(f"{value:>15}" for value in totals[name][1:]))
    if failed:
        print(f"failing seeds: {failed}")
        return 1
    print("every run passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
