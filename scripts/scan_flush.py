#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((ROOT / "rtl/macros").glob("*.sv"))
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
FIRST_STAGE = re.compile(r"(^|\.)stage1($|[\[$])")
CLOCK_PORT = re.compile(r"(^|_)clk$")
RESET_PORT = re.compile(r"(^|_)rst_n$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.VERBOSE)


CONSTANTS = itertools.count()


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"unparsed text {skipped.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        tokens.append((kind, value))
    if text[position:].strip():
        raise NetlistError(f"unparsed text {text[position:].strip()[:40]!r}")
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def until(self, symbol):
        depth = 0
        while True:
            value = self.take()
            if value in ("(", "{", "["):
                depth += 1
            elif value in (")", "}", "]"):
                depth -= 1
            elif value == symbol and depth == 0:
                return

    def expression(self):
        """An expression as a list of terms, MSB first."""
        if self.peek() == "{":
            self.take("{")
            terms = []
            while True:
                terms += self.expression()
                if self.take() == "}":
                    return terms
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return [("constant", value)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [("select", value, high, low)]
        return [("whole", value)]

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = Module(self.take())
            if self.peek() == "#":
                raise NetlistError(f"parameters on module {module.name}")
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.ports.append(name)
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if word in ("input", "output", "inout"):
                module.direction[name] = word
            if bits is not None:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            self.until(")")
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() != ".":
                raise NetlistError(f"positional connection on {instance.name}")
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek() == ")":
                instance.pins[pin] = []
            else:
                instance.pins[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            found = Parser(tokenize(Path(path).read_text())).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
        modules.update(found)
    return modules


def bit_range(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))
    return [None]


def expand(module, terms):
    """Bits of an expression, MSB first. Each constant bit is a net of its own."""
    bits = []
    for term in terms:
        if term[0] == "constant":
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", term[1])
            width = int(match.group(1) or 32) if match else 32
            bits += [("constant", next(CONSTANTS)) for _ in range(width)]
        elif term[0] == "select":
            _, name, high, low = term
            step = -1 if high >= low else 1
            bits += [(name, index) for index in range(high, low + step, step)]
        else:
            bits += [(term[1], index) for index in bit_range(module, term[1])]
    return bits


class Graph:
    """Connectivity of one module, bit-blasted, with assigns merged."""

    def __init__(self, module, modules):
        self.parent = {}
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                self.join(target, source)
        self.connections = {}
        self.pin_net = {}
        for instance in module.instances:
            sub = modules.get(instance.master)
            for pin, terms in instance.pins.items():
                bits = expand(module, terms)
                indices = bit_range(sub, pin) if sub is not None else [None] * len(bits)
                for index, bit in zip(indices, bits):
                    net = self.find(bit)
                    self.pin_net[(instance.name, pin, index)] = net
                    self.connections.setdefault(net, []).append((instance, pin, index))
        self.port_outputs = {}
        for name, direction in module.direction.items():
            if direction == "output":
                for index in bit_range(module, name):
                    self.port_outputs.setdefault(self.find((name, index)), []).append((name, index))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second


class Chain:
    def __init__(self, port):
        self.port = port
        self.flops = 0
        self.inverters = 0
        self.last = None
        self.end = None
        self.problems = []

    def inverted(self):
        return (self.flops + self.inverters) % 2 == 1


def reachable(graph, net, chain_maps):
    """Chain elements seen from a net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, inversions = queue.pop()
        for name, index in graph.port_outputs.get(current, []):
            if name == "scan_out":
                found.append(("port", index, inversions))
        for instance, pin, index in graph.connections.get(current, []):
            master = instance.master
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif master in chain_maps and pin == "scan_in":
                found.append(("block", (instance, index), inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = graph.pin_net.get((instance.name, "Y", None))
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace_module(module, modules, chain_maps):
    graph = Graph(module, modules)
    chains = []
    used = set()
    for port in sorted(bit_range(module, "scan_in")):
        chain = Chain(port)
        chains.append(chain)
        net = graph.find(("scan_in", port))
        visited = set()
        while True:
            found = reachable(graph, net, chain_maps)
            if len(found) == 0:
                if chain.last:
                    chain.problems.append(f"broken after {chain.last}, which reaches no scan input and no scan_out")
                else:
                    chain.problems.append(f"scan_in[{port}] reaches no scan input and no scan_out")
                break
            if len(found) > 1:
                names = [describe(item) for item in found[:4]]
                chain.problems.append(f"forks after {chain.last or f'scan_in[{port}]'} into {', '.join(names)}")
                break
            kind, element, inversions = found[0]
            chain.inverters += inversions
            if kind == "port":
                chain.end = element
                if element != port:
                    chain.problems.append(f"ends on scan_out[{element}]")
                if chain.flops == 0:
                    chain.problems.append("holds no scan flop")
                break
            if kind == "flop":
                if element.name in visited:
                    chain.problems.append(f"loops back to {element.name}")
                    break
                visited.add(element.name)
                used.add(element.name)
                chain.flops += 1
                chain.last = element.name
                net = graph.pin_net.get((element.name, "QN", None))
                if net is None:
                    chain.problems.append(f"{element.name} has no QN connection")
                    break
            else:
                instance, index = element
                inner = chain_maps[instance.master].get(index)
                if inner is None or inner.problems or inner.end is None:
                    chain.problems.append(f"{instance.name} chain {index} does not trace")
                    break
                chain.flops += inner.flops
                chain.inverters += inner.inverters
                chain.last = f"{instance.name}/{inner.last}"
                net = graph.pin_net.get((instance.name, "scan_out", inner.end))
                if net is None:
                    chain.problems.append(f"{instance.name} scan_out[{inner.end}] is not connected")
                    break
        if chain.last and FIRST_STAGE.search(chain.last.split("/")[-1]):
            chain.problems.append(f"ends on synchronizer first stage {chain.last}")
    scan_flops = [instance.name for instance in module.instances if SCAN_FLOP.match(instance.master)]
    plain_flops = [instance.name for instance in module.instances if PLAIN_FLOP.match(instance.master)]
    unchained = [name for name in scan_flops if name not in used]
    return chains, unchained, plain_flops


def describe(item):
    kind, element, _ = item
    if kind == "port":
        return f"scan_out[{element}]"
    if kind == "flop":
        return element.name
    return f"{element[0].name}/scan_in[{element[1]}]"


def trace(modules, top):
    """Chain maps of the top and of every block below it, inner blocks first."""
    chain_maps = {}
    order = []

    def visit(name):
        if name in order:
            return
        for instance in modules[name].instances:
            if instance.master in modules:
                visit(instance.master)
        order.append(name)

    visit(top)
    results = {}
    for name in order:
        module = modules[name]
        if "scan_in" not in module.direction or "scan_out" not in module.direction:
            continue
        chains, unchained, plain = trace_module(module, modules, chain_maps)
        chain_maps[name] = {chain.port: chain for chain in chains}
        results[name] = (chains, unchained, plain)
    return results


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise NetlistError(f"{name} is not on PATH")
    return path


def run(command, log, cwd):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise NetlistError(f"{Path(command[0]).name} failed, see {log}:\n  " + "\n  ".join(tail))


def netlist_from_database(database, work):
    require_tool("openroad")
    stem = f"{database.parent.parent.name}_{database.stem}"
    output = work / f"{stem}.v"
    script = work / f"{stem}_write.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {output}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], work / f"{stem}_write.log", work)
    return output


def liberty_files():
    if "FLOW_HOME" not in os.environ:
        raise NetlistError("FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            matches = sorted(platform.glob(f"asap7sc7p5t_{group}_{threshold}_SS_*.lib*"))
            if not matches:
                raise NetlistError(f"no Liberty file for {group} {threshold} in {platform}")
            files.append(matches[0])
    return files


def cell_models(work):
    models = work / "asap7_cells.v"
    if models.is_file():
        return models
    require_tool("yosys")
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files())
    partial = models.with_suffix(".partial")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(work / "yosys_cells.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {partial}"],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise NetlistError(f"yosys could not read the Liberty files, see {work / 'yosys_cells.log'}")
    partial.rename(models)
    return models


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))


def extra_models(modules, library, work):
    """Clock gates and physical cells, which read_liberty leaves out."""
    masters = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modules:
                masters.setdefault(instance.master, []).append(instance)
    text = []
    missing = []
    for master, instances in sorted(masters.items()):
        if master in library:
            continue
        if CLOCK_GATE.match(master):
            # latch open while the clock is low
            text.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                        "  reg enable_latched;\n"
                        "  always @(CLK or ENA or SE)\n"
                        "    if (!CLK)\n"
                        "      enable_latched <= ENA | SE;\n"
                        "  assign GCLK = CLK & enable_latched;\n"
                        "endmodule\n")
        elif all(not instance.pins for instance in instances):
            text.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise NetlistError(f"no simulation model for {', '.join(missing[:8])}")
    path = work / "extra_cells.v"
    path.write_text("\n".join(text))
    return path


def testbench(module, cycles, first_edge, work):
    inputs = [name for name in module.ports if module.direction.get(name) == "input"]
    width = len(bit_range(module, "scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    for name in inputs:
        if name in module.ranges:
            high, low = module.ranges[name]
            lines.append(f"  reg [{high}:{low}] {name};")
        else:
            lines.append(f"  reg {name};")
    high, low = module.ranges["scan_out"]
    lines.append(f"  wire [{high}:{low}] scan_out;")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles}];")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append("  realtime enable_changed = 0;")
    lines.append("  realtime launch_edge = 0;")
    lines.append("  realtime clock_rose = 0;")
    lines.append("  reg enable_waiting = 1;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in inputs + ["scan_out"])
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append("")
    clocks = [name for name in inputs if CLOCK_PORT.search(name)]
    if "clk" not in clocks:
        raise NetlistError(f"{module.name} has no input clk")
    lines.append("  initial begin")
    lines.append(f"    #{first_edge:g};")
    lines.append("    forever begin")
    for name in clocks:
        lines.append(f"      {name} = ~{name};")
    lines.append("      #5;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # scan enable protocol
    # The flow times paths from scan_en over eight core cycles, so a change of
    # scan_en must fall strictly between two rising edges of clk that are at
    # least one shift period (10 ns) apart. The start of the simulation counts
    # as the launching edge of the first value.
    same_edge = ("$fatal(1, \"scan_en protocol: scan_en changed at %0.3f ns, on a rising edge of clk\", "
                 "enable_changed);")
    short_period = ("$fatal(1, \"scan_en protocol: scan_en changed at %0.3f ns between rising edges of clk at "
                    "%0.3f ns and %0.3f ns, less than one shift period (10 ns) apart\", "
                    "enable_changed, launch_edge, $realtime);")
    lines.append("  always @(scan_en) begin")
    lines.append("    enable_changed = $realtime;")
    lines.append("    if (enable_changed > 0 && enable_changed == clock_rose)")
    lines.append(f"      {same_edge}")
    lines.append("    launch_edge = clock_rose;")
    lines.append("    enable_waiting = 1;")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append("    if (enable_changed > 0 && enable_changed == $realtime)")
    lines.append(f"      {same_edge}")
    lines.append("    if (enable_waiting && $realtime - launch_edge < 10)")
    lines.append(f"      {short_period}")
    lines.append("    enable_waiting = 0;")
    lines.append("    clock_rose = $realtime;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{work / 'pattern.txt'}\", pattern);")
    lines.append(f"    log = $fopen(\"{work / 'scan_out.txt'}\", \"w\");")
    for name in inputs:
        if name in clocks:
            value = "0"
        elif name == "scan_en" or RESET_PORT.search(name):
            value = "'1"
        elif name == "scan_in":
            value = "pattern[0]"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      @(negedge {clocks[0]});")
    lines.append("      $fwrite(log, \"%b\\n\", scan_out);")
    lines.append("      scan_in = pattern[cycle + 1];")
    lines.append("    end")
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path = work / "scan_flush_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(simulator, sources, work, threads):
    if simulator == "icarus":
        require_tool("iverilog")
        require_tool("vvp")
        run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(work / "scan_flush.vvp")] + [str(path) for path in sources],
            work / "iverilog.log", work)
        run(["vvp", "-n", str(work / "scan_flush.vvp")], work / "vvp.log", work)
    else:
        require_tool("verilator")
        run(["verilator", "--binary", "--timing", "-O1", "-j", str(threads), "--top-module", "scan_flush_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
             "--Mdir", str(work / "verilator"), "-o", "scan_flush"] + [str(path) for path in sources],
            work / "verilator.log", work)
        run([str(work / "verilator/scan_flush")], work / "simulation.log", work)


def observed_delay(inputs, outputs, channel, limit):
    """Smallest shift and polarity under which the output repeats the input."""
    for delay in range(1, limit + 1):
        for inversion in (0, 1):
            matched = True
            for cycle in range(delay - 1, len(outputs)):
                value = outputs[cycle][channel]
                if value not in "01" or int(value) != inputs[cycle - delay + 1][channel] ^ inversion:
                    matched = False
                    break
            if matched:
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists or OpenROAD databases of the top and the blocks it holds")
    parser.add_argument("--top", required=True, help="top module, rf_slice or shader_rf")
    parser.add_argument("--work", help="work folder, by default build/dft/scan_flush/TOP")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--margin", type=int, default=100, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--first-edge", type=float, default=10.0,
                        help="time of the first rising clock edge in ns, after scan_en is set at 0")
    parser.add_argument("--threads", type=int, default=4, help="build jobs of Verilator")
    arguments = parser.parse_args()

    start = time.time()
    try:
        failures = check(arguments)
    except NetlistError as error:
        print(f"FAIL scan flush: {error}")
        return 1
    print(f"scan flush: {time.time() - start:.0f} s")
    if failures:
        print(f"FAIL scan flush, problems: {failures}")
        return 1
    print("PASS scan flush")
    return 0


def check(arguments):
    top = arguments.top
    work = Path(arguments.work or ROOT / f"build/dft/scan_flush/{top}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = []
    for path in arguments.netlists:
        path = Path(path).resolve()
        if not path.is_file():
            raise NetlistError(f"{path} does not exist")
        netlists.append(netlist_from_database(path, work) if path.suffix == ".odb" else path)
    for path in MACRO_MODELS:
        if not path.is_file():
            raise NetlistError(f"{path} does not exist")

    modules = read_netlists(netlists)
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlists")
    module = modules[top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.direction:
            raise NetlistError(f"{top} has no port {port}")

    # structure
    failures = 0
    results = trace(modules, top)
    for name, (chains, unchained, plain) in results.items():
        scan_flops = sum(1 for instance in modules[name].instances if SCAN_FLOP.match(instance.master))
        print(f"{name}: {scan_flops} scan flops, {len(plain)} flops without scan")
        if unchained:
            print(f"FAIL {name}: {len(unchained)} scan flops on no chain, first {', '.join(unchained[:3])}")
            failures += 1
        if name != top:
            for chain in chains:
                if chain.problems:
                    print(f"FAIL {name} chain {chain.port}: {'; '.join(chain.problems)}")
    chains = results[top][0]
    lengths = [chain.flops for chain in chains if not chain.problems]
    if not lengths:
        lengths = [0]

    # shift
    cycles = max(lengths) + arguments.margin
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles + 1)]
    (work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = testbench(module, cycles, arguments.first_edge, work)
    library = cell_models(work)
    known = defined_modules(library)
    for path in MACRO_MODELS:
        known |= defined_modules(path)
    extra = extra_models(modules, known, work)
    sources = [bench] + netlists + [library, extra] + MACRO_MODELS
    simulate(arguments.simulator, sources, work, arguments.threads)
    lines = (work / "scan_out.txt").read_text().split()
    if len(lines) != cycles:
        raise NetlistError(f"simulation wrote {len(lines)} of {cycles} cycles")
    outputs = [line[::-1].lower() for line in lines]

    # result by chain
    print(f"{'port':>4}  {'length':>6}  {'inverted':>8}  result")
    for channel, chain in enumerate(chains):
        delay = observed_delay(pattern, outputs, channel, cycles - arguments.margin // 2)
        seen = f"seen {delay[0]} cycles{' inverted' if delay[1] else ''}" if delay else "pattern not seen"
        problems = list(chain.problems)
        if not problems:
            unknown = sum(1 for cycle in range(chain.flops - 1, cycles) if outputs[cycle][channel] not in "01")
            wrong = sum(1 for cycle in range(chain.flops - 1, cycles)
                        if outputs[cycle][channel] in "01"
                        and int(outputs[cycle][channel]) != pattern[cycle - chain.flops + 1][channel] ^ chain.inverted())
            if unknown:
                problems.append(f"{unknown} unknown bits after the flush")
            if wrong:
                problems.append(f"{wrong} wrong bits")
        length = chain.flops if chain.end is not None else "-"
        inverted = ("yes" if chain.inverted() else "no") if chain.end is not None else "-"
        if problems:
            failures += 1
            print(f"{chain.port:>4}  {length:>6}  {inverted:>8}  FAIL {'; '.join(problems)} ({seen})")
        else:
            print(f"{chain.port:>4}  {length:>6}  {inverted:>8}  pass, {cycles - chain.flops + 1} bits compared, last {chain.last}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
