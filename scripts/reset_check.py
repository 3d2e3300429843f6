#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_GATE_MODEL = ROOT / "tb/cells/ICGx1_ASAP7_75t_L.sv"

# clocks in ps
CORE_PERIOD = 1250
SAFETY_PERIOD = 5000

# Both resets are held for 40 ns, twice their minimum width.
RESET_CYCLES = 32
ROW_CLEAR_CYCLES = 128
RUN_CYCLES = 200

# The first outputs of a reset are still unknown, because every register starts at X.
RESET_SETTLE_CYCLES = 4
SAFETY_SETTLE_CYCLES = 3 * SAFETY_PERIOD // CORE_PERIOD

# control outputs, checked in every cycle
CONTROL = [
    ("issue_ready", 4),
    ("wb_alu_ready", 4),
    ("wb_ld_ready", 4),
    ("disp_valid", 4),
    ("replay_valid", 1),
    ("replay_slice", 2),
    ("replay_warp", 3),
    ("replay_tag", 8),
    ("replay_epoch", 1),
    ("replay_fatal", 1),
    ("ckpt_req", 32),
    ("safety_valid", 1),
    ("scan_out", 37),
]

# fields qualified by a valid, checked only in cycles with that valid high
QUALIFIED = [
    ("disp_data", 3072, "disp_valid"),
    ("disp_warp", 12, "disp_valid"),
    ("disp_beat", 4, "disp_valid"),
    ("disp_tag", 32, "disp_valid"),
    ("disp_dest_valid", 4, "disp_valid"),
    ("disp_dest_class", 8, "disp_valid"),
    ("disp_dest_reg", 16, "disp_valid"),
    ("disp_pred", 128, "disp_valid"),
    ("disp_addr", 128, "disp_valid"),
    ("disp_poison", 4, "disp_valid"),
    ("safety_record", 32, "safety_valid"),
]

# outputs low while the core reset is applied
RESET_LOW = ["issue_ready", "wb_alu_ready", "wb_ld_ready", "disp_valid", "replay_valid", "ckpt_req"]

INPUTS = [
    ("scan_en", 1),
    ("scan_in", 37),
    ("issue_valid", 4),
    ("issue_packet", 256),
    ("safety_ready", 1),
    ("wb_alu_valid", 4),
    ("wb_alu_warp", 12),
    ("wb_alu_reg", 16),
    ("wb_alu_beat", 4),
    ("wb_alu_class", 8),
    ("wb_alu_mask", 32),
    ("wb_alu_data", 1024),
    ("wb_ld_valid", 4),
    ("wb_ld_warp", 12),
    ("wb_ld_reg", 16),
    ("wb_ld_beat", 4),
    ("wb_ld_class", 8),
    ("wb_ld_mask", 32),
    ("wb_ld_data", 1024),
]


CLOCKS_AND_RESETS = ["clk", "rst_n", "safety_clk", "safety_rst_n"]


class CheckError(Exception):
    pass


def port_list():
    """Every port of shader_rf must be driven or checked here."""
    text = (ROOT / "rtl/shader_rf.sv").read_text()
    header = text[text.index("module shader_rf"):text.index(");")]
    ports = dict((name, direction) for direction, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header))
    inputs = set(CLOCKS_AND_RESETS) | {name for name, _ in INPUTS}
    outputs = {name for name, _ in CONTROL} | {name for name, _, _ in QUALIFIED}
    unknown = [name for name, direction in ports.items() if name not in (inputs if direction == "input" else outputs)]
    if unknown:
        raise CheckError(f"ports of shader_rf unknown to this check: {', '.join(unknown)}")
    absent = sorted((inputs | outputs) - set(ports))
    if absent:
        raise CheckError(f"ports missing from shader_rf: {', '.join(absent)}")


def sources(work, drop_reset):
    files = sorted((ROOT / "rtl").glob("*.sv")) + sorted((ROOT / "rtl/macros").glob("*.sv")) + [CLOCK_GATE_MODEL]
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
    if not drop_reset:
        return files

    # copy of the RTL with one register left out of its reset
    file_name, _, register = drop_reset.partition(":")
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir()
    copied = []
    for path in files:
        target = copy / path.name
        shutil.copy(path, target)
        copied.append(target)
    target = copy / file_name
    if not target.is_file() or not register:
        raise CheckError(f"--drop-reset wants FILE:REGISTER with FILE in rtl/, got {drop_reset}")
    constant = r"('[01]|\d*'[bdh][0-9a-fA-F_]+|\d+)"
    pattern = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*{constant}\s*;\s*$")
    lines = target.read_text().splitlines(keepends=True)
    for number, line in enumerate(lines):
        if pattern.match(line):
            print(f"reset of {register} removed from {file_name} line {number + 1}: {line.strip()}")
            del lines[number]
            target.write_text("".join(lines))
            return copied
    raise CheckError(f"no reset assignment of {register} in {file_name}")


def testbench(work):
    outputs = CONTROL + [(name, width) for name, width, _ in QUALIFIED]
    lines = ["`timescale 1ps/1ps", "module reset_check_tb;", ""]
    lines.append("  reg clk = 1'b0;")
    lines.append("  reg safety_clk = 1'b0;")
    lines.append("  reg rst_n = 1'b0;")
    lines.append("  reg safety_rst_n = 1'b0;")
    for name, width in INPUTS:
        lines.append(f"  reg [{width - 1}:0] {name} = '0;")
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append("")
    ports = CLOCKS_AND_RESETS + [name for name, _ in INPUTS + outputs]
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  shader_rf dut (\n{connections}\n  );")
    lines.append("")
    lines.append(f"  always #{CORE_PERIOD // 2} clk = ~clk;")
    lines.append(f"  always #{SAFETY_PERIOD // 2} safety_clk = ~safety_clk;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    log = $fopen(\"{work / 'outputs.txt'}\", \"w\");")
    lines.append(f"    for (cycle = 0; cycle < {RESET_CYCLES + RUN_CYCLES}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    lines.append(f"      if (cycle == {RESET_CYCLES})")
    lines.append("        rst_n = 1'b1;")
    format_text = " ".join(["%0d", "%b", "%b"] + ["%b"] * len(outputs))
    arguments = ", ".join(["cycle", "rst_n", "safety_rst_n"] + [name for name, _ in outputs])
    lines.append(f"      $fwrite(log, \"{format_text}\\n\", {arguments});")
    lines.append("    end")
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{RESET_CYCLES * CORE_PERIOD};")
    lines.append("    @(negedge safety_clk);")
    lines.append("    safety_rst_n = 1'b1;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path = work / "reset_check_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(command, log, work):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{Path(command[0]).name} failed, see {log}:\n  " + "\n  ".join(tail))


def unknown_bits(value):
    """Bit numbers of X or Z in a %b string, LSB 0."""
    return [len(value) - 1 - index for index, bit in enumerate(value) if bit in "xzXZ"]


def describe(name, bits):
    shown = ", ".join(str(bit) for bit in sorted(bits)[:6])
    more = f" and {len(bits) - 6} more" if len(bits) > 6 else ""
    return f"{name}[{shown}{more}]"


def check(work):
    names = [name for name, _ in CONTROL] + [name for name, _, _ in QUALIFIED]
    widths = dict([(name, width) for name, width in CONTROL] + [(name, width) for name, width, _ in QUALIFIED])
    rows = []
    for line in (work / "outputs.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 + len(names):
            raise CheckError(f"unparsed simulation line {line[:60]!r}")
        row = dict(zip(names, fields[3:]))
        for name in names:
            if len(row[name]) != widths[name]:
                raise CheckError(f"{name} has {len(row[name])} bits in the simulation log, {widths[name]} expected")
        rows.append((int(fields[0]), row))
    if len(rows) != RESET_CYCLES + RUN_CYCLES:
        raise CheckError(f"simulation wrote {len(rows)} of {RESET_CYCLES + RUN_CYCLES} cycles")

    problems = {}

    def problem(key, text):
        problems.setdefault(key, text)

    # unknown outputs
    for cycle, row in rows:
        for name, _ in CONTROL:
            if cycle < RESET_SETTLE_CYCLES:
                continue
            if name == "safety_valid" and cycle < SAFETY_SETTLE_CYCLES:
                continue
            bits = unknown_bits(row[name])
            if bits:
                problem(("unknown", name), f"{describe(name, bits)} unknown from cycle {label(cycle)}")
        for name, width, valid in QUALIFIED:
            qualifier = row[valid]
            lanes = len(qualifier)
            for lane in range(lanes):
                if qualifier[lanes - 1 - lane] != "1":
                    continue
                step = width // lanes
                field = row[name][width - step * (lane + 1):width - step * lane]
                bits = unknown_bits(field)
                if bits:
                    problem(("unknown", name, lane), f"{describe(name, [bit + step * lane for bit in bits])} "
                            f"unknown with {valid} high in cycle {label(cycle)}")

    # low in reset
    for cycle, row in rows:
        if RESET_SETTLE_CYCLES <= cycle < RESET_CYCLES:
            for name in RESET_LOW:
                if "1" in row[name]:
                    problem(("reset", name), f"{name} high in reset cycle {cycle}")
            if cycle >= SAFETY_SETTLE_CYCLES and "1" in row["safety_valid"]:
                problem(("reset", "safety_valid"), f"safety_valid high in reset cycle {cycle}")

    # readies through the row clear
    rises = {}
    for cycle, row in rows:
        after = cycle - RESET_CYCLES
        if after < 0:
            continue
        for name in ("issue_ready", "wb_alu_ready", "wb_ld_ready"):
            value = row[name]
            for slice_index in range(len(value)):
                bit = value[len(value) - 1 - slice_index]
                if bit == "1":
                    rises.setdefault((name, slice_index), after)
                    if after < ROW_CLEAR_CYCLES:
                        problem(("early", name, slice_index), f"{name}[{slice_index}] high {after} cycles after reset, "
                                f"before the row clear is done")
    for slice_index in range(4):
        if ("issue_ready", slice_index) not in rises:
            problem(("late", slice_index), f"issue_ready[{slice_index}] still low {RUN_CYCLES} cycles after reset")
    for name in ("issue_ready", "wb_alu_ready", "wb_ld_ready"):
        seen = [str(rises[(name, index)]) if (name, index) in rises else "-" for index in range(4)]
        print(f"{name} first high after reset, by slice: {' '.join(seen)} cycles")
    return list(problems.values())


def label(cycle):
    if cycle < RESET_CYCLES:
        return f"{cycle} of the reset"
    return f"{cycle - RESET_CYCLES} after the reset"


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of shader_rf through both resets.")
    parser.add_argument("--work", default=str(ROOT / "build/dft/reset_check"), help="work folder")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="simulate a copy of the RTL in which REGISTER of rtl/FILE has no reset value")
    arguments = parser.parse_args()

    start = time.time()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        port_list()
        files = sources(work, arguments.drop_reset)
        bench = testbench(work)
        run(["iverilog", "-g2012", "-s", "reset_check_tb", "-o", str(work / "reset_check.vvp"), str(bench)]
            + [str(path) for path in files], work / "iverilog.log", work)
        run(["vvp", "-n", str(work / "reset_check.vvp")], work / "vvp.log", work)
        problems = check(work)
    except CheckError as error:
        print(f"FAIL reset check: {error}")
        return 1
    print(f"reset check: {RESET_CYCLES} cycles in reset, {RUN_CYCLES} after, {time.time() - start:.0f} s")
    for text in problems:
        print(f"FAIL {text}")
    if problems:
        print(f"FAIL reset check, problems: {len(problems)}")
        return 1
    print("PASS reset check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
