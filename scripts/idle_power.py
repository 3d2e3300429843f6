#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP_RESULTS = ROOT / "build/shader_rf/results/asap7/shader_rf/base"
SLICE_RESULTS = ROOT / "build/rf_slice/results/asap7/rf_slice/base"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CORNER_LISTS = {"slow": "WC_NLDM_LIB_FILES", "typical": "TC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
MACRO_OUTPUTS = {"fakeregfile_128x64": "rdata_out", "fakeram_256x128": "rd_out"}
CLOCKS = {"clk": 1250.0, "safety_clk": 5000.0}
PERIOD_PS = CLOCKS["clk"]
LIMIT_PCT = 15.0
DUT_SCOPE = "shader_rf_tb.dut"

# The dump is added to the bench by a bind, so the bench itself stays as it is.
# It also marks the workload's steady state, while every slice measures.
DUMP_MODULE = """\
module power_dump;
  string file;
  logic  started;
  logic  ended;

  initial begin
    started = 1'b0;
    ended = 1'b0;
    if ($value$plusargs("power_dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, shader_rf_tb.dut);
    end
  end

  always @(posedge shader_rf_tb.clk) begin
    if (!started && shader_rf_tb.u_slice0.measure_start_cycle != 0 && shader_rf_tb.u_slice1.measure_start_cycle != 0
        && shader_rf_tb.u_slice2.measure_start_cycle != 0 && shader_rf_tb.u_slice3.measure_start_cycle != 0) begin
      started = 1'b1;
      $display("POWER window_start_ns %0d", $time);
    end
    if (started && !ended && (shader_rf_tb.u_slice0.measure_end_cycle != 0 || shader_rf_tb.u_slice1.measure_end_cycle != 0
        || shader_rf_tb.u_slice2.measure_end_cycle != 0 || shader_rf_tb.u_slice3.measure_end_cycle != 0)) begin
      ended = 1'b1;
      $display("POWER window_end_ns %0d", $time);
    end
  end
endmodule

bind shader_rf_tb power_dump u_power_dump ();
"""

# Activity maps onto the gate-level netlists by name:
#   each flop is named after its RTL register bit, and gets that bit's toggle rate and duty,
#   inverted in duty where it drives QN;
#   each clock gate's ENA gets the duty of its RTL enable, found by the gate's instance
#   (the rf_clock_gate wrappers) or by the name of its enable net (synthesis clock gating);
#   the top's inputs and the macro outputs get their own signals' activity;
#   OpenSTA propagates the rest through the logic and the clock tree, so a gated clock
#   toggles in the fraction of cycles in which its enable is high.
POWER_SCRIPT = """\
suppress_msg 1212
foreach liberty $::env(RF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(RF_SLICE_NETLIST)
read_verilog $::env(RF_TOP_NETLIST)
link_design shader_rf
read_spef $::env(RF_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(RF_SLICE_SPEF)
}

# clocks and functional mode
# The functional SDC's port budgets take minutes to measure and change no
# activity, so only its clocks and the scan enable's value are given here.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name safety_clk -period 5000 [get_ports safety_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

foreach run {idle workload} {
  set missing 0
  set activity [open $::env(RF_POWER_DIR)/$run.activity]
  while {[gets $activity line] >= 0} {
    lassign $line kind name toggles duty
    if {$kind eq "port"} {
      set object [get_ports -quiet $name]
    } else {
      set object [get_pins -quiet $name]
    }
    if {![llength $object]} {
      incr missing
      if {$missing <= 10} {
        puts "POWER $run not in the netlist: $kind $name"
      }
      continue
    }
    if {$kind eq "port"} {
      set_power_activity -input_ports $object -activity $toggles -duty $duty -clock clk
    } else {
      set_power_activity -pins $object -activity $toggles -duty $duty -clock clk
    }
  }
  close $activity
  puts "POWER $run objects not found in the netlist: $missing"
  puts "POWER $run report"
  report_power -digits 6
}
"""


def platform_libraries(corner):
    flow_home = pathlib.Path(os.environ["FLOW_HOME"])
    removed = (ROOT / "build/cells/removed.txt").read_text().split()
    variable = CORNER_LISTS[corner]
    command = ["make", "--no-print-directory", "-s", "-C", str(flow_home), "-f", str(flow_home / "Makefile"),
               f"DESIGN_CONFIG={ROOT / 'flow/rf_slice/config.mk'}", f"DONT_USE_CELLS={' '.join(removed)}",
               f"print-{variable}"]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(rf"^{variable}: (.+)$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not match:
        raise SystemExit(f"IDLE POWER FAIL: cannot list {variable}: {result.stderr.strip()[-500:]}")
    macro_dir = flow_home / "platforms/asap7/lib/NLDM"
    return match.group(1).split() + [str(macro_dir / f"{macro}.lib") for macro in MACRO_OUTPUTS]


# bench and activity

def build_bench(out):
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    dump = out / "power_dump.sv"
    if not dump.exists() or dump.read_text() != DUMP_MODULE:
        dump.write_text(DUMP_MODULE)
    sources = [ROOT / name for name in bench["files"]] + [ROOT / "tb/cells/ICGx1_ASAP7_75t_L.sv"]
    sources += sorted((ROOT / "rtl").glob("*.sv")) + sorted((ROOT / "rtl/macros").glob("*.sv")) + [dump]
    binary = out / "obj/sim"
    if binary.exists() and all(source.stat().st_mtime < binary.stat().st_mtime for source in sources):
        return binary
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", bench["top"], "-Mdir", str(out / "obj")]
    command += [str(source.relative_to(ROOT)) for source in sources[:-1]] + [str(dump), "-o", "sim"]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"IDLE POWER FAIL: bench build failed, see {out / 'build.log'}")
    return binary


def run_bench(binary, out, test):
    dump = out / f"{test}.vcd"
    log = out / f"{test}.log"
    with open(log, "w") as stream:
        subprocess.run([str(binary), f"+test={test}", f"+power_dump={dump}"], cwd=ROOT, stdout=stream,
                       stderr=subprocess.STDOUT)
    text = log.read_text()
    if "BENCH PASS" not in text:
        raise SystemExit(f"IDLE POWER FAIL: the {test} run did not pass, see {log}")
    if test == "idle":
        starts = [int(value) for value in re.findall(r"^FIGURE idle_start_ns (\d+)$", text, re.MULTILINE)]
        ends = [int(value) for value in re.findall(r"^FIGURE idle_end_ns (\d+)$", text, re.MULTILINE)]
    else:
        starts = [int(value) for value in re.findall(r"^POWER window_start_ns (\d+)$", text, re.MULTILINE)]
        ends = [int(value) for value in re.findall(r"^POWER window_end_ns (\d+)$", text, re.MULTILINE)]
    if not starts or not ends or max(starts) >= min(ends):
        raise SystemExit(f"IDLE POWER FAIL: no measurement window in the {test} run, see {log}")
    if not dump.exists():
        raise SystemExit(f"IDLE POWER FAIL: the {test} run wrote no dump")
    return dump, max(starts) * 1000, min(ends) * 1000


def read_header(path):
    """Signals by hierarchical name, and the dump's time unit in ps."""
    variables = {}
    scope = []
    unit = None
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                match = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(words[1:-1]))
                if match:
                    unit = int(match.group(1)) * units[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[1] != "real":
                width = int(words[2])
                name = ".".join(scope + [words[4]])
                low = 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    low = min(int(bounds[0]), int(bounds[-1]))
                variables[name] = (words[3], width, low)
            elif words[0] == "$enddefinitions":
                break
    if unit is None:
        raise SystemExit(f"IDLE POWER FAIL: no timescale in {path}")
    return variables, unit


def bits_of(value, width):
    raw = numpy.frombuffer(value.to_bytes((width + 7) // 8, "little"), dtype=numpy.uint8)
    return numpy.unpackbits(raw, bitorder="little")[:width].astype(numpy.int64)


def read_activity(path, wanted, start, end):
    """Toggles and time high of every bit of the wanted codes within [start, end] ps."""
    state = {}
    for code, width in wanted.items():
        if width == 1:
            state[code] = [0, start, 0, 0.0]
        else:
            state[code] = [0, start, numpy.zeros(width, numpy.int64), numpy.zeros(width)]

    def change(code, value, time):
        entry = state[code]
        old = entry[0]
        if old == value:
            return
        if time > start:
            width = wanted[code]
            if width == 1:
                entry[2] += 1
                if old:
                    entry[3] += time - entry[1]
            else:
                entry[2] += bits_of(old ^ value, width)
                if old:
                    entry[3] += bits_of(old, width) * (time - entry[1])
            entry[1] = time
        entry[0] = value

    time = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        for line in stream:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if time > end:
                    break
            elif first == "b":
                digits, code = line[1:].split()
                if code in state:
                    change(code, int(digits.replace("x", "0").replace("z", "0"), 2), max(time, start))
            elif first in "01xz":
                code = line[1:].strip()
                if code in state:
                    change(code, 1 if first == "1" else 0, max(time, start))
    for code, entry in state.items():
        if entry[0]:
            if wanted[code] == 1:
                entry[3] += end - entry[1]
            else:
                entry[3] += bits_of(entry[0], wanted[code]) * (end - entry[1])
    return state


# netlist names

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+\s|[^()]*?)\)")


def read_netlist(path):
    cells = []
    ports = []
    text = path.read_text()
    for direction, bounds, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text,
                                              re.MULTILINE):
        ports.append((direction, bounds.strip(), name))
    for cell, instance, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        cells.append((cell, instance.lstrip("\\"), pins))
    return cells, ports


def split_name(name):
    """RTL scope, signal and bit of a netlist name such as u_queue.slot_data[3]."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    match = re.fullmatch(r"(.*)\[(\d+)\]", parts[-1])
    if match:
        return parts[:-1], match.group(1), int(match.group(2))
    return parts[:-1], parts[-1], None


def find_signal(variables, scope, name):
    scope_parts, signal, index = split_name(name)
    key = ".".join([scope] + scope_parts + [signal])
    if key in variables:
        code, width, low = variables[key]
        bit = 0 if index is None else index - low
        if 0 <= bit < width and (index is not None or width == 1):
            return code, width, bit
    if index is not None:
        key = ".".join([scope] + scope_parts + [f"{signal}[{index}]"])
        if key in variables and variables[key][1] == 1:
            return variables[key][0], 1, 0
    return None


def map_objects(variables, top, slice_cells):
    """(kind, object name, code, width, bit, inverted) for every mapped object, and match counts."""
    mapped = []
    counts = {"flops": [0, 0], "clock gates": [0, 0], "macro outputs": [0, 0], "inputs": [0, 0]}
    top_cells, top_ports = top
    levels = [("", DUT_SCOPE, top_cells)] + [(f"{slice}/", f"{DUT_SCOPE}.{slice}", slice_cells) for slice in SLICES]
    for prefix, scope, cells in levels:
        for cell, instance, pins in cells:
            if re.match(r"(DFF|SDF)", cell):
                counts["flops"][1] += 1
                output = "QN" if "QN" in pins else "Q"
                found = find_signal(variables, scope, instance.split("$_", 1)[0])
                if found:
                    counts["flops"][0] += 1
                    mapped.append(("pin", f"{prefix}{instance}/{output}", *found, output == "QN"))
            elif cell.startswith("ICG"):
                counts["clock gates"][1] += 1
                found = find_signal(variables, scope, f"{instance}.ENA")
                if not found and "ENA" in pins:
                    found = find_signal(variables, scope, pins["ENA"])
                if found:
                    counts["clock gates"][0] += 1
                    mapped.append(("pin", f"{prefix}{instance}/ENA", *found, False))
            elif cell in MACRO_OUTPUTS:
                key = f"{scope}.{instance}.{MACRO_OUTPUTS[cell]}"
                counts["macro outputs"][1] += 1
                if key in variables:
                    counts["macro outputs"][0] += 1
                    code, width, low = variables[key]
                    for bit in range(width):
                        mapped.append(("pin", f"{prefix}{instance}/{MACRO_OUTPUTS[cell]}[{bit + low}]", code, width,
                                       bit, False))
    for direction, bounds, name in top_ports:
        if direction != "input" or name in CLOCKS:
            continue
        counts["inputs"][1] += 1
        key = f"{DUT_SCOPE}.{name}"
        if key not in variables:
            continue
        counts["inputs"][0] += 1
        code, width, low = variables[key]
        if bounds:
            for bit in range(width):
                mapped.append(("port", f"{name}[{bit + low}]", code, width, bit, False))
        else:
            mapped.append(("port", name, code, width, 0, False))
    return mapped, counts


def write_activity(path, mapped, state, window, cycles):
    with open(path, "w") as stream:
        for kind, name, code, width, bit, inverted in mapped:
            entry = state[code]
            toggles = entry[2] if width == 1 else entry[2][bit]
            high = entry[3] if width == 1 else entry[3][bit]
            duty = high / window
            if inverted:
                duty = 1.0 - duty
            stream.write(f"{kind} {{{name}}} {toggles / cycles:.6g} {min(max(duty, 0.0), 1.0):.6g}\n")


def gate_duties(mapped, state, window):
    duties = {}
    for kind, name, code, width, bit, inverted in mapped:
        if name.endswith("u_icg/ENA"):
            entry = state[code]
            high = entry[3] if width == 1 else entry[3][bit]
            duties[name[:-len(".u_icg/ENA")]] = high / window
    return duties


def read_power(text, run):
    section = text.split(f"POWER {run} report", 1)
    if len(section) != 2:
        raise SystemExit(f"IDLE POWER FAIL: no power report of the {run} run")
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", section[1], re.MULTILINE)
        if not match:
            raise SystemExit(f"IDLE POWER FAIL: no {group} row in the {run} power report")
        rows[group] = [float(value) for value in match.groups()]
    return rows


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against full load")
    parser.add_argument("--top-netlist", default=str(TOP_RESULTS / "6_final.v"))
    parser.add_argument("--top-spef", default=str(TOP_RESULTS / "6_final.spef"))
    parser.add_argument("--slice-netlist", default=str(SLICE_RESULTS / "6_final.v"))
    parser.add_argument("--slice-spef", default=str(SLICE_RESULTS / "6_final.spef"))
    parser.add_argument("--corner", default="typical", choices=sorted(CORNER_LISTS))
    parser.add_argument("--out", default=str(ROOT / "build/flat/power"))
    parser.add_argument("--sta", default=os.environ.get("RF_STA", "sta"))
    args = parser.parse_args()

    netlists = [pathlib.Path(args.top_netlist), pathlib.Path(args.slice_netlist)]
    inputs = netlists + [pathlib.Path(args.top_spef), pathlib.Path(args.slice_spef)]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print("IDLE POWER FAIL: missing " + ", ".join(missing))
        return 1
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # activity of both runs
    binary = build_bench(out)
    top = read_netlist(netlists[0])
    slice_cells, _ = read_netlist(netlists[1])
    windows = {}
    duties = {}
    for run in ("idle", "workload"):
        dump, start, end = run_bench(binary, out, run)
        windows[run] = (start, end)
        variables, unit = read_header(dump)
        mapped, counts = map_objects(variables, top, slice_cells)
        for what, (found, total) in counts.items():
            print(f"{run}: {found} of {total} {what} mapped to RTL signals")
        if counts["flops"][1] == 0 or counts["flops"][0] < 0.9 * counts["flops"][1]:
            print(f"IDLE POWER FAIL: fewer than 90% of the flops mapped in the {run} run")
            return 1
        if counts["inputs"][0] != counts["inputs"][1]:
            print(f"IDLE POWER FAIL: top inputs without activity in the {run} run")
            return 1
        wanted = {code: width for kind, name, code, width, bit, inverted in mapped}
        state = read_activity(dump, wanted, start / unit, end / unit)
        write_activity(out / f"{run}.activity", mapped, state, (end - start) / unit, (end - start) / PERIOD_PS)
        duties[run] = gate_duties(mapped, state, (end - start) / unit)
        print(f"{run}: window {start / 1000:.0f} to {end / 1000:.0f} ns, {(end - start) / PERIOD_PS:.0f} cycles")

    for gate in sorted(duties["idle"]):
        print(f"clock gate {gate} enable duty: idle {duties['idle'][gate]:.3f}, "
              f"workload {duties['workload'].get(gate, float('nan')):.3f}")

    # power at one corner, both runs in one session
    environment = dict(os.environ)
    environment.update({
        "RF_LIBERTY": " ".join(platform_libraries(args.corner)),
        "RF_TOP_NETLIST": str(netlists[0].resolve()),
        "RF_SLICE_NETLIST": str(netlists[1].resolve()),
        "RF_TOP_SPEF": str(pathlib.Path(args.top_spef).resolve()),
        "RF_SLICE_SPEF": str(pathlib.Path(args.slice_spef).resolve()),
        "RF_POWER_DIR": str(out.resolve()),
    })
    script = out / "power.tcl"
    script.write_text(POWER_SCRIPT)
    log = out / f"power_{args.corner}.log"
    with open(log, "w") as stream:
        status = subprocess.run([args.sta, "-no_splash", "-exit", str(script)], cwd=ROOT, env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0:
        print(f"IDLE POWER FAIL: sta exit status {status}, see {log}")
        return 1
    for line in re.findall(r"^POWER .* not (?:found )?in the netlist.*$", text, re.MULTILINE):
        print(line)
    if re.search(r"^POWER \w+ objects not found in the netlist: [1-9]", text, re.MULTILINE):
        print(f"IDLE POWER FAIL: mapped objects missing in sta, see {log}")
        return 1

    # standard cells only: the macros' own power is left out
    power = {}
    for run in ("idle", "workload"):
        rows = read_power(text, run)
        power[run] = (rows["Total"][3] - rows["Macro"][3]) * 1000.0
        print(f"{run}: sequential {rows['Sequential'][3] * 1000:.3f} mW, combinational "
              f"{rows['Combinational'][3] * 1000:.3f} mW, clock {rows['Clock'][3] * 1000:.3f} mW, "
              f"leakage {(rows['Total'][2] - rows['Macro'][2]) * 1000:.3f} mW, macros left out "
              f"{rows['Macro'][3] * 1000:.3f} mW")
    if power["workload"] <= 0:
        print("IDLE POWER FAIL: no full-load power")
        return 1
    ratio = 100.0 * power["idle"] / power["workload"]
    print(f"FIGURE idle_power_mw {power['idle']:.3f}")
    print(f"FIGURE full_load_power_mw {power['workload']:.3f}")
    print(f"FIGURE idle_power_pct {ratio:.1f}")
    if ratio > LIMIT_PCT:
        print(f"IDLE POWER FAIL: idle is {ratio:.1f}% of full load, limit {LIMIT_PCT:.0f}%")
        return 1
    print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
