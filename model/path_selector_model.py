import math
import struct
from dataclasses import dataclass, field
from functools import lru_cache, reduce
from itertools import zip_longest
from operator import xor

ROWS = 9
COLUMNS = 90
OVERHEAD_COLUMNS = 3
SPE_COLUMNS = 87
WORDS_PER_ROW = 1080
WORDS_PER_FRAME = ROWS * WORDS_PER_ROW
WORDS_PER_GROUP = 12
LANES = 4
PATHS = 48
PATHS_PER_LANE = PATHS // LANES

POINTER_ROW = 3
SPE_BYTES = 783
B3_INDEX = SPE_COLUMNS
WORDS_PER_SPE = (SPE_BYTES + 3) // 4
PERIOD_SPLIT = (ROWS - POINTER_ROW) * SPE_COLUMNS

BANK_DEPTH = 1024
REACH_MARGIN = 18
GUARD_MARGIN = 5
HALF_SPE = WORDS_PER_SPE // 2
CONFIRM_PAIRS = 8
DELAY_TOLERANCE = 10
FAIL_PAIRS = 4

NDF_NORMAL_BITS = 0b0110
NDF_ENABLED_BITS = 0b1001
NDF_NORMAL = {NDF_NORMAL_BITS ^ (1 << bit) for bit in range(4)} | {NDF_NORMAL_BITS}
NDF_ENABLED = {NDF_ENABLED_BITS ^ (1 << bit) for bit in range(4)} | {NDF_ENABLED_BITS}
I_BITS = 0x2AA
D_BITS = 0x155
JUSTIFICATION_HOLDOFF = 3
AIS_FRAMES = 3
LOP_FRAMES = 8
EQUAL_POINTERS = 3

POINTER_NORMAL = "normal"
POINTER_AIS = "ais"
POINTER_LOP = "lop"

COPY_A = 0
COPY_B = 1

ID = 0x000
CONTROL = 0x001
WTR_LOW = 0x002
WTR_HIGH = 0x003
SF_WINDOW = 0x004
SF_THRESHOLD = 0x005
SD_WINDOW = 0x006
SD_THRESHOLD = 0x007
STATUS = 0x008
OVERRUN_COUNT = 0x010
PATH_CONTROL = 0x040
PATH_STATUS = 0x080
PATH_DELAY = 0x0C0

REGISTER_RESET = {
    CONTROL: 0x0001,
    WTR_LOW: 0x9F00,
    WTR_HIGH: 0x0024,
    SF_WINDOW: 0x0008,
    SF_THRESHOLD: 0x0010,
    SD_WINDOW: 0x0320,
    SD_THRESHOLD: 0x0028,
}
REGISTER_MASK = {
    CONTROL: 0x0001,
    WTR_LOW: 0xFFFF,
    WTR_HIGH: 0x00FF,
    SF_WINDOW: 0xFFFF,
    SF_THRESHOLD: 0xFFFF,
    SD_WINDOW: 0xFFFF,
    SD_THRESHOLD: 0xFFFF,
}

# word index in a frame to row, column group and slot
FRAME_MAP = [
    (word // WORDS_PER_ROW, (word % WORDS_PER_ROW) // WORDS_PER_GROUP, word % WORDS_PER_GROUP)
    for word in range(WORDS_PER_FRAME)
]


class ModelError(Exception):
    pass


def ones(value):
    return bin(value).count("1")


def period_position(row, column):
    if row >= POINTER_ROW:
        return (row - POINTER_ROW) * SPE_COLUMNS + column - OVERHEAD_COLUMNS
    return PERIOD_SPLIT + row * SPE_COLUMNS + column - OVERHEAD_COLUMNS


PERIOD_POSITION = [[period_position(row, column) for column in range(COLUMNS)] for row in range(ROWS)]


def pointer_bytes(value, flag=NDF_NORMAL_BITS):
    return (flag << 4) | (value >> 8), value & 0xFF


def payload_byte(path, spe, index):
    return (index * 151 + spe * 89 + path * 53 + ((index * (spe + 3)) >> 4)) & 0xFF


# payload of one SPE with B3 left 0, and its BIP-8
@lru_cache(maxsize=None)
def spe_payload(payload, path, spe):
    content = bytes(payload(path, spe, index) if index != B3_INDEX else 0 for index in range(SPE_BYTES))
    return content, reduce(xor, content)


def fill_word(byte_count):
    return (0xFFFFFFFF << (8 * (4 - byte_count))) & 0xFFFFFFFF


# frame generator

class PathSource:

    def __init__(self, path, offset, first_spe=0, payload=payload_byte):
        self.path = path
        self.offset = offset
        self.payload = payload
        self.spe = first_spe - 1
        self.index = SPE_BYTES
        self.content = bytes(SPE_BYTES)
        self.previous_bip = 0
        self.ais_period = False
        self.errors = {}
        self.sent = {}

    def frame(self, event=None):
        kind = event[0] if event else None
        data = bytearray(ROWS * COLUMNS)
        data[0] = 0xF6
        data[1] = 0x28

        for row in range(ROWS):
            base = row * COLUMNS
            stuff = False
            if row == POINTER_ROW:
                stuff = self._pointer(kind, event, data, base)
            if self.ais_period:
                data[base + OVERHEAD_COLUMNS:base + COLUMNS] = b"\xff" * SPE_COLUMNS
                continue

            # at most one J1 in a row, since the row's positions are consecutive
            start = OVERHEAD_COLUMNS + stuff
            j1_column = OVERHEAD_COLUMNS + self.offset - PERIOD_POSITION[row][OVERHEAD_COLUMNS]
            if start <= j1_column < COLUMNS:
                data[base + start:base + j1_column] = self._next_bytes(j1_column - start)
                self._start_spe()
                start = j1_column
            data[base + start:base + COLUMNS] = self._next_bytes(COLUMNS - start)
        return data

    def _pointer(self, kind, event, data, base):
        old = self.offset
        flag = NDF_NORMAL_BITS
        value = old
        self.ais_period = kind == "ais"

        if kind == "ais":
            data[base:base + 3] = b"\xff\xff\xff"
            return False
        if kind == "increment":
            value = old ^ I_BITS
            self.offset = (old + 1) % SPE_BYTES
        elif kind == "decrement":
            value = old ^ D_BITS
            self.offset = (old - 1) % SPE_BYTES
        elif kind == "ndf":
            flag = NDF_ENABLED_BITS
            value = self.offset = event[1]
        elif kind == "move":
            value = self.offset = event[1]

        if kind == "pointer":
            data[base], data[base + 1] = event[1], event[2]
        else:
            data[base], data[base + 1] = pointer_bytes(value, flag)

        # a decrement from offset 0 puts J1 itself into H3
        if kind == "decrement":
            data[base + 2] = self._next_byte(old == 0)
        return kind == "increment"

    def _next_byte(self, j1):
        if j1:
            self._start_spe()
        return self._next_bytes(1)[0]

    def _start_spe(self):
        self.spe += 1
        self.index = 0
        self.content = self._spe_content(self.spe)
        self.sent[self.spe] = bytearray()

    # bytes past the end of a stretched SPE are 0
    def _next_bytes(self, count):
        first = self.index
        taken = max(0, min(count, SPE_BYTES - first))
        chunk = bytearray(self.content[first:first + taken])
        for (spe, index), mask in self.errors.items():
            if spe == self.spe and first <= index < first + taken:
                chunk[index - first] ^= mask
        if taken:
            self.index += taken
            self.sent[self.spe].extend(chunk)
        return chunk + bytes(count - taken)

    # B3 is the BIP-8 of the whole previous SPE as the path source made it, so a
    # pointer change on one line or a line error never changes the other copy
    def _spe_content(self, spe):
        payload, bip = spe_payload(self.payload, self.path, spe)
        content = bytearray(payload)
        content[B3_INDEX] = self.previous_bip
        self.previous_bip = bip ^ self.previous_bip
        return content


class FrameGenerator:

    def __init__(self, offsets=0, first_spe=0, payload=payload_byte):
        if isinstance(offsets, int):
            offsets = [offsets] * PATHS
        self.sources = [PathSource(path, offsets[path], first_spe, payload) for path in range(PATHS)]
        self.events = {}
        self.frame_number = 0

    def schedule(self, frame, path, *event):
        self.events[(frame, path)] = event

    def next_frame(self):
        number = self.frame_number
        self.frame_number += 1
        # byte 48 x position + path of the frame is that path's byte at that position
        frame = bytearray(WORDS_PER_FRAME * 4)
        for source in self.sources:
            frame[source.path::PATHS] = source.frame(self.events.get((number, source.path)))
        return list(struct.unpack(f">{WORDS_PER_FRAME}I", frame))


def ingress_stream(generator, frames, delay=0, line_defect=()):
    stream = [(False, 0, False, False)] * delay
    for _ in range(frames):
        words = generator.next_frame()
        stream.append((True, words[0], True, False))
        stream.extend((True, word, False, False) for word in words[1:])

    for start, end in line_defect:
        for tick in range(start, min(end, len(stream))):
            valid, data, frame_start, _ = stream[tick]
            stream[tick] = (valid, data, frame_start, True)
    return stream


# pointer interpreter, one path

@dataclass
class Summary:
    state: str
    new_pointer: bool
    b3_fresh: bool
    b3_errors: int
    b3_byte: int


class PointerInterpreter:

    def __init__(self):
        self.state = POINTER_LOP
        self.offset = None
        self.frame = 0
        self.changed = -JUSTIFICATION_HOLDOFF - 1
        self.ais_count = 0
        self.ndf_count = 0
        self.invalid_count = 0
        self.candidate = None
        self.candidate_count = 0
        self.justification = None
        self.h3_j1 = False
        self.h1 = 0

        self.in_spe = False
        self.count = 0
        self.bip = 0
        self.previous_bip = None

        self.new_pointer = False
        self.renewed = False
        self.new_j1 = False
        self.b3_fresh = False
        self.b3_errors = 0
        self.b3_byte = 0
        self.b3_history = []
        self.events = []

    def byte(self, row, column, value):
        if column < OVERHEAD_COLUMNS:
            if row != POINTER_ROW:
                return None
            if column == 0:
                self.h1 = value
                return None
            if column == 1:
                self._pointer(self.h1, value)
                return None
            if self.justification == "decrement":
                return self._spe_byte(value, self.h3_j1)
            return None

        if self.state != POINTER_NORMAL:
            return None
        if row == POINTER_ROW and column == OVERHEAD_COLUMNS and self.justification == "increment":
            return None
        return self._spe_byte(value, PERIOD_POSITION[row][column] == self.offset)

    def summary(self, clear=True):
        result = Summary(self.state, self.new_pointer, self.b3_fresh, self.b3_errors, self.b3_byte)
        if clear:
            self.new_pointer = False
            self.b3_fresh = False
            self.b3_errors = 0
        return result

    def _classify(self, h1, h2):
        if h1 == 0xFF and h2 == 0xFF:
            return "ais", None
        flag = h1 >> 4
        value = ((h1 & 0x3) << 8) | h2
        if flag in NDF_ENABLED:
            return ("ndf", value) if value < SPE_BYTES else ("invalid", None)
        if flag not in NDF_NORMAL:
            return "invalid", None

        if self.state == POINTER_NORMAL:
            if value == self.offset:
                return "normal", value
            if self.frame - self.changed > JUSTIFICATION_HOLDOFF:
                inverted = value ^ self.offset
                increments = ones(inverted & I_BITS)
                decrements = ones(inverted & D_BITS)
                if increments >= 3 and decrements <= 2:
                    return "increment", None
                if decrements >= 3 and increments <= 2:
                    return "decrement", None

        if value < SPE_BYTES:
            return "new", value
        return "invalid", None

    def _pointer(self, h1, h2):
        self.frame += 1
        self.justification = None
        kind, value = self._classify(h1, h2)

        # running counts
        self.ais_count = self.ais_count + 1 if kind == "ais" else 0
        self.ndf_count = self.ndf_count + 1 if kind == "ndf" else 0
        if kind != "new":
            self.candidate = None
            self.candidate_count = 0
        elif value == self.candidate:
            self.candidate_count += 1
        else:
            self.candidate = value
            self.candidate_count = 1
        adopt = kind == "new" and self.candidate_count >= EQUAL_POINTERS
        invalid = kind == "invalid" or (kind == "new" and not adopt)
        self.invalid_count = self.invalid_count + 1 if invalid else 0

        # state transitions
        if self.state == POINTER_NORMAL:
            if self.ais_count >= AIS_FRAMES:
                self._enter(POINTER_AIS)
            elif self.ndf_count >= LOP_FRAMES or self.invalid_count >= LOP_FRAMES:
                self._enter(POINTER_LOP)
            elif kind == "ndf" or adopt:
                self._take(value)
            elif kind == "increment":
                self.justification = kind
                self.offset = (self.offset + 1) % SPE_BYTES
                self.changed = self.frame
            elif kind == "decrement":
                self.justification = kind
                self.h3_j1 = self.offset == 0
                self.offset = (self.offset - 1) % SPE_BYTES
                self.changed = self.frame
        elif self.state == POINTER_AIS:
            if kind == "ndf" or adopt:
                self._take(value)
            elif self.invalid_count >= LOP_FRAMES:
                self._enter(POINTER_LOP)
        else:
            if adopt:
                self._take(value)
            elif self.ais_count >= AIS_FRAMES:
                self._enter(POINTER_AIS)

    def _take(self, value):
        if self.state != POINTER_NORMAL:
            self._enter(POINTER_NORMAL)
        self.offset = value
        self.changed = self.frame
        self.renewed = True

    def _enter(self, state):
        self.state = state
        if state != POINTER_NORMAL:
            self.renewed = False
            self.offset = None
            self.in_spe = False
            self.previous_bip = None
        self.events.append(("state", state))

    def _spe_byte(self, value, j1):
        # a new pointer shows at its first J1, which cuts or stretches the SPE before it
        if j1 and self.renewed:
            self.renewed = False
            self.new_pointer = True
            self.new_j1 = True
        if j1:
            if self.in_spe:
                self.previous_bip = self.bip
            self.in_spe = True
            self.count = 0
            self.bip = 0
        if not self.in_spe:
            return None

        if self.count < SPE_BYTES:
            if self.count == B3_INDEX:
                self._check_b3(value)
            self.bip ^= value
        self.count += 1
        return value, j1

    def _check_b3(self, value):
        self.b3_byte = value
        self.events.append(("b3", value))
        if self.previous_bip is None:
            return
        errors = ones(self.previous_bip ^ value)
        self.b3_fresh = True
        self.b3_errors += errors
        self.b3_history.append(errors)


# packer, one path

@dataclass
class Word:
    data: int
    bytes: int
    first: bool
    last: bool
    cut: bool = False


class Packer:

    def __init__(self):
        self.in_spe = False
        self.count = 0
        self.partial = 0
        self.partial_bytes = 0
        self.first = False

    def byte(self, value, j1):
        words = []
        event = None
        if j1:
            if self.in_spe and self.count < SPE_BYTES:
                if self.partial_bytes:
                    words.append(self._close(True, cut=True))
                event = "cut"
            self.in_spe = True
            self.count = 0
            self.partial = 0
            self.partial_bytes = 0
            self.first = True
        if not self.in_spe:
            return words, event

        if self.count >= SPE_BYTES:
            if self.count == SPE_BYTES:
                event = "stretch"
            self.count += 1
            return words, event

        self.partial |= value << (24 - 8 * self.partial_bytes)
        self.partial_bytes += 1
        self.count += 1
        if self.partial_bytes == 4 or self.count == SPE_BYTES:
            words.append(self._close(self.count == SPE_BYTES))
        return words, event

    def _close(self, last, cut=False):
        word = Word(self.partial, self.partial_bytes, self.first, last, cut)
        self.partial = 0
        self.partial_bytes = 0
        self.first = False
        return word


# one copy: frame position, interpreters and packers

class Receiver:

    def __init__(self, watched=range(PATHS)):
        self.interpreters = [PointerInterpreter() for _ in range(PATHS)]
        self.packers = [Packer() for _ in range(PATHS)]
        self.lanes = [[lane for lane in range(LANES) if LANES * slot + lane in watched]
                      for slot in range(WORDS_PER_GROUP)]
        self.position = 0
        self.located = False

    def word(self, data, frame_start):
        if frame_start:
            self.position = 0
            self.located = True
        if not self.located:
            return []
        row, group, slot = FRAME_MAP[self.position]
        self.position = (self.position + 1) % WORDS_PER_FRAME

        events = []
        for lane in self.lanes[slot]:
            path = LANES * slot + lane
            interpreter = self.interpreters[path]
            result = interpreter.byte(row, group, (data >> (24 - 8 * lane)) & 0xFF)
            if interpreter.events:
                events.extend((path, kind, value) for kind, value in interpreter.events)
                interpreter.events.clear()
            if result is None:
                continue

            words, _ = self.packers[path].byte(*result)
            for word in words:
                events.append((path, "word", word))
            if interpreter.new_j1:
                interpreter.new_j1 = False
                events.append((path, "new", None))
        return events


# condition monitor, one path and copy

@dataclass
class Settings:
    revertive: bool
    wait_to_restore: int
    sf_window: int
    sf_threshold: int
    sd_window: int
    sd_threshold: int


class ConditionMonitor:

    def __init__(self):
        self.ais = False
        self.lop = False
        self.line_defect = False
        self.sf_ber = False
        self.sd_ber = False
        self.sf_errors = 0
        self.sf_frames = 0
        self.sd_errors = 0
        self.sd_frames = 0

    @property
    def signal_fail(self):
        return self.line_defect or self.ais or self.lop or self.sf_ber

    @property
    def signal_degrade(self):
        return self.sd_ber

    @property
    def clean(self):
        return not (self.signal_fail or self.signal_degrade)

    def judge(self, errors, state, line_defect, settings):
        self.ais = state == POINTER_AIS
        self.lop = state == POINTER_LOP
        self.line_defect = line_defect
        self.sf_ber, self.sf_errors, self.sf_frames = self._integrate(
            self.sf_ber, self.sf_errors + errors, self.sf_frames + 1,
            settings.sf_window, settings.sf_threshold)
        self.sd_ber, self.sd_errors, self.sd_frames = self._integrate(
            self.sd_ber, self.sd_errors + errors, self.sd_frames + 1,
            settings.sd_window, settings.sd_threshold)

    @staticmethod
    def _integrate(declared, errors, frames, window, threshold):
        if errors >= threshold:
            declared = True
        if frames >= window:
            if errors < threshold:
                declared = False
            errors = 0
            frames = 0
        return declared, errors, frames


def choose(selected, monitors, force, settings, wait):
    if force in (1, 2):
        return force - 1, 0

    current = monitors[selected]
    other = monitors[1 - selected]
    if current.signal_fail and not other.signal_fail:
        return 1 - selected, 0
    if current.signal_degrade and other.clean:
        return 1 - selected, 0
    if not settings.revertive or selected == COPY_A:
        return selected, 0

    if not monitors[COPY_A].clean:
        return selected, 0
    wait += 1
    if wait >= settings.wait_to_restore:
        return COPY_A, 0
    return selected, wait


# selector

@dataclass
class J1Record:
    index: int
    previous_b3: int = None
    b3: int = None
    stale: bool = False
    valid: bool = True
    paired: bool = False


@dataclass
class Pair:
    records: tuple
    later: int
    delay: int


@dataclass
class EgressWord:
    path: int
    data: int
    byte_count: int
    spe_start: bool
    fill: bool
    copy: int
    tick: int


@dataclass
class PathState:
    path: int
    banks: tuple = field(default_factory=lambda: ([], []))
    read: list = field(default_factory=lambda: [0, 0])
    limit: list = field(default_factory=lambda: [0, 0])
    joined: list = field(default_factory=lambda: [False, False])
    records: list = field(default_factory=lambda: [None, None])
    last_b3: list = field(default_factory=lambda: [None, None])
    stale: list = field(default_factory=lambda: [True, True])
    pairs: list = field(default_factory=list)
    matches: int = 0
    mismatches: int = 0
    run: int = None
    monitors: tuple = field(default_factory=lambda: (ConditionMonitor(), ConditionMonitor()))
    active: int = COPY_A
    pending: int = COPY_A
    beyond_reach: bool = False
    leaving: int = None
    delay: int = 0
    later_b: bool = False
    wait: int = 0
    wait_running: bool = False
    in_spe: bool = False
    egress: list = field(default_factory=list)

    def waited(self, copy):
        if self.read[copy] >= self.limit[copy]:
            return False

        # beyond reach a joined copy is still waited for once the active copy has left, or until its leave after a
        # failed pairing takes effect
        if self.beyond_reach and copy != self.active:
            return self.joined[copy] and (self.leaving == copy or self.read[self.active] >= self.limit[self.active])
        return True


class PathSelectorModel:

    def __init__(self, bank_depth=BANK_DEPTH, frame_ticks=WORDS_PER_FRAME, watched=range(PATHS)):
        self.words_per_path = bank_depth // PATHS_PER_LANE
        self.reach = self.words_per_path - REACH_MARGIN
        self.frame_ticks = frame_ticks
        self.registers = dict(REGISTER_RESET)
        self.path_control = [0] * PATHS
        self.overruns = [0] * 2 * LANES
        self.receivers = (Receiver(watched), Receiver(watched))
        self.paths = [PathState(path) for path in range(PATHS)]
        self.line_defect = [False, False]
        self.defect_seen = [False, False]
        self.ticks = 0
        self.judgments = 0
        self.egress = []

    # registers

    def settings(self):
        registers = self.registers
        return Settings(
            revertive=bool(registers[CONTROL] & 1),
            wait_to_restore=registers[WTR_LOW] | (registers[WTR_HIGH] << 16),
            sf_window=max(1, registers[SF_WINDOW]),
            sf_threshold=max(1, registers[SF_THRESHOLD]),
            sd_window=max(1, registers[SD_WINDOW]),
            sd_threshold=max(1, registers[SD_THRESHOLD]),
        )

    def write_register(self, address, value):
        if address in REGISTER_MASK:
            self.registers[address] = value & REGISTER_MASK[address]
        elif PATH_CONTROL <= address < PATH_CONTROL + PATHS:
            self.path_control[address - PATH_CONTROL] = value & 0x3

    def read_register(self, address):
        if address == ID:
            return 0x5053
        if address in REGISTER_MASK:
            return self.registers[address]
        if address == STATUS:
            return (1 | self.line_defect[COPY_A] << 1 | self.line_defect[COPY_B] << 2
                    | self.receivers[COPY_A].located << 3 | self.receivers[COPY_B].located << 4)
        if OVERRUN_COUNT <= address < OVERRUN_COUNT + 2 * LANES:
            bank = address - OVERRUN_COUNT
            value = self.overruns[bank]
            self.overruns[bank] = 0
            return value
        if PATH_CONTROL <= address < PATH_CONTROL + PATHS:
            return self.path_control[address - PATH_CONTROL]
        if PATH_STATUS <= address < PATH_STATUS + PATHS:
            return self.path_status(address - PATH_STATUS)
        if PATH_DELAY <= address < PATH_DELAY + PATHS:
            path = self.paths[address - PATH_DELAY]
            return (min(path.delay, 0xFF) | path.later_b << 8 | (path.matches >= CONFIRM_PAIRS) << 15)
        return 0

    def path_status(self, number):
        path = self.paths[number]
        value = path.active | path.pending << 1
        value |= path.waited(COPY_A) << 2 | path.waited(COPY_B) << 3
        value |= path.beyond_reach << 4 | path.wait_running << 5
        for copy in (COPY_A, COPY_B):
            monitor = path.monitors[copy]
            bits = monitor.ais | monitor.lop << 1 | monitor.signal_fail << 2 | monitor.signal_degrade << 3
            value |= bits << (8 + 4 * copy)
        return value

    # time

    def run(self, a_stream, b_stream):
        for a, b in zip_longest(a_stream, b_stream):
            self.tick(a, b)

    def tick(self, a=None, b=None):
        touched = set()
        j1_writes = []

        for copy, cycle in ((COPY_A, a), (COPY_B, b)):
            if cycle is None:
                continue
            valid, data, frame_start, defect = cycle
            if defect and not self.line_defect[copy]:
                for path in self.paths:
                    self._fault(path, copy)
                touched.update(range(PATHS))
            self.line_defect[copy] = bool(defect)
            self.defect_seen[copy] |= bool(defect)
            if not valid:
                continue

            for number, kind, value in self.receivers[copy].word(data, frame_start):
                path = self.paths[number]
                touched.add(number)
                if kind == "word":
                    record = self._write(path, copy, value)
                    if record:
                        j1_writes.append((path, copy, record))
                elif kind == "b3":
                    record = path.records[copy]
                    if record:
                        path.last_b3[copy] = value
                        if record.b3 is None:
                            record.b3 = value
                            self._resolve(path)
                elif kind == "state":
                    if value != POINTER_NORMAL:
                        self._fault(path, copy)
                else:
                    self._new_pointer(path, copy)

        # pairs and the overrun guard act after both copies have written in this tick
        for path, copy, record in j1_writes:
            self._pair(path, copy, record)

        for number in touched:
            path = self.paths[number]
            self._guard(path)
            self._drain(path)

        self.ticks += 1
        if self.ticks % self.frame_ticks == 0:
            self._judge()

    def healthy(self, path, copy):
        receiver = self.receivers[copy]
        return (receiver.located and not self.line_defect[copy]
                and receiver.interpreters[path.path].state == POINTER_NORMAL)

    # banks and alignment

    def _write(self, path, copy, word):
        bank = path.banks[copy]
        if path.joined[copy] and len(bank) - path.read[copy] >= self.words_per_path:
            self._overrun(path, copy)
        bank.append(word)
        self._expire(path, copy)
        if not word.first:
            return None

        # a J1 written in a fault, or the first after one, pairs on the B3 bytes of its own SPEs
        healthy = self.healthy(path, copy)
        record = J1Record(len(bank) - 1, path.last_b3[copy], stale=path.stale[copy] or not healthy)
        path.stale[copy] = not healthy
        if path.records[copy]:
            path.records[copy].valid = False
        path.records[copy] = record
        if not healthy:
            return record

        # no waited-for copy: join alone
        if not (path.joined[COPY_A] or path.joined[COPY_B]):
            self._drain(path)
            if not (path.waited(COPY_A) or path.waited(COPY_B)):
                path.active = copy
                self._join(path, copy, record.index)

        # beyond reach the pending copy is taken at its own J1, with a hit
        elif path.beyond_reach and copy != path.active and path.pending == copy and not path.joined[copy]:
            old = path.active
            path.joined[old] = False
            path.limit[old] = min(path.limit[old], path.read[old])
            path.active = copy
            self._join(path, copy, record.index)
        return record

    def _join(self, path, copy, index):
        path.joined[copy] = True
        path.limit[copy] = math.inf
        path.read[copy] = index

    def _leave(self, path, copy):
        # words written before the copy left are still sent, so the leave takes effect at its write pointer
        if path.joined[copy]:
            path.joined[copy] = False
            path.limit[copy] = len(path.banks[copy])

            # a new active copy that leaves in the tick of its switch word or the next undoes the switch,
            # because the old copy, still in step, holds that word too
            words = path.egress
            if (copy == path.active and path.joined[1 - copy] and len(words) > 1 and words[-1].tick >= self.ticks - 1
                    and words[-1].copy == copy and words[-2].copy != copy and not (words[-1].fill or words[-2].fill)):
                path.active = 1 - copy

    # line defect, AIS-P or LOP-P
    def _fault(self, path, copy):
        self._leave(path, copy)
        self._restart(path, copy)

    # the only waited-for copy goes on at the J1 of its new pointer
    def _new_pointer(self, path, copy):
        if path.waited(1 - copy):
            self._leave(path, copy)
        self._restart(path, copy)

    def _restart(self, path, copy):
        path.stale[copy] = True
        if path.records[copy]:
            path.records[copy].stale = True
        path.last_b3[copy] = None
        path.matches = 0

    def _overrun(self, path, copy):
        bank = LANES * copy + path.path % LANES
        self.overruns[bank] = min(0xFFFF, self.overruns[bank] + 1)
        path.joined[copy] = False
        path.limit[copy] = path.read[copy]
        self._out_of_reach(path, 1 - path.active)

    def _out_of_reach(self, path, leaving):
        path.beyond_reach = True
        path.matches = 0
        path.leaving = None
        self._leave(path, leaving)

    # the copy that is not active leaves once the active copy holds the next word, so that the guard can still take
    # out an active copy whose words stopped
    def _fail(self, path):
        leaving = 1 - path.active
        if path.waited(leaving) and path.waited(path.active) and path.read[path.active] >= len(path.banks[path.active]):
            path.beyond_reach = True
            path.matches = 0
            path.leaving = leaving
            return
        self._out_of_reach(path, leaving)

    def _settle(self, path):
        if path.leaving is None:
            return
        if not (path.beyond_reach and path.joined[path.leaving] and path.waited(path.active)):
            path.leaving = None
        elif path.read[path.active] < len(path.banks[path.active]):
            leaving = path.leaving
            path.leaving = None
            self._leave(path, leaving)

    # one copy at the guard count while the other lacks the next word
    def _guard(self, path):
        self._settle(path)
        if not (path.waited(COPY_A) and path.waited(COPY_B)):
            return
        for copy in (COPY_A, COPY_B):
            other = 1 - copy
            full = len(path.banks[copy]) - path.read[copy] >= self.words_per_path - GUARD_MARGIN
            if full and path.read[other] >= len(path.banks[other]):
                self._out_of_reach(path, other)
                return

    # a J1 that the other copy's J1 did not meet within half an SPE either side
    def _expire(self, path, copy):
        record = path.records[copy]
        if record is None or record.paired or len(path.banks[copy]) - 1 - record.index < HALF_SPE:
            return
        record.paired = True
        self._fail(path)

    def _pair(self, path, copy, record):
        other = 1 - copy
        partner = path.records[other]
        if partner is None or partner.paired or not record.valid:
            return
        since = len(path.banks[other]) - 1 - partner.index
        if since >= HALF_SPE:
            return

        record.paired = partner.paired = True
        records = (record, partner) if copy == COPY_A else (partner, record)
        path.pairs.append(Pair(records, copy, since))
        self._resolve(path)

    # B3 bytes of the SPEs before the pair, or of its own SPEs after a fault
    def _resolve(self, path):
        for pair in list(path.pairs):
            first, second = pair.records
            if not (first.valid and second.valid):
                path.pairs.remove(pair)
            elif (first.previous_b3 is not None and second.previous_b3 is not None
                  and not (first.stale or second.stale)):
                path.pairs.remove(pair)
                self._conclude(path, pair, first.previous_b3 == second.previous_b3)
            elif first.b3 is not None and second.b3 is not None:
                path.pairs.remove(pair)
                self._conclude(path, pair, first.b3 == second.b3, own=True)

    def _conclude(self, path, pair, match, own=False):
        path.delay = pair.delay
        path.later_b = pair.later == COPY_B
        if pair.delay > self.reach:
            self._fail(path)
            return

        if not match:
            path.matches = 0
            path.mismatches += 1
            if path.mismatches >= FAIL_PAIRS:
                self._fail(path)
            return

        # delays with a sign, b later positive; a run whose delay moves by more than the tolerance, or a pair on the
        # B3 bytes of its own SPEs, starts again at 1, and the joined copies stay
        path.mismatches = 0
        delay = pair.delay if path.later_b else -pair.delay
        close = path.run is not None and abs(delay - path.run) <= DELAY_TOLERANCE and not own
        path.matches = path.matches + 1 if close else 1
        path.run = delay
        if path.matches < CONFIRM_PAIRS:
            return
        path.beyond_reach = False
        path.leaving = None

        reference = None
        for copy in (path.active, 1 - path.active):
            if path.joined[copy]:
                reference = copy
                break
        for copy in (COPY_A, COPY_B):
            index = pair.records[copy].index
            if path.joined[copy]:
                if path.read[copy] - index != path.read[reference] - pair.records[reference].index:
                    raise ModelError(f"path {path.path}: copies out of step at a confirmed pair")
            elif self.healthy(path, copy):
                if reference is None:
                    self._join(path, copy, index)
                else:
                    self._join(path, copy, index + path.read[reference] - pair.records[reference].index)

    # egress

    def _drain(self, path):
        while True:
            active = path.active
            other = 1 - active
            other_waited = path.waited(other)

            if path.waited(active):
                if path.read[active] >= len(path.banks[active]):
                    return
                if other_waited and path.read[other] >= len(path.banks[other]):
                    return
                word = path.banks[active][path.read[active]]

                # cut word not sent, fill instead
                if word.cut and other_waited:
                    path.limit[active] = path.read[active]
                    continue

                # a pending copy that has not joined yet is taken once it joins
                if word.first and path.pending == other and other_waited and path.joined[other]:
                    if not path.banks[other][path.read[other]].first:
                        raise ModelError(f"path {path.path}: switch off an SPE start")
                    path.active = other
                    continue
                self._send(path, active, word, fill=False)
                path.read[active] += 1
                if other_waited:
                    path.read[other] += 1

            elif other_waited:
                if path.read[other] >= len(path.banks[other]):
                    return
                word = path.banks[other][path.read[other]]
                if word.first:
                    path.active = other
                    continue
                if path.in_spe:
                    self._send(path, other, word, fill=True)
                path.read[other] += 1

            else:
                return

    def _send(self, path, copy, word, fill):
        data = fill_word(word.bytes) if fill else word.data
        egress = EgressWord(path.path, data, word.bytes, word.first and not fill, fill, copy, self.ticks)
        path.egress.append(egress)
        self.egress.append(egress)
        if word.first:
            path.in_spe = True
        if word.last:
            path.in_spe = False

    # judgment, once a frame

    def _judge(self):
        self.judgments += 1
        settings = self.settings()

        # a line defect shorter than a frame is still judged
        defects = [self.defect_seen[copy] or not self.receivers[copy].located for copy in (COPY_A, COPY_B)]
        self.defect_seen = list(self.line_defect)

        for path in self.paths:
            for copy in (COPY_A, COPY_B):
                summary = self.receivers[copy].interpreters[path.path].summary()
                path.monitors[copy].judge(summary.b3_errors, summary.state, defects[copy], settings)

            force = self.path_control[path.path]
            path.pending, path.wait = choose(path.pending, path.monitors, force, settings, path.wait)
            path.wait_running = (settings.revertive and force not in (1, 2) and path.pending == COPY_B
                                 and path.monitors[COPY_A].clean)
            self._drain(path)


def egress_spes(words):
    spes = []
    for word in words:
        if word.spe_start or not spes:
            spes.append((bytearray(), []))
        data, counts = spes[-1]
        for index in range(word.byte_count):
            data.append((word.data >> (24 - 8 * index)) & 0xFF)
        counts.append(word.byte_count)
    return spes
