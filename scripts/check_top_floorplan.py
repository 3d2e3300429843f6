#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # the odb module exists only inside OpenROAD's interpreter
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("FAIL: openroad not found, the placed top cannot be read")
    os.execv(openroad, [openroad, "-python", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

SLICE = "rf_slice"
LOG_MACRO = "fakeram_256x128"
SLICE_COUNT = 4
LOGS_PER_SLICE = 3
MAX_CHANNEL_UM = 12.0
PORT_BUFFER = "BUFx2_ASAP7_75t_"
BUFFERS = ("BUF", "HB")
PORT_BUFFER_REACH_UM = 1.5
CLOCK_TOLERANCE_UM = 5.0
SIGNAL_TOP_LAYER = "M7"
POWER_LAYERS = ("M8", "M9")
MESSAGES_PER_KIND = 5
EDGES = {
    "north": ("issue_*", "replay_*", "ckpt_req*"),
    "east": ("disp_*", "wb_alu_*", "wb_ld_*"),
    "west": ("clk", "rst_n", "safety_*", "scan_*"),
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def pattern_edge(name):
    base = name.split("[")[0]
    for edge, patterns in EDGES.items():
        for pattern in patterns:
            if re.fullmatch(pattern.replace("*", ".*"), base):
                return edge
    return None


def box_edge(box, die):
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return None


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer()
    return None


def iterm_layer(iterm):
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            return box.getTechLayer()
    return None


def flow_setting(config, name):
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", config, re.MULTILINE)
    return match.group(1) if match else None


def check_slices(block, dbu, east_margin):
    die = block.getDieArea()
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE),
                    key=lambda inst: inst.getBBox().yMin())
    if not check(len(slices) == SLICE_COUNT, f"slices: {len(slices)} instances of {SLICE}, expected {SLICE_COUNT}"):
        return slices
    for inst in slices:
        box = inst.getBBox()
        check(inst.isFixed(), f"slices: {inst.getName()} is not fixed")
        check(inst.getOrient() == "R0", f"slices: {inst.getName()} has orientation {inst.getOrient()}, its east pins must face east")
        check(box.xMin() == slices[0].getBBox().xMin(), f"slices: {inst.getName()} is out of the column")
        margin = (die.xMax() - box.xMax()) / dbu
        check(0 <= margin <= east_margin, f"slices: {inst.getName()} stands {margin:.3f} um from the east edge, limit {east_margin:.3f} um")
    for lower, upper in zip(slices, slices[1:]):
        channel = (upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu
        check(0 < channel <= MAX_CHANNEL_UM,
              f"channels: {lower.getName()} to {upper.getName()} is {channel:.3f} um, limit {MAX_CHANNEL_UM} um")
        print(f"channel {lower.getName()} to {upper.getName()}: {channel:.3f} um")
    return slices


def check_log_macros(block, slices):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == LOG_MACRO]
    check(len(macros) == SLICE_COUNT * LOGS_PER_SLICE,
          f"log macros: {len(macros)} instances of {LOG_MACRO}, expected {SLICE_COUNT * LOGS_PER_SLICE}")
    owned = {inst.getName(): 0 for inst in slices}
    for macro in macros:
        box = macro.getBBox()
        check(macro.isFixed(), f"log macros: {macro.getName()} is not fixed")
        bands = [inst for inst in slices
                 if box.yMin() >= inst.getBBox().yMin() and box.yMax() <= inst.getBBox().yMax()]
        if check(len(bands) == 1, f"log macros: {macro.getName()} lies in no slice's band"):
            owner = bands[0]
            owned[owner.getName()] += 1
            check(box.xMax() < owner.getBBox().xMin(), f"log macros: {macro.getName()} is not west of {owner.getName()}")
        centres = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2
                   for iterm in macro.getITerms() if iterm.getSigType() == "SIGNAL"]
        middle = (box.xMin() + box.xMax()) / 2
        check(centres and min(centres) > middle, f"log macros: {macro.getName()} has pins that do not face east")
    for name, count in owned.items():
        check(count == LOGS_PER_SLICE, f"log macros: {name} has {count} log macros west of it, expected {LOGS_PER_SLICE}")


def check_column_keepout(block, slices):
    if not slices:
        return
    column_lx = min(inst.getBBox().xMin() for inst in slices)
    column_ux = max(inst.getBBox().xMax() for inst in slices)
    column_uy = max(inst.getBBox().yMax() for inst in slices)
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and inst.getBBox().xMax() > column_lx and inst.getBBox().xMin() < column_ux
                 and inst.getBBox().yMin() < column_uy]
    check(not intruders, f"keep-out: {len(intruders)} top cells in the slice column, first {intruders[:3]}")
    rows = [row.getName() for row in block.getRows()
            if row.getBBox().xMax() > column_lx and row.getBBox().xMin() < column_ux
            and row.getBBox().yMin() < column_uy]
    check(not rows, f"keep-out: {len(rows)} rows reach into the slice column, first {rows[:3]}")


def check_pins(block, dbu):
    die = block.getDieArea()
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = pattern_edge(name)
        if not check(expected is not None, f"pins: {name} belongs to no edge"):
            continue
        if not check(bterm.getFirstPinPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"),
                     f"pins: {name} is not placed"):
            continue
        box = bterm.getBBox()
        edge = box_edge(box, die)
        check(edge == expected, f"pins: {name} is on the {edge} edge, expected {expected}")
        counts[edge] = counts.get(edge, 0) + 1
        layer = pin_layer(bterm)
        check(layer is not None and layer.getRoutingLevel() <= block.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel(),
              f"pins: {name} is above {SIGNAL_TOP_LAYER}")
        if expected == "east":
            check_east_pin(name, bterm, box, layer, dbu)
        if name == "clk":
            offset = abs((box.yMin() + box.yMax()) / 2 - (die.yMin() + die.yMax()) / 2) / dbu
            check(offset <= CLOCK_TOLERANCE_UM, f"pins: clk is {offset:.3f} um from the middle of the west edge")
    print("pins: " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items(), key=lambda item: str(item[0]))))


def check_east_pin(name, bterm, box, layer, dbu):
    # port, its buffer beside the pin, then one slice pin on the same track
    port_iterms = list(bterm.getNet().getITerms())
    if not check(len(port_iterms) == 1 and port_iterms[0].getInst().getMaster().getName().startswith(PORT_BUFFER),
                 f"pins: {name} does not reach exactly one port buffer"):
        return
    buffer = port_iterms[0].getInst()
    pin_y = (box.yMin() + box.yMax()) / 2
    buffer_box = buffer.getBBox()
    reach = max(0, buffer_box.yMin() - pin_y, pin_y - buffer_box.yMax()) / dbu
    check(buffer.isPlaced() and reach <= PORT_BUFFER_REACH_UM,
          f"pins: the buffer of {name} stands {reach:.3f} um from the pin's height, limit {PORT_BUFFER_REACH_UM} um")
    # repair may add hold or repeater buffers between the port buffer and the slice
    slice_iterms = []
    net = bterm.getNet()
    cell = buffer
    for _ in range(16):
        other = [iterm for iterm in cell.getITerms()
                 if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None and iterm.getNet() != net]
        if len(other) != 1:
            break
        net = other[0].getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.getInst() != cell]
        slice_iterms = [iterm for iterm in loads if iterm.getInst().getMaster().getName() == SLICE]
        if slice_iterms or len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith(BUFFERS):
            break
        cell = loads[0].getInst()
    if check(len(slice_iterms) == 1, f"pins: {name} reaches {len(slice_iterms)} slice pins through buffers alone, expected 1"):
        target = slice_iterms[0]
        slice_y = (target.getBBox().yMin() + target.getBBox().yMax()) / 2
        check(pin_y == slice_y and layer == iterm_layer(target),
              f"pins: {name} is not aligned with {target.getInst().getName()}/{target.getMTerm().getName()}")


def check_layers(block, config):
    tech = block.getTech()
    top_level = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    check(flow_setting(config, "MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER,
          f"layers: MAX_ROUTING_LAYER is {flow_setting(config, 'MAX_ROUTING_LAYER')}, expected {SIGNAL_TOP_LAYER}")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                check(False, f"layers: signal net {net.getName()} is routed on {layer.getName()}")
                break
    found = {(net_name, layer_name): False for net_name in ("VDD", "VSS") for layer_name in POWER_LAYERS}
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                layer = sbox.getTechLayer()
                if layer.getName() in POWER_LAYERS:
                    check(net.getSigType() in ("POWER", "GROUND"),
                          f"layers: {net.getName()} has a {layer.getName()} shape, which carries power only")
                    found[(net.getName(), layer.getName())] = True
                elif layer.getRoutingLevel() > top_level:
                    check(False, f"layers: {net.getName()} has a shape on {layer.getName()}")
    for (net_name, layer_name), present in found.items():
        check(present, f"layers: {net_name} has no straps on {layer_name}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed shader_rf to its floorplan.")
    parser.add_argument("odb", type=Path, help="placed or floorplanned database of shader_rf")
    parser.add_argument("--config", type=Path, default=Path(__file__).resolve().parent.parent / "flow" / "shader_rf" / "config.mk")
    args = parser.parse_args()

    for path in (args.odb, args.config):
        if not path.is_file():
            print(f"FAIL: {path} not found")
            return 1
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        print(f"FAIL: {args.odb} holds no design")
        return 1
    dbu = block.getDbUnitsPerMicron()

    config = args.config.read_text()
    strip = flow_setting(config, "TOP_PORT_STRIP")
    if strip is None:
        print(f"FAIL: TOP_PORT_STRIP not found in {args.config}")
        return 1
    # the port strip, the core margin and the column's grid
    east_margin = float(strip) + 1.08 + 0.576
    slices = check_slices(block, dbu, east_margin)
    check_log_macros(block, slices)
    check_column_keepout(block, slices)
    check_pins(block, dbu)
    check_layers(block, config)

    die = block.getDieArea()
    print(f"die: {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
    shown = {}
    for message in failures:
        kind = message.split(":")[0]
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= MESSAGES_PER_KIND:
            print(f"FAIL: {message}")
    for kind, count in shown.items():
        if count > MESSAGES_PER_KIND:
            print(f"FAIL: {kind}: {count - MESSAGES_PER_KIND} more")
    if failures:
        print(f"check_top_floorplan: {len(failures)} failures")
        return 1
    print("check_top_floorplan: PASS")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    # OpenROAD's interpreter turns SystemExit into a failure, whatever its code
    os._exit(status)
