"""Cordoba-TDI reference model: predicts the output packets of a stimulus, bit for bit."""

import math

DEVICE_CODE = 0xCD71
WINDOW_DEPTH = 8
WINDOW_EXTRA = 5
WINDOW_ENTRIES = WINDOW_DEPTH + WINDOW_EXTRA
PIXELS = 512
COLUMNS = 64
ROWS = 8
LINE_WORDS = 258

# Register addresses
DEVICE = 0x000
CONFIG_INFO = 0x001
CTRL = 0x002
COINC_TIME = 0x003
THRESH0 = 0x004
THRESH1 = 0x005
THRESH2 = 0x006
THRESH3 = 0x007
DEAD_TIME = 0x008
SCALE = 0x009
STATUS = 0x010
BIST_RESULT = 0x011
LINE_NUMBER = 0x012
LOST_EVENTS = 0x020
WINDOW_FULL = 0x021
IGNORED_TRIGGERS = 0x022
SATURATIONS = 0x023
CFG_ERRORS = 0x024
FOREIGN_PACKETS = 0x025
DISCARDED = 0x026
BAD_EVENTS = 0x027
EVENTS_LO = 0x028
EVENTS_HI = 0x029
CAL0 = 0x800
CAL1 = 0xA00

RW_RESET = {
    CTRL: 0x0000,
    COINC_TIME: 0x0014,
    THRESH0: 0x0040,
    THRESH1: 0x0100,
    THRESH2: 0x0200,
    THRESH3: 0x0300,
    DEAD_TIME: 0x0000,
    SCALE: 0x4000,
}
RW_MASK = {
    CTRL: 0x0001,
    COINC_TIME: 0x007F,
    THRESH0: 0x0FFF,
    THRESH1: 0x0FFF,
    THRESH2: 0x0FFF,
    THRESH3: 0x0FFF,
    DEAD_TIME: 0xFFFF,
    SCALE: 0xFFFF,
}
STATUS_COUNTERS = [LOST_EVENTS, WINDOW_FULL, IGNORED_TRIGGERS, SATURATIONS, CFG_ERRORS,
                   FOREIGN_PACKETS, DISCARDED, BAD_EVENTS]

# Commands
LANE_RESET = 0x001
DATAPATH_CLEAR = 0x002
BIST_START = 0x003
CLEAR_STATUS = 0x004

# Operations of a configuration header
OP_WRITE = 0
OP_READ = 1
OP_COMMAND = 2

# Expect tags
EXACT = 0
ANY = 1
MEMBER = 2
SUM = 3
ATLEAST = 4
ATMOST = 5
END_TAG = 15

# Stimulus kinds
KIND_CASE = 0x0
KIND_LANE0 = 0x1
KIND_LANE1 = 0x2
KIND_LANES = 0x3
KIND_TRIGGER = 0x4
KIND_RESET = 0x5
KIND_BURST = 0x6
KIND_END = 0x7

# Timing bounds in lane cycles of 20 ns
CORE_CYCLE = 8.695 / 20.0
CFG_DELAY = (1, 6)
EVENT_CHECK = (1, 4)
SETTLE = 24
TRIGGER_ACCEPT = (0, 5)
PASS_END = (223, 240)
PACKET_END = (449, 476)
HEADER_LATEST = 18
SWEEP_LENGTH = (111, 130)
RESET_SWEEP_END = 122
CLEAR_SERVED = 135
BIST_LENGTH = (2200, 3000)
LANE_RESET_SERVED = 16
LANE_RESET_BEFORE = 2
LANE_FLUSH = 10
RESET_MIN_CORE_CYCLES = 5
# The window estimate counts every entry that the reference may still hold. R trails the first
# event of a lane cycle by at most two lane cycles, and the second event of the same FIFO entry by
# none, which we take as one to keep a margin.
REFERENCE_LAG = (2, 1)
GUARD_AFTER = 4


def guard_before(coinc_time):
    return 14 + (coinc_time + 7) // 8


# Arithmetic

EXP_TABLE = [int(math.floor(16384.0 * math.exp(i / 64.0) + 0.5)) for i in range(129)]


def exp_factor(y):
    if not 0 <= y < 1 << 17:
        raise ValueError("EXP argument out of range: %d" % y)
    i = y >> 10
    frac = y & 0x3FF
    return min(EXP_TABLE[i] + (((EXP_TABLE[i + 1] - EXP_TABLE[i]) * frac) >> 10), 0xFFFF)


def dead_time_product(m, dead_time):
    return min((m * dead_time) >> 4, 0x7FFF)


def correct_counts(counts, dead_time, scale):
    if any(count is None for count in counts):
        return [None] * 4
    # m is the count of one line period, and x / 65536 = m * DEAD_TIME / 2^20 is the product of
    # the measured rate and the dead time when DEAD_TIME = round(2^20 * tau / T_line). The host
    # rewrites DEAD_TIME whenever the line period changes.
    m = sum(counts)
    x = dead_time_product(m, dead_time)
    f1 = exp_factor(x)
    f2 = exp_factor((x * f1) >> 14)
    f3 = exp_factor((x * f2) >> 14)
    g = (f3 * scale) >> 14
    return [min((count * g) >> 14, 0xFFFF) for count in counts]


def calibrate(energy, word):
    gain = word >> 16
    offset = word & 0xFFFF
    if offset & 0x8000:
        offset -= 0x10000
    return min(max(((energy * gain) >> 8) + offset, 0), 4095)


def crc16(words):
    crc = 0xFFFF
    for word in words:
        for bit in range(15, -1, -1):
            feedback = ((crc >> 15) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def bin_of(energy, thresholds):
    if energy < thresholds[0]:
        return None
    chosen = 0
    for index, threshold in enumerate(thresholds):
        if energy >= threshold:
            chosen = index
    return chosen


def neighbors(first, second):
    if first == second:
        return False
    return abs(first[0] - second[0]) <= 1 and abs(first[1] - second[1]) <= 1


def limit_coinc(value):
    return min(max(value & 0x7F, 10), 4 * WINDOW_DEPTH)


# Lane and configuration words

def event_word(column, row, energy, fine):
    return (column << 14) | (row << 11) | (energy << 3) | fine


def header_word(chip_id, operation, address):
    return (0b10 << 18) | (chip_id << 14) | (operation << 12) | address


def data_word(value):
    return (0b01 << 18) | value


def cal_address(lane, pixel, half):
    return (CAL1 if lane else CAL0) + 2 * pixel + half


# Stimulus records

class Record:
    def __init__(self, kind, cycle, **fields):
        self.kind = kind
        self.cycle = cycle
        self.fields = fields

    def encode(self):
        f = self.fields
        body = 0
        if self.kind == KIND_CASE:
            body = (f["deadline"] << 24) | f["chip_id"]
        elif self.kind in (KIND_LANE0, KIND_LANE1, KIND_LANES):
            lane0 = f.get("lane0") or (0, 0)
            lane1 = f.get("lane1") or (0, 0)
            body = (lane1[0] << 41) | (lane1[1] << 21) | (lane0[0] << 20) | lane0[1]
        elif self.kind == KIND_TRIGGER:
            phase = f.get("phase")
            body = 0 if phase is None else 4 | phase
        elif self.kind == KIND_RESET:
            body = f["length"]
        elif self.kind == KIND_BURST:
            body = (f["count"] << 26) | (f["lane"] << 21) | (f["config"] << 20) | f["word"]
        return (self.kind << 60) | (self.cycle << 42) | body


def decode_record(value):
    kind = value >> 60
    cycle = (value >> 42) & 0x3FFFF
    if kind == KIND_CASE:
        return Record(kind, cycle, chip_id=value & 0xF, deadline=(value >> 24) & 0x3FFFF)
    if kind in (KIND_LANE0, KIND_LANE1, KIND_LANES):
        fields = {}
        if kind & 1:
            fields["lane0"] = ((value >> 20) & 1, value & 0xFFFFF)
        if kind & 2:
            fields["lane1"] = ((value >> 41) & 1, (value >> 21) & 0xFFFFF)
        return Record(kind, cycle, **fields)
    if kind == KIND_TRIGGER:
        return Record(kind, cycle, phase=(value & 3) if value & 4 else None)
    if kind == KIND_RESET:
        return Record(kind, cycle, length=value & 0xFFFF)
    if kind == KIND_BURST:
        return Record(kind, cycle, count=(value >> 26) & 0xFFFF, lane=(value >> 21) & 1,
                      config=(value >> 20) & 1, word=value & 0xFFFFF)
    if kind == KIND_END:
        return Record(kind, cycle)
    raise ValueError("unknown record kind %x" % kind)


class Range:
    """A counter value known to lie between two bounds."""

    def __init__(self, low, high):
        self.low = low
        self.high = high

    def exact(self):
        return self.low == self.high


class Ambiguity(Exception):
    pass


class Interval:
    """An activity whose start and end are each known to lie between two lane cycles."""

    def __init__(self, start_min, start_max, end_min=math.inf, end_max=math.inf):
        self.start_min = start_min
        self.start_max = start_max
        self.end_min = end_min
        self.end_max = end_max

    def state(self, low, high):
        if high < self.start_min or low > self.end_max:
            return 0
        if low >= self.start_max and high < self.end_min:
            return 1
        return None


def interval_state(intervals, low, high):
    states = {interval.state(low, high) for interval in intervals}
    if 1 in states:
        return 1
    if None in states:
        return None
    return 0


class Entry:
    def __init__(self, column, row, energy, time, cycle, sacrificial):
        self.column = column
        self.row = row
        self.energy = energy
        self.time = time
        self.cycle = cycle
        self.sacrificial = sacrificial


class Packet:
    def __init__(self, key, words, kind):
        self.key = key
        self.words = words
        self.kind = kind


class Chip:
    """Transaction model of the chip, driven by stimulus records in lane cycle order.

    Core-side timing is known only within bounds, so every decision that could go either way
    raises Ambiguity, unless it concerns a pixel that the case declares sacrificial (its count
    words and the affected counters are then not predicted) or a pixel whose hits may float
    between two lines (its count words then form conservation groups).
    """

    def __init__(self, sacrificial=(), window_full_from=math.inf, allow_floating=()):
        self.sacrificial = set(sacrificial)
        self.window_full_from = window_full_from
        self.allow_floating = set(allow_floating)
        self.chip_id = 0
        self.cal_parts = {}
        self.cal_written = {}
        self.pass_index = 0
        self.packets = []
        self.pending_reads = []
        self.read_sequence = 0
        self.floating = []
        self.unknown_words = set()
        self.max_occupancy = 0
        self.events_sent = 0
        self.core_reset = []
        self.word_gates = []
        self.lane_resets = []
        self.pending_clear = None
        self.clear_holds = []
        self.lane_flushes = []
        self.sweeps = []
        self.bists = []
        self.stops = []
        self.lines = []
        self.reg_history = {}
        self.counter_history = {}
        self.bist_history = []
        self.status_clears = []
        self.end_cycle = 0
        self.epoch = 0
        self.power_up()

    # Reset and sweep

    def power_up(self):
        self.regs = dict(RW_RESET)
        self.counters = {address: Range(0, 0) for address in STATUS_COUNTERS}
        self.events = Range(0, 0)
        self.bist_result = 0
        self.write_pending = None
        self.clear_datapath()

    def clear_datapath(self):
        self.window = []
        self.recent_exits = []
        self.recent_hits = []
        self.ghosts = []
        self.open_counts = {}
        self.open_unknown = set()
        self.chaos = False
        self.tdi = [[[0] * 4 for _ in range(COLUMNS)] for _ in range(ROWS)]
        self.line = 0
        self.line_number = 0

    def counter_change(self, address, cause, settle):
        self.counter_history.setdefault(address, []).append((cause, cause + settle))

    def clear_may_lose(self, cause, settle):
        return any(start <= cause + settle and cause <= end for start, end in self.status_clears)

    def bump(self, address, cause, settle, low=1, high=1):
        if self.clear_may_lose(cause, settle):
            low = 0
        value = self.counters[address]
        value.low = min(value.low + low, 0xFFFF)
        value.high = min(value.high + high, 0xFFFF)
        self.counter_change(address, cause, settle)

    def unknown_counter(self, address, cause):
        self.counters[address].high = 0xFFFF
        self.counter_change(address, cause, SETTLE)

    def count_event(self, cause, low=1, high=1):
        if self.clear_may_lose(cause, 8):
            low = 0
        self.events.low = (self.events.low + low) & 0xFFFFFFFF
        self.events.high = self.events.high + high
        self.counter_change(EVENTS_LO, cause, 8)

    def reg_write(self, address, value, cycle):
        self.regs[address] = value
        self.reg_history.setdefault(address, []).append((cycle + CFG_DELAY[0], cycle + CFG_DELAY[1]))

    def reg_recent(self, address, low, high):
        return any(start <= high and end >= low for start, end in self.reg_history.get(address, []))

    def fail(self, message):
        raise Ambiguity(message)

    def chip_time(self, cycle, fine):
        return (cycle - self.epoch) * 8 + fine

    # Activity checks

    def line_busy(self, low, high):
        return interval_state([line["busy"] for line in self.lines], low, high)

    def path_blocked(self, low, high):
        return interval_state(self.sweeps + self.bists + self.stops, low, high)

    def word_gate(self, cycle):
        """'served', 'ignored' or None for a lane word of the given cycle."""
        state = "served"
        for ambiguous_from, ignored_from, ignored_to, served_from in self.word_gates:
            if ignored_from <= cycle < ignored_to:
                return "ignored"
            if ambiguous_from <= cycle < served_from:
                state = None
        return state

    def window_hits_near(self, cycle):
        return [entry for entry in self.window if not entry.sacrificial and cycle - entry.cycle <= SETTLE]

    # Main loop

    def run(self, records):
        case = records[0]
        if case.kind != KIND_CASE:
            raise ValueError("the first record must be CASE")
        self.chip_id = case.fields["chip_id"]
        schedule = {}
        for record in records[1:]:
            if record.kind == KIND_BURST:
                lane = record.fields["lane"]
                for offset in range(record.fields["count"]):
                    slot = self.slot(schedule, record.cycle + offset)
                    if slot["lanes"][lane] is not None:
                        raise ValueError("burst collides on lane %d at %d" % (lane, record.cycle + offset))
                    slot["lanes"][lane] = (record.fields["config"], record.fields["word"])
            elif record.kind in (KIND_LANE0, KIND_LANE1, KIND_LANES):
                slot = self.slot(schedule, record.cycle)
                for lane, name in ((0, "lane0"), (1, "lane1")):
                    if name in record.fields:
                        if slot["lanes"][lane] is not None:
                            raise ValueError("two words on lane %d at %d" % (lane, record.cycle))
                        slot["lanes"][lane] = record.fields[name]
            elif record.kind in (KIND_TRIGGER, KIND_RESET):
                self.slot(schedule, record.cycle)["controls"].append(record)
            elif record.kind == KIND_END:
                self.end_cycle = record.cycle
        for cycle in sorted(schedule):
            if cycle > self.end_cycle:
                raise ValueError("record after END at %d" % cycle)
            self.advance(cycle)
            slot = schedule[cycle]
            for record in slot["controls"]:
                if record.kind == KIND_RESET:
                    self.reset(cycle, record.fields["length"])
                else:
                    self.trigger(cycle)
            self.lane_cycle(cycle, slot["lanes"])
        self.advance(self.end_cycle + 10000)
        self.commit_window(math.inf)
        return self.expectation()

    @staticmethod
    def slot(schedule, cycle):
        if cycle not in schedule:
            schedule[cycle] = {"lanes": [None, None], "controls": []}
        return schedule[cycle]

    def advance(self, cycle):
        for read in list(self.pending_reads):
            if read["sample"][1] < cycle:
                self.resolve_read(read)
                self.pending_reads.remove(read)

    # rst_n

    def reset(self, cycle, length):
        release = cycle + length * CORE_CYCLE
        if not 0.1 <= release % 1 <= 0.9:
            self.fail("rst_n at %d rises too close to a lane clock edge" % cycle)
        if self.line_busy(cycle - 1, cycle + 1) != 0:
            self.fail("rst_n at %d may cut a line packet" % cycle)
        for read in self.pending_reads:
            if read["cycle"] > cycle - 12:
                self.fail("rst_n at %d may cut a readback" % cycle)
        self.commit_window(math.inf)
        served = math.floor(release) + 4
        self.word_gates = [(a, min(b, cycle), min(c, cycle), min(d, cycle)) for a, b, c, d in self.word_gates]
        for interval in self.lane_resets:
            interval.end_min = min(interval.end_min, cycle)
            interval.end_max = min(interval.end_max, cycle)
        self.word_gates.append((cycle, cycle, math.floor(release) + 1, served))
        self.core_reset.append(Interval(cycle, cycle, release, release + 1))
        self.power_up()
        self.pending_clear = None
        for interval in self.clear_holds + self.sweeps:
            interval.end_min = min(interval.end_min, cycle)
            interval.end_max = min(interval.end_max, cycle)
        for stop in self.stops:
            if stop.end_max == math.inf:
                stop.end_min = stop.end_max = cycle
        # The calibration memories power up unknown, so the path stays stopped until a clear.
        self.stops.append(Interval(cycle, cycle))
        self.epoch = served
        settle = math.ceil(length * CORE_CYCLE) + 3
        for address in STATUS_COUNTERS + [EVENTS_LO]:
            self.counter_change(address, cycle, settle)
        for address in RW_RESET:
            self.reg_history[address] = [(cycle, cycle + settle)]
        self.bist_history.append((cycle, cycle + settle))
        self.sweeps.append(Interval(release, release + 2, release + SWEEP_LENGTH[0], release + RESET_SWEEP_END))
        self.counter_change(LINE_NUMBER, cycle, settle)

    def start_sweep(self, start_min, start_max, served):
        self.sweeps.append(Interval(start_min, start_max, start_min + SWEEP_LENGTH[0], served))
        self.clear_datapath()
        self.counter_change(LINE_NUMBER, start_min, start_max - start_min + 6)

    # Line trigger

    def trigger(self, cycle):
        low = cycle + TRIGGER_ACCEPT[0] + 1
        high = cycle + TRIGGER_ACCEPT[1]
        held = interval_state(self.core_reset, low - 1, high + 2)
        if held is None:
            self.fail("trigger at %d near rst_n" % cycle)
        if held == 1:
            return
        for flush_start, flush_end in self.lane_flushes:
            if flush_start <= high and low <= flush_end:
                self.fail("trigger at %d while a lane reset flushes the window" % cycle)
        # A DATAPATH_CLEAR blocks triggers from its decode, while it waits and acts, to its sweep's end.
        busy = [self.line_busy(low, high), interval_state(self.sweeps + self.bists + self.clear_holds, low, high)]
        if None in busy:
            self.fail("trigger at %d may or may not be accepted" % cycle)
        if 1 in busy:
            self.bump(IGNORED_TRIGGERS, cycle, 8)
            return
        self.accept(cycle)

    def accept(self, cycle):
        coinc = limit_coinc(self.regs[COINC_TIME])
        self.commit_window(self.chip_time(cycle, 0) - coinc - 1)
        guard = guard_before(coinc)
        for hit in self.recent_hits:
            if hit["cycle"] >= cycle - guard:
                self.float_hit(hit, self.pass_index, self.pass_index + 1)
        self.recent_hits = []
        for address in (DEAD_TIME, SCALE):
            if self.reg_recent(address, cycle - 2, cycle + PASS_END[1]):
                self.fail("register %s written during the pass of the trigger at %d" % (hex(address), cycle))
        closed = self.open_counts
        closed_unknown = set(range(PIXELS)) if self.chaos else self.open_unknown
        self.open_counts = {}
        self.open_unknown = set()
        self.chaos = False
        self.lines.append({
            "trigger": cycle,
            "line": self.line,
            "pass": self.pass_index,
            "dead_time": self.regs[DEAD_TIME],
            "scale": self.regs[SCALE],
            "busy": Interval(cycle + TRIGGER_ACCEPT[0], cycle + TRIGGER_ACCEPT[1],
                             cycle + PACKET_END[0], cycle + PACKET_END[1]),
            "queued": 0,
        })
        self.counter_change(LINE_NUMBER, cycle, 8)
        self.line_number = (self.line_number + 1) & 0xFFFF
        words = self.line_pass(closed, closed_unknown, self.line)
        self.packets.append(Packet((cycle + 0.5, 0), words, ("line", self.pass_index)))
        self.line += 1
        self.pass_index += 1

    def line_pass(self, closed, unknown, line):
        dead_time = self.regs[DEAD_TIME]
        scale = self.regs[SCALE]
        finished = [None] * COLUMNS
        for column in range(COLUMNS):
            for row in range(ROWS - 1, -1, -1):
                pixel = (column << 3) | row
                if pixel in unknown:
                    counts = [None] * 4
                else:
                    counts = closed.get(pixel, [0, 0, 0, 0])
                corrected = correct_counts(counts, dead_time, scale)
                slot = (line - row) % 8
                if row == 0:
                    self.tdi[slot][column] = list(corrected)
                else:
                    self.tdi[slot][column] = [
                        None if a is None or b is None else min(a + b, 0xFFFF)
                        for a, b in zip(self.tdi[slot][column], corrected)]
                if row == 7:
                    finished[column] = list(self.tdi[slot][column])
        incomplete = 1 if line < 7 else 0
        header = (0b10 << 14) | (self.chip_id << 10) | (incomplete << 9) | ((line - 7) % 512)
        words = [header]
        for column in range(COLUMNS):
            words.extend(finished[column])
        return words

    # Window and counting

    def commit_window(self, limit):
        keep = []
        for entry in self.window:
            if entry.time <= limit:
                self.exit_hit(entry)
                self.recent_exits.append(entry.time)
            else:
                keep.append(entry)
        self.window = keep

    def exit_hit(self, entry):
        pixel = (entry.column << 3) | entry.row
        if entry.sacrificial:
            self.open_unknown.add(pixel)
            self.unknown_counter(DISCARDED, entry.cycle)
            self.unknown_counter(SATURATIONS, entry.cycle)
            self.mark_recent(entry, None)
            return
        for address in (THRESH0, THRESH1, THRESH2, THRESH3):
            if self.reg_recent(address, entry.cycle - 2, entry.cycle + SETTLE):
                self.fail("threshold written while the hit of %d is in the window" % entry.cycle)
        thresholds = [self.regs[THRESH0 + index] for index in range(4)]
        bin_index = bin_of(entry.energy, thresholds)
        if bin_index is None:
            self.bump(DISCARDED, entry.cycle, SETTLE)
            return
        if self.chaos:
            return
        counts = self.open_counts.setdefault(pixel, [0, 0, 0, 0])
        if counts[bin_index] == 0xFFFF:
            self.bump(SATURATIONS, entry.cycle, SETTLE)
        else:
            counts[bin_index] += 1
        self.mark_recent(entry, bin_index)

    def mark_recent(self, entry, bin_index):
        hit = {"cycle": entry.cycle, "column": entry.column, "row": entry.row, "bin": bin_index,
               "sacrificial": entry.sacrificial}
        if self.lines:
            line = self.lines[-1]
            if line["pass"] == self.pass_index - 1 and line["trigger"] + GUARD_AFTER >= entry.cycle:
                self.float_hit(hit, self.pass_index, line["pass"])
        self.recent_hits.append(hit)
        if len(self.recent_hits) > 4096:
            self.recent_hits = self.recent_hits[-2048:]

    def float_hit(self, hit, nominal, alternative):
        if hit["sacrificial"]:
            for pass_index in (nominal, alternative):
                self.unknown_words.add((pass_index - hit["row"] + 7, hit["column"]))
            return
        if (hit["column"], hit["row"]) not in self.allow_floating:
            self.fail("hit on (%d, %d) at %d is too close to a trigger" % (hit["column"], hit["row"], hit["cycle"]))
        self.floating.append(dict(hit, nominal=nominal, alternative=alternative))

    def lane_cycle(self, cycle, lanes):
        events = []
        for lane in (0, 1):
            if lanes[lane] is None:
                continue
            config, word = lanes[lane]
            if config:
                self.config_word(cycle, lane, word)
            else:
                events.append((word & 7, lane, word))
        for order, (_, lane, word) in enumerate(sorted(events)):
            self.event(cycle, lane, word, order)

    def event(self, cycle, lane, word, order):
        self.events_sent += 1
        column = word >> 14
        row = (word >> 11) & 7
        energy = (word >> 3) & 0xFF
        fine = word & 7
        sacrificial = (column, row) in self.sacrificial
        low = cycle + EVENT_CHECK[0]
        high = cycle + EVENT_CHECK[1]
        fates = set()
        gate = self.word_gate(cycle)
        if gate != "served":
            fates.add("ignored")
        if gate != "ignored":
            blocked = self.path_blocked(low, high)
            if blocked is None or self.reg_recent(CTRL, low - 2, high + 2):
                fates.update(["lost", "path"])
            elif blocked == 1 or not self.regs[CTRL] & 1:
                fates.add("lost")
            else:
                fates.add("path")
        if self.pending_clear is not None and cycle <= self.pending_clear[1] and "path" in fates:
            fates.add("cleared")
        if len(fates) > 1:
            if not sacrificial:
                self.fail("event on (%d, %d) at %d has an uncertain fate %s" % (column, row, cycle, sorted(fates)))
            if "lost" in fates:
                self.bump(LOST_EVENTS, cycle, SETTLE, 0, 1)
            if "path" in fates:
                self.count_event(cycle, 0, 1)
                self.unknown_counter(DISCARDED, cycle)
                self.unknown_counter(SATURATIONS, cycle)
            self.add_ghost(column, row, cycle)
            return
        fate = fates.pop()
        if fate == "ignored":
            return
        if fate == "lost":
            self.bump(LOST_EVENTS, cycle, 8)
            return
        if (column >= 32) != (lane == 1):
            self.bump(BAD_EVENTS, cycle, 8)
            return
        self.count_event(cycle)
        pixel = ((column & 31) << 3) | row
        if cycle - self.cal_written.get((lane, pixel), -math.inf) < 10:
            self.fail("event at %d uses a calibration word written just before" % cycle)
        cal_word = self.cal_word(lane, pixel)
        if cal_word is None:
            if not sacrificial:
                self.fail("event on (%d, %d) at %d uses an unloaded calibration word" % (column, row, cycle))
            self.unknown_counter(DISCARDED, cycle)
            self.unknown_counter(SATURATIONS, cycle)
            self.add_ghost(column, row, cycle)
            return
        if self.reg_recent(COINC_TIME, cycle - SETTLE, high + 2):
            self.fail("COINC_TIME written near the event at %d" % cycle)
        coinc = limit_coinc(self.regs[COINC_TIME])
        entry = Entry(column, row, calibrate(energy, cal_word), self.chip_time(cycle, fine), cycle, sacrificial)
        self.window_insert(entry, coinc, order)

    def add_ghost(self, column, row, cycle):
        self.ghosts.append(((column, row), self.chip_time(cycle, 7)))
        self.open_unknown.add((column << 3) | row)

    def window_insert(self, new, coinc, order):
        self.commit_window(new.time - coinc - 1)
        position = (new.column, new.row)
        for ghost, time in self.ghosts:
            if 0 <= new.time - time <= coinc + 8 and (ghost == position or neighbors(ghost, position)):
                if not new.sacrificial:
                    self.fail("event on %s at %d may meet an uncertain hit" % (position, new.cycle))
        horizon = self.chip_time(new.cycle - REFERENCE_LAG[order], 0) - coinc
        self.recent_exits = [time for time in self.recent_exits if time >= horizon]
        occupancy = len(self.window) + len(self.recent_exits)
        self.max_occupancy = max(self.max_occupancy, occupancy)
        matches = [entry for entry in self.window if neighbors((entry.column, entry.row), position)]
        if occupancy >= WINDOW_ENTRIES and not matches:
            if new.cycle < self.window_full_from:
                self.fail("window may overflow at %d (estimate %d)" % (new.cycle, occupancy))
            if not self.chaos:
                self.chaos = True
                self.unknown_counter(DISCARDED, new.cycle)
                self.unknown_counter(SATURATIONS, new.cycle)
                self.unknown_counter(WINDOW_FULL, new.cycle)
            # Only the first forced eviction is certain, since the chip may evict a lingering
            # expired entry where the model evicts a live one.
            first = len(self.window) >= WINDOW_ENTRIES and self.counters[WINDOW_FULL].low == 0
            self.bump(WINDOW_FULL, new.cycle, SETTLE, 1 if first else 0, 0)
        if matches:
            entry = matches[0]
            if entry.sacrificial != new.sacrificial:
                self.fail("sacrificial and ordinary hits meet at %d" % new.cycle)
            total = min(entry.energy + new.energy, 4095)
            if new.energy > entry.energy:
                entry.column = new.column
                entry.row = new.row
                entry.time = new.time
                entry.cycle = new.cycle
            entry.energy = total
        else:
            self.window.append(new)
            if self.chaos and len(self.window) > WINDOW_ENTRIES:
                self.window.pop(0)

    # Configuration

    def config_word(self, cycle, lane, word):
        if lane == 1:
            self.bump(CFG_ERRORS, cycle, 8)
            return
        gate = self.word_gate(cycle)
        if gate == "ignored":
            return
        if gate is None:
            self.fail("configuration word at %d near a reset" % cycle)
        kind = word >> 18
        if kind == 0b01:
            pending = self.write_pending
            self.write_pending = None
            if pending is None:
                self.bump(CFG_ERRORS, cycle, 8)
            elif pending != "skip":
                self.write(cycle, pending, word & 0xFFFF)
            return
        if kind != 0b10:
            self.bump(CFG_ERRORS, cycle, 8)
            return
        if self.write_pending not in (None, "skip"):
            self.bump(CFG_ERRORS, cycle, 8)
        self.write_pending = None
        chip = (word >> 14) & 0xF
        operation = (word >> 12) & 3
        address = word & 0xFFF
        if chip != self.chip_id:
            self.bump(FOREIGN_PACKETS, cycle, 8)
            if operation == OP_WRITE:
                self.write_pending = "skip"
            return
        if address >= CAL0 and operation in (OP_WRITE, OP_READ) and self.writable(address):
            during = self.bist_state(cycle)
            if during is None:
                self.fail("calibration access at %d near the start or end of BIST" % cycle)
            if during == 1:
                self.bump(CFG_ERRORS, cycle, 8)
                if operation == OP_WRITE:
                    self.write_pending = "skip"
                return
        if operation == OP_WRITE:
            if self.writable(address):
                self.write_pending = address
            else:
                self.bump(CFG_ERRORS, cycle, 8)
                self.write_pending = "skip"
        elif operation == OP_READ:
            if self.readable(address):
                self.read(cycle, address)
            else:
                self.bump(CFG_ERRORS, cycle, 8)
        elif operation == OP_COMMAND:
            self.command(cycle, address)
        else:
            self.bump(CFG_ERRORS, cycle, 8)

    @staticmethod
    def writable(address):
        return address in RW_RESET or CAL0 <= address < CAL1 + 512

    @staticmethod
    def readable(address):
        fixed = [DEVICE, CONFIG_INFO, STATUS, BIST_RESULT, LINE_NUMBER, EVENTS_LO, EVENTS_HI]
        return Chip.writable(address) or address in fixed or address in STATUS_COUNTERS

    @staticmethod
    def cal_location(address):
        lane = 1 if address >= CAL1 else 0
        offset = address - (CAL1 if lane else CAL0)
        return lane, offset >> 1, offset & 1

    def cal_word(self, lane, pixel):
        offset, gain = self.cal_parts.get((lane, pixel), (None, None))
        if offset is None or gain is None:
            return None
        return (gain << 16) | offset

    def write(self, cycle, address, value):
        if address >= CAL0:
            lane, pixel, half = self.cal_location(address)
            parts = list(self.cal_parts.get((lane, pixel), (None, None)))
            parts[half] = value
            self.cal_parts[(lane, pixel)] = tuple(parts)
            self.cal_written[(lane, pixel)] = cycle
            return
        if address == COINC_TIME:
            value = limit_coinc(value)
        self.reg_write(address, value & RW_MASK[address], cycle)

    def command(self, cycle, code):
        decode = (cycle + CFG_DELAY[0], cycle + CFG_DELAY[1])
        if code == LANE_RESET:
            # The window is flushed into the open buffer before the FIFO's core side restarts.
            if self.window:
                self.lane_flushes.append((decode[0], decode[1] + LANE_FLUSH))
            self.commit_window(math.inf)
            self.recent_exits = []
            self.word_gates.append((cycle - LANE_RESET_BEFORE, cycle - LANE_RESET_BEFORE,
                                    cycle - LANE_RESET_BEFORE, cycle + LANE_RESET_SERVED))
            self.lane_resets.append(Interval(decode[0], decode[1], decode[0] + 3, cycle + LANE_RESET_SERVED))
            self.epoch = cycle + LANE_RESET_SERVED
        elif code == DATAPATH_CLEAR:
            self.datapath_clear(cycle, decode)
        elif code == BIST_START:
            self.bist_start(cycle, decode)
        elif code == CLEAR_STATUS:
            # Increments that may land on either side of the clear leave a range.
            for address in STATUS_COUNTERS + [EVENTS_LO]:
                late = sum(1 for cause, landed in self.counter_history.get(address, [])
                           if cause <= decode[1] and landed >= decode[0])
                if address == EVENTS_LO:
                    self.events = Range(0, late)
                else:
                    self.counters[address] = Range(0, late)
                self.counter_change(address, cycle, 8)
            self.status_clears.append(decode)
        else:
            self.bump(CFG_ERRORS, cycle, 8)

    def datapath_clear(self, cycle, decode):
        if self.pending_clear is not None and decode[0] <= self.pending_clear[1] + SWEEP_LENGTH[1]:
            self.fail("DATAPATH_CLEAR at %d while another one waits or sweeps" % cycle)
        waiting = [line for line in self.lines if line["busy"].state(decode[0], decode[1]) != 0]
        blocking = [interval for interval in self.bists + self.sweeps if interval.state(decode[0], decode[1]) != 0]
        if blocking:
            self.fail("DATAPATH_CLEAR at %d during BIST or a sweep" % cycle)
        start = decode
        served = cycle + CLEAR_SERVED
        if waiting:
            busy = waiting[-1]["busy"]
            if busy.state(decode[0], decode[1]) is None:
                self.fail("DATAPATH_CLEAR at %d near the start or end of a line" % cycle)
            start = (busy.end_min, busy.end_max + 1)
            served = busy.end_max + CLEAR_SERVED
        if self.window_hits_near(cycle):
            self.fail("DATAPATH_CLEAR at %d with hits in the window" % cycle)
        self.commit_window(math.inf)
        for stop in self.stops:
            if stop.end_max == math.inf:
                stop.end_min = start[0]
                stop.end_max = start[1]
        self.pending_clear = (cycle, start[1])
        self.clear_holds.append(Interval(decode[0], decode[1], start[0] + SWEEP_LENGTH[0], served))
        self.start_sweep(start[0], start[1], served)

    def bist_start(self, cycle, decode):
        blockers = [line["busy"] for line in self.lines] + self.sweeps + self.bists
        busy = interval_state(blockers, decode[0], decode[1])
        if self.pending_clear is not None and decode[0] <= self.pending_clear[1]:
            busy = 1 if busy == 1 or decode[1] <= self.pending_clear[1] else None
        if busy is None:
            self.fail("BIST_START at %d may or may not be refused" % cycle)
        if busy == 1:
            self.bump(CFG_ERRORS, cycle, 8)
            return
        if self.window_hits_near(cycle):
            self.fail("BIST_START at %d with hits in the window" % cycle)
        self.commit_window(math.inf)
        end_min = decode[0] + BIST_LENGTH[0]
        end_max = decode[1] + BIST_LENGTH[1]
        self.bists.append(Interval(decode[0], decode[1], end_min, end_max))
        self.stops.append(Interval(end_min, end_max))
        self.bist_history.append((decode[0], end_max))
        self.bist_result = 0x0300
        self.cal_parts = {}
        self.start_sweep(end_min, end_max, end_max + SWEEP_LENGTH[1])

    def bist_state(self, cycle):
        return interval_state(self.bists, cycle + CFG_DELAY[0], cycle + CFG_DELAY[1])

    # Readback

    def read(self, cycle, address):
        decode = (cycle + CFG_DELAY[0], cycle + CFG_DELAY[1])
        deferred_by = None
        for line in self.lines:
            trigger = line["trigger"]
            if trigger - 9 <= cycle < trigger + HEADER_LATEST - 1:
                self.fail("read at %d too close to the trigger at %d" % (cycle, trigger))
            if trigger + HEADER_LATEST - 1 <= cycle <= trigger + PACKET_END[0] - 9:
                deferred_by = line
            elif trigger + PACKET_END[0] - 9 < cycle <= trigger + PACKET_END[1]:
                self.fail("read at %d near the end of the line packet of %d" % (cycle, trigger))
        self.read_sequence += 1
        if deferred_by is not None:
            deferred_by["queued"] += 1
            if deferred_by["queued"] > 4:
                self.bump(CFG_ERRORS, cycle, 8)
                return
            key = (deferred_by["trigger"] + PACKET_END[0], self.read_sequence)
            sample = (decode[0], deferred_by["trigger"] + PACKET_END[1] + 12)
        else:
            for other in self.pending_reads:
                if cycle - other["cycle"] < 8 and other["key"][0] < cycle:
                    self.fail("read at %d queues behind the read at %d" % (cycle, other["cycle"]))
            key = (decode[0], self.read_sequence)
            sample = decode
        read = {"cycle": cycle, "address": address, "key": key, "sample": sample,
                "snapshot": self.snapshot(address)}
        self.pending_reads.append(read)

    def snapshot(self, address):
        if address in RW_RESET:
            return self.regs[address]
        if address >= CAL0:
            lane, pixel, half = self.cal_location(address)
            return self.cal_parts.get((lane, pixel), (None, None))[half]
        if address == DEVICE:
            return DEVICE_CODE
        if address == CONFIG_INFO:
            return (self.chip_id << 8) | WINDOW_DEPTH
        if address == BIST_RESULT:
            return self.bist_result
        if address == LINE_NUMBER:
            return self.line_number
        if address == EVENTS_LO:
            if (self.events.low >> 16) != (self.events.high >> 16):
                return None
            return Range(self.events.low & 0xFFFF, self.events.high & 0xFFFF)
        if address == EVENTS_HI:
            if (self.events.low >> 16) != (self.events.high >> 16):
                return None
            return (self.events.low >> 16) & 0xFFFF
        if address == STATUS:
            return None
        value = self.counters[address]
        return Range(value.low, value.high)

    def resolve_read(self, read):
        address = read["address"]
        low, high = read["sample"]
        value = read["snapshot"]
        if address in RW_RESET:
            if self.reg_recent(address, low, high):
                self.fail("read of %s at %d meets a write" % (hex(address), read["cycle"]))
        elif address >= CAL0:
            lane, pixel, _ = self.cal_location(address)
            if abs(self.cal_written.get((lane, pixel), -math.inf) - read["cycle"]) < 10:
                self.fail("calibration read at %d meets a write" % read["cycle"])
            if value is None:
                self.fail("calibration read at %d of an unloaded word" % read["cycle"])
        elif address == STATUS:
            value = self.status_value(low, high, read["cycle"])
        elif address == BIST_RESULT:
            if any(start <= high and end >= low for start, end in self.bist_history):
                self.fail("BIST_RESULT read at %d while it may change" % read["cycle"])
        elif address not in (DEVICE, CONFIG_INFO):
            history = EVENTS_LO if address == EVENTS_HI else address
            for cause, landed in self.counter_history.get(history, []):
                if cause <= high and landed >= low:
                    self.fail("read of %s at %d while it may change" % (hex(address), read["cycle"]))
        words = [(0b11 << 14) | (self.chip_id << 10) | (address & 0x3FF), value]
        self.packets.append(Packet(read["key"], words, ("read", address)))

    def status_value(self, low, high, cycle):
        passes = [Interval(line["trigger"], line["trigger"] + TRIGGER_ACCEPT[1],
                           line["trigger"] + PASS_END[0], line["trigger"] + PASS_END[1])
                  for line in self.lines]
        drains = [Interval(line["trigger"], line["trigger"] + TRIGGER_ACCEPT[1] + 40,
                           line["trigger"] + PASS_END[0], line["trigger"] + PASS_END[1] + 10)
                  for line in self.lines]
        packets = [Interval(line["trigger"], line["trigger"] + HEADER_LATEST,
                            line["trigger"] + PACKET_END[0], line["trigger"] + PACKET_END[1])
                   for line in self.lines]
        bits = [passes, drains, packets, self.sweeps, self.bists, self.stops, self.lane_resets]
        value = 0
        for index, intervals in enumerate(bits):
            state = interval_state(intervals, low, high)
            if state is None:
                self.fail("STATUS bit %d uncertain for the read at %d" % (index, cycle))
            value |= state << index
        return value

    # Expected output

    def expectation(self):
        for read in self.pending_reads:
            self.resolve_read(read)
        self.pending_reads = []
        packets = sorted(self.packets, key=lambda packet: packet.key)
        lines_by_pass = {packet.kind[1]: packet for packet in packets if packet.kind[0] == "line"}
        members = self.conservation_groups(lines_by_pass)
        records = []
        sums = {}
        for packet in packets:
            tagged = []
            for index, value in enumerate(packet.words):
                key = (packet.kind[1], index) if packet.kind[0] == "line" else None
                if packet.kind[0] == "line" and index > 0 and (key[0], (index - 1) // 4) in self.unknown_words:
                    value = None
                if key in members:
                    group = members[key]
                    tagged.append((MEMBER, group, value))
                    sums[group] = sums.get(group, 0) + value
                elif isinstance(value, Range) and value.exact():
                    tagged.append((EXACT, 0, value.low))
                elif isinstance(value, Range) and value.low > 0:
                    tagged.append((ATLEAST, 0, value.low))
                elif value is None or isinstance(value, Range):
                    tagged.append((ANY, 0, 0))
                else:
                    tagged.append((EXACT, 0, value))
            if all(tag == EXACT for tag, _, _ in tagged):
                tagged.append((EXACT, 0, crc16([value for _, _, value in tagged])))
            else:
                tagged.append((ANY, 0, 0))
            records.extend(tagged)
        for group in sorted(sums):
            if sums[group] > 0xFFFF:
                raise Ambiguity("group %d sum overflows" % group)
            records.append((SUM, group, sums[group]))
        records.append((END_TAG, 0, 0))
        return records

    def conservation_groups(self, lines_by_pass):
        parent = {}

        def find(key):
            while parent.setdefault(key, key) != key:
                key = parent[key]
            return key

        for hit in self.floating:
            keys = []
            for pass_index in (hit["nominal"], hit["alternative"]):
                if self.line_config(pass_index) != (0, 0x4000):
                    raise Ambiguity("hit of %d floats into a pass with dead time or scale set" % hit["cycle"])
                packet_pass = pass_index - hit["row"] + 7
                if packet_pass not in lines_by_pass:
                    raise Ambiguity("hit of %d may land in a line that never leaves" % hit["cycle"])
                keys.append((packet_pass, 1 + 4 * hit["column"] + hit["bin"]))
            parent[find(keys[0])] = find(keys[1])
        groups = {}
        members = {}
        for key in list(parent):
            root = find(key)
            groups.setdefault(root, len(groups) + 1)
            members[key] = groups[root]
            value = lines_by_pass[key[0]].words[key[1]]
            if value is None or isinstance(value, Range) or value >= 0xFFFF:
                raise Ambiguity("conservation word saturated or unknown")
        return members

    def line_config(self, pass_index):
        for line in self.lines:
            if line["pass"] == pass_index:
                return (line["dead_time"], line["scale"])
        return None


def parse_stim(path):
    records = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                records.append(decode_record(int(text, 16)))
    return records


def predict(records, **options):
    chip = Chip(**options)
    return chip.run(records), chip
