#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP_RESULTS = ROOT / "build/shader_rf/results/asap7/shader_rf/base"
SLICE_RESULTS = ROOT / "build/rf_slice/results/asap7/rf_slice/base"
CORNER_LISTS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
MACROS = ["fakeregfile_128x64", "fakeram_256x128"]
FIGURES = ["flat_setup_wns_ns", "flat_setup_tns_ns", "flat_hold_wns_ns", "flat_hold_tns_ns",
           "core_skew_ps", "core_port_skew_ps"]


def platform_libraries(corner):
    flow_home = pathlib.Path(os.environ["FLOW_HOME"])
    removed = (ROOT / "build/cells/removed.txt").read_text().split()
    if not removed:
        raise SystemExit("build/cells/removed.txt is empty")
    variable = CORNER_LISTS[corner]
    command = ["make", "--no-print-directory", "-s", "-C", str(flow_home), "-f", str(flow_home / "Makefile"),
               f"DESIGN_CONFIG={ROOT / 'flow/rf_slice/config.mk'}", f"DONT_USE_CELLS={' '.join(removed)}",
               f"print-{variable}"]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(rf"^{variable}: (.+)$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not match:
        raise SystemExit(f"cannot list {variable}: {result.stderr.strip()[-500:]}")
    libraries = match.group(1).split()
    macro_dir = flow_home / "platforms/asap7/lib/NLDM"
    libraries += [str(macro_dir / f"{macro}.lib") for macro in MACROS]
    return libraries


def main():
    parser = argparse.ArgumentParser(description="timing and core skew over the top and its four slices")
    parser.add_argument("--top-netlist", default=str(TOP_RESULTS / "6_final.v"))
    parser.add_argument("--top-spef", default=str(TOP_RESULTS / "6_final.spef"))
    parser.add_argument("--slice-netlist", default=str(SLICE_RESULTS / "6_final.v"))
    parser.add_argument("--slice-spef", default=str(SLICE_RESULTS / "6_final.spef"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints/shader_rf.func.sdc"))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_LISTS))
    parser.add_argument("--out", default=str(ROOT / "build/flat/timing"))
    parser.add_argument("--sta", default=os.environ.get("RF_STA", "sta"))
    args = parser.parse_args()

    inputs = [args.top_netlist, args.top_spef, args.slice_netlist, args.slice_spef, args.sdc]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("FLAT TIMING FAIL: missing " + ", ".join(missing))
        return 1

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # one sta session per corner, run side by side
    sessions = {}
    for corner in args.corners:
        environment = dict(os.environ)
        environment.pop("RF_FLOW_TIMING", None)
        environment.update({
            "RF_CORNER": corner,
            "RF_LIBERTY": " ".join(platform_libraries(corner)),
            "RF_TOP_NETLIST": os.path.abspath(args.top_netlist),
            "RF_TOP_SPEF": os.path.abspath(args.top_spef),
            "RF_SLICE_NETLIST": os.path.abspath(args.slice_netlist),
            "RF_SLICE_SPEF": os.path.abspath(args.slice_spef),
            "RF_SDC": os.path.abspath(args.sdc),
        })
        log = open(out / f"flat_timing_{corner}.log", "w")
        command = [args.sta, "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
        sessions[corner] = (subprocess.Popen(command, cwd=ROOT, env=environment, stdout=log,
                                             stderr=subprocess.STDOUT), log)

    failed = False
    for corner, (process, log) in sessions.items():
        status = process.wait()
        log.close()
        text = (out / f"flat_timing_{corner}.log").read_text()
        figures = dict(re.findall(rf"^FIGURE (\S+_{corner}) (\S+)$", text, re.MULTILINE))
        for line in re.findall(r"^(?:ERROR .*|FLAT TIMING .*|clk latency .*)$", text, re.MULTILINE):
            print(line)
        for name in FIGURES:
            key = f"{name}_{corner}"
            if key not in figures:
                print(f"FLAT TIMING FAIL {corner}: figure {key} missing, see {log.name}")
                failed = True
                continue
            print(f"FIGURE {key} {figures[key]}")
        if status != 0 or f"FLAT TIMING PASS {corner}" not in text:
            print(f"corner {corner}: sta exit status {status}, see {log.name}")
            failed = True

    print("FLAT TIMING " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
