import argparse
import os
import random
import sys

import rf_model as model

OP_INSTRUCTION = 0
OP_MARKER = 1
OP_CONFIG = 2
OP_DELAY = 3
OP_DRAIN = 4
OP_SYNC = 5
OP_RAW = 6
OP_END = 7
OP_WAIT_REPLAY = 8
OP_EXPECT_CKPT_REQ = 9
OP_DRAIN_ALL = 10
OP_IDLE_BEGIN = 11
OP_IDLE_END = 12
OP_SIGNAL = 13
OP_WAIT_SIGNAL = 14
OP_EXPECT_ASLEEP = 15

PORT_ALU = 0
PORT_LOAD = 1

HEADER_ENTRIES = 65
MAGIC = 0x5246

RESET_NONE = 0
RESET_CORE = 1
RESET_SAFETY = 2
RESET_CORE_IDLE = 3

WARP_IGNORE_CKPT_REQ = 1
WARP_EXPECT_FATAL = 2
WARP_STALE_AFTER_REPLAY = 4
WARP_RESTART_AFTER_FATAL = 8
WARP_BOUNDED_CKPT_REQ = 16
WARP_COUNT_ENTRIES = 32

# steady-state windows of an instruction, for the figures of the workload and stream runs
WINDOW_MAIN = 0
WINDOW_SECOND = 1
WINDOW_NONE = 2

RANGE_EXACT = 0
RANGE_LIGHT = 1
RANGE_LOADED = 2
RANGE_MAYBE = 3

COMMAND = "python3 model/make_cases.py"


class Op:
    def __init__(self, kind, **fields):
        self.kind = kind
        self.nsrc = fields.get("nsrc", 0)
        self.sources = fields.get("sources", [0, 0, 0])
        self.dest_valid = fields.get("dest_valid", 0)
        self.dest_class = fields.get("dest_class", 0)
        self.dest_reg = fields.get("dest_reg", 0)
        self.tag = fields.get("tag", 0)
        self.port = fields.get("port", PORT_ALU)
        self.latency = fields.get("latency", 2)
        self.masks = fields.get("masks", (0xFF, 0xFF))
        self.argument8 = fields.get("argument8", 0)
        self.argument20 = fields.get("argument20", 0)
        self.packet = fields.get("packet", 0)
        self.exact = fields.get("exact", False)
        self.explicit = fields.get("explicit", False)
        self.batched = fields.get("batched", False)
        self.early = fields.get("early", False)
        self.kept = fields.get("kept", False)
        self.split = fields.get("split", False)
        self.unmarked = fields.get("unmarked", False)
        self.reserve_edge = fields.get("reserve_edge", False)
        self.event = fields.get("event", 0)
        self.digests = None
        self.exact_values = None

    def instruction_packet(self, warp):
        sources = list(self.sources) + [0, 0, 0]
        return ((0 << 62) | (warp << 58) | (self.nsrc << 56) | (sources[0] << 52)
                | (sources[1] << 48) | (sources[2] << 44) | (self.dest_valid << 43)
                | (self.dest_class << 41) | (self.dest_reg << 37) | (self.tag << 29))


def inject_word(armed, register_class, slice_index, warp, register=0, beat=0, lane=0, bit_a=0, bit_b=0,
                double=False):
    return ((int(armed) << 31) | (register_class << 29) | (slice_index << 27) | (warp << 24)
            | (register << 20) | (beat << 19) | (lane << 16) | (bit_a << 10) | (bit_b << 4)
            | (int(double) << 3))


class WarpProgram:
    def __init__(self, slice_index, warp, seed):
        self.slice_index = slice_index
        self.warp = warp
        self.ops = []
        self.tag = 0
        self.flags = 0
        self.random = random.Random(seed * 1000 + slice_index * 8 + warp)
        self.disabled_events = set()

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def instruction(self, sources, dest_class=None, dest_reg=0, port=PORT_ALU, latency=2,
                    masks=(0xFF, 0xFF), exact=False, kept=False):
        op = Op(OP_INSTRUCTION, nsrc=len(sources), sources=list(sources),
                dest_valid=0 if dest_class is None else 1,
                dest_class=0 if dest_class is None else dest_class, dest_reg=dest_reg,
                tag=self.next_tag(), port=port, latency=latency, masks=masks, exact=exact, kept=kept)
        self.ops.append(op)
        return op

    def marker(self):
        self.ops.append(Op(OP_MARKER))

    def config(self, address, data, group=0, event=0):
        packet = (2 << 62) | (address << 50) | (data & model.MASK32)
        self.ops.append(Op(OP_CONFIG, packet=packet, argument8=group, event=event))

    def inject(self, event, register_class, register=0, beat=0, lane=0, bit_a=0, bit_b=0,
               double=False):
        """The core has one injection register, so events run one after another by signal."""
        self.wait_signal(event - 1)
        armed = event not in self.disabled_events
        word = inject_word(armed, register_class, self.slice_index, self.warp, register, beat, lane,
                           bit_a, bit_b, double)
        self.config(model.CONFIG_INJECT, word, event=event)

    def config_after_writeback(self, address, data, beat, cycles, event=0):
        """The testbench holds the write until the warp's next writeback of the beat is taken and
        sends it the given number of cycles later, 0 for the same cycle."""
        packet = (2 << 62) | (address << 50) | (data & model.MASK32)
        self.ops.append(Op(OP_CONFIG, packet=packet, argument20=(beat << 16) | (cycles + 1), event=event))

    def delay(self, cycles):
        self.ops.append(Op(OP_DELAY, argument20=cycles))

    def drain(self):
        self.ops.append(Op(OP_DRAIN))

    def drain_all(self):
        self.ops.append(Op(OP_DRAIN_ALL))

    def sync(self):
        self.ops.append(Op(OP_SYNC))

    def raw(self, packet, wrong_epoch):
        self.ops.append(Op(OP_RAW, packet=packet, argument8=int(wrong_epoch)))

    def wait_replay(self, count=None):
        self.ops.append(Op(OP_WAIT_REPLAY, argument8=count or 0, explicit=count is not None))

    def expect_ckpt_req(self, value):
        self.ops.append(Op(OP_EXPECT_CKPT_REQ, argument8=value))

    def expect_asleep(self):
        self.ops.append(Op(OP_EXPECT_ASLEEP))

    def signal(self, value):
        self.ops.append(Op(OP_SIGNAL, argument20=value))

    def wait_signal(self, value):
        self.ops.append(Op(OP_WAIT_SIGNAL, argument20=value))

    def idle_begin(self):
        self.ops.append(Op(OP_IDLE_BEGIN))

    def idle_end(self):
        self.ops.append(Op(OP_IDLE_END))

    def end(self):
        self.ops.append(Op(OP_END))

    def readback(self, last=True):
        self.drain()
        for first in range(0, 16, 3):
            registers = [(first + index) % 16 for index in range(3)]
            self.instruction(registers, exact=True)
        if last:
            self.end()


class Phase:
    def __init__(self, seed):
        self.warps = [[WarpProgram(s, w, seed) for w in range(model.WARPS)]
                      for s in range(model.SLICES)]
        for slice_programs in self.warps:
            slice_programs[7].delay(16)

    def all_warps(self):
        return [program for slice_programs in self.warps for program in slice_programs]


class WarpRun:
    def __init__(self, program):
        self.program = program
        self.flags = program.flags
        self.pc = 0
        self.checkpoint_pc = {0: 0}
        self.next_checkpoint = 0
        self.done = False
        self.once_done = set()
        self.settled = None


class Executor:
    """Runs the programs in program order per warp, one operation at a time."""

    def __init__(self, phase, register_file):
        self.phase = phase
        self.model = register_file
        self.runs = [WarpRun(program) for program in phase.all_warps()]
        self.signal = 0

    def run(self, step_limit=2_000_000):
        steps = 0
        while not all(run.done for run in self.runs):
            for run in self.runs:
                if not run.done:
                    self.step(run)
            steps += 1
            if steps > step_limit:
                raise RuntimeError("executor does not finish")

    def take_checkpoint(self, run):
        program = run.program
        run.next_checkpoint += 1
        result = self.model.checkpoint(program.slice_index, program.warp, run.next_checkpoint)
        if result is None:
            run.checkpoint_pc[run.next_checkpoint] = run.pc
            return True
        self.replay(run, result)
        return False

    def replay(self, run, result):
        run.settled = None
        if result.fatal:
            if not run.flags & WARP_EXPECT_FATAL:
                raise RuntimeError(f"unexpected fatal replay in slice {result.slice_index} warp {result.warp}")
            if run.flags & WARP_RESTART_AFTER_FATAL:
                self.start_new_warp(run)
            else:
                run.done = True
            return
        run.pc = run.checkpoint_pc[result.tag]

    def start_new_warp(self, run):
        """The scheduler ends the warp and starts the program after its end in the same slot."""
        ops = run.program.ops
        while ops[run.pc].kind != OP_END:
            run.pc += 1
        run.pc += 1
        run.checkpoint_pc = {0: run.pc}
        run.flags &= ~(WARP_RESTART_AFTER_FATAL | WARP_EXPECT_FATAL | WARP_IGNORE_CKPT_REQ)

    def step(self, run):
        program = run.program
        op = program.ops[run.pc]
        slice_index = program.slice_index
        warp = program.warp
        if op.kind == OP_INSTRUCTION:
            if (self.model.checkpoint_requested(slice_index, warp)
                    and not run.flags & WARP_IGNORE_CKPT_REQ):
                if not self.take_checkpoint(run):
                    return
            self.execute(run, op)
        elif op.kind == OP_MARKER:
            run.pc += 1
            run.settled = None
            self.take_checkpoint(run)
        elif op.kind in (OP_CONFIG, OP_RAW):
            if run.pc not in run.once_done:
                run.once_done.add(run.pc)
                if op.kind == OP_CONFIG:
                    if op.event:
                        self.model.event = op.event
                    self.model.configure((op.packet >> 50) & 0xFF, op.packet & model.MASK32)
            run.pc += 1
        elif op.kind == OP_WAIT_REPLAY:
            if not op.explicit:
                op.argument8 = self.model.slices[slice_index].warps[warp].replays
            run.pc += 1
        elif op.kind == OP_SIGNAL:
            self.signal = max(self.signal, op.argument20)
            run.pc += 1
        elif op.kind == OP_WAIT_SIGNAL:
            if self.signal >= op.argument20:
                run.pc += 1
        elif op.kind in (OP_EXPECT_CKPT_REQ, OP_EXPECT_ASLEEP):
            run.pc += 1
        elif op.kind == OP_END:
            run.done = True
        else:
            if op.kind in (OP_DRAIN, OP_DRAIN_ALL):
                run.settled = None
            run.pc += 1

    def poisoned(self, run, op, slots):
        """The lanes still return both beats of a poisoned instruction, so they reach the log."""
        slice_index = run.program.slice_index
        warp = run.program.warp
        if op.dest_valid:
            for beat in range(2):
                results = [model.lane_result(op.tag, beat, lane, slots[0][lane], slots[1][lane],
                                             slots[2][lane]) for lane in range(model.LANES)]
                self.model.writeback(slice_index, warp, op.dest_class, op.dest_reg, beat,
                                     op.masks[beat], results)
        self.replay(run, self.model.rollback(slice_index, warp))

    def keep_digests(self, run, op, digests):
        """Beat 0 may leave unpoisoned when only beat 1 finds an error, so its digest is kept."""
        known = digests + [None] * (2 - len(digests))
        previous = op.digests or [None, None]
        for beat in range(2):
            if None not in (known[beat], previous[beat]) and known[beat] != previous[beat]:
                raise RuntimeError(f"slice {run.program.slice_index} warp {run.program.warp} op {run.pc}: "
                                   "operands differ on re-execution")
        op.digests = [previous[beat] if known[beat] is None else known[beat] for beat in range(2)]

    def execute(self, run, op):
        """An early instruction issues before the predicate and address writes in flight land, so
        it sees the state from before the first of them. Every other instruction waits for them."""
        slice_index = run.program.slice_index
        warp = run.program.warp
        state = self.model.slices[slice_index]
        digests = []
        beats = []
        if not op.early:
            run.settled = None
        groups, word = run.settled or (None, None)
        if op.dest_valid and op.dest_class in (model.CLASS_PREDICATE, model.CLASS_ADDRESS) and run.settled is None:
            run.settled = (list(state.predicates[warp]), state.addresses[warp])
        for beat in range(2):
            slots = [[0] * model.LANES for _ in range(3)]
            for index in range(op.nsrc):
                words, uncorrectable = self.model.read_row(slice_index, warp, op.sources[index], beat)
                slots[index] = words
                if uncorrectable:
                    self.keep_digests(run, op, digests)
                    self.poisoned(run, op, slots)
                    return
            predicates, predicate_error = self.model.beat_predicates(slice_index, warp, beat, groups)
            address, address_error = self.model.address(slice_index, warp, word)
            if predicate_error or address_error:
                if predicate_error:
                    self.model.record(model.KIND_PARITY, slice_index, warp, 0, beat,
                                      model.CLASS_PREDICATE)
                if address_error:
                    self.model.record(model.KIND_PARITY, slice_index, warp, 0, beat,
                                      model.CLASS_ADDRESS)
                self.keep_digests(run, op, digests)
                self.poisoned(run, op, slots)
                return
            digests.append(model.beat_digest(slots, predicates, address))
            beats.append((slots, predicates, address))
        self.keep_digests(run, op, digests)
        if op.exact:
            op.exact_values = beats
        if op.dest_valid:
            for beat in range(2):
                slots = beats[beat][0]
                results = [model.lane_result(op.tag, beat, lane, slots[0][lane], slots[1][lane],
                                             slots[2][lane]) for lane in range(model.LANES)]
                self.model.writeback(slice_index, warp, op.dest_class, op.dest_reg, beat,
                                     op.masks[beat], results)
        run.pc += 1


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.phases = [Phase(seed)]
        self.reset_kind = RESET_NONE
        self.reset_cycle = 0
        self.safety_ready_mode = 1
        self.range_mode = RANGE_LIGHT
        self.event_modes = {}
        self.records = []
        self.optional_records = []
        self.marker_limit = 20
        self.outcomes = {}
        self.built = False

    def add_phase(self):
        self.phases.append(Phase(self.seed + 77))
        return self.phases[-1]

    def build(self):
        self.built = True
        for phase in self.phases:
            for program in phase.all_warps():
                if self.marker_limit is not None:
                    insert_markers(program, self.marker_limit)
        for index, phase in enumerate(self.phases):
            register_file = model.RegisterFileModel()
            Executor(phase, register_file).run()
            for record in register_file.records:
                self.records.append((index, record))


# record expectations

def record_key(record):
    """The fields that the interface fixes for each kind are compared, the others are free.

    The model logs a warp's writes in program order and the design in the order
    in which their writebacks are taken, so the entry that overflows may be
    another row. Of an overflow record only the class is compared, and the beat
    of a predicate entry.
    """
    reg_matters = record.kind != model.KIND_LOG_OVERFLOW
    beat_matters = record.kind not in (model.KIND_PARITY, model.KIND_LOG_OVERFLOW) or (
        record.register_class == model.CLASS_PREDICATE)
    class_matters = True
    return (record.event, record.kind, record.slice_index, record.warp,
            record.register if reg_matters else 0, record.beat if beat_matters else 0,
            record.register_class if class_matters else 0,
            int(reg_matters), int(beat_matters), int(class_matters))


def record_ranges(case):
    nominal = {}
    for phase, record in case.records:
        key = (phase,) + record_key(record)
        nominal[key] = nominal.get(key, 0) + 1
    entries = []
    for key, count in sorted(nominal.items()):
        phase, event, kind = key[0], key[1], key[2]
        mode = case.event_modes.get(event, case.range_mode)
        if case.reset_kind == RESET_CORE and phase == 0:
            low, high = 0, count + 3
        elif kind == model.KIND_CORRECTED and mode == RANGE_LIGHT:
            low, high = count, count
        elif kind == model.KIND_CORRECTED:
            low, high = 0, count + 3
        elif kind in (model.KIND_UNCORRECTABLE, model.KIND_PARITY):
            low, high = (0, count + 3) if mode == RANGE_MAYBE else (1, count + 3)
        elif kind == model.KIND_ROLLBACK_DONE and mode == RANGE_MAYBE:
            low, high = 0, count
        else:
            low, high = count, count
        entries.append(key + (low, high))
    return entries


def maybe_entries(case):
    """Detection on an old-row read is left open, so a masked double error may still roll back."""
    extra = []
    for event, kind, slice_index, warp, register, beat in case.optional_records:
        key = (0, event, kind, slice_index, warp, register, beat, 0, 1, 1, 1)
        extra.append(key + (0, 1))
    for event, mode in case.event_modes.items():
        if mode != RANGE_MAYBE:
            continue
        slice_index, warp, register, beat = case.maybe_targets[event]
        for kind in (model.KIND_UNCORRECTABLE, model.KIND_ROLLBACK_DONE):
            reg_matters = int(kind == model.KIND_UNCORRECTABLE)
            key = (0, event, kind, slice_index, warp, register if reg_matters else 0,
                   beat if reg_matters else 0, 0, reg_matters, reg_matters, reg_matters)
            extra.append(key + (0, 1))
    return extra


# file writers

def hex_width(value, bits):
    return f"{value:0{bits // 4}x}"


def program_word(op, warp):
    control = ((op.port << 31) | ((op.latency & 0x1FF) << 22) | (op.masks[0] << 14)
               | (op.masks[1] << 6) | (int(op.exact) << 5) | (int(op.batched) << 4)
               | (int(op.early) << 3) | (int(op.kept) << 2) | (int(op.split) << 1)
               | int(op.reserve_edge))
    digests = [digest or 0 for digest in op.digests or [0, 0]]
    packet = op.packet
    if op.kind == OP_INSTRUCTION:
        packet = op.instruction_packet(warp)
    elif op.kind == OP_MARKER:
        packet = (1 << 62) | (warp << 58)
    return ((op.kind << 188) | ((op.argument8 & 0xFF) << 180) | ((op.argument20 & 0xFFFFF) << 160)
            | (digests[1] << 128) | (digests[0] << 96) | (control << 64) | packet)


def write_case(case, directory):
    program_lines = []
    operand_lines = []
    body = []
    directories = []
    for phase in case.phases:
        table = []
        for program in phase.all_warps():
            start = HEADER_ENTRIES + len(body)
            for op in program.ops:
                if op.kind == OP_INSTRUCTION and op.exact:
                    if op.exact_values is None:
                        raise RuntimeError(f"{case.name}: readback of slice {program.slice_index} warp {program.warp} never ran")
                    op.argument20 = len(operand_lines) // 8
                    for beat in range(2):
                        for slot in range(3):
                            words = op.exact_values[beat][0][slot]
                            operand_lines.append(sum(word << (32 * lane) for lane, word in enumerate(words)))
                    predicates0, address0 = op.exact_values[0][1], op.exact_values[0][2]
                    predicates1, address1 = op.exact_values[1][1], op.exact_values[1][2]
                    operand_lines.append((predicates0 << 96) | (address0 << 64) | (predicates1 << 32) | address1)
                    operand_lines.append(0)
                body.append(program_word(op, program.warp))
            table.append((start, len(program.ops), program.flags))
        directories.append(table)
    while len(directories) < 2:
        directories.append([(0, 0, 0)] * 32)

    ranges = record_ranges(case) + maybe_entries(case)
    record_lines = []
    for (phase, event, kind, slice_index, warp, register, beat, register_class,
         reg_matters, beat_matters, class_matters, low, high) in ranges:
        outcome = case.outcomes.get(event, 0) if kind == model.KIND_INJECTION_DONE and phase == 0 else 0
        record_lines.append((event << 56) | (phase << 52) | (kind << 49) | (slice_index << 47)
                            | (warp << 44) | (register << 40) | (beat << 39)
                            | (register_class << 37) | (reg_matters << 36) | (beat_matters << 35)
                            | (class_matters << 34) | (low << 24) | (high << 16) | outcome)

    if len(record_lines) > 255:
        raise RuntimeError(f"{case.name}: too many record expectations")
    program_lines.append((MAGIC << 176) | (len(case.phases) << 172) | len(body))
    record_lines.insert(0, (MAGIC << 48) | (case.reset_kind << 44) | (case.safety_ready_mode << 40)
                        | (len(record_lines) << 32) | case.reset_cycle)
    for table in directories:
        for start, length, flags in table:
            program_lines.append((flags << 64) | (start << 32) | length)
    program_lines.extend(body)

    command = f"// generated by {COMMAND} --case {case.name}"
    files = {
        "program": (program_lines, 192),
        "operands": (operand_lines or [0], 256),
        "records": (record_lines, 64),
    }
    for suffix, (lines, bits) in files.items():
        path = os.path.join(directory, f"{case.name}_{suffix}.hex")
        with open(path, "w") as handle:
            handle.write(command + "\n")
            for value in lines:
                handle.write(hex_width(value, bits) + "\n")


# programs

def general_sources(program, count):
    return [program.random.randrange(16) for _ in range(count)]


def random_mask(program):
    choice = program.random.random()
    if choice < 0.6:
        return 0xFF
    mask = program.random.randrange(1, 256)
    return mask


def random_instruction(program, classes=True, load_latency=(6, 24), alu_latency=(1, 4)):
    generator = program.random
    nsrc = generator.choice([0, 1, 2, 2, 2, 3])
    sources = general_sources(program, nsrc)
    pick = generator.random()
    if not classes or pick < 0.80:
        dest_class, dest_reg = model.CLASS_GENERAL, generator.randrange(16)
    elif pick < 0.88:
        dest_class, dest_reg = model.CLASS_PREDICATE, 0
    elif pick < 0.95:
        dest_class, dest_reg = model.CLASS_ADDRESS, 0
    else:
        dest_class, dest_reg = None, 0
    port = PORT_LOAD if generator.random() < 0.4 else PORT_ALU
    latency = generator.randint(*(load_latency if port == PORT_LOAD else alu_latency))
    masks = (random_mask(program), random_mask(program))
    if dest_class == model.CLASS_ADDRESS:
        masks = (masks[0] | 1, masks[1])
    return program.instruction(sources, dest_class, dest_reg, port, latency, masks)


def seed_registers(program, latency=2):
    for register in range(16):
        program.instruction([], model.CLASS_GENERAL, register, PORT_ALU, latency)
        if register % 8 == 7:
            program.marker()
    program.instruction([], model.CLASS_PREDICATE, 0, PORT_ALU, latency)
    program.instruction([], model.CLASS_ADDRESS, 0, PORT_ALU, latency)
    program.marker()


def logged_entries(op):
    if op.kind != OP_INSTRUCTION or not op.dest_valid:
        return 0
    if op.dest_class in (model.CLASS_GENERAL, model.CLASS_PREDICATE):
        return 2
    if op.dest_class == model.CLASS_ADDRESS:
        return 1
    return 0


def insert_markers(program, limit=20):
    """Keeps each warp's log well below its reserve, since reserve markers follow the log with a lag.
    A warp started in the slot of one that ended as not recoverable follows ckpt_req."""
    following = not program.flags & WARP_IGNORE_CKPT_REQ
    ops = []
    used = 0
    for op in program.ops:
        if op.kind == OP_MARKER:
            used = 0
        elif following and op.kind == OP_INSTRUCTION and used + logged_entries(op) > limit and not op.unmarked:
            ops.append(Op(OP_MARKER))
            used = 0
        used += logged_entries(op)
        ops.append(op)
        if op.kind == OP_END and program.flags & WARP_RESTART_AFTER_FATAL:
            following = True
            used = 0
    program.ops = ops


def workload_case():
    """A filter loop as a compiler emits it for this register file.

    Odd registers hold the kernel's constants and every result goes to an even
    register. Each result is read by a later instruction of the iteration, and
    the iteration ends with a store of its output, where the compiler places
    the checkpoint marker, so the check finds every written row already read.
    """
    case = Case("workload", 11)
    case.range_mode = RANGE_EXACT
    case.marker_limit = 24
    for program in case.phases[0].all_warps():
        generator = program.random
        seed_registers(program)
        for _ in range(22):
            # index update and two loads relative to it
            program.instruction([6, 3], model.CLASS_GENERAL, 6, PORT_ALU, 2)
            program.instruction([6, 1], model.CLASS_GENERAL, 8, PORT_LOAD, generator.randint(30, 60))
            program.instruction([6, 5], model.CLASS_GENERAL, 10, PORT_LOAD, generator.randint(30, 60))

            # multiply and accumulate
            program.instruction([8, 9], model.CLASS_GENERAL, 12, PORT_ALU, generator.randint(3, 4))
            program.instruction([10, 11], model.CLASS_GENERAL, 14, PORT_ALU, generator.randint(3, 4))
            program.instruction([0, 12], model.CLASS_GENERAL, 0, PORT_ALU, 2)
            program.instruction([2, 14], model.CLASS_GENERAL, 2, PORT_ALU, 2)
            program.instruction([0, 2], model.CLASS_GENERAL, 4, PORT_ALU, 2)
            program.instruction([4, 13], model.CLASS_GENERAL, 4, PORT_ALU, 3,
                                (random_mask(program), 0xFF))

            # loop test, store of the output and the checkpoint after it
            program.instruction([6, 15], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
            program.instruction([6, 4])
            program.marker()
        program.readback()
    return case


def random_case():
    """Writebacks of some instructions are held to a common cycle, so both ports stay valid for a while."""
    case = Case("random", 23)
    case.range_mode = RANGE_LOADED
    rollbacks = {(1, 5): 1, (3, 2): 2}
    for program in case.phases[0].all_warps():
        generator = program.random
        if program.warp == 0:
            program.config(model.CONFIG_CKPT_RESERVE, 20)
        seed_registers(program, latency=1)
        for index in range(90):
            op = random_instruction(program, alu_latency=(1, 3), load_latency=(1, 12))
            op.batched = generator.random() < 0.5
            if generator.random() < 0.12:
                pair_register = generator.randrange(16)
                program.instruction(general_sources(program, 1), model.CLASS_GENERAL,
                                    pair_register, PORT_ALU, 4, (0xFF, 0x0F)).batched = True
                program.instruction([], model.CLASS_GENERAL, pair_register, PORT_LOAD, 1,
                                    (0x3C, 0xF0)).batched = True
            if generator.random() < 0.03:
                program.marker()
            event = rollbacks.get((program.slice_index, program.warp))
            if event and index == 45:
                program.drain()
                program.marker()
                for _ in range(6):
                    random_instruction(program, classes=False)
                program.drain()
                program.inject(event, model.CLASS_GENERAL, register=9, beat=1, lane=6, bit_a=3,
                               bit_b=17, double=True)
                program.delay(10)
                program.instruction([2, 3], model.CLASS_GENERAL, 9, PORT_ALU, 2)
                program.instruction([9, 1], model.CLASS_GENERAL, 10, PORT_LOAD, 8)
                program.drain()
                program.wait_replay()
                program.signal(event)
                case.event_modes[event] = RANGE_LIGHT
        program.readback()
    return case


def idle_case():
    """After the idle window every slice also sleeps behind its closed root gate, as in
    sleep_block, and the core reset comes while it sleeps."""
    case = Case("idle", 31)
    case.reset_kind = RESET_CORE_IDLE
    case.range_mode = RANGE_EXACT
    for program in case.phases[0].all_warps():
        generator = program.random
        seed_registers(program)
        for index in range(40):
            random_instruction(program, load_latency=(10, 40))
        program.instruction(general_sources(program, 2), model.CLASS_GENERAL, 3, PORT_LOAD, 300)
        program.instruction(general_sources(program, 2), model.CLASS_GENERAL, 12, PORT_LOAD, 280,
                            (0x5A, 0xFF))
        program.marker()
        program.sync()
        if program.slice_index == 0 and program.warp == 0:
            program.drain_all()
            program.idle_begin()
            program.delay(3000)
            program.idle_end()
        program.sync()
        if program.warp == 0:
            program.instruction([4, 7], model.CLASS_GENERAL, 5, PORT_ALU, 2)
        program.sync()
        program.readback(last=False)
        sleep_block(program)
    for program in case.add_phase().all_warps():
        program.readback()
    return case


def injection_block(program, event, register_class, register, beat, lane, bit_a, bit_b, double,
                    reader, checkpoint_first=False, masks=None):
    program.drain()
    program.marker()
    program.inject(event, register_class, register, beat, lane, bit_a, bit_b, double)
    program.delay(10)
    if masks is not None:
        program.instruction([1, 2], model.CLASS_GENERAL, register, PORT_ALU, 2, masks)
    elif register_class == model.CLASS_GENERAL:
        masks = (0xFF if beat == 0 else 0x0F | (1 << lane), 0xFF if beat == 1 else 0x0F | (1 << lane))
        program.instruction([1, 2], model.CLASS_GENERAL, register, PORT_ALU, 2, masks)
    elif register_class == model.CLASS_PREDICATE:
        program.instruction([3], model.CLASS_PREDICATE, 0, PORT_LOAD if event % 2 == 0 else PORT_ALU, 2)
    else:
        program.instruction([3, 4], model.CLASS_ADDRESS, 0, PORT_ALU if event % 2 else PORT_LOAD, 5)
    if checkpoint_first:
        program.drain()
        program.marker()
    for instruction in reader:
        program.instruction(*instruction)
    program.instruction([2, 5], model.CLASS_GENERAL, 15, PORT_ALU, 2)
    program.drain()
    program.marker()
    program.wait_replay()
    program.signal(event)


def spaced_inject(program, event, *fields, **named):
    """The record queue holds 8 records and sends one in about 28 cycles, so error sequences are spaced."""
    program.wait_signal(event - 1)
    program.delay(150)
    program.inject(event, *fields, **named)


def check_block(program, event, uncorrectable, corrected):
    """Two faults found by one checkpoint check of many unread rows, so the check is still reading
    when the uncorrectable one starts the rollback."""
    program.drain()
    program.marker()
    for register in range(2, 14):
        program.instruction([], model.CLASS_GENERAL, register, PORT_ALU if register % 2 else PORT_LOAD, 2)
    for offset, (register, beat, lane, bit_a, bit_b, double) in enumerate((uncorrectable, corrected)):
        spaced_inject(program, event + offset, model.CLASS_GENERAL, register, beat, lane, bit_a, bit_b, double)
        program.delay(10)
        program.instruction([0], model.CLASS_GENERAL, register, PORT_ALU, 2)
        program.drain()
        if offset == 0:
            program.signal(event)
    program.marker()
    program.wait_replay()
    program.signal(event + 1)


def parity_check_block(program, event, register_class, corrected):
    """A row with a single error and a parity error found by one checkpoint check, so the check
    corrects the row in place while the parity error starts the rollback."""
    register, beat, lane = corrected
    program.drain()
    program.marker()
    for other in range(16):
        if other != register:
            program.instruction([], model.CLASS_GENERAL, other, PORT_ALU if other % 2 else PORT_LOAD, 2)
    spaced_inject(program, event, model.CLASS_GENERAL, register, beat, lane, bit_a=9)
    program.delay(10)
    program.instruction([0], model.CLASS_GENERAL, register, PORT_ALU, 2)
    program.drain()
    program.signal(event)
    spaced_inject(program, event + 1, register_class, beat=beat, lane=lane, bit_a=1)
    program.delay(10)
    if register_class == model.CLASS_PREDICATE:
        program.instruction([3], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
    else:
        program.instruction([3, 4], model.CLASS_ADDRESS, 0, PORT_LOAD, 5)
    program.drain()
    program.marker()
    program.wait_replay()
    program.signal(event + 1)


def faults_together(case, event, faults):
    """Faults in several warps of a slice, read by instructions issued in neighbouring cycles."""
    last = event + len(faults) - 1
    for index, (program, register, beat, double, sources) in enumerate(faults):
        program.drain()
        program.marker()
        spaced_inject(program, event + index, model.CLASS_GENERAL, register=register, beat=beat,
                      lane=3 + index, bit_a=2 * index, bit_b=20 + index, double=double)
        program.delay(10)
        program.instruction([0], model.CLASS_GENERAL, register, PORT_ALU, 2)
        program.drain()
        program.signal(event + index)
        program.wait_signal(last)
        program.instruction(sources, model.CLASS_GENERAL, 12, PORT_ALU, 2)
        program.drain()
        if double:
            program.wait_replay()
        else:
            case.event_modes[event + index] = RANGE_LOADED


def fault_pair(case, program, event, faults, sources):
    """Two faults read by one instruction, so the second is found in a warp that may already be in
    rollback. The model reads the sources in order and stops at the first uncorrectable one."""
    program.drain()
    program.marker()
    for offset, (register, beat, double) in enumerate(faults):
        spaced_inject(program, event + offset, model.CLASS_GENERAL, register=register, beat=beat,
                      lane=2 * offset + 1, bit_a=5 + offset, bit_b=30 - offset, double=double)
        program.delay(10)
        program.instruction([0], model.CLASS_GENERAL, register, PORT_ALU, 2)
        program.drain()
        if offset == 0:
            program.signal(event)
    program.instruction(sources, model.CLASS_GENERAL, 13, PORT_ALU, 2)
    program.drain()
    program.wait_replay()
    program.signal(event + 1)
    register, beat, double = faults[1]
    if faults[0][2]:
        kind = model.KIND_UNCORRECTABLE if double else model.KIND_CORRECTED
        case.optional_records.append((event + 1, kind, program.slice_index, program.warp, register, beat))
    else:
        case.event_modes[event] = RANGE_LOADED


DATA_TARGETS = [(0, 1), (1, 4), (2, 6), (3, 2)]
ADDRESS_TARGETS = [(0, 5), (1, 0), (2, 2), (3, 6)]

# slice, warp, class, beat, lane and bit of the faults that end a warp after its region overflowed
FATAL_PARITY_PLANS = [(0, 3, model.CLASS_ADDRESS, 0, 0, 32), (1, 6, model.CLASS_PREDICATE, 1, 4, 4),
                      (2, 0, model.CLASS_PREDICATE, 0, 1, 0), (3, 0, model.CLASS_ADDRESS, 0, 0, 13)]


def injection_case(name, seed, classes, fatal_plans=()):
    case = Case(name, seed)
    case.range_mode = RANGE_LIGHT
    event = 0
    for program in case.phases[0].all_warps():
        seed_registers(program)
        for _ in range(6):
            random_instruction(program, classes=False)
    case.maybe_targets = {}
    for register_class, targets in classes:
        for slice_index, warp in targets:
            program = case.phases[0].warps[slice_index][warp]
            # the second bit differs from the first in bit 1 of its position
            pair_bit = (2, 3, 6, 7)[slice_index]
            # odd lanes, where the first write takes either the lane or the even lane below it
            skipped_lane = (1, 3, 5, 7)[slice_index]
            partial = 0xFF & ~(1 << (skipped_lane - 1)) if slice_index % 2 else 1 << (skipped_lane - 1)
            if register_class == model.CLASS_GENERAL:
                plans = [
                    ("single data bit", 5, 0, 2, 7, 0, False, [([5, 6], 0, 11, PORT_ALU, 2)], False),
                    ("single check bit", 6, 1, 5, 35, 0, False, [([7, 6], 0, 12, PORT_LOAD, 6)], False),
                    ("double read", 7, 0, 3, 1, 30, True, [([7, 2], 0, 13, PORT_ALU, 2)], False),
                    ("double at checkpoint", 8, 1, 6, 12, 38, True, [([8, 1], 0, 14, PORT_ALU, 2)], True),
                    ("double overwritten", 9, 0, 1, 20, 21, True,
                     [([3], 0, 9, PORT_ALU, 2, (0xFF, 0xFF)), ([9, 4], 0, 15, PORT_ALU, 2)], False),
                    ("second bit beyond the codeword", 10, 1, 4, 9, 50, True, [([10, 3], 0, 12, PORT_ALU, 2)], False),
                    ("single at checkpoint", 11, 0, 4, 17, 0, False, [([11, 2], 0, 13, PORT_ALU, 2)], True),
                    ("double two positions apart", 12, slice_index % 2, 7 - slice_index, pair_bit ^ 2, pair_bit,
                     True, [([12, 3], 0, 14, PORT_ALU, 2)], False),
                    ("second bit in the last check bits", 13, 1, slice_index, 20 + slice_index, 37, True,
                     [([13, 2], 0, 11, PORT_ALU, 2)], False),
                    ("single in a lane of a partial write", 14, slice_index % 2, skipped_lane, 6, 0, False,
                     [([5], 0, 14, PORT_ALU, 2), ([14, 1], 0, 12, PORT_ALU, 2)], False),
                ]
            elif register_class == model.CLASS_PREDICATE:
                plans = [
                    ("parity data bit", 0, 0, 3, 2, 0, False, [([5, 6], 0, 11, PORT_ALU, 2)], False),
                    ("parity check bit", 0, 1, 6, 4, 0, False, [([7, 6], 0, 12, PORT_LOAD, 6)], False),
                    ("parity at checkpoint", 0, 1, 1, 0, 0, False, [([8], 0, 13, PORT_ALU, 2)], True),
                    ("double silent", 0, 0, 5, 1, 3, True,
                     [([5], 0, 14, PORT_ALU, 2), ([6], 1, 0, PORT_ALU, 2)], False),
                ]
            else:
                plans = [
                    ("parity data bit", 0, 0, 0, 13, 0, False, [([5, 6], 0, 11, PORT_ALU, 2)], False),
                    ("parity check bit", 0, 0, 0, 32, 0, False, [([7, 6], 0, 12, PORT_LOAD, 6)], False),
                    ("parity at checkpoint", 0, 0, 0, 31, 0, False, [([8], 0, 13, PORT_ALU, 2)], True),
                    ("double silent", 0, 0, 0, 0, 32, True,
                     [([5], 0, 14, PORT_ALU, 2), ([6], 2, 0, PORT_LOAD, 4)], False),
                    ("second bit beyond the register", 0, 0, 0, 7, 40, True, [([9], 0, 13, PORT_ALU, 2)], False),
                ]
            for (label, register, beat, lane, bit_a, bit_b, double, reader, checkpoint_first) in plans:
                event += 1
                if label == "double overwritten":
                    case.event_modes[event] = RANGE_MAYBE
                    case.maybe_targets[event] = (slice_index, warp, register, beat)
                masks = None
                if label == "single in a lane of a partial write":
                    masks = (partial, 0xFF) if beat == 0 else (0xFF, partial)
                injection_block(program, event, register_class, register, beat, lane, bit_a, bit_b,
                                double, reader, checkpoint_first, masks)
                for _ in range(3):
                    random_instruction(program, classes=False)
            if register_class == model.CLASS_GENERAL:
                first_row = (1, 0, 3, 2, 7)
                last_row = (14, 1, 6, 11, 29)
                for uncorrectable, corrected in ((first_row, last_row), (last_row, first_row)):
                    check_block(program, event + 1, uncorrectable + (True,), corrected[:4] + (0, False))
                    # the check may stop at the uncorrectable row before it reaches the corrected one
                    case.event_modes[event + 2] = RANGE_LOADED
                    if corrected == last_row:
                        case.optional_records.append((event + 2, model.KIND_CORRECTED, slice_index, warp,
                                                      corrected[0], corrected[1]))
                    event += 2
                for faults in (((3, 0, True), (4, 0, False)), ((5, 0, True), (12, 1, False))):
                    fault_pair(case, program, event + 1, faults, [faults[0][0], faults[1][0]])
                    event += 2
                neighbour = case.phases[0].warps[slice_index][(warp + 1) % 8]
                for beat in range(2):
                    faults_together(case, event + 1, [(program, 9, 0, True, [9, 2]),
                                                      (neighbour, 11, beat, False, [11, 4])])
                    event += 2
            else:
                for corrected in ((14, 1, 5), (0, 0, 2)):
                    parity_check_block(program, event + 1, register_class, corrected)
                    # the check may find the parity error before it reaches the corrected row
                    case.event_modes[event + 2] = RANGE_LOADED
                    event += 2
    for program in case.phases[0].all_warps():
        program.drain()
        program.sync()
    for register_class, _ in classes:
        event = rearm_block(case.phases[0], event + 1, register_class)
    for order, (slice_index, warp, register_class, beat, lane, bit) in enumerate(fatal_plans):
        fatal_parity_block(case.phases[0].warps[slice_index][warp], event + 1 + order, register_class, beat,
                           lane, bit)
    for program in case.phases[0].all_warps():
        program.readback()
    return case


def rearm_block(phase, first_event, register_class):
    """INJECT is written again in the cycle in which the writeback that fires the armed fault is
    taken, or up to three cycles later, while the fault's done flag is still on its way to the
    error log. The write arms a fault in another slice, disarms, or arms one in another warp of
    the same slice. The kind 7 record must name the fault that fired, and the new fault fires
    later at its own target with its own record.

    The firing warp is warp 3 of slice 2, on an otherwise idle core. A data fault flips one bit,
    which a read then corrects, so the kind 1 record names the row that took the flip. Predicate
    and address faults flip a bit beyond their target, so that they change nothing and leave the
    records alone to check. Gives the last event used."""
    firing = phase.warps[2][3]
    width = {model.CLASS_GENERAL: 39, model.CLASS_PREDICATE: 5, model.CLASS_ADDRESS: 33}[register_class]
    plans = [(1, (3, 6, 12, 0)), (1, None), (0, (2, 5, 12, 0)), (1, (2, 5, 11, 1)), (2, (2, 5, 10, 0)),
             (3, (2, 5, 9, 1))]
    event = first_event
    for index, (cycles, second) in enumerate(plans):
        lane = (5 + 3 * index) % 8
        other_lane = (2 + 5 * index) % 8
        if register_class == model.CLASS_GENERAL:
            bits = (3 + 7 * index) % 39, (20 + 3 * index) % 39
        else:
            bits = width + index, width + 2 * index + 1
        spaced_inject(firing, event, register_class, register=7, beat=1, lane=lane, bit_a=bits[0])
        firing.delay(10)
        if register_class == model.CLASS_GENERAL:
            firing.instruction([1], model.CLASS_GENERAL, 7, PORT_ALU, 2)
        elif register_class == model.CLASS_PREDICATE:
            firing.instruction([1], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
        else:
            firing.instruction([1, 2], model.CLASS_ADDRESS, 0, PORT_ALU, 2, (0x01, 0x00))
        # an address fault fires at the beat 0 writeback, the others at beat 1
        firing_beat = 0 if register_class == model.CLASS_ADDRESS else 1
        if second is None:
            firing.config_after_writeback(model.CONFIG_INJECT, 0, firing_beat, cycles)
        else:
            slice_index, warp, register, beat = second
            word = inject_word(True, register_class, slice_index, warp, register, beat, other_lane, bits[1])
            firing.config_after_writeback(model.CONFIG_INJECT, word, firing_beat, cycles, event=event + 1)
        firing.instruction([7, 2], model.CLASS_GENERAL, 13, PORT_ALU, 2)
        firing.drain()
        firing.signal(event)
        if second is None:
            event += 1
            continue

        target = phase.warps[slice_index][warp]
        target.wait_signal(event)
        if register_class == model.CLASS_GENERAL:
            target.instruction([4], model.CLASS_GENERAL, register, PORT_LOAD, 3)
            target.instruction([register, 5], model.CLASS_GENERAL, 14, PORT_ALU, 2)
        elif register_class == model.CLASS_PREDICATE:
            target.instruction([4], model.CLASS_PREDICATE, 0, PORT_LOAD, 3)
        else:
            target.instruction([4, 5], model.CLASS_ADDRESS, 0, PORT_LOAD, 3, (0x01, 0x00))
        target.drain()
        target.signal(event + 1)
        event += 2
    return event - 1


def overflow_region(program, operands):
    """The warp ignores ckpt_req and, after a completed marker, writes 17 general rows, 34 log
    entries, so that its region overflows and it ends fatally at its next error."""
    program.flags |= WARP_IGNORE_CKPT_REQ | WARP_EXPECT_FATAL | WARP_RESTART_AFTER_FATAL
    program.drain()
    program.marker()
    program.drain()
    program.delay(12)
    program.expect_ckpt_req(0)
    for index in range(17):
        sources, destination = operands(index)
        program.instruction(sources, model.CLASS_GENERAL, destination, PORT_ALU, 2)
    program.drain()
    program.delay(12)
    program.expect_ckpt_req(1)


def fatal_parity_block(program, event, register_class, beat, lane, bit):
    """A warp overflows its region, a predicate or address fault then gives it a parity error, and
    the next instruction ends it as not recoverable. The new warp that the scheduler starts in the
    slot sends a marker first, whose check finds the predicates and address register at zero, so it
    completes and clears the not-recoverable mark. The new warp then runs, reading predicates and
    the address register before it writes them."""
    program.wait_signal(event - 1)
    overflow_region(program, lambda index: ([], index % 16))
    spaced_inject(program, event, register_class, beat=beat, lane=lane, bit_a=bit)
    program.delay(10)
    if register_class == model.CLASS_PREDICATE:
        program.instruction([], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
    else:
        program.instruction([], model.CLASS_ADDRESS, 0, PORT_ALU, 2, (0x01, 0x00))
    program.drain()
    program.instruction([], None)
    program.drain()
    program.wait_replay(1)
    program.end()

    program.signal(event)
    program.marker()
    program.instruction([], None, kept=True)
    program.instruction([], model.CLASS_GENERAL, 1, PORT_ALU, 2)
    program.instruction([], model.CLASS_GENERAL, 2, PORT_LOAD, 3)
    program.instruction([1, 2], model.CLASS_GENERAL, 3, PORT_ALU, 2, kept=True)
    program.instruction([3], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
    program.instruction([3, 1], model.CLASS_ADDRESS, 0, PORT_LOAD, 2, (0x01, 0x00))
    program.instruction([3, 2], model.CLASS_GENERAL, 4, PORT_ALU, 2, kept=True)
    program.drain()
    program.marker()


def reset_core_case():
    case = Case("reset_core", 41)
    case.reset_kind = RESET_CORE
    case.reset_cycle = 900
    case.range_mode = RANGE_LOADED
    event = 0
    for program in case.phases[0].all_warps():
        seed_registers(program)
        for index in range(120):
            random_instruction(program)
            if program.warp == 2 and index % 10 == 5:
                event += 1
                program.drain()
                program.inject(event, model.CLASS_GENERAL, register=4, beat=index & 1,
                               lane=index % 8, bit_a=(index * 7) % 39)
                program.delay(10)
                program.instruction([1], model.CLASS_GENERAL, 4, PORT_ALU, 2)
                program.instruction([4, 5], model.CLASS_GENERAL, 6, PORT_ALU, 2)
                program.drain()
                program.signal(event)
        program.readback()
    second = case.add_phase()
    for program in second.all_warps():
        for index in range(24):
            register = program.random.randrange(16)
            program.instruction([register], model.CLASS_GENERAL, (register + 5) % 16, PORT_ALU, 2,
                                (0x0F, 0xF0) if index % 2 else (0x81, 0x3C))
        program.instruction([], model.CLASS_PREDICATE, 0, PORT_ALU, 2, (0x33, 0xCC))
        program.instruction([1, 2], model.CLASS_ADDRESS, 0, PORT_ALU, 2, (0x01, 0x00))
        if program.warp == 3:
            program.drain()
            program.inject(1 + program.slice_index, model.CLASS_GENERAL, register=2, beat=0,
                           lane=program.slice_index, bit_a=9)
            program.delay(10)
            program.instruction([0], model.CLASS_GENERAL, 2, PORT_ALU, 2)
            program.instruction([2, 3], model.CLASS_GENERAL, 1, PORT_ALU, 2)
            program.drain()
            program.signal(1 + program.slice_index)
        program.readback()
    for event in range(1, 5):
        case.event_modes[event] = RANGE_LIGHT
    return case


def reset_safety_case():
    case = Case("reset_safety", 53)
    case.reset_kind = RESET_SAFETY
    case.reset_cycle = 700
    case.range_mode = RANGE_LIGHT
    event = 0
    for program in case.phases[0].all_warps():
        seed_registers(program)
        for index in range(60):
            random_instruction(program, classes=False)
            if program.warp == 1 and index % 15 == 7:
                event += 1
                program.drain()
                program.inject(event, model.CLASS_GENERAL, register=7, beat=1,
                               lane=(index // 15) % 8, bit_a=(index * 5) % 32)
                program.delay(10)
                program.instruction([2], model.CLASS_GENERAL, 7, PORT_ALU, 2)
                program.instruction([7, 3], model.CLASS_GENERAL, 8, PORT_ALU, 2)
                program.drain()
                program.signal(event)
                program.delay(20)
        program.readback()
    return case


def overflow_case():
    """Every slice has a warp whose region overflows, while the other warps log predicates and
    address registers. Their writebacks are held to common cycles, so the log takes entries of
    other classes right before and after an overflowing one. Another warp of each slice ends as
    not recoverable first and is followed by a new warp in its slot, as in fatal_restart_block."""
    case = Case("overflow", 61)
    case.range_mode = RANGE_LIGHT
    phase = case.phases[0]
    for program in phase.all_warps():
        seed_registers(program)
        program.marker()
        for _ in range(10):
            random_instruction(program, classes=False)

    # slots clear of the overflowing warps below, in the order slices 2, 3, 0, 1
    restarted = [phase.warps[2][7], phase.warps[3][3], phase.warps[0][5], phase.warps[1][5]]
    fatal_restart_block(case, restarted, 1)
    plans = [(1, 6, 9, False), (2, 4, 10, False), (0, 3, 11, True), (3, 1, 12, True)]
    for slice_index, warp, event, fatal in plans:
        program = case.phases[0].warps[slice_index][warp]
        program.flags |= WARP_IGNORE_CKPT_REQ
        if fatal:
            program.flags |= WARP_EXPECT_FATAL
        program.drain()
        program.marker()
        program.delay(12)
        program.expect_ckpt_req(0)
        for index in range(21 if fatal else 20):
            program.instruction([index % 16], model.CLASS_GENERAL, (index * (3 if fatal else 5)) % 16,
                                PORT_ALU, 2).batched = True
            program.drain()
            program.delay(300)
            if index == 12:
                program.expect_ckpt_req(1)
        program.expect_ckpt_req(1)
        if not fatal:
            program.marker()
        register = 5 if fatal else 6
        spaced_inject(program, event, model.CLASS_GENERAL, register=register, beat=event % 2, lane=2 + event,
                      bit_a=4 + event, bit_b=38 - event, double=True)
        program.delay(10)
        program.instruction([1], model.CLASS_GENERAL, register, PORT_ALU, 2)
        if fatal:
            program.drain()
            program.signal(event)
        program.instruction([register, 2], model.CLASS_GENERAL, 8, PORT_ALU, 2)
        program.drain()
        if fatal:
            program.wait_replay(1)
            program.end()
        else:
            program.marker()
            program.wait_replay()
            program.signal(event)
        for other in case.phases[0].warps[slice_index]:
            if other is program:
                continue
            for index in range(24):
                other.delay(400)
                if index % 3 == 2:
                    other.instruction([index % 16, 7], model.CLASS_ADDRESS, 0, PORT_LOAD, 2,
                                      (0x01, 0x00)).batched = True
                else:
                    other.instruction([(index + other.warp) % 16], model.CLASS_PREDICATE, 0, PORT_LOAD, 2,
                                      (0xFF, 0x3C)).batched = True

    for program in phase.all_warps():
        if not program.flags & WARP_EXPECT_FATAL or program.flags & WARP_RESTART_AFTER_FATAL:
            program.readback()
    return case


def hazards_case():
    case = Case("hazards", 71)
    case.range_mode = RANGE_LIGHT
    phase = case.phases[0]
    for program in phase.all_warps():
        if program.warp == 0:
            program.instruction([2, 5], model.CLASS_GENERAL, 4, PORT_ALU, 2)
            program.drain()
        seed_registers(program)
        program.sync()

    flood = phase.warps[0]
    for warp in range(1, 8):
        for index in range(60):
            flood[warp].instruction([], model.CLASS_GENERAL, index % 16,
                                    PORT_ALU if index % 3 else PORT_LOAD, 1,
                                    (0xFF, 0xFF) if index % 2 else (0x0F, 0xF3))
    setp = flood[0]
    for index in range(12):
        setp.instruction([index % 16], model.CLASS_PREDICATE, 0, PORT_ALU, 1,
                         (0xFF, 0xFF) if index % 3 else (0x5A, 0xA5))
        setp.instruction([(index + 3) % 16, (index + 6) % 16], model.CLASS_GENERAL,
                         (index + 1) % 16, PORT_ALU, 1)
        setp.instruction([(index + 5) % 16], model.CLASS_ADDRESS, 0, PORT_ALU, 1, (0x01, 0xFF))
        setp.instruction([(index + 7) % 16, 1], model.CLASS_GENERAL, (index + 2) % 16, PORT_LOAD, 3)

    markers = phase.warps[1]
    for warp in range(8):
        markers[warp].drain()
    for warp in range(8):
        markers[warp].marker()
        markers[warp].marker()
    markers[0].instruction([2, 5], model.CLASS_GENERAL, 4, PORT_ALU, 2)

    special = phase.warps[2][3]
    special.raw((3 << 62) | (3 << 58) | 0x123456789, False)
    special.raw((0 << 62) | (3 << 58) | (2 << 56) | (1 << 52) | (2 << 48) | (1 << 43) | (4 << 37), True)
    special.raw((1 << 62) | (3 << 58) | (0x55 << 50), True)
    special.instruction([0, 1, 2], model.CLASS_GENERAL, 4, PORT_ALU, 2, (0x81, 0x18))
    special.instruction([4, 4, 4], None)
    special.instruction([], model.CLASS_NONE, 5, PORT_ALU, 2)

    for program in phase.all_warps():
        program.drain()
        program.sync()
        program.delay(8)
    for slice_index in range(4):
        program = phase.warps[slice_index][0]
        program.config(model.CONFIG_CKPT_RESERVE, 8 if slice_index == 3 else 40, group=1)
        program.delay(6)
        program.expect_ckpt_req(0)
    for program in phase.all_warps():
        program.sync()
    for slice_index in range(4):
        program = phase.warps[slice_index][0]
        program.config(model.CONFIG_CKPT_RESERVE, 40 if slice_index == 3 else 8, group=2)
        program.delay(6)
        program.expect_ckpt_req(1)
    for program in phase.all_warps():
        program.sync()
    phase.warps[0][0].config(model.CONFIG_CKPT_RESERVE, 8)
    for program in phase.all_warps():
        program.sync()
        program.delay(6)
        program.expect_ckpt_req(0)

    counted = phase.warps[3][6]
    counted.inject(1, model.CLASS_GENERAL, register=3, beat=0, lane=1, bit_a=8)
    counted.delay(10)
    counted.instruction([2], model.CLASS_GENERAL, 3, PORT_ALU, 2)
    counted.instruction([3], model.CLASS_GENERAL, 9, PORT_ALU, 2)
    counted.drain()
    counted.signal(1)
    counted.delay(300)
    counted.config(model.CONFIG_COUNTER_CLEAR, 0)
    counted.delay(10)
    counted.inject(2, model.CLASS_GENERAL, register=3, beat=1, lane=2, bit_a=36)
    counted.delay(10)
    counted.instruction([2], model.CLASS_GENERAL, 3, PORT_ALU, 2)
    counted.instruction([3], model.CLASS_GENERAL, 9, PORT_ALU, 2)
    counted.drain()
    counted.signal(2)
    counted.inject(3, model.CLASS_GENERAL, register=11, beat=0, lane=0, bit_a=1)
    counted.config(model.CONFIG_INJECT, 0)
    counted.delay(10)
    counted.instruction([2], model.CLASS_GENERAL, 11, PORT_ALU, 2)
    counted.instruction([11], model.CLASS_GENERAL, 10, PORT_ALU, 2)
    counted.signal(3)

    # a load writeback to predicates or the address register that changes nothing, around an operand
    # read of the register named in it, on an otherwise idle slice where the read takes 5 cycles
    for program in phase.all_warps():
        program.drain()
        program.sync()
    for slice_programs in phase.warps:
        timed = slice_programs[5]
        for index, offset in enumerate(range(-3, 5)):
            register = (2 * index + 3) % 16
            for register_class, masks in ((model.CLASS_PREDICATE, (0x00, 0x00)),
                                          (model.CLASS_ADDRESS, (0xFE, 0xFF))):
                timed.drain()
                timed.marker()
                timed.instruction([], register_class, register, PORT_LOAD, 40, masks)
                timed.delay(45 - offset)
                timed.instruction([register, register ^ 1], model.CLASS_GENERAL, 14, PORT_ALU, 2).early = True
    for program in phase.all_warps():
        program.sync()

    # first reads from the issue register, where the bank 1 read of beat 0 is for the second source
    for program in phase.all_warps():
        program.drain()
        program.sync()
    for slice_programs in phase.warps:
        first = slice_programs[6]
        for register in (2, 6, 10, 14):
            first.drain()
            first.delay(16)
            first.instruction([register, register ^ 3], model.CLASS_GENERAL, 12, PORT_ALU, 2)
    for program in phase.all_warps():
        program.sync()

    # a source whose row is still being written, with the other sources in the same bank
    for program in phase.all_warps():
        generator = program.random
        for index in range(12):
            parity = generator.randrange(2)
            written = 2 + parity + 4 * generator.randrange(4)
            others = [parity + 4 * generator.randrange(4) for _ in range(2)]
            program.instruction([written ^ 2], model.CLASS_GENERAL, written, PORT_ALU, 1)
            sources = [written] + others
            generator.shuffle(sources)
            program.instruction(sources, model.CLASS_GENERAL, (written + 8) % 16,
                                PORT_LOAD if index % 2 else PORT_ALU, 1 + index % 3)

    # a source with a write to one beat only, with a partial mask
    for program in phase.all_warps():
        for index in range(12):
            written = (3 * index + program.warp) % 16
            partial = 0x3C << (index % 3)
            program.instruction([written ^ 4], model.CLASS_GENERAL, written, PORT_ALU if index % 2 else PORT_LOAD,
                                1 + index % 2, (0x00, partial) if index % 4 < 2 else (partial, 0x00))
            program.instruction([written, written ^ 1], model.CLASS_GENERAL, (written + 8) % 16, PORT_ALU, 1)

    # predicate and address writes of one warp on both ports in one cycle, the load's lanes win
    for program in phase.all_warps():
        program.drain()
        for index in range(3):
            for register_class, masks in ((model.CLASS_PREDICATE, ((0xF0, 0x3C), (0x3C, 0x0F))),
                                          (model.CLASS_ADDRESS, ((0x01, 0x00), (0x01, 0xFF)))):
                program.instruction([index + program.warp], register_class, 0, PORT_ALU, 8,
                                    masks[0]).batched = True
                second = program.instruction([index + 5], register_class, 0, PORT_LOAD, 6, masks[1])
                second.batched = True
                second.early = True
                # a marker between the two would make the second read after the first write
                second.unmarked = True
                program.instruction([index, index + 9], model.CLASS_GENERAL, 15 - index, PORT_ALU, 2)

    # corrections in place against newer writes
    for program in phase.all_warps():
        program.readback(last=False)
        program.sync()
    correction_race_block(case, phase, 4)

    # reads of beat 1 while the row's write still waits in a queue
    for program in phase.all_warps():
        program.drain()
        program.sync()
    late_beat_block(phase)

    # a predicate entry that waits for the log with a flood of general entries
    for program in phase.all_warps():
        program.drain()
        program.sync()
    log_turn_block(phase)

    # corrections that wait for a walk while the reading instruction's own result arrives
    for program in phase.all_warps():
        program.drain()
        program.sync()
    correction_order_block(case, phase, 24, False, reader_warp=5, writer=(3, 8, PORT_ALU))
    for program in phase.all_warps():
        program.sync()
    correction_order_block(case, phase, 36, True, reader_warp=6)
    for program in phase.all_warps():
        program.sync()
    correction_order_block(case, phase, 48, False, writer=(7, 12, PORT_LOAD), split_warp=4)
    for program in phase.all_warps():
        program.sync()
    for program in phase.all_warps():
        program.readback()
    return case


def log_turn_block(phase):
    """Warp 0 of each slice fills its region up to its reserve and then writes predicates on the
    load port at the head of a batch, while warps 1 to 6 send general writebacks on both ports in
    the same batch. Its first predicate entry takes the region below the reserve, so ckpt_req
    shows when it reached the log, and since side and general entries take turns, that is soon
    after its writeback was taken, whatever the general traffic."""
    for slice_programs in phase.warps:
        setp = slice_programs[0]
        setp.marker()
        for index in range(12):
            setp.instruction([], model.CLASS_GENERAL, index, PORT_ALU, 1).unmarked = True
        setp.drain()
        setp.delay(8)
        setp.expect_ckpt_req(0)
        edge = setp.instruction([], model.CLASS_PREDICATE, 0, PORT_LOAD, 1)
        edge.batched = True
        edge.unmarked = True
        edge.reserve_edge = True
        setp.drain()
        setp.delay(40)
        setp.expect_ckpt_req(1)
        for program in slice_programs[1:7]:
            program.delay(60)
            for index in range(6):
                program.instruction([], model.CLASS_GENERAL, (3 * index + program.warp) % 16,
                                    PORT_ALU if (index + program.warp) % 2 else PORT_LOAD, 1).batched = True


def late_beat_block(phase):
    """Warps 4 to 7 of each slice send writebacks that arrive together, two thirds of them on the
    load port. Warps 0 to 3 then each write a register on the alu port, at the end of the same
    batch, and read it with one source, which reads both beats in one cycle. The read of beat 1
    comes while the load port's older writes still hold that write in the alu queue."""
    for slice_programs in phase.warps:
        for program in slice_programs[4:]:
            for index in range(8):
                program.instruction([], model.CLASS_GENERAL, 8 + (index + program.warp) % 8,
                                    PORT_ALU if index % 3 == 0 else PORT_LOAD, 1).batched = True
        for program in slice_programs[:4]:
            register = (2, 5, 7, 12)[program.warp]
            program.delay(4 + 2 * program.warp)
            program.instruction([], model.CLASS_GENERAL, register, PORT_ALU, 1,
                                (0xFF, 0x3C if program.warp % 2 else 0xFF)).batched = True
            program.instruction([register], model.CLASS_GENERAL, (register + 1) % 16, PORT_ALU, 2)
            program.instruction([register, (register + 1) % 16], None)


def rollback_case():
    case = Case("rollback", 83)
    case.range_mode = RANGE_LIGHT
    phase = case.phases[0]
    for program in phase.all_warps():
        seed_registers(program)
        # predicates and address registers differ between the warps of a slice
        program.instruction([program.warp], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
        program.instruction([(program.warp + 5) % 16], model.CLASS_ADDRESS, 0, PORT_LOAD, 3, (0x01, 0x00))
        program.marker()
        program.sync()
    for slice_index in (0, 1, 3):
        for warp in range(4, 7):
            for index in range(60):
                random_instruction(phase.warps[slice_index][warp], alu_latency=(1, 2), load_latency=(2, 6))
    busy = phase.warps[2]
    for warp in range(1, 8):
        for index in range(220):
            busy[warp].instruction([index % 16], model.CLASS_GENERAL, (index * 7 + warp) % 16,
                                   PORT_ALU if index % 2 else PORT_LOAD, 1 + index % 3,
                                   (0xFF, 0xFF) if index % 4 else (0x3F, 0xFC))
    walker = busy[0]
    walker.drain()
    walker.marker()
    for index in range(7):
        walker.instruction([index, 15 - index], model.CLASS_GENERAL, (index * 3) % 16, PORT_ALU, 2)
    walker.instruction([4], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
    walker.instruction([5], model.CLASS_ADDRESS, 0, PORT_ALU, 2)
    walker.drain()
    walker.inject(1, model.CLASS_GENERAL, register=13, beat=0, lane=3, bit_a=2, bit_b=33, double=True)
    walker.delay(10)
    walker.instruction([6, 7], model.CLASS_GENERAL, 13, PORT_ALU, 2)
    walker.instruction([13, 1], model.CLASS_GENERAL, 14, PORT_ALU, 2)
    walker.drain()
    walker.wait_replay()
    walker.signal(1)

    held = phase.warps[3][0]
    held.flags |= WARP_STALE_AFTER_REPLAY
    held.drain()
    held.marker()
    for index in range(5):
        held.instruction([index + 1, index + 8], model.CLASS_GENERAL, index + 2, PORT_LOAD, 12)
    held.drain()
    held.inject(2, model.CLASS_GENERAL, register=10, beat=1, lane=7, bit_a=30, bit_b=31, double=True)
    held.delay(10)
    held.instruction([3, 4], model.CLASS_GENERAL, 10, PORT_LOAD, 20)
    held.instruction([10, 2], model.CLASS_GENERAL, 11, PORT_ALU, 2)
    held.marker()
    for index in range(6):
        held.instruction([index, 11], model.CLASS_GENERAL, (index + 12) % 16, PORT_ALU, 1)
    held.instruction([2], model.CLASS_PREDICATE, 0, PORT_ALU, 1)
    held.drain()
    held.wait_replay()
    held.signal(2)

    # the replay restarts after the marker, where the region must be empty again
    second = phase.warps[1][2]
    second.flags |= WARP_IGNORE_CKPT_REQ
    second.drain()
    second.marker()
    second.delay(12)
    second.expect_ckpt_req(0)
    second.instruction([3], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
    second.instruction([4, 7], model.CLASS_ADDRESS, 0, PORT_LOAD, 6, (0x01, 0x00))
    for index in range(12):
        second.instruction([index, (index + 5) % 16], model.CLASS_GENERAL, (index + 2) % 16,
                           PORT_ALU if index % 2 else PORT_LOAD, 2)
    second.drain()
    second.delay(12)
    second.expect_ckpt_req(1)
    second.inject(3, model.CLASS_GENERAL, register=0, beat=0, lane=0, bit_a=0, bit_b=1, double=True)
    second.delay(10)
    second.instruction([1], model.CLASS_GENERAL, 0, PORT_ALU, 2)
    second.signal(3)
    second.instruction([0], model.CLASS_GENERAL, 1, PORT_ALU, 2)
    second.drain()
    second.wait_replay()
    second.marker()

    # warp 7 checkpoints and rolls back while its last writes are still in flight, and while
    # predicate writes of three other warps, which change nothing, keep the log queue full
    for slice_index in range(4):
        for warp in range(4, 7):
            flood = phase.warps[slice_index][warp]
            flood.drain()
            flood.marker()
            flood.wait_signal(3)
            for index in range(9):
                flood.instruction([], model.CLASS_PREDICATE, 0, PORT_ALU if (index + warp) % 2 else PORT_LOAD,
                                  1, (0x00, 0x00)).early = True
    for slice_index in range(4):
        event = 4 + slice_index
        late = phase.warps[slice_index][7]
        general_last = slice_index % 2 == 0
        late.drain()
        late.marker()
        late.wait_signal(3)
        late.delay(12)
        if general_last:
            late.instruction([2, 9], model.CLASS_GENERAL, 3, PORT_ALU, 2)
        late.instruction([4], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
        late.marker()
        late.inject(event, model.CLASS_GENERAL, register=9, beat=0, lane=4, bit_a=5, bit_b=6, double=True)
        late.delay(10)
        late.instruction([5], model.CLASS_GENERAL, 9, PORT_ALU, 2)
        late.instruction([6, 1], model.CLASS_GENERAL, 5, PORT_LOAD, 40 if general_last else 30)
        late.instruction([7, 8], model.CLASS_GENERAL, 13, PORT_ALU, 30 if general_last else 40)
        late.instruction([9, 2], model.CLASS_GENERAL, 11, PORT_ALU, 2)
        late.drain()
        late.wait_replay()
        late.signal(event)

    # errors in two more warps of one slice while the first rollback waits for a long load
    first = phase.warps[0][1]
    first.drain()
    first.marker()
    first.inject(8, model.CLASS_GENERAL, register=4, beat=0, lane=2, bit_a=3, bit_b=9, double=True)
    first.delay(10)
    first.instruction([2], model.CLASS_GENERAL, 4, PORT_ALU, 2)
    first.drain()
    first.signal(8)
    first.instruction([5, 6], model.CLASS_GENERAL, 7, PORT_LOAD, 400)
    first.instruction([4, 3], model.CLASS_GENERAL, 8, PORT_ALU, 2)
    first.drain()
    first.wait_replay()
    uncorrectable = phase.warps[0][5]
    uncorrectable.drain()
    uncorrectable.marker()
    uncorrectable.inject(9, model.CLASS_GENERAL, register=6, beat=1, lane=5, bit_a=12, bit_b=33, double=True)
    uncorrectable.delay(10)
    uncorrectable.instruction([1], model.CLASS_GENERAL, 6, PORT_ALU, 2)
    uncorrectable.instruction([6, 3], model.CLASS_GENERAL, 10, PORT_ALU, 2)
    uncorrectable.drain()
    uncorrectable.wait_replay()
    uncorrectable.signal(9)
    corrected = phase.warps[0][3]
    corrected.drain()
    corrected.inject(10, model.CLASS_GENERAL, register=2, beat=0, lane=1, bit_a=21)
    corrected.delay(10)
    corrected.instruction([1], model.CLASS_GENERAL, 2, PORT_ALU, 2)
    corrected.instruction([2, 5], model.CLASS_GENERAL, 12, PORT_ALU, 2)
    corrected.drain()
    corrected.signal(10)

    # errors of three warps of one slice found in neighbouring cycles
    faults_together(case, 11, [(phase.warps[0][0], 9, 0, True, [9, 2]), (phase.warps[0][2], 10, 0, True, [10, 1]),
                               (phase.warps[0][6], 11, 1, False, [11, 4])])

    # two faults read by one instruction
    pairs = [(4, ((3, 0, True), (6, 1, False)), [3, 6]), (6, ((5, 0, True), (8, 1, True)), [5, 8]),
             (2, ((7, 0, False), (10, 0, True)), [7, 10])]
    for index, (warp, faults, sources) in enumerate(pairs):
        fault_pair(case, phase.warps[0][warp], 14 + 2 * index, faults, sources)

    # every warp of every slice rolls back once
    for event, program in enumerate(phase.all_warps(), 20):
        register = 8 + event % 7
        program.drain()
        program.marker()
        # both predicate groups of the warp change in the region, so the replay reads restored ones
        program.instruction([event % 16], model.CLASS_PREDICATE, 0, PORT_ALU, 2)
        spaced_inject(program, event, model.CLASS_GENERAL, register=register, beat=event % 2, lane=event % 8,
                      bit_a=3, bit_b=22, double=True)
        program.delay(10)
        program.instruction([1], model.CLASS_GENERAL, register, PORT_ALU, 2)
        program.instruction([register, 2], model.CLASS_GENERAL, 3, PORT_ALU, 2)
        program.drain()
        program.wait_replay()
        program.signal(event)

    # address writes of warps w and w + 4 on both ports in one cycle, then a rollback of the load's warp
    for program in phase.all_warps():
        program.drain()
        program.sync()
    for slice_index in range(4):
        event = 52 + slice_index
        writer = phase.warps[slice_index][slice_index]
        loader = phase.warps[slice_index][slice_index + 4]
        # the writer waits out the marker, so both writes join the same batch
        loader.marker()
        writer.delay(4)
        writer.instruction([6, 9], model.CLASS_ADDRESS, 0, PORT_ALU, 2, (0x01, 0x00)).batched = True
        loader.instruction([7, 10], model.CLASS_ADDRESS, 0, PORT_LOAD, 2, (0x01, 0x00)).batched = True
        writer.drain()
        loader.drain()
        spaced_inject(loader, event, model.CLASS_GENERAL, register=12, beat=0, lane=slice_index + 2,
                      bit_a=4, bit_b=25, double=True)
        loader.delay(10)
        loader.instruction([3], model.CLASS_GENERAL, 12, PORT_ALU, 2)
        loader.instruction([12, 1], model.CLASS_GENERAL, 2, PORT_ALU, 2)
        loader.drain()
        loader.wait_replay()
        loader.signal(event)

    # warp 7 rolls back to its marker after a long quiet time in the region
    for slice_index in range(4):
        event = 56 + slice_index
        quiet = phase.warps[slice_index][7]
        quiet.wait_signal(event - 1)
        quiet.drain()
        quiet.marker()
        for register in (2, 3):
            quiet.instruction([register], model.CLASS_GENERAL, register, PORT_ALU, 2)
        quiet.instruction([4], model.CLASS_PREDICATE, 0, PORT_LOAD, 3)
        quiet.drain()
        quiet.delay(200)
        quiet.inject(event, model.CLASS_GENERAL, register=9, beat=1, lane=slice_index, bit_a=11, bit_b=27,
                     double=True)
        quiet.delay(10)
        quiet.instruction([5], model.CLASS_GENERAL, 9, PORT_ALU, 2)
        quiet.instruction([9, 1], model.CLASS_GENERAL, 6, PORT_ALU, 2)
        quiet.drain()
        quiet.wait_replay()
        quiet.signal(event)

    # a marker sent while ckpt_req is low
    marker_handshake_block([phase.warps[slice_index][2 + slice_index] for slice_index in range(4)], 60)

    # corrections waiting for another warp's restores
    for program in phase.all_warps():
        program.drain()
        program.sync()
    restore_wait_block(case, phase, 64)

    # a double error written after the marker and never read, so that only the next check finds it
    for program in phase.all_warps():
        program.drain()
        program.sync()
    for slice_index, slice_programs in enumerate(phase.warps):
        event = 84 + slice_index
        unread = slice_programs[5]
        unread.drain()
        unread.marker()
        unread.drain()
        spaced_inject(unread, event, model.CLASS_GENERAL, register=7, beat=0, lane=slice_index + 1,
                      bit_a=8, bit_b=27, double=True)
        unread.delay(10)
        unread.instruction([2, 4], model.CLASS_GENERAL, 7, PORT_ALU, 2)
        unread.drain()
        unread.marker()
        unread.wait_replay()
        unread.signal(event)

    # stores ahead of a marker
    for program in phase.all_warps():
        program.drain()
        program.sync()
    store_marker_block(phase, 88)
    for program in phase.all_warps():
        program.sync()

    for program in phase.all_warps():
        program.readback()
    return case


def restore_wait_block(case, phase, first_event):
    """Warp 5 of each slice reads three rows with a single error each, all in bank 0 on beat 0,
    while warp 1 restores a region that alternates between the banks, so a correction finds the
    bank's write port taken by a restore. The rows of one warp cannot meet, because a walk starts
    only when its warp has no read left. Warp 1's error is found while its next two instructions
    wait in a collector and in the slice's issue register, so both are dropped there."""
    for slice_index, slice_programs in enumerate(phase.warps):
        base = first_event + 5 * slice_index
        walker = slice_programs[1]
        reader = slice_programs[5]
        for offset, register in enumerate((2, 4, 6)):
            spaced_inject(reader, base + offset, model.CLASS_GENERAL, register=register, beat=0,
                          lane=(slice_index + 3 * offset) % 8, bit_a=5 + 9 * offset)
            reader.delay(10)
            reader.instruction([1], model.CLASS_GENERAL, register, PORT_ALU, 2)
            reader.drain()
            reader.signal(base + offset)

        # region of seven rows, then the error
        walker.drain()
        walker.marker()
        for index in range(7):
            walker.instruction([], model.CLASS_GENERAL, 8 + index, PORT_ALU if index % 2 else PORT_LOAD, 1)
        walker.drain()
        spaced_inject(walker, base + 3, model.CLASS_GENERAL, register=3, beat=0, lane=7 - slice_index,
                      bit_a=6, bit_b=29, double=True)
        walker.delay(10)
        walker.instruction([1], model.CLASS_GENERAL, 3, PORT_ALU, 2)
        walker.drain()
        walker.instruction([3], model.CLASS_GENERAL, 14, PORT_ALU, 2)
        walker.signal(base + 3)
        walker.instruction([5, 7, 9], None)
        walker.instruction([4], model.CLASS_GENERAL, 15, PORT_ALU, 2)
        walker.drain()
        walker.wait_replay()
        walker.signal(base + 4)

        # reads at a different point of the walk in each slice
        reader.wait_signal(base + 3)
        reader.delay(16 + 4 * slice_index)
        reader.instruction([2, 4, 6], None)
        reader.drain()
        reader.wait_signal(base + 4)
        # A correction that finds the register still waiting is not written back, so a later read
        # may correct the same row again.
        case.event_modes[base + 3] = RANGE_LOADED


# cycles from the signal before a walker's region to the write whose beat 1 lands in its first run
SPLIT_LEAD = 232


def correction_order_block(case, phase, first_event, odd, reader_warp=None, writer=None,
                           split_warp=None):
    """Review finding R19 and the read hazards. Warp 1 of each slice fills its whole region with
    writes whose beat 1 returns on the other port well after every beat 0. The log then holds a
    run of fifteen rows of one bank and then fifteen of the other, and the walk restores each
    run into its bank in consecutive cycles, bank 1 first for even registers and bank 0 first
    for odd ones. The warp sets CKPT_RESERVE to 0 meanwhile, so no checkpoint request splits the
    region. Each pass keeps the two collectors for the reads of one case at a time.

    The reader warp holds a single error in a row of the first run's bank and reads it as the
    run starts, so the correction waits for the walk while the instruction's own result for the
    row reaches the queue, and then reads the row again in all three operand slots. The register
    must end with the result.

    The writer warp writes an even register as the first run ends and reads it in all three
    operand slots, which read both beats in one cycle, so beat 1 is read while beat 0 waits for
    the second run at the head of the queue and beat 1 behind it.

    The split warp writes a register whose beat 1 returns on the load port well after beat 0,
    into the first run, so it waits at the head of the load queue while it is read."""
    for slice_index, slice_programs in enumerate(phase.warps):
        base = first_event + 3 * slice_index
        walker = slice_programs[1]
        if reader_warp is not None:
            reader = slice_programs[reader_warp]
            register = 3 if odd else 6
            reader.drain()
            reader.marker()
            spaced_inject(reader, base, model.CLASS_GENERAL, register=register, beat=1,
                          lane=(slice_index + 5 * int(odd)) % 8, bit_a=7 + 11 * int(odd))
            reader.delay(10)
            reader.instruction([2], model.CLASS_GENERAL, register, PORT_ALU, 2)
            reader.drain()
            reader.signal(base)
            case.event_modes[base] = RANGE_LOADED

        walker.drain()
        walker.wait_signal(base - 1)
        if reader_warp is None:
            walker.signal(base)
        walker.config(model.CONFIG_CKPT_RESERVE, 0)
        walker.delay(4)
        walker.marker()
        for index in range(15):
            op = walker.instruction([], model.CLASS_GENERAL, 2 * (index % 8) + int(odd), PORT_ALU, 1)
            op.split = True
            op.unmarked = True
        walker.drain()
        spaced_inject(walker, base + 1, model.CLASS_GENERAL, register=9, beat=1, lane=slice_index,
                      bit_a=2, bit_b=30, double=True)
        walker.delay(10)
        walker.instruction([3], model.CLASS_GENERAL, 9, PORT_ALU, 2).unmarked = True
        walker.drain()
        walker.instruction([9, 1], None)
        walker.signal(base + 1)
        walker.drain()
        walker.wait_replay()
        walker.config(model.CONFIG_CKPT_RESERVE, 8)
        walker.delay(4)
        walker.signal(base + 2)

        # the first run starts about fourteen cycles after the signal and the second about
        # sixteen cycles later
        if reader_warp is not None:
            reader.wait_signal(base + 1)
            reader.delay(4)
            reader.instruction([register], model.CLASS_GENERAL, register, PORT_ALU, 1)
            reader.instruction([register] * 3, model.CLASS_GENERAL, 14, PORT_ALU, 2)
            reader.drain()
            reader.wait_signal(base + 2)
        if writer is not None:
            writer_warp, written, port = writer
            program = slice_programs[writer_warp]
            program.wait_signal(base + 1)
            program.delay(15)
            program.instruction([], model.CLASS_GENERAL, written, port, 1)
            program.instruction([written] * 3, None)
            program.drain()
            program.wait_signal(base + 2)
        if split_warp is not None:
            split = slice_programs[split_warp]
            split.wait_signal(base)
            split.delay(SPLIT_LEAD)
            split.instruction([], model.CLASS_GENERAL, 10, PORT_ALU, 1).split = True
            split.instruction([10] * 3, None)
            split.drain()
            split.wait_signal(base + 2)


def store_marker_block(phase, first_event):
    """Warp 6 of each slice sends a marker right after two stores, each with three sources in one
    bank, so the stores still wait for their reads when a check that did not wait for them would
    already pass. The same follows a write with a double error that the second store reads, so
    the rollback restarts at the marker before that write and runs both stores again."""
    for slice_index, slice_programs in enumerate(phase.warps):
        event = first_event + slice_index
        program = slice_programs[6]
        program.drain()
        program.marker()
        program.instruction([10, 12, 14], kept=True)
        program.instruction([2, 4, 6], kept=True)
        program.marker()
        spaced_inject(program, event, model.CLASS_GENERAL, register=8, beat=1, lane=slice_index + 2,
                      bit_a=5, bit_b=20, double=True)
        program.delay(10)
        program.instruction([], model.CLASS_GENERAL, 8, PORT_ALU, 2)
        program.instruction([10, 12, 14], kept=True)
        program.instruction([8, 2, 4], kept=True)
        program.marker()
        program.wait_replay()
        program.signal(event)


def outside_windows(ops):
    for op in ops:
        if op.kind == OP_INSTRUCTION:
            op.argument8 = WINDOW_NONE


def stream_block(program, count, distance, window, latencies):
    """Instruction i reads r(i - distance) and r(i - distance - 1) and writes r(i). Consecutive
    registers lie in different banks on either beat, so every instruction puts three reads on each
    bank. Every third result returns on the load port."""
    for index in range(count):
        port = PORT_LOAD if index % 3 == 2 else PORT_ALU
        sources = [(index - distance) % 16, (index - distance - 1) % 16]
        op = program.instruction(sources, model.CLASS_GENERAL, index % 16, port, latencies[port])
        op.argument8 = window


def check_wait_block(program):
    """Warps 1 to 7 read three sources in every instruction and write nothing, so their operand
    reads ask for both banks in every cycle for about 2,100 cycles. Meanwhile warp 0 writes eight
    registers and sends a marker, and its check finds their 16 rows unread. A check read that has
    waited three cycles goes ahead of the operand reads, so the check ends within tens of cycles.
    A check that waited for a cycle without operand reads would keep ckpt_req of warp 0 high until
    the operand reads end, past the bound of a bounded warp."""
    if program.warp == 0:
        program.delay(24)
        for register in range(8):
            program.instruction([], model.CLASS_GENERAL, register, PORT_ALU, 2)
        program.marker()
        return
    for index in range(100):
        first = (3 * index + program.warp) % 16
        program.instruction([first, (first + 5) % 16, (first + 10) % 16])


def stream_case():
    """Sustained two-source traffic with writeback on every warp, checkpointed when ckpt_req asks.

    In the first section each instruction reads the results of 15 and 16 instructions before it,
    and checkpoints are at most 16 instructions apart, so a check finds all but at most one of the
    results since the last checkpoint unread. This section gives the main figure, and its long
    checks starve a warp that a fixed start priority puts last. The
    second section reads the two results just before each instruction, so a check finds only the
    last one unread. A marker and a barrier separate the sections. The scheduler also sends a
    marker before an instruction that would overflow the region, since ckpt_req follows the log
    too late for a warp that issues back to back.

    In the third section warp 0 checks its rows while the other warps keep both banks busy with
    operand reads (see check_wait_block).
    """
    case = Case("stream", 131)
    case.range_mode = RANGE_EXACT
    case.marker_limit = None
    for program in case.phases[0].all_warps():
        program.flags |= WARP_BOUNDED_CKPT_REQ | WARP_COUNT_ENTRIES
        seed_registers(program, latency=1)
        outside_windows(program.ops)
        stream_block(program, 400, 15, WINDOW_MAIN, (1, 2))
        program.marker()
        program.sync()
        stream_block(program, 160, 1, WINDOW_SECOND, (2, 4))
        third_start = len(program.ops)
        program.sync()
        check_wait_block(program)
        program.readback()
        outside_windows(program.ops[third_start:])
    return case


def wake_after_idle(program):
    """Waits until the whole core is quiet and the slice sleeps, which closes its log branch too."""
    program.drain()
    program.drain_all()
    program.delay(24)
    program.expect_asleep()


def log_wake_case():
    """Each log event comes first after an idle period, while the slice sleeps and its log branch
    is closed: a marker whose check reads two rows, a marker whose check reads nothing, a general,
    a predicate and an address write, the write that takes a double error and the store that
    finds it, whose rollback walks the region while the slice has nothing else to do. The slices
    take their turns one after another, and the readback compares every register.

    Before the second marker the warp logs 24 entries and reads every row it wrote, so the
    marker's check finds nothing to read and completes at once. Had the log control missed that
    marker or its completion, the region would keep those entries, and ckpt_req would rise with
    the next write."""
    case = Case("log_wake", 71)
    case.range_mode = RANGE_LIGHT
    case.marker_limit = model.LOG_ENTRIES
    for program in case.phases[0].all_warps():
        seed_registers(program)
        program.sync()
    for slice_index, slice_programs in enumerate(case.phases[0].warps):
        event = slice_index + 1
        program = slice_programs[(3 * slice_index + 1) % model.WARPS]
        program.wait_signal(event - 1)
        program.instruction([2, 3], model.CLASS_GENERAL, 11, PORT_ALU, 1)
        wake_after_idle(program)
        program.marker()
        for register in range(12):
            program.instruction([(register + 13) % 16], model.CLASS_GENERAL, register, PORT_ALU, 1)
        for register in range(0, 12, 2):
            program.instruction([register, register + 1])
        wake_after_idle(program)
        program.marker()
        wake_after_idle(program)
        program.instruction([1, 2], model.CLASS_GENERAL, 5, PORT_ALU, 1)
        program.drain()
        program.delay(4)
        program.expect_ckpt_req(0)
        wake_after_idle(program)
        program.instruction([3], model.CLASS_PREDICATE, 0, PORT_LOAD, 1)
        wake_after_idle(program)
        program.instruction([4, 6], model.CLASS_ADDRESS, 0, PORT_ALU, 1, (0x01, 0x00))
        wake_after_idle(program)
        program.inject(event, model.CLASS_GENERAL, register=9, beat=slice_index % 2, lane=7 - slice_index,
                       bit_a=4 + slice_index, bit_b=24, double=True)
        program.delay(10)
        program.instruction([7], model.CLASS_GENERAL, 9, PORT_ALU, 1)
        wake_after_idle(program)
        program.instruction([9, 8])
        program.drain()
        program.wait_replay()
        program.signal(event)
    for program in case.phases[0].all_warps():
        program.sync()
        program.readback()
    return case


def marker_handshake_block(programs, first_event):
    """A marker sent while ckpt_req is low, whose check waits for a long load, and an increment
    after it. A rollback later restarts after the marker, so a second run of the increment from
    a checkpoint that already held it would show in the readback. The programs are one warp of
    each slice, in slice order."""
    for slice_index, program in enumerate(programs):
        event = first_event + slice_index
        program.drain()
        program.marker()
        program.drain()
        program.delay(12)
        program.expect_ckpt_req(0)
        program.instruction([3, 4], model.CLASS_GENERAL, 7, PORT_LOAD, 200)
        for register in (8, 9, 10):
            program.instruction([register - 3, register + 2], model.CLASS_GENERAL, register, PORT_ALU, 2)
        program.expect_ckpt_req(0)
        program.marker()
        program.instruction([1], model.CLASS_GENERAL, 1, PORT_ALU, 2)
        program.instruction([1, 2], model.CLASS_GENERAL, 11, PORT_ALU, 2)
        program.drain()
        spaced_inject(program, event, model.CLASS_GENERAL, register=12, beat=slice_index % 2, lane=slice_index + 1,
                      bit_a=4, bit_b=19, double=True)
        program.delay(10)
        program.instruction([5], model.CLASS_GENERAL, 12, PORT_ALU, 2)
        program.instruction([12, 3], model.CLASS_GENERAL, 13, PORT_ALU, 2)
        program.drain()
        program.wait_replay()
        program.signal(event)


def sleep_block(program):
    """Every slice falls asleep behind its closed root gate, takes one store and nothing else,
    and falls asleep again. The case resets the core while every slice sleeps with all of its
    rows written, and the readback of the next phase must find every register cleared."""
    seed_registers(program)
    for _ in range(6):
        random_instruction(program, load_latency=(2, 8))
    program.drain()
    program.sync()
    program.drain_all()
    program.delay(24)
    program.expect_asleep()
    if program.warp == 0:
        program.instruction([3, 6])
        program.drain()
    program.sync()
    program.drain_all()
    program.delay(24)
    program.expect_asleep()
    program.end()


def fatal_restart_block(case, programs, first_event):
    """A warp overflows its region and a double error ends it as not recoverable. The scheduler
    starts a new warp in the slot with the new epoch, which sends a marker first, and a double
    error in the new warp then rolls back and completes. In slices 2 and 3, which go first, the
    failing instruction overwrites the row that ended the old warp, and in slices 0 and 1 that
    row stays uncorrectable. The programs are one warp of each slice, in the order of their
    events."""
    for order, program in enumerate(programs):
        event = first_event + 2 * order
        slice_index = program.slice_index
        overflow_region(program, lambda index: ([index % 16, (index + 5) % 16], (3 * index) % 16))
        spaced_inject(program, event, model.CLASS_GENERAL, register=5, beat=slice_index % 2, lane=slice_index + 2,
                      bit_a=6, bit_b=33, double=True)
        program.delay(10)
        program.instruction([1], model.CLASS_GENERAL, 5, PORT_ALU, 2)
        program.instruction([5, 2], model.CLASS_GENERAL, 5 if slice_index >= 2 else 8, PORT_ALU, 2)
        program.drain()
        program.wait_replay(1)
        program.end()

        # the next warp in the slot writes every register before it reads one
        program.signal(event)
        program.marker()
        seed_registers(program)
        for index in range(6):
            program.instruction([index, index + 7], model.CLASS_GENERAL, index + 2, PORT_ALU if index % 2 else PORT_LOAD, 3)
        program.drain()
        spaced_inject(program, event + 1, model.CLASS_GENERAL, register=9, beat=(slice_index + 1) % 2,
                      lane=7 - slice_index, bit_a=11, bit_b=27, double=True)
        program.delay(10)
        program.instruction([4], model.CLASS_GENERAL, 9, PORT_ALU, 2)
        program.instruction([9, 3], model.CLASS_GENERAL, 10, PORT_ALU, 2)
        program.drain()
        program.wait_replay()
        program.signal(event + 1)


def correction_race_block(case, phase, first_event):
    """A register holding a single error is replaced by a function of itself while the other
    seven warps of the slice keep both banks and both write queues busy, so the operand read's
    correction in place meets their writes and the increment's own. A checkpoint and a rollback
    of the warp follow."""
    for program in phase.all_warps():
        seed_registers(program, latency=1)
    plans = ((4, 0, 5), (7, 1, 30), (10, 1, 36), (13, 0, 12))
    for slice_index, slice_programs in enumerate(phase.warps):
        first = first_event + 4 * slice_index
        # reads of both banks from registers the load never writes, between writes with no source,
        # so the load warps never wait on their own results and the write queues stay busy
        for program in slice_programs[1:]:
            program.wait_signal(first - 1)
            for index in range(90):
                if index % 2:
                    program.instruction([], model.CLASS_GENERAL, 8 + index % 8, PORT_ALU if index % 4 == 1 else PORT_LOAD, 1)
                else:
                    program.instruction([index % 8, (index + 3) % 8], model.CLASS_GENERAL, 8 + (index + 4) % 8,
                                        PORT_ALU, 2)
        target = slice_programs[0]
        for index, (register, beat, bit) in enumerate(plans):
            event = first + index
            lane = (slice_index + 3 * index) % 8
            target.drain()
            target.marker()
            target.drain()
            target.inject(event, model.CLASS_GENERAL, register=register, beat=beat, lane=lane, bit_a=bit)
            target.delay(10)
            target.instruction([1], model.CLASS_GENERAL, register, PORT_ALU, 2)
            target.drain()
            target.delay(30)
            target.instruction([register], model.CLASS_GENERAL, register, PORT_ALU, 1)
            target.instruction([register, register ^ 1], model.CLASS_GENERAL, 15 - index, PORT_ALU, 2)
            target.signal(event)
            case.event_modes[event] = RANGE_LOADED
    for slice_index, slice_programs in enumerate(phase.warps):
        event = first_event + 16 + slice_index
        target = slice_programs[0]
        target.drain()
        target.marker()
        target.instruction([4, 7], model.CLASS_GENERAL, 2, PORT_ALU, 2)
        spaced_inject(target, event, model.CLASS_GENERAL, register=10, beat=slice_index % 2, lane=slice_index,
                      bit_a=3, bit_b=22, double=True)
        target.delay(10)
        target.instruction([13], model.CLASS_GENERAL, 10, PORT_ALU, 2)
        target.instruction([10, 4], model.CLASS_GENERAL, 3, PORT_ALU, 2)
        target.drain()
        target.wait_replay()
        target.signal(event)


# error-injection campaign

OUTCOME_CORRECTED = 1
OUTCOME_ROLLED_BACK = 2
OUTCOME_MASKED = 3
OUTCOME_SILENT = 4
OUTCOME_NOT_RECOVERABLE = 5

OUTCOME_NAMES = {
    OUTCOME_CORRECTED: "corrected",
    OUTCOME_ROLLED_BACK: "rolled back",
    OUTCOME_MASKED: "masked",
    OUTCOME_SILENT: "silent",
    OUTCOME_NOT_RECOVERABLE: "not recoverable",
}

CLASS_NAMES = {model.CLASS_GENERAL: "data", model.CLASS_PREDICATE: "predicate",
               model.CLASS_ADDRESS: "address"}

CAMPAIGN_INJECTIONS = 36
CAMPAIGN_SEED = 211

# warps of the directed part that the seeded part leaves alone
CAMPAIGN_RESERVED = {(2, 5), (3, 1)}

# The record queue sends one record in about 28 cycles, and an injection makes up to four.
CAMPAIGN_SPACING = 100


class Fault:
    def __init__(self, event, program, register_class, register, beat, lane, bit_a, bit_b, double,
                 exposure):
        self.event = event
        self.program = program
        self.register_class = register_class
        self.register = register
        self.beat = beat
        self.lane = lane
        self.bit_a = bit_a
        self.bit_b = bit_b
        self.double = double
        self.exposure = exposure

    def width(self):
        return {model.CLASS_GENERAL: 39, model.CLASS_PREDICATE: 5, model.CLASS_ADDRESS: 33}[self.register_class]

    def known_silent(self):
        """Two flips in one parity group or address register keep its parity."""
        return (self.register_class != model.CLASS_GENERAL and self.double and self.bit_a != self.bit_b
                and self.bit_a < self.width() and self.bit_b < self.width())


def random_fault(event, program, generator):
    pick = generator.random()
    register_class = (model.CLASS_GENERAL if pick < 0.5 else
                      model.CLASS_PREDICATE if pick < 0.75 else model.CLASS_ADDRESS)
    double = generator.random() < 0.4
    width = {model.CLASS_GENERAL: 39, model.CLASS_PREDICATE: 5, model.CLASS_ADDRESS: 33}[register_class]
    # a few bit numbers lie beyond the target, where the interface flips nothing
    bit_a = generator.randrange(width + 2)
    bit_b = generator.randrange(width + 2) if double else 0
    register = generator.randrange(16) if register_class == model.CLASS_GENERAL else 0
    beat = generator.randrange(2) if register_class != model.CLASS_ADDRESS else 0
    lane = generator.randrange(8) if register_class != model.CLASS_ADDRESS else 0
    if register_class == model.CLASS_GENERAL:
        exposure = generator.choice(["read", "read", "overwrite", "check", "traffic"])
    else:
        exposure = generator.choice(["read", "check", "traffic"])
    return Fault(event, program, register_class, register, beat, lane, bit_a, bit_b, double, exposure)


def fault_block(fault, generator):
    """One injection at a point of the warp's traffic chosen by the seed. The block starts at a
    checkpoint, so a rollback replays only the block, and ends at one, whose check finds any
    fault left unread."""
    program = fault.program
    program.drain()
    program.marker()
    for _ in range(generator.randrange(5)):
        random_instruction(program, load_latency=(4, 16))
    program.wait_signal(fault.event - 1)
    program.delay(CAMPAIGN_SPACING)
    program.inject(fault.event, fault.register_class, fault.register, fault.beat, fault.lane,
                   fault.bit_a, fault.bit_b, fault.double)
    program.delay(10)
    port = generator.choice([PORT_ALU, PORT_LOAD])
    sources = general_sources(program, generator.randrange(3))
    if fault.register_class == model.CLASS_GENERAL:
        masks = [random_mask(program), random_mask(program)]
        masks[fault.beat] |= 1 << fault.lane
        program.instruction(sources, model.CLASS_GENERAL, fault.register, port, 2, tuple(masks))
    elif fault.register_class == model.CLASS_PREDICATE:
        masks = [random_mask(program), random_mask(program)]
        masks[fault.beat] |= 1 << fault.lane
        program.instruction(sources, model.CLASS_PREDICATE, 0, port, 2, tuple(masks))
    else:
        program.instruction(sources, model.CLASS_ADDRESS, 0, port, 3, (random_mask(program) | 1, 0xFF))
    other = (fault.register + 1 + generator.randrange(15)) % 16
    if fault.exposure == "read":
        program.instruction([fault.register, other], model.CLASS_GENERAL, (other + 3) % 16, PORT_ALU, 2)
    elif fault.exposure == "overwrite":
        program.instruction([other], model.CLASS_GENERAL, fault.register, PORT_ALU, 2)
        program.instruction([fault.register], model.CLASS_GENERAL, other, PORT_ALU, 2)
    elif fault.exposure == "traffic":
        for _ in range(1 + generator.randrange(4)):
            random_instruction(program, load_latency=(4, 16))
    program.drain()
    program.marker()
    program.wait_replay()
    program.signal(fault.event)


def directed_faults(case, phase):
    """The injections that the campaign shows by name, events 1 to 13."""
    # a single error corrected by its first read, which writes the row back, so the second read
    # and the checkpoint find it clean
    program = phase.warps[0][0]
    for event, (register, beat, lane, bit) in ((1, (5, 1, 3, 12)), (2, (10, 0, 6, 35))):
        program.drain()
        program.marker()
        spaced_inject(program, event, model.CLASS_GENERAL, register=register, beat=beat, lane=lane, bit_a=bit)
        program.delay(10)
        program.instruction([1], model.CLASS_GENERAL, register, PORT_ALU, 2)
        program.drain()
        program.instruction([register, 2], model.CLASS_GENERAL, 11, PORT_ALU, 2)
        program.drain()
        program.instruction([register, 3], model.CLASS_GENERAL, 12, PORT_LOAD, 4)
        program.drain()
        program.marker()
        program.signal(event)

    # a fault written just before a marker, found by the marker's check
    before_marker = ((3, phase.warps[1][2], model.CLASS_GENERAL, 9, 0, 5, 4, 21, True),
                     (4, phase.warps[2][3], model.CLASS_PREDICATE, 0, 1, 2, 4, 0, False),
                     (5, phase.warps[3][6], model.CLASS_ADDRESS, 0, 0, 0, 31, 0, False))
    for event, program, register_class, register, beat, lane, bit_a, bit_b, double in before_marker:
        program.drain()
        program.marker()
        spaced_inject(program, event, register_class, register=register, beat=beat, lane=lane,
                      bit_a=bit_a, bit_b=bit_b, double=double)
        program.delay(10)
        if register_class == model.CLASS_GENERAL:
            program.instruction([1, 2], register_class, register, PORT_ALU, 2)
        elif register_class == model.CLASS_PREDICATE:
            program.instruction([4], register_class, 0, PORT_LOAD, 3)
        else:
            program.instruction([6, 7], register_class, 0, PORT_ALU, 2, (0x01, 0x00))
        program.marker()
        program.wait_replay()
        program.signal(event)

    # A fault in a warp while another warp's rollback waits for a long load, and a fault that the
    # load's own writeback fires while its warp waits to roll back, which the walk then erases.
    first = phase.warps[0][4]
    second = phase.warps[0][6]
    first.drain()
    first.marker()
    spaced_inject(first, 6, model.CLASS_GENERAL, register=3, beat=0, lane=1, bit_a=8, bit_b=29, double=True)
    first.delay(10)
    first.instruction([1], model.CLASS_GENERAL, 3, PORT_ALU, 2)
    first.drain()
    first.signal(6)
    first.instruction([2, 5], model.CLASS_GENERAL, 11, PORT_LOAD, 300)
    first.instruction([3, 4], None)
    first.drain()
    first.wait_replay()
    first.signal(7)
    second.drain()
    second.marker()
    second.wait_signal(6)
    second.delay(60)
    second.inject(7, model.CLASS_GENERAL, register=7, beat=1, lane=4, bit_a=0, bit_b=38, double=True)
    second.delay(10)
    second.instruction([2], model.CLASS_GENERAL, 7, PORT_ALU, 2)
    second.instruction([7, 1], model.CLASS_GENERAL, 9, PORT_ALU, 2)
    second.drain()
    second.wait_replay()
    second.wait_signal(7)
    second.signal(8)
    third = phase.warps[1][4]
    third.drain()
    third.marker()
    spaced_inject(third, 9, model.CLASS_GENERAL, register=3, beat=1, lane=6, bit_a=14, bit_b=2, double=True)
    third.delay(10)
    third.instruction([1], model.CLASS_GENERAL, 3, PORT_ALU, 2)
    third.drain()
    third.signal(9)
    third.inject(10, model.CLASS_GENERAL, register=11, beat=0, lane=2, bit_a=20, bit_b=33, double=True)
    third.delay(10)
    third.instruction([2, 5], model.CLASS_GENERAL, 11, PORT_LOAD, 200)
    third.instruction([3, 4], None)
    third.drain()
    third.wait_replay()
    third.signal(10)

    # A warp that overflows its region. The first is checkpointed after the overflow and rolls
    # back, the second is not and ends as not recoverable, and the scheduler runs its work again
    # as a new warp in the slot.
    for event, program, fatal in ((11, phase.warps[3][1], False), (12, phase.warps[2][5], True)):
        program.flags |= WARP_IGNORE_CKPT_REQ
        if fatal:
            program.flags |= WARP_EXPECT_FATAL | WARP_RESTART_AFTER_FATAL
        program.drain()
        program.marker()
        program.drain()
        for index in range(17):
            program.instruction([index % 16, (index + 5) % 16], model.CLASS_GENERAL, (3 * index + 1) % 16,
                                PORT_ALU, 2)
        program.drain()
        if not fatal:
            program.marker()
        spaced_inject(program, event, model.CLASS_GENERAL, register=5, beat=event % 2, lane=event % 8,
                      bit_a=6, bit_b=33, double=True)
        program.delay(10)
        program.instruction([1], model.CLASS_GENERAL, 5, PORT_ALU, 2)
        program.instruction([5, 2], model.CLASS_GENERAL, 8, PORT_ALU, 2)
        program.drain()
        if fatal:
            program.wait_replay(1)
            # reached only when the injection is disarmed for the classification
            program.signal(event)
            program.end()
            program.signal(event)
            program.marker()
            seed_registers(program)
            for index in range(17):
                program.instruction([index % 16, (index + 5) % 16], model.CLASS_GENERAL, (3 * index + 1) % 16,
                                    PORT_ALU, 2)
            program.drain()
        else:
            program.wait_replay()
            program.signal(event)
    return 12


def campaign_case(name=None, seed=CAMPAIGN_SEED, count=CAMPAIGN_INJECTIONS, disabled=None, directed=True):
    """Directed injections, then injections spread by the seed over class, warp, register, beat,
    lane and bit. A fault in a warp that another warp's wait holds back also holds back that
    warp's traffic, while the other warps keep theirs."""
    case = Case(name or "inject_campaign", seed)
    case.range_mode = RANGE_LIGHT
    case.faults = []
    phase = case.phases[0]
    generator = random.Random(seed)
    for program in phase.all_warps():
        program.disabled_events = set(disabled or ())
        seed_registers(program)
        for _ in range(3):
            random_instruction(program)
    event = directed_faults(case, phase) if directed else 0
    targets = [(slice_index, warp) for slice_index in range(model.SLICES) for warp in range(model.WARPS)
               if (slice_index, warp) not in CAMPAIGN_RESERVED]
    used_rows = set()
    for _ in range(count):
        event += 1
        while True:
            slice_index, warp = generator.choice(targets)
            fault = random_fault(event, phase.warps[slice_index][warp], generator)
            row = (slice_index, warp, fault.register_class, fault.register, fault.beat)
            if row not in used_rows:
                break
        used_rows.add(row)
        case.faults.append(fault)
        fault_block(fault, generator)
        # kind 1 records of one row may come twice when two reads meet the correction
        case.event_modes[event] = RANGE_LOADED
    last = event
    for program in phase.all_warps():
        program.wait_signal(last)
        if not program.flags & WARP_EXPECT_FATAL or program.flags & WARP_RESTART_AFTER_FATAL:
            program.readback()
    case.last_event = last
    case.directed = directed
    return case


def attribute_records(records):
    """Gives each record the injection whose fault it reports: an error detail the fault in its
    row or register, a rollback the error that started it. The model otherwise counts a record
    to the last injection written, which a fault fired by a write in flight may follow."""
    fired = []
    last_error = {}
    for phase, record in records:
        place = (record.slice_index, record.warp)
        if record.kind == model.KIND_INJECTION_DONE:
            fired.append(record)
            continue
        owner = None
        if record.kind in (model.KIND_CORRECTED, model.KIND_UNCORRECTABLE):
            for injection in reversed(fired):
                if ((injection.slice_index, injection.warp) == place and injection.register_class == model.CLASS_GENERAL
                        and injection.register == record.register and injection.beat == record.beat):
                    owner = injection.event
                    break
        elif record.kind == model.KIND_PARITY:
            for injection in reversed(fired):
                if ((injection.slice_index, injection.warp) == place
                        and injection.register_class != model.CLASS_GENERAL):
                    owner = injection.event
                    break
        elif record.kind in (model.KIND_ROLLBACK_DONE, model.KIND_NOT_RECOVERABLE):
            owner = last_error.get(place)
        if owner is not None:
            record.event = owner
        if record.kind in (model.KIND_UNCORRECTABLE, model.KIND_PARITY):
            last_error[place] = record.event


def warp_results(case):
    results = {}
    for program in case.phases[0].all_warps():
        for index, op in enumerate(program.ops):
            if op.kind == OP_INSTRUCTION:
                results[(program.slice_index, program.warp, index)] = (op.digests, op.exact_values)
    return results


def differing_warps(first, second):
    """Warps whose operands or final values differ where both runs have them."""
    warps = set()
    for key, (digests, values) in first.items():
        other_digests, other_values = second.get(key, (None, None))
        for beat in range(2):
            if digests and other_digests and None not in (digests[beat], other_digests[beat]):
                if digests[beat] != other_digests[beat]:
                    warps.add(key[:2])
        if values is not None and other_values is not None and values != other_values:
            warps.add(key[:2])
    return warps


def classify_campaign(case, seed, count):
    """Classifies every injection against the reference model. An injection with no error record
    is silent when the run's operands or final values differ from the run with that injection
    alone disarmed, and masked otherwise. Only two flips in one parity group or address register
    may be silent, so any other silent outcome stops the generator."""
    events = sorted({op.event for program in case.phases[0].all_warps() for op in program.ops
                     if op.kind == OP_CONFIG and op.event})
    golden = campaign_case(case.name, seed, count, disabled=events, directed=case.directed)
    golden.build()
    golden_results = warp_results(golden)
    faulty_results = warp_results(case)
    kinds = {event: set() for event in events}
    targets = {}
    for phase, record in case.records:
        if record.event in kinds:
            kinds[record.event].add(record.kind)
        if record.kind == model.KIND_INJECTION_DONE:
            targets[record.event] = (record.slice_index, record.warp, record.register_class)
    candidates = {fault.event: fault for fault in case.faults if fault.known_silent()}
    case.outcomes = {}
    silent_warps = set()
    for event in events:
        found = kinds[event]
        if event not in targets:
            raise RuntimeError(f"{case.name}: injection {event} never fired")
        if model.KIND_NOT_RECOVERABLE in found:
            outcome = OUTCOME_NOT_RECOVERABLE
        elif found & {model.KIND_UNCORRECTABLE, model.KIND_PARITY}:
            if model.KIND_ROLLBACK_DONE not in found:
                raise RuntimeError(f"{case.name}: injection {event} was found but not rolled back")
            outcome = OUTCOME_ROLLED_BACK
        elif model.KIND_CORRECTED in found:
            outcome = OUTCOME_CORRECTED
        elif event in candidates:
            alone = campaign_case(case.name, seed, count, disabled=[other for other in events if other != event],
                                  directed=case.directed)
            alone.build()
            differing = differing_warps(warp_results(alone), golden_results)
            outcome = OUTCOME_SILENT if differing else OUTCOME_MASKED
            silent_warps |= differing
        else:
            outcome = OUTCOME_MASKED
        case.outcomes[event] = outcome
    unexplained = differing_warps(faulty_results, golden_results) - silent_warps
    if unexplained:
        raise RuntimeError(f"{case.name}: silent outcome outside the known cases in warps {sorted(unexplained)}")
    return case


def campaign_table(case):
    counts = {}
    for event, outcome in case.outcomes.items():
        register_class = next((record.register_class for _, record in case.records
                               if record.kind == model.KIND_INJECTION_DONE and record.event == event), None)
        counts.setdefault(register_class, {}).setdefault(outcome, 0)
        counts[register_class][outcome] += 1
    lines = []
    for register_class in sorted(counts):
        row = counts[register_class]
        cells = ", ".join(f"{OUTCOME_NAMES[outcome]} {row.get(outcome, 0)}" for outcome in sorted(OUTCOME_NAMES))
        lines.append(f"{CLASS_NAMES[register_class]}: {sum(row.values())} injections, {cells}")
    return lines


def build_campaign(name=None, seed=CAMPAIGN_SEED, count=CAMPAIGN_INJECTIONS, directed=True):
    case = campaign_case(name, seed, count, directed=directed)
    case.build()
    attribute_records(case.records)
    return classify_campaign(case, seed, count)


CASES = {
    "workload": workload_case,
    "random": random_case,
    "idle": idle_case,
    "inject_data": lambda: injection_case("inject_data", 101, [(model.CLASS_GENERAL, DATA_TARGETS)]),
    "inject_parity": lambda: injection_case("inject_parity", 103, [(model.CLASS_PREDICATE, DATA_TARGETS),
                                                                   (model.CLASS_ADDRESS, ADDRESS_TARGETS)],
                                            FATAL_PARITY_PLANS),
    "inject_campaign": build_campaign,
    "reset_core": reset_core_case,
    "reset_safety": reset_safety_case,
    "overflow": overflow_case,
    "hazards": hazards_case,
    "rollback": rollback_case,
    "stream": stream_case,
    "log_wake": log_wake_case,
}


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--directory", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "..", "tests", "cases"))
    parser.add_argument("--summary", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    for name in arguments.case or sorted(CASES):
        case = CASES[name]()
        if not case.built:
            case.build()
        write_case(case, arguments.directory)
        if arguments.summary:
            kinds = {}
            for _, record in case.records:
                kinds[record.kind] = kinds.get(record.kind, 0) + 1
            operations = sum(len(program.ops) for phase in case.phases for program in phase.all_warps())
            print(f"{name}: {operations} operations, records by kind {dict(sorted(kinds.items()))}")
            for line in campaign_table(case) if case.outcomes else []:
                print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
