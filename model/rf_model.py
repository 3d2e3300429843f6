import argparse
import sys

MASK32 = 0xFFFFFFFF

SLICES = 4
LANES = 8
WARPS = 8
REGISTERS = 16
LOG_ENTRIES = 32

CLASS_GENERAL = 0
CLASS_PREDICATE = 1
CLASS_ADDRESS = 2
CLASS_NONE = 3

KIND_CORRECTED = 1
KIND_UNCORRECTABLE = 2
KIND_PARITY = 3
KIND_ROLLBACK_DONE = 4
KIND_NOT_RECOVERABLE = 5
KIND_LOG_OVERFLOW = 6
KIND_INJECTION_DONE = 7

CONFIG_CKPT_RESERVE = 0x00
CONFIG_INJECT = 0x01
CONFIG_COUNTER_CLEAR = 0x02

# secded (39,32) data columns are the first 32 weight-3 values of 7 bits
DATA_COLUMNS = [value for value in range(128) if bin(value).count("1") == 3][:32]
SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(DATA_COLUMNS)}
SYNDROME_TO_BIT.update({1 << check: 32 + check for check in range(7)})

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2


def check_bits(data):
    check = 0
    for bit in range(32):
        if (data >> bit) & 1:
            check ^= DATA_COLUMNS[bit]
    return check


def encode(data):
    data &= MASK32
    return data | (check_bits(data) << 32)


def decode(codeword):
    data = codeword & MASK32
    syndrome = check_bits(data) ^ ((codeword >> 32) & 0x7F)
    if syndrome == 0:
        return data, STATUS_CLEAN
    bit = SYNDROME_TO_BIT.get(syndrome)
    if bit is None:
        return data, STATUS_UNCORRECTABLE
    corrected = codeword ^ (1 << bit)
    return corrected & MASK32, STATUS_CORRECTED


def parity(value):
    return bin(value).count("1") & 1


def predicate_group(bits):
    bits &= 0xF
    return bits | (parity(bits) << 4)


def address_word(value):
    value &= MASK32
    return value | (parity(value) << 32)


def bank_of(register, beat):
    return (register & 1) ^ beat


def row_of(warp, register):
    return (warp << 4) | register


def rotate_left(value, amount):
    amount %= 32
    value &= MASK32
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def lane_result(tag, beat, lane, first, second, third):
    mixed = (first + rotate_left(second, 7)) & MASK32
    salted = (third ^ ((tag * 0x9E3779B1) & MASK32)) & MASK32
    return (rotate_left(mixed ^ salted, 3) + (beat << 3) + lane + 1) & MASK32


def beat_digest(slots, predicates, address):
    digest = 0x811C9DC5
    words = [word for slot in slots for word in slot] + [predicates, address]
    for word in words:
        digest = rotate_left(digest, 5) ^ (word & MASK32)
        digest = (digest * 0x9E3779B1) & MASK32
        digest ^= digest >> 15
    return digest


class Record:
    def __init__(self, kind, slice_index, warp, register, beat, register_class, count, event):
        self.kind = kind
        self.slice_index = slice_index
        self.warp = warp
        self.register = register
        self.beat = beat
        self.register_class = register_class
        self.count = count
        self.event = event

    def word(self):
        return ((self.kind << 29) | (self.slice_index << 27) | (self.warp << 24)
                | (self.register << 20) | (self.beat << 19)
                | (self.register_class << 17) | self.count)

    def __repr__(self):
        return (f"Record(kind={self.kind}, slice={self.slice_index}, warp={self.warp}, "
                f"reg={self.register}, beat={self.beat}, class={self.register_class}, "
                f"count={self.count}, event={self.event})")


class LogEntry:
    def __init__(self, register_class, register, beat, mask, old_value):
        self.register_class = register_class
        self.register = register
        self.beat = beat
        self.mask = mask
        self.old_value = old_value


class WarpState:
    def __init__(self):
        self.epoch = 0
        self.rollback_flag = False
        self.not_recoverable = False
        self.restart_tag = 0
        self.log = []
        self.dirty_rows = set()
        self.fresh_replay = False
        self.replays = 0
        self.ended = False


class Injection:
    def __init__(self, word):
        self.register_class = (word >> 29) & 3
        self.slice_index = (word >> 27) & 3
        self.warp = (word >> 24) & 7
        self.register = (word >> 20) & 0xF
        self.beat = (word >> 19) & 1
        self.lane = (word >> 16) & 7
        self.bit_a = (word >> 10) & 0x3F
        self.bit_b = (word >> 4) & 0x3F
        self.double = (word >> 3) & 1

    def flip_mask(self, width):
        bits = [self.bit_a, self.bit_b] if self.double else [self.bit_a]
        mask = 0
        # a double fault with equal bit numbers flips that bit once
        for bit in bits:
            if bit < width:
                mask |= 1 << bit
        return mask


class SliceState:
    def __init__(self):
        zero_row = [encode(0)] * LANES
        self.banks = [[list(zero_row) for _ in range(128)] for _ in range(2)]
        self.predicates = [[predicate_group(0)] * 16 for _ in range(WARPS)]
        self.addresses = [address_word(0)] * WARPS
        self.warps = [WarpState() for _ in range(WARPS)]


class RollbackResult:
    def __init__(self, slice_index, warp, tag, epoch, fatal):
        self.slice_index = slice_index
        self.warp = warp
        self.tag = tag
        self.epoch = epoch
        self.fatal = fatal


class RegisterFileModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slices = [SliceState() for _ in range(SLICES)]
        self.reserve = 8
        self.injection = None
        self.counters = [0] * 8
        self.records = []
        self.event = 0

    # configuration packets

    def configure(self, address, data):
        if address == CONFIG_CKPT_RESERVE:
            self.reserve = data & 0x3F
        elif address == CONFIG_INJECT:
            self.injection = Injection(data) if (data >> 31) & 1 else None
        elif address == CONFIG_COUNTER_CLEAR:
            self.counters = [0] * 8

    def record(self, kind, slice_index, warp, register=0, beat=0, register_class=0):
        self.counters[kind] = min(self.counters[kind] + 1, 0xFFFF)
        self.records.append(Record(kind, slice_index, warp, register, beat, register_class,
                                   self.counters[kind], self.event))

    # log

    def free_entries(self, slice_index, warp):
        return LOG_ENTRIES - len(self.slices[slice_index].warps[warp].log)

    def checkpoint_requested(self, slice_index, warp):
        return self.free_entries(slice_index, warp) < self.reserve

    def append_log(self, slice_index, warp, entry):
        state = self.slices[slice_index].warps[warp]
        state.log.append(entry)
        if len(state.log) > LOG_ENTRIES:
            state.log.pop(0)
            state.not_recoverable = True
            register = entry.register if entry.register_class == CLASS_GENERAL else 0
            self.record(KIND_LOG_OVERFLOW, slice_index, warp, register, entry.beat, entry.register_class)

    # injection

    def injection_hits(self, slice_index, warp, register_class, register, beat, mask):
        injection = self.injection
        if injection is None or injection.slice_index != slice_index or injection.warp != warp:
            return None
        if injection.register_class != register_class:
            return None
        if register_class == CLASS_GENERAL:
            if injection.register != register or injection.beat != beat:
                return None
            if not (mask >> injection.lane) & 1:
                return None
        elif register_class == CLASS_PREDICATE:
            if injection.beat != beat or not (mask >> injection.lane) & 1:
                return None
        elif register_class == CLASS_ADDRESS:
            if beat != 0 or not mask & 1:
                return None
        else:
            return None
        self.injection = None
        self.record(KIND_INJECTION_DONE, slice_index, warp, injection.register, injection.beat,
                    injection.register_class)
        return injection

    # writeback path

    def writeback(self, slice_index, warp, register_class, register, beat, mask, data):
        state = self.slices[slice_index]
        warp_state = state.warps[warp]
        if register_class == CLASS_GENERAL:
            bank = bank_of(register, beat)
            row = state.banks[bank][row_of(warp, register)]
            self.append_log(slice_index, warp,
                            LogEntry(CLASS_GENERAL, register, beat, mask, list(row)))
            injection = self.injection_hits(slice_index, warp, register_class, register, beat, mask)
            for lane in range(LANES):
                if (mask >> lane) & 1:
                    row[lane] = encode(data[lane])
            if injection is not None:
                row[injection.lane] ^= injection.flip_mask(39)
            warp_state.dirty_rows.add((register, beat))
        elif register_class == CLASS_PREDICATE:
            groups = state.predicates[warp]
            old = [groups[8 * beat + lane] for lane in range(LANES)]
            self.append_log(slice_index, warp,
                            LogEntry(CLASS_PREDICATE, register, beat, mask, old))
            injection = self.injection_hits(slice_index, warp, register_class, register, beat, mask)
            for lane in range(LANES):
                if (mask >> lane) & 1:
                    groups[8 * beat + lane] = predicate_group(data[lane])
            if injection is not None:
                groups[8 * beat + injection.lane] ^= injection.flip_mask(5)
        elif register_class == CLASS_ADDRESS:
            if beat != 0 or not mask & 1:
                return
            self.append_log(slice_index, warp,
                            LogEntry(CLASS_ADDRESS, register, beat, mask, state.addresses[warp]))
            injection = self.injection_hits(slice_index, warp, register_class, register, beat, mask)
            state.addresses[warp] = address_word(data[0])
            if injection is not None:
                state.addresses[warp] ^= injection.flip_mask(33)
        else:
            return
        warp_state.fresh_replay = False

    def restore(self, slice_index, warp, entry):
        state = self.slices[slice_index]
        if entry.register_class == CLASS_GENERAL:
            row = state.banks[bank_of(entry.register, entry.beat)][row_of(warp, entry.register)]
            for lane in range(LANES):
                if (entry.mask >> lane) & 1:
                    row[lane] = entry.old_value[lane]
        elif entry.register_class == CLASS_PREDICATE:
            for lane in range(LANES):
                if (entry.mask >> lane) & 1:
                    state.predicates[warp][8 * entry.beat + lane] = entry.old_value[lane]
        elif entry.register_class == CLASS_ADDRESS:
            state.addresses[warp] = entry.old_value

    # read path

    def read_row(self, slice_index, warp, register, beat):
        """Operand read with correction in place, giving the lane words and whether one is uncorrectable."""
        state = self.slices[slice_index]
        row = state.banks[bank_of(register, beat)][row_of(warp, register)]
        words = []
        corrected_mask = 0
        uncorrectable = False
        for lane in range(LANES):
            word, status = decode(row[lane])
            words.append(word)
            if status == STATUS_CORRECTED:
                corrected_mask |= 1 << lane
            elif status == STATUS_UNCORRECTABLE:
                uncorrectable = True
        if uncorrectable:
            self.record(KIND_UNCORRECTABLE, slice_index, warp, register, beat, CLASS_GENERAL)
            return words, True
        if corrected_mask:
            self.record(KIND_CORRECTED, slice_index, warp, register, beat, CLASS_GENERAL)
            self.correct_in_place(slice_index, warp, register, beat, corrected_mask, words)
        else:
            state.warps[warp].dirty_rows.discard((register, beat))
        return words, False

    def correct_in_place(self, slice_index, warp, register, beat, mask, words):
        """Corrections are not logged: the write that brought the error in has its entry."""
        state = self.slices[slice_index]
        row = state.banks[bank_of(register, beat)][row_of(warp, register)]
        for lane in range(LANES):
            if (mask >> lane) & 1:
                row[lane] = encode(words[lane])

    def beat_predicates(self, slice_index, warp, beat, groups=None):
        """Gives the beat's packed predicates and whether a group fails its parity."""
        if groups is None:
            groups = self.slices[slice_index].predicates[warp]
        packed = 0
        error = False
        for lane in range(LANES):
            group = groups[8 * beat + lane]
            packed |= (group & 0xF) << (4 * lane)
            if parity(group & 0xF) != (group >> 4) & 1:
                error = True
        return packed, error

    def address(self, slice_index, warp, word=None):
        if word is None:
            word = self.slices[slice_index].addresses[warp]
        return word & MASK32, parity(word & MASK32) != (word >> 32) & 1

    # checkpoint and rollback

    def checkpoint(self, slice_index, warp, tag):
        """Returns None when the checkpoint completes, else the rollback it starts."""
        state = self.slices[slice_index]
        warp_state = state.warps[warp]
        for register, beat in sorted(warp_state.dirty_rows):
            words, uncorrectable = self.read_row(slice_index, warp, register, beat)
            if uncorrectable:
                return self.rollback(slice_index, warp)
        for beat in range(2):
            _, error = self.beat_predicates(slice_index, warp, beat)
            if error:
                self.record(KIND_PARITY, slice_index, warp, 0, beat, CLASS_PREDICATE)
                return self.rollback(slice_index, warp)
        _, error = self.address(slice_index, warp)
        if error:
            self.record(KIND_PARITY, slice_index, warp, 0, 0, CLASS_ADDRESS)
            return self.rollback(slice_index, warp)
        warp_state.log = []
        warp_state.dirty_rows = set()
        warp_state.restart_tag = tag
        warp_state.not_recoverable = False
        return None

    def rollback(self, slice_index, warp):
        warp_state = self.slices[slice_index].warps[warp]
        fatal = warp_state.not_recoverable or warp_state.fresh_replay
        if fatal:
            self.record(KIND_NOT_RECOVERABLE, slice_index, warp)
            # the mark stays until the next completed checkpoint of the slot's next warp
            warp_state.not_recoverable = True
            warp_state.fresh_replay = False
            # predicates and the address register return to their reset value, so that a parity
            # error that ended the warp does not end the next one, while general rows keep theirs
            state = self.slices[slice_index]
            state.predicates[warp] = [predicate_group(0)] * 16
            state.addresses[warp] = address_word(0)
        else:
            for entry in reversed(warp_state.log):
                self.restore(slice_index, warp, entry)
            self.record(KIND_ROLLBACK_DONE, slice_index, warp)
            warp_state.fresh_replay = True
        warp_state.log = []
        warp_state.dirty_rows = set()
        warp_state.epoch ^= 1
        warp_state.replays += 1
        if fatal:
            warp_state.ended = True
        return RollbackResult(slice_index, warp, warp_state.restart_tag, warp_state.epoch, fatal)

    # architectural view

    def register_words(self, slice_index, warp, register, beat):
        row = self.slices[slice_index].banks[bank_of(register, beat)][row_of(warp, register)]
        return [decode(codeword)[0] for codeword in row]


def self_test():
    failures = 0
    for data in (0, MASK32, 0x12345678, 0xA5A5A5A5, 0x00000001, 0x80000000):
        codeword = encode(data)
        if decode(codeword) != (data, STATUS_CLEAN):
            failures += 1
        for bit in range(39):
            if decode(codeword ^ (1 << bit)) != (data, STATUS_CORRECTED):
                failures += 1
            for other in range(bit + 1, 39):
                if decode(codeword ^ (1 << bit) ^ (1 << other))[1] != STATUS_UNCORRECTABLE:
                    failures += 1
    if len(DATA_COLUMNS) != 32 or DATA_COLUMNS[-1] != 98:
        failures += 1
    if encode(0) != 0:
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="register file reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--encode", type=lambda text: int(text, 0))
    parser.add_argument("--decode", type=lambda text: int(text, 0))
    arguments = parser.parse_args()
    if arguments.encode is not None:
        print(f"{encode(arguments.encode):010x}")
    if arguments.decode is not None:
        data, status = decode(arguments.decode)
        print(f"{data:08x} {['clean', 'corrected', 'uncorrectable'][status]}")
    if arguments.self_test:
        failures = self_test()
        print(f"secded self test: {failures} failures")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
