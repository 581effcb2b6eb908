#!/usr/bin/env python3
import itertools
import pathlib
import random

LANES = 32
LINE_MASK = (1 << 33) - 1
WORD_BITS = 1024
STIMULUS_DEPTH = 32768
OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Item kinds, shared with the testbench
LOAD = 1
STORE = 2
END = 3
WAIT = 16
BARRIER = 17
L1_MODE = 18
FILL_HOLD = 19
RET_MODE = 20
PIN = 21
WINDOW_START = 22
WINDOW_END = 23
APB_WRITE = 24
APB_READ = 25
WALK = 26
BOGUS_FILL = 27
CORE_RESET = 28
APB_RESET = 29
APB_WAIT = 30
L1_CHECK = 31
HOLD_LINE = 32
APB_RELEASED = 33
COUNTERS = 34
SCHEDULE = 35
FILL_AT = 36
SETTLE = 37
REPEAT = 38
KEEP_CREDITS = 39
RET_LOW = 45

# Line-rate windows of the workload run
LINE_WINDOW = 0
STORE_WINDOW = 1
STORE_MIX_WINDOW = 2
MIX_WINDOW = 3
KEPT_CREDITS_WINDOW = 4

# APB read expectations
LITERAL = 0
EVICT_COUNT = 1
FILL_COUNT = 2
HITS_DELTA = 3
HITS_SAVE = 4

# Register map
ID = 0x000
SCRATCH = 0x004
CONTROL = 0x008
STATUS = 0x00C
ERROR = 0x010
HITS = 0x014
MISSES = 0x018
EVICTS = 0x01C
ID_VALUE = 0x4C535501

FLUSH = 1
INVALIDATE = 2

FULL_MASK = (1 << LANES) - 1
STAGE_DEPTH = 5
PARKING_MISSES = STAGE_DEPTH + 1   # one more miss than the table holds, so that the last one parks


def initial_word(line, dword):
    z = ((line << 5) | dword) + 0x9E3779B97F4A7C15
    z &= (1 << 64) - 1
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & ((1 << 64) - 1)
    z ^= z >> 31
    return z & 0xFFFFFFFF


def beats_of(size):
    return 1 << size


def slot_bit(size, lane, k):
    """Beat number and bit position of dword k of a lane's element."""
    elements = beats_of(size)
    per_quarter = 8 // elements
    quarter, local = divmod(lane, 8)
    beat, slot = divmod(local, per_quarter)
    return beat, 256 * quarter + 32 * elements * slot + 32 * k


def lanes_of(mask):
    return [lane for lane in range(LANES) if mask >> lane & 1]


def line_of(base, offsets, lane, k):
    return (base + offsets[lane] + k) & LINE_MASK


def line_operations(base, offsets, size, mask):
    return len({(line_of(base, offsets, lane, k), k) for lane in lanes_of(mask) for k in range(beats_of(size))})


class Reference:
    """Sequential per-dword memory behind the cache, with what the L1 is known to hold."""

    def __init__(self):
        self.current = {}
        self.memory = {}
        self.used = {}
        self.pin_tags = range(0)
        self.pin_sets = range(0)

    def memory_word(self, line, dword):
        words = self.memory.get(line)
        return initial_word(line, dword) if words is None else words[dword]

    def word(self, line, dword):
        words = self.current.get(line)
        return self.memory_word(line, dword) if words is None else words[dword]

    def pinned(self, line):
        return (line >> 6) in self.pin_tags and (line & 63) in self.pin_sets

    def check_line(self, line):
        if (line & 63) in self.pin_sets and not self.pinned(line):
            raise ValueError(f"line {line:09x} would evict from a pinned set")

    def fresh_value(self, rng, line, dword):
        used = self.used.setdefault((line, dword), {initial_word(line, dword)})
        while True:
            value = rng.getrandbits(32)
            if value not in used:
                used.add(value)
                return value

    def store(self, base, offsets, size, mask, beats):
        for lane in lanes_of(mask):
            for k in range(beats_of(size)):
                line = line_of(base, offsets, lane, k)
                self.check_line(line)
                beat, bit = slot_bit(size, lane, k)
                value = beats[beat] >> bit & 0xFFFFFFFF
                words = self.current.setdefault(line, [self.memory_word(line, d) for d in range(LANES)])
                words[lane] = value
                if not self.pinned(line):
                    # The dirty line may be evicted at any time, so the L1 copy is no longer known.
                    self.memory.setdefault(line, [initial_word(line, d) for d in range(LANES)])[lane] = None

    def load(self, base, offsets, size, mask):
        beats = [0] * beats_of(size)
        for lane in lanes_of(mask):
            for k in range(beats_of(size)):
                line = line_of(base, offsets, lane, k)
                self.check_line(line)
                value = self.word(line, lane)
                if value is None:
                    raise ValueError(f"load reads line {line:09x} dword {lane}, whose value is unknown")
                beat, bit = slot_bit(size, lane, k)
                beats[beat] |= value << bit
        return beats

    def fresh_store_beats(self, rng, base, offsets, size, mask):
        beats = [rng.getrandbits(WORD_BITS) for _ in range(beats_of(size))]
        for lane in lanes_of(mask):
            for k in range(beats_of(size)):
                line = line_of(base, offsets, lane, k)
                beat, bit = slot_bit(size, lane, k)
                beats[beat] &= ~(0xFFFFFFFF << bit)
                beats[beat] |= self.fresh_value(rng, line, lane) << bit
        return beats

    def flush(self):
        for line, words in self.current.items():
            self.memory[line] = list(words)

    def drop(self):
        self.current.clear()
        self.pin_tags = range(0)
        self.pin_sets = range(0)

    def clean(self):
        return all(words == [self.memory_word(line, d) for d in range(LANES)] for line, words in self.current.items())

    def known(self, line, size):
        lines = [(line + k) & LINE_MASK for k in range(beats_of(size))]
        return all(self.word(each, d) is not None for each in lines for d in range(LANES))


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = Reference()
        self.words = []
        self.notes = []
        self.timed_loads = 0
        self.window = False
        self.scratch = 0
        self.operations = 0

    # ENCODING
    def emit(self, note, header, *payload):
        self.notes.append((len(self.words), note))
        self.words.append(header)
        self.words.extend(payload)

    def control(self, kind, *args, note=None):
        header = kind
        for i, value in enumerate(args):
            header |= (value & 0xFFFFFFFF) << (160 + 32 * i)
        self.emit(note or CONTROL_NAMES[kind], header)

    def request_header(self, kind, size, mask, base, offsets, gap, beat_gaps, timed, at=None, settle=False):
        """With at, the request is offered at that cycle of the schedule. A load with settle is timed
        once the misses of its lines are no longer in flight."""
        if at is not None:
            gap = at
        header = kind | size << 8 | int(timed) << 12 | int(at is not None) << 13 | int(settle) << 14 | gap << 16
        for i, value in enumerate(beat_gaps):
            header |= value << (32 + 8 * i)
        header |= line_operations(base, offsets, size, mask) << 56
        header |= mask << 64 | base << 96
        for lane, offset in enumerate(offsets):
            header |= offset << (384 + 12 * lane)
        return header

    # REQUESTS
    def load(self, base, offsets, size, mask, gap=0, at=None, settle=False):
        offsets = self.fill_offsets(offsets, mask)
        expected = self.model.load(base, offsets, size, mask)
        self.operations += line_operations(base, offsets, size, mask)
        shared = {offsets[lane] for lane in lanes_of(mask)}
        lines = {line_of(base, offsets, lanes_of(mask)[0], k) for k in range(beats_of(size))}
        timed = len(shared) == 1 and all(self.model.pinned(line) for line in lines)
        self.timed_loads += timed or settle
        header = self.request_header(LOAD, size, mask, base, offsets, gap, (0, 0, 0), timed, at, settle)
        self.emit(f"load size {size} base {base:09x}", header, *expected)

    def store(self, base, offsets, size, mask, gap=0, beat_gaps=(0, 0, 0), at=None):
        offsets = self.fill_offsets(offsets, mask)
        beats = self.model.fresh_store_beats(self.rng, base, offsets, size, mask)
        self.model.store(base, offsets, size, mask, beats)
        self.operations += line_operations(base, offsets, size, mask)
        header = self.request_header(STORE, size, mask, base, offsets, gap, beat_gaps, False, at)
        self.emit(f"store size {size} base {base:09x}", header, *beats)

    def fill_offsets(self, offsets, mask):
        """A single offset becomes a coalesced access. Unmasked lanes get random offsets, which must be ignored."""
        if isinstance(offsets, int):
            offsets = [offsets] * LANES
        return [offsets[lane] if mask >> lane & 1 else self.rng.getrandbits(12) for lane in range(LANES)]

    def access(self, kind, line, size, mask, gap=0, beat_gaps=(0, 0, 0), at=None, settle=False):
        """Coalesced access whose first line is `line`, split into base and a random common offset."""
        offset = self.rng.randrange(0, 1 << 12)
        base = (line - offset) & LINE_MASK
        if kind == LOAD:
            self.load(base, offset, size, mask, gap, at, settle)
        else:
            self.store(base, offset, size, mask, gap, beat_gaps, at)

    # CONTROL
    def barrier(self, quiet=32):
        self.control(BARRIER, quiet)

    def wait(self, cycles):
        self.control(WAIT, cycles)

    def l1_mode(self, fill_min, fill_max, service_min, service_max, in_order=False):
        """With in_order, the L1 sends the oldest fill that is due first, else a random one."""
        self.control(L1_MODE, fill_min, fill_max, service_min, service_max, int(in_order))

    def hold_line(self, line, hold=True):
        """The L1 keeps back the fill of one line until it is released."""
        self.control(HOLD_LINE, line, line >> 32, int(hold))

    def ret_mode(self, percent):
        self.control(RET_MODE, percent)

    def schedule(self, start=True):
        """Cycles of requests offered with `at` and of fills count from the first request of the schedule."""
        self.control(SCHEDULE, int(start))

    def fill_at(self, line, cycle):
        """The L1 answers the fill request of the line so that its fill is sampled at that cycle."""
        self.control(FILL_AT, line, line >> 32, cycle)

    def ret_low(self, cycle, edges=1):
        """ret_ready is sampled low at that cycle of the schedule and the edges after it, `edges`
        in all. The first cycle must be 1 or later."""
        self.control(RET_LOW, cycle, edges)

    def repeat(self, passes, block):
        """The requests that block() writes are offered `passes` times in a row. Every pass must
        return the same data, so no load of the block may read a dword that a later store of the
        block writes."""
        self.control(REPEAT, 0, passes)
        header = len(self.words) - 1
        operations = self.operations
        block()
        self.words[header] |= (len(self.words) - header - 1) << 160
        self.operations += (self.operations - operations) * (passes - 1)

        # every load of the block read again after a whole pass
        index = header + 1
        while index < len(self.words):
            word = self.words[index]
            size = word >> 8 & 3
            if word & 0xFF == LOAD:
                offsets = [word >> 384 + 12 * lane & 0xFFF for lane in range(LANES)]
                again = self.model.load(word >> 96 & LINE_MASK, offsets, size, word >> 64 & FULL_MASK)
                assert again == self.words[index + 1:index + 1 + beats_of(size)], \
                    f"{self.name}: a load of a repeated block reads what the block stores"
            index += 1 + beats_of(size) if word & 0xFF in (LOAD, STORE) else 1

    def keep_credits(self, count):
        """The L1 keeps back the line-out credits of the next `count` messages. With 0 it returns
        them, and it must have kept as many as were asked for."""
        self.control(KEEP_CREDITS, count)

    def settle(self, on=True):
        """The bench follows the misses of the lines that requests bring in from here on."""
        self.control(SETTLE, int(on))

    def apb_write(self, address, data, error=0, error_checked=True):
        if (address & ~3) == SCRATCH and not error:
            self.scratch = data
        self.control(APB_WRITE, address, data, error | int(not error_checked) << 1)

    def apb_read(self, address, expected=0, error=0, source=LITERAL, mask=0xFFFFFFFF):
        self.control(APB_READ, address, expected, error, source, mask)

    def walk(self, value, quiet_before=False, loads_follow=False):
        """With loads_follow, the loads after the walk are offered while it runs. They may be
        accepted before it starts, so the walk must not change what they return: it flushes, or
        no line is dirty."""
        assert not loads_follow or value & FLUSH or self.model.clean()
        if quiet_before:
            self.barrier()
        self.control(WALK, value, int(quiet_before) | int(loads_follow) << 1)
        if value & FLUSH:
            self.model.flush()
        if value & INVALIDATE:
            self.model.drop()

    def l1_check(self, line):
        """At a quiet point, the L1 must hold the last stored value of every dword of the line."""
        self.control(L1_CHECK, line, line >> 32)

    def core_reset(self, wait_cycles, hold_cycles, late_read=False, release_fill=None, fill_edge=1,
                   on_line_out=False):
        """With late_read, the release comes just after a STATUS read has started, which must
        still end with apb_pslverr. With release_fill, the L1 sends a fill with that id and no
        open request, sampled at clk edge fill_edge after the release. With on_line_out, the
        reset is asserted in the next cycle in which line_out_valid is high."""
        fill = 0 if release_fill is None else 8 | release_fill
        self.control(CORE_RESET, wait_cycles, hold_cycles, self.scratch, int(late_read), fill, fill_edge,
                     int(on_line_out))
        self.model.drop()
        self.operations = 0

    def apb_reset(self, lead, hold, scratch_after, error_value, first, first_edge, cut, release_fill=None):
        """Start an APB reset beside the traffic that follows. With release_fill, the L1 sends a fill
        with that id and no open request in the first clk cycle after the release."""
        fill = 0 if release_fill is None else 8 | release_fill
        self.control(APB_RESET, lead, hold, scratch_after, error_value, first, first_edge, int(cut), fill)
        self.scratch = scratch_after

    def warm(self, first_tag, tags, first_set, sets, gap=0):
        """Bring in every pinned line, one way of every set after the other, so that tree
        pseudo-LRU places the four lines of a set in four different ways."""
        assert sets % 4 == 0 and first_set % 4 == 0 and tags <= 4
        for tag in range(first_tag, first_tag + tags):
            for set_index in range(first_set, first_set + sets, 4):
                line = (tag << 6 | set_index) & LINE_MASK
                self.access(LOAD, line, 2, FULL_MASK, gap)
            self.barrier()
        self.model.pin_tags = range(first_tag, first_tag + tags)
        self.model.pin_sets = range(first_set, first_set + sets)
        self.control(PIN, first_tag, tags, first_set, sets)

    def counters(self, fills_checked=False):
        """At a quiet point, HITS and MISSES must add up to the line operations since the last core
        reset. With fills_checked, MISSES must also equal the fill requests."""
        self.barrier()
        self.control(COUNTERS, self.operations, int(fills_checked))

    def end(self, window=False, fills_checked=False):
        self.counters(fills_checked)
        self.control(END, 1 if self.timed_loads else 0, int(window))

    # RANDOM CHOICES
    def pair_mask(self, density=0.75):
        mask = 0
        while mask == 0:
            for pair in range(16):
                if self.rng.random() < density:
                    mask |= 3 << 2 * pair
        return mask

    def partial_pair_mask(self):
        mask = FULL_MASK
        while mask == FULL_MASK:
            mask = self.pair_mask()
        return mask

    def any_mask(self, density=0.5):
        mask = 0
        while mask == 0:
            mask = sum(1 << lane for lane in range(LANES) if self.rng.random() < density)
        return mask

    def split_mask(self):
        """At least one pair with exactly one lane."""
        while True:
            mask = self.any_mask()
            if any((mask >> 2 * p & 3) in (1, 2) for p in range(16)):
                return mask

    def pinned_line(self, size):
        tag = self.rng.choice(self.model.pin_tags)
        first = self.model.pin_sets.start
        set_index = self.rng.randrange(first, self.model.pin_sets.stop - beats_of(size) + 1)
        return (tag << 6 | set_index) & LINE_MASK

    def free_line(self, tags, size, sets=range(32, 64)):
        """A line in the sets outside the pinned region, chosen among a few tags so that sets fill up."""
        tag = self.rng.choice(tags)
        set_index = self.rng.randrange(sets.start, sets.stop - beats_of(size) + 1)
        return (tag << 6 | set_index) & LINE_MASK

    def size(self):
        return self.rng.randrange(3)

    def crowded(self, count, first_set, tags=6):
        """Requests whose lanes spread over a few lines of a few sets, so that operations wait
        behind misses to the same lines and the miss table and replay queue fill up."""
        first_tag = self.rng.randrange(1 << 27)
        base = (first_tag << 6 | first_set) & LINE_MASK
        for _ in range(count):
            size = self.size()
            choices = [64 * self.rng.randrange(tags) + self.rng.randrange(4) for _ in range(self.rng.randrange(1, 5))]
            offsets = [self.rng.choice(choices) for _ in range(LANES)]
            mask = self.rng.choice((FULL_MASK, self.any_mask(), self.pair_mask()))
            if self.rng.random() < 0.5:
                self.load(base, offsets, size, mask)
            else:
                self.store(base, offsets, size, mask, beat_gaps=(0, self.rng.choice((0, 2)), 0))

    # OUTPUT
    def write(self):
        assert len(self.words) <= STIMULUS_DEPTH, f"{self.name}: {len(self.words)} words"
        notes = dict(self.notes)
        lines = [f"// Generated by python3 model/lsu_ref.py (seed {self.seed}); do not edit."]
        for index, word in enumerate(self.words):
            if index in notes:
                lines.append(f"// {index}: {notes[index]}")
            lines.append(f"{word:x}")
        (OUTPUT / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


CONTROL_NAMES = {
    END: "end", WAIT: "wait", BARRIER: "barrier", L1_MODE: "L1 mode", FILL_HOLD: "fill hold",
    RET_MODE: "ret_ready mode", PIN: "pin", WINDOW_START: "window start", WINDOW_END: "window end",
    APB_WRITE: "APB write", APB_READ: "APB read", WALK: "walk", BOGUS_FILL: "fill with no request",
    CORE_RESET: "core reset", APB_RESET: "APB reset", APB_WAIT: "APB reset done", L1_CHECK: "L1 check",
    HOLD_LINE: "hold line", APB_RELEASED: "APB reset released", COUNTERS: "counters",
    SCHEDULE: "schedule", FILL_AT: "fill at", SETTLE: "settle", REPEAT: "repeat", KEEP_CREDITS: "keep credits",
    RET_LOW: "ret_ready low",
}


# RUNS
def workload():
    run = Run("workload", 101)
    run.l1_mode(2, 6, 1, 2)
    first_tag = run.rng.randrange(1 << 20, (1 << 27) - 4)
    run.warm(first_tag, 4, 0, 64)
    run.control(WINDOW_START, LINE_WINDOW)
    operations = 0
    while operations < 2400:
        size = run.size()
        line = (first_tag << 6) + run.rng.randrange(0, 256 - beats_of(size) + 1)
        kind = LOAD if run.rng.random() < 0.5 else STORE
        mask = run.pair_mask()
        offset = run.rng.randrange(0, 1 << 12)
        base = (line - offset) & LINE_MASK
        # Unmasked lanes share the offset here, so that the line count is the same for any reading of the mask.
        if kind == LOAD:
            run.load(base, [offset] * LANES, size, mask)
        else:
            run.store(base, [offset] * LANES, size, mask)
        operations += beats_of(size)
    run.control(WINDOW_END, LINE_WINDOW)
    run.access(LOAD, first_tag << 6, 0, FULL_MASK)

    # Store streams on the same lines, first 32-bit stores alone and then stores of every size.
    # Each window is closed by one more store of its stream.
    for window, sizes in ((STORE_WINDOW, (0,)), (STORE_MIX_WINDOW, (0, 1, 2))):
        run.barrier()
        run.control(WINDOW_START, window)
        operations = 0
        while operations < 2400:
            size = run.rng.choice(sizes)
            line = (first_tag << 6) + run.rng.randrange(0, 256 - beats_of(size) + 1)
            mask = run.rng.choice((FULL_MASK, run.pair_mask()))
            run.access(STORE, line, size, mask)
            operations += beats_of(size)
        run.control(WINDOW_END, window)
        run.access(STORE, first_tag << 6, 0, FULL_MASK)

    repeated_mixes(run, first_tag)

    # loads of every line
    run.barrier()
    for line in range(first_tag << 6, (first_tag << 6) + 256, 4):
        run.access(LOAD, line, 2, FULL_MASK)
    run.end(window=True)
    return run


# Requests of a repeated mix, coded 1 to 3 for loads of 32 to 128 bits and 4 to 6 for stores
MIX_KINDS = [(LOAD, 0), (LOAD, 1), (LOAD, 2), (STORE, 0), (STORE, 1), (STORE, 2)]
MIX_OPERATIONS = 2500
MIX_BLOCK = 12
MIX_SETS = 48                       # warm sets of the mixes runs, the rest take the misses

# Mixes below 0.95 line operations a cycle on the RTL of commit d1af3f5, from their smallest rotation
SLOW_MIXES = [
    (1, 1, 6, 3),
    (1, 6, 3, 2),
    (1, 1, 1, 6, 3),
    (1, 1, 6, 1, 3),
    (1, 1, 6, 4, 3),
    (1, 1, 6, 3, 4),
    (1, 1, 6, 3, 2),
    (1, 1, 6, 2, 3),
    (1, 6, 2, 3, 2),
    (1, 1, 6, 3, 3),
    (1, 6, 3, 3, 2),
]


# Mixes of six and more requests below 0.95 on the RTL of commit f54fbc6: a 128-bit store with
# 32-bit requests around it
LONG_SLOW_MIXES = [
    (4, 4, 4, 4, 4, 6),
    (1, 1, 1, 1, 6, 2),
    (1, 1, 4, 1, 6, 2),
    (1, 1, 1, 6, 2, 4),
    (1, 4, 4, 1, 6, 2),
    (1, 4, 1, 6, 2, 4),
    (1, 1, 6, 2, 1, 4),
    (1, 6, 2, 4, 4, 4),
    (4, 4, 5, 4, 4, 6),
    (1, 4, 1, 6, 3, 4),
    (1, 1, 6, 3, 4, 4),
    (1, 1, 1, 6, 3, 4),
    (1, 6, 3, 4, 4, 4),
    (2, 1, 1, 1, 1, 6, 4),
    (4, 4, 4, 4, 4, 6, 2),
    (4, 4, 6, 1, 5, 4, 4, 4),
]


def mix_patterns():
    """Every repeating order of one to three requests, and of a 128-bit store with three 32-bit
    requests. A pattern is written from its greatest rotation, so a 128-bit store comes first."""
    patterns = []
    for length in (1, 2, 3):
        for number in range(6 ** length):
            codes = tuple(1 + number // 6 ** i % 6 for i in range(length))
            rotations = [codes[i:] + codes[:i] for i in range(length)]
            if codes == max(rotations) and len(set(rotations)) == length:
                patterns.append(codes)
    for number in range(8):
        codes = (6,) + tuple(4 if number >> i & 1 else 1 for i in range(3))
        if all(codes[i:] + codes[:i] not in patterns for i in range(4)):
            patterns.append(codes)
    return patterns


def mix_necklaces(longest=4):
    """Every repeating order of one to `longest` requests, each once over its rotations and written
    from its smallest one: 6, 15, 70 and 315 orders of one to four requests."""
    patterns = []
    for length in range(1, longest + 1):
        for codes in itertools.product(range(1, len(MIX_KINDS) + 1), repeat=length):
            rotations = [codes[i:] + codes[:i] for i in range(length)]
            if codes == min(rotations) and len(set(rotations)) == length:
                patterns.append(codes)
    return patterns


def repeated_mix(run, first_tag, codes, masks, sets=64, kept=0):
    """One mix offered back to back for at least 2,500 line operations on the warm lines of the
    first `sets` sets, in its own opening of the mix window. The block holds whole periods of the
    mix, at least 12 requests. Stores write the first two tags and loads read the other two, so
    that the block can be repeated. One more request of the mix closes the window. kept is the
    number of line-out credits that the L1 keeps, for the label of the window."""
    periods = -(-MIX_BLOCK // len(codes))
    requests = [MIX_KINDS[code - 1] for code in codes] * periods
    operations = sum(beats_of(size) for _, size in requests)
    passes = -(-MIX_OPERATIONS // operations)

    def block():
        for kind, size in requests:
            tag = first_tag + run.rng.randrange(2) + (2 if kind == LOAD else 0)
            line = tag << 6 | run.rng.randrange(0, sets - beats_of(size) + 1)
            run.access(kind, line, size, run.pair_mask() if masks else FULL_MASK)

    pattern = sum(code << 4 * i for i, code in enumerate(codes))
    run.barrier()
    run.control(WINDOW_START, MIX_WINDOW, pattern, masks, kept)
    run.repeat(passes, block)
    run.control(WINDOW_END, MIX_WINDOW)
    kind, size = requests[0]
    tag = first_tag + (2 if kind == LOAD else 0)
    run.access(kind, tag << 6, size, FULL_MASK)


def repeated_mixes(run, first_tag):
    """The mixes of mix_patterns with full masks, those with a 128-bit store again with pair
    masks, and last the slow mixes with full masks."""
    for masks in (0, 1):
        for codes in mix_patterns():
            if masks and 6 not in codes:
                continue
            repeated_mix(run, first_tag, codes, masks)
    for codes in SLOW_MIXES + LONG_SLOW_MIXES:
        repeated_mix(run, first_tag, codes, 0)


def mix_sweep(run, masks):
    """Every mix of one to four requests, with full masks or with pair masks, on 192 warm lines in
    sets 0 to 47. Returns the first warm tag."""
    run.l1_mode(2, 6, 1, 2)
    first_tag = run.rng.randrange(1 << 20, (1 << 27) - 4)
    run.warm(first_tag, 4, 0, MIX_SETS)
    for codes in mix_necklaces():
        repeated_mix(run, first_tag, codes, masks, MIX_SETS)
    return first_tag


def load_warm_lines(run, first_tag):
    run.barrier()
    for tag in range(first_tag, first_tag + 4):
        for first in range(0, MIX_SETS, 4):
            run.access(LOAD, tag << 6 | first, 2, FULL_MASK)


def hold_credits(run, kept):
    """The L1 keeps `kept` line-out credits: as many coalesced 32-bit load misses in sets 48 and
    up take them, and the mixes that follow start once the fills are in."""
    miss_tag = run.rng.randrange(1 << 27)
    run.keep_credits(kept)
    for index in range(kept):
        run.access(LOAD, miss_tag << 6 | MIX_SETS + index, 0, FULL_MASK)
    run.barrier()


def mixes():
    """The sweep with full masks and the slow mixes, then the slow mixes of four requests again
    while the L1 keeps all eight line-out credits, and the slow mixes of six and more while it
    keeps six."""
    run = Run("mixes", 1313)
    first_tag = mix_sweep(run, 0)
    for codes in SLOW_MIXES + LONG_SLOW_MIXES:
        repeated_mix(run, first_tag, codes, 0, MIX_SETS)
    hold_credits(run, 8)
    for codes in SLOW_MIXES:
        if len(codes) == 4:
            repeated_mix(run, first_tag, codes, 0, MIX_SETS, 8)
    run.keep_credits(0)
    hold_credits(run, 6)
    for codes in LONG_SLOW_MIXES:
        repeated_mix(run, first_tag, codes, 0, MIX_SETS, 6)
    run.keep_credits(0)
    load_warm_lines(run, first_tag)
    run.end()
    return run


def mixes_pairs():
    run = Run("mixes_pairs", 1414)
    first_tag = mix_sweep(run, 1)
    for codes in LONG_SLOW_MIXES:
        repeated_mix(run, first_tag, codes, 1, MIX_SETS)
    load_warm_lines(run, first_tag)
    run.end()
    return run


def latency():
    run = Run("latency", 202)
    run.l1_mode(4, 30, 1, 4)
    pin_tag = run.rng.randrange(1 << 26)
    run.warm(pin_tag, 4, 0, 32)
    miss_tags = [run.rng.randrange(1 << 27) for _ in range(8)]
    for round_index in range(36):
        size = round_index % 3
        case = round_index // 3 % 6
        if case == 0:
            # hit right behind a store hit of every size
            for before in range(3):
                run.access(STORE, run.pinned_line(before), before, run.any_mask())
                run.access(LOAD, run.pinned_line(size), size, run.any_mask())
        elif case == 1:
            # hit behind store misses with dirty victims
            for _ in range(3):
                run.access(STORE, run.free_line(miss_tags, size), size, run.pair_mask())
            run.access(LOAD, run.pinned_line(size), size, run.any_mask())
        elif case == 2:
            # hit behind load misses, then behind their fills
            for _ in range(4):
                run.access(LOAD, run.free_line(miss_tags, 2), 2, run.any_mask())
            run.access(LOAD, run.pinned_line(size), size, run.any_mask())
            run.wait(run.rng.randrange(5, 40))
            run.access(LOAD, run.pinned_line(2), 2, FULL_MASK)
        elif case == 3:
            # hit behind full-line stores that need no fill and evict dirty lines
            run.access(STORE, run.free_line(miss_tags, 2), 2, FULL_MASK)
            run.access(LOAD, run.pinned_line(size), size, FULL_MASK)
        elif case == 4:
            # store to a line whose load miss waits, a hit to another line, then the fill
            line = run.free_line(miss_tags, 0)
            run.access(LOAD, line, 0, run.any_mask())
            run.access(STORE, line, 0, run.any_mask())
            run.access(LOAD, run.pinned_line(size), size, run.any_mask())
        else:
            # hit behind a divergent load on pinned lines
            base = run.pinned_line(2)
            offsets = [run.rng.randrange(2) for _ in range(LANES)]
            run.load(base, offsets, 1, FULL_MASK)
            run.access(LOAD, run.pinned_line(size), size, run.any_mask())
        # back-to-back hits of every size and a 128-bit hit right behind a 128-bit store
        run.access(STORE, run.pinned_line(2), 2, run.pair_mask())
        run.access(LOAD, run.pinned_line(2), 2, run.pair_mask())
        run.access(LOAD, run.pinned_line(size), size, run.any_mask(), gap=run.rng.choice((0, 0, 3)))
    # 128-bit hits back to back among load misses, so that replayed and hit loads finish together
    run.l1_mode(5, 30, 1, 4)
    for _ in range(200):
        gap = run.rng.choice((0, 0, 1))
        line = run.free_line(miss_tags, 2) if run.rng.random() < 0.1 else run.pinned_line(2)
        run.access(LOAD, line, 2, run.any_mask(), gap)
    run.l1_mode(40, 60, 1, 2)
    for size in range(3):
        line = run.free_line(miss_tags, 0)
        run.access(LOAD, line, 0, FULL_MASK)
        run.access(STORE, line, 0, run.any_mask())
        run.access(LOAD, run.pinned_line(size), size, run.any_mask())
        run.access(LOAD, line, 0, FULL_MASK)
    # 128-bit and 32-bit hits behind pairs of 128-bit load misses, so that the replayed beats
    # still wait at the return port while the last operation of a 128-bit hit is at C
    run.barrier()
    run.l1_mode(2, 6, 1, 2)
    for _ in range(40):
        for _ in range(2):
            run.access(LOAD, run.free_line(miss_tags, 2), 2, run.any_mask())
        for _ in range(12):
            size = run.rng.choice((2, 0))
            run.access(LOAD, run.pinned_line(size), size, run.rng.choice((FULL_MASK, run.any_mask())))
    run.barrier()
    run.end()
    return run


def dirty():
    run = Run("dirty", 303)
    run.l1_mode(10, 60, 8, 30)
    tags = [run.rng.randrange(1 << 27) for _ in range(10)]
    sets = range(8, 16)
    touched = set()

    def line_in(size):
        line = run.free_line(tags, size, sets)
        touched.update(line + k for k in range(beats_of(size)))
        return line

    for _ in range(60):
        size = run.size()
        run.access(STORE, line_in(size), size, run.any_mask())
        if run.rng.random() < 0.2:
            run.access(LOAD, line_in(size), size, run.any_mask())
    # full-line stores over dirty lines need no fill but still evict
    for _ in range(30):
        size = run.size()
        run.access(STORE, line_in(size), size, FULL_MASK)
        if run.rng.random() < 0.3:
            run.access(STORE, line_in(size), size, run.split_mask())
    run.l1_mode(20, 80, 20, 40)
    for _ in range(20):
        size = run.size()
        run.access(STORE, line_in(size), size, run.pair_mask())
        run.access(STORE, line_in(2), 2, FULL_MASK)
    run.l1_mode(5, 40, 4, 20)
    for line in sorted(touched, key=lambda _: run.rng.random()):
        run.access(LOAD, line, 0, FULL_MASK)
    run.walk(FLUSH)
    dirty_victim(run)
    run.walk(FLUSH)
    busy_victim(run)
    run.walk(FLUSH)
    run.end()
    return run


def dirty_victim(run):
    """A store hit on a clean line, then at once a load miss whose only free victim is that line."""
    run.l1_mode(5, 20, 1, 4)
    for index in range(16):
        set_index = 16 + index
        gap = index % 4
        tags = run.rng.sample(range(1 << 27), 5)
        stored, first, second, third, missing = [(tag << 6 | set_index) & LINE_MASK for tag in tags]
        run.access(LOAD, stored, 0, FULL_MASK)
        run.barrier()

        # Three allocations in flight, placed by pseudo-LRU away from the stored line's way
        run.control(FILL_HOLD, 1)
        for line in (first, second, third):
            run.access(LOAD, line, 0, FULL_MASK)
        run.wait(30)

        # The store hit marks its way dirty at T1, where the miss behind it picks that way.
        mask = run.partial_pair_mask() if index < 8 else run.pair_mask(0.25)
        run.access(STORE, stored, 0, mask)
        run.access(LOAD, missing, 0, FULL_MASK, gap=gap)
        run.wait(30)
        run.control(FILL_HOLD, 0)
        run.barrier()
        run.l1_check(stored)
        run.access(LOAD, stored, 0, FULL_MASK)


def busy_victim(run):
    """Two store misses to one set, one right behind the other at T1, when the first takes the
    last way of the set that has no allocation in flight. The second must not take that way."""
    for index in range(6):
        held_set = 32 + index
        tags = run.rng.sample(range(1 << 27), 7)
        held = [(tag << 6 | held_set) & LINE_MASK for tag in tags[:3]]
        first, second = [(tag << 6 | held_set) & LINE_MASK for tag in tags[3:5]]
        waited = (tags[5] << 6 | 40 + index) & LINE_MASK
        other = (tags[6] << 6 | 48 + index) & LINE_MASK

        # Three load misses take three ways of the set, a load miss elsewhere and a store miss
        # fill the table, and the two stores park with no free entry.
        run.barrier()
        run.l1_mode(5, 20, 1, 4, in_order=True)
        run.control(FILL_HOLD, 1)
        for line in held:
            run.access(LOAD, line, 0, FULL_MASK)
        run.access(LOAD, waited, 0, FULL_MASK)
        run.access(STORE, other, 0, run.partial_pair_mask())
        run.access(STORE, first, 0, run.partial_pair_mask())
        run.access(STORE, second, 0, run.partial_pair_mask())
        run.wait(60)

        # The fill of the waiting load comes just ahead of that of the store miss. The freed
        # entries wake the two stores, which replay right behind the waiting load, so that the
        # first takes the freed entry and the last way, and the second finds the entry that the
        # load leaves.
        for line in held:
            run.hold_line(line)
        run.control(FILL_HOLD, 0)
        run.wait(200)
        for line in held:
            run.hold_line(line, False)
        run.barrier()
        for line in (first, second, waited, other):
            run.access(LOAD, line, 0, FULL_MASK)


def divergent():
    run = Run("divergent", 404)
    run.l1_mode(10, 80, 10, 40)
    # 32-bit load with lane 0 at offset 0 and lane 1 at offset 1, both lines hit
    line = run.rng.randrange(1 << 33)
    run.access(LOAD, line, 1, FULL_MASK)
    run.barrier()
    run.load(line, [0, 1] + [run.rng.randrange(2) for _ in range(LANES - 2)], 0, FULL_MASK)
    stored = []
    for index in range(14):
        size = index % 3
        kind = STORE if index % 2 == 0 else LOAD
        base = run.rng.randrange(1 << 33)
        if index == 6:
            base = LINE_MASK - 40        # lines wrap past the top of the address space
        spread = run.rng.choice((4096, 4096, 64, 3))
        offsets = [run.rng.randrange(spread) for _ in range(LANES)]
        offsets[1] = (offsets[0] + 1 + run.rng.randrange(spread - 1)) % spread
        mask = run.any_mask(0.8) | 3
        if kind == STORE:
            run.store(base, offsets, size, mask)
            stored.append((base, offsets, size, mask))
        else:
            run.load(base, offsets, size, mask)
        # read back an earlier store, with its lanes spread over other lines
        if stored and index % 3 == 2:
            base, offsets, size, mask = run.rng.choice(stored)
            run.load(base, offsets, size, mask)
    # lane 0 one line above the rest, as loads and stores of 128 bits
    base = run.rng.randrange(1 << 33)
    offsets = [1] + [0] * (LANES - 1)
    run.store(base, offsets, 2, FULL_MASK)
    run.load(base, offsets, 2, FULL_MASK)
    run.load(base, offsets, 2, run.any_mask())
    for base, offsets, size, mask in stored:
        run.load(base, offsets, size, mask)
    # operations parked behind misses to the same lines, with the miss table full
    run.l1_mode(40, 100, 2, 20)
    run.crowded(60, run.rng.randrange(56))
    # a full miss table, then requests over neighbouring lines that fill the replay queue
    for burst in range(24):
        run.l1_mode(run.rng.randrange(20, 150), 200, 2, run.rng.randrange(3, 20))
        for _ in range(PARKING_MISSES):
            run.access(LOAD, run.rng.randrange(1 << 33), 0, FULL_MASK)
        base = run.rng.randrange(1 << 33)
        spread = run.rng.choice((2, 2, 3, 4, 8))
        for _ in range(12):
            size = run.rng.choice((0, 0, 1, 2))
            offsets = [run.rng.randrange(spread) for _ in range(LANES)]
            if run.rng.random() < 0.5:
                run.load(base, offsets, size, run.any_mask(0.7))
            else:
                run.store(base, offsets, size, run.any_mask(0.7))
    # a load and a younger store to one line deep in the replay queue, behind a full miss table
    for depth in (8, 7, 9, 8, 10, 8, 6, 11):
        run.l1_mode(60, 120, 2, 6)
        for _ in range(PARKING_MISSES):
            run.access(LOAD, run.rng.randrange(1 << 33), 0, FULL_MASK)
        for _ in range(depth):
            run.access(LOAD, run.rng.randrange(1 << 33), 0, run.any_mask())
        line = run.rng.randrange(1 << 33)
        run.access(LOAD, line, 0, FULL_MASK)
        run.access(STORE, line, 0, FULL_MASK)
        run.access(LOAD, line, 0, run.any_mask())
    # a load waiting for its fill and a younger store to its line, at every replay queue depth,
    # then again around the middle of the queue with other fill delays
    rounds = [(depth, 200, 300) for depth in range(11)]
    rounds += [(depth, fill_min, fill_min + 100) for fill_min in (100, 300, 400) for depth in (7, 8, 9)]
    for depth, fill_min, fill_max in rounds:
        run.l1_mode(fill_min, fill_max, 1, 4)
        base = run.rng.randrange(1 << 27) << 6
        line = base + 20
        # Five partial store misses fill the miss table without parking: the load's line and the
        # four lines of a 128-bit store.
        run.access(STORE, line, 0, 0x3)
        run.access(STORE, base + 32, 2, run.pair_mask(0.5) & ~0xF | 0xC)
        run.wait(30)
        # A 128-bit store that merges holds the issue head while the load and the store behind it
        # are accepted. The load's first lanes miss without an entry and park ahead of its lane on
        # the waiting line.
        run.access(STORE, base + 32, 2, run.pair_mask(0.5))
        offsets = [40 + lane if lane < depth else 20 for lane in range(LANES)]
        run.load(base, offsets, 0, FULL_MASK)
        run.store(line, 0, 0, FULL_MASK & ~0xFFF)
        run.barrier()
        run.load(base, offsets, 0, FULL_MASK)
    run.walk(FLUSH)
    run.end()
    return run


def masks():
    run = Run("masks", 505)
    run.l1_mode(20, 60, 2, 6)
    pin_tag = run.rng.randrange(1 << 26)
    run.warm(pin_tag, 4, 0, 32)
    miss_tags = [run.rng.randrange(1 << 27) for _ in range(6)]
    # three partial stores, two of them missing, then loads of all three
    for size in (0, 1, 2, 2, 1, 0):
        lines = [run.free_line(miss_tags, size), run.free_line(miss_tags, size), run.pinned_line(size)]
        order = run.rng.sample(range(3), 3)
        stores = [(lines[i], run.split_mask()) for i in order]
        for line, mask in stores:
            run.access(STORE, line, size, mask)
        for line, _ in stores:
            run.access(LOAD, line, size, FULL_MASK)
    # split-pair stores on hits, read back with other masks
    for _ in range(40):
        size = run.size()
        line = run.pinned_line(size)
        run.access(STORE, line, size, run.split_mask())
        if run.rng.random() < 0.5:
            run.access(STORE, line, size, 1 << run.rng.randrange(LANES))
        run.access(LOAD, line, size, run.any_mask(0.3))
        run.access(LOAD, line, size, FULL_MASK)
    # 32-bit load with lane 0 at offset 0 and lane 1 at offset 1, both lines hit
    for _ in range(4):
        line = run.pinned_line(1)
        offsets = [0, 1] + [run.rng.randrange(2) for _ in range(LANES - 2)]
        run.load(line, offsets, 0, FULL_MASK)
        run.load(line, offsets, 0, 3)
        run.store(line, offsets, 0, run.split_mask() | 3)
        run.load(line, offsets, 0, FULL_MASK)
    run.walk(FLUSH)
    run.end()
    return run


def ret_stall():
    run = Run("ret_stall", 606)
    run.l1_mode(5, 30, 1, 4)
    pin_tag = run.rng.randrange(1 << 26)
    run.warm(pin_tag, 4, 0, 32)
    ready_low_hits(run)
    miss_tags = [run.rng.randrange(1 << 27) for _ in range(6)]
    for percent in (50, 10, 90, 30):
        run.ret_mode(percent)
        for _ in range(40):
            size = run.size()
            choice = run.rng.random()
            if choice < 0.6:
                run.access(LOAD, run.pinned_line(size), size, run.any_mask())
            elif choice < 0.8:
                run.access(LOAD, run.free_line(miss_tags, size), size, run.any_mask())
            else:
                line = run.pinned_line(size) if run.rng.random() < 0.5 else run.free_line(miss_tags, size)
                run.access(STORE, line, size, run.any_mask())
    # hits right after the stalls
    run.ret_mode(100)
    for _ in range(12):
        size = run.size()
        run.access(LOAD, run.pinned_line(size), size, run.any_mask())
    run.end()
    return run


# Sizes of the four loads at cycles 0, 1, 2 and 4, and of the loads from the last low edge on
READY_LOW_ROUNDS = [((0, 0, 2, 2), (0, 0, 2, 1)), ((2, 2, 1, 1), (1, 1, 1, 1))]


def ready_low_round(run, sizes, first, edges, after):
    """Hits on pinned lines at cycles 0, 1, 2 and 4 of a schedule, ret_ready low for `edges` edges
    from cycle `first`, and then a load at each cycle from the last low edge on."""
    run.schedule()
    run.ret_low(first, edges)
    last = first + edges - 1
    cycles = [0, 1, 2, 4] + list(range(last, last + len(after)))
    for size, cycle in zip(sizes + after, cycles):
        run.access(LOAD, run.pinned_line(size), size, FULL_MASK, at=cycle)
    run.barrier(2)
    run.schedule(False)


def ready_low_hits(run):
    """ret_ready low for one to three edges while the beats of four hits are in flight, with hits
    taken at the edges right after it. The first round has ret_ready low at cycle 10 alone and
    loads at cycles 10 and 11. The sweep starts one edge before the first beat and covers the
    beats of the four loads."""
    ready_low_round(run, (0, 0, 2, 2), 10, 1, (0, 0))
    for sizes, after in READY_LOW_ROUNDS:
        first_beat = 8 + beats_of(sizes[0])
        for first in range(first_beat - 1, first_beat + sum(beats_of(size) for size in sizes) + 2):
            for edges in (1, 2, 3):
                ready_low_round(run, sizes, first, edges, after)


def store_gap():
    run = Run("store_gap", 707)
    run.l1_mode(5, 30, 1, 4)
    pin_tag = run.rng.randrange(1 << 26)
    run.warm(pin_tag, 4, 0, 32)
    miss_tags = [run.rng.randrange(1 << 27) for _ in range(6)]
    # gaps between the beats of stores that hit and miss
    for _ in range(30):
        size = run.rng.randrange(1, 3)
        gaps = tuple(run.rng.randrange(0, 7) for _ in range(3))
        line = run.pinned_line(size) if run.rng.random() < 0.6 else run.free_line(miss_tags, size)
        run.access(STORE, line, size, run.any_mask(), beat_gaps=gaps)
        run.access(LOAD, line, size, FULL_MASK)
    # 128-bit stores with a long gap before the last beat
    for gap in (3, 8, 20):
        line = run.pinned_line(2)
        run.access(STORE, line, 2, FULL_MASK, beat_gaps=(0, 0, gap))
        run.access(LOAD, line, 2, FULL_MASK)
        line = run.free_line(miss_tags, 2)
        run.access(STORE, line, 2, run.pair_mask(), beat_gaps=(0, 0, gap))
        run.access(LOAD, line, 2, FULL_MASK)
    # store to a line whose load miss waits, then a hit to another line, then the fill
    run.l1_mode(40, 60, 1, 2)
    for size in range(3):
        line = run.free_line(miss_tags, size)
        run.access(LOAD, line, size, run.any_mask())
        run.access(STORE, line, size, run.any_mask(), beat_gaps=(2, 0, 1))
        run.access(STORE, line, size, run.any_mask())
        run.access(LOAD, run.pinned_line(size), size, run.any_mask())
        run.access(LOAD, line, size, FULL_MASK)
    run.barrier()
    # every miss-table entry busy, S1 misses and parks, S2 hits, S3 arrives
    run.l1_mode(60, 100, 1, 2)
    for size in range(3):
        for _ in range(PARKING_MISSES):
            run.access(LOAD, run.free_line(miss_tags, 0), 0, FULL_MASK)
        first = run.free_line(miss_tags, size)
        second = run.pinned_line(size)
        third = run.free_line(miss_tags, size) if size != 1 else run.pinned_line(size)
        run.access(STORE, first, size, run.any_mask(), beat_gaps=(1, 1, 1))
        run.access(STORE, second, size, run.any_mask())
        run.access(STORE, third, size, run.split_mask(), beat_gaps=(0, 3, 0))
        for line in (first, second, third):
            run.access(LOAD, line, size, FULL_MASK)
        run.barrier()
    # full-mask stores that need no fill, then load misses
    run.l1_mode(10, 40, 1, 4)
    for size in range(3):
        for _ in range(PARKING_MISSES):
            run.access(STORE, run.free_line(miss_tags, size), size, FULL_MASK, beat_gaps=(0, 1, 0))
        for _ in range(PARKING_MISSES):
            run.access(LOAD, run.free_line(miss_tags, size), size, run.any_mask())
    run.walk(FLUSH)
    store_at_replay(run)
    run.walk(FLUSH)
    store_stream_miss(run)
    run.walk(FLUSH)
    claim_after_miss(run)
    run.walk(FLUSH)
    claim_at_evict(run)
    run.walk(FLUSH)
    run.end()
    return run


def store_at_replay(run):
    """A load miss and a younger store to its line, with the store swept across the load's replay."""
    # The L1 timing is fixed, so that the replay comes about 14 cycles after the load is accepted.
    run.l1_mode(2, 2, 1, 1)
    for gap in range(17):
        line = (run.rng.randrange(1 << 27) << 6 | 32 + gap) & LINE_MASK
        run.barrier()
        run.access(LOAD, line, 0, FULL_MASK)
        run.access(STORE, line, 0, run.partial_pair_mask(), gap=gap)
        # A load queued behind the store would hold the replay back until both had passed C.
        run.access(LOAD, line, 0, FULL_MASK, gap=30)


def store_stream_miss(run):
    """Stores back to back on pinned lines with a load miss among them. The first beat four
    stores behind the load takes the set whose last operation is at C while the load parks at
    T1, so its claim fails and the beat waits for the set. When the store right behind the load
    writes the load's line, the operation at C parks as well, and the set is freed only by
    its replay."""
    run.l1_mode(20, 40, 1, 2)
    for first in ((2, 1), (1, 2)):
        for waiting in range(3):
            for same_line in (False, True):
                run.barrier()
                missing = (run.rng.randrange(1 << 27) << 6 | run.rng.randrange(32, 64)) & LINE_MASK
                stored = []
                for index, size in enumerate(list(first) + [None, 0, 0, 0, waiting, 0, 0, 0]):
                    if size is None:
                        run.access(LOAD, missing, 0, FULL_MASK)
                        continue
                    line = missing if same_line and index == len(first) + 1 else run.pinned_line(size)
                    stored.append((line, size))
                    run.access(STORE, line, size, run.rng.choice((FULL_MASK, run.pair_mask())))
                for line, size in stored:
                    run.access(LOAD, line, size, FULL_MASK)


def claim_after_miss(run):
    """A 64-bit or 128-bit load whose second-to-last line misses, then a store to that line and
    five more stores. The fourth store takes the set of the one at C one cycle after the miss,
    while the load's last operation hits at T1, so the claim fails because a miss is now
    outstanding. The store at C then parks behind the miss, and its replay must still write its
    own data."""
    run.l1_mode(20, 40, 1, 2)
    for size, missing_index in ((1, 0), (2, 2)):
        for waiting in range(3):
            line = (run.rng.randrange(1 << 27) << 6 | run.rng.randrange(32, 60)) & LINE_MASK
            missing = line + missing_index
            run.barrier()
            for k in range(beats_of(size)):
                if line + k != missing:
                    run.access(LOAD, line + k, 0, FULL_MASK)
            run.barrier()
            run.access(LOAD, line, size, FULL_MASK)
            run.access(STORE, missing, 0, run.pair_mask())
            stored = [(missing, 0)]
            for store_size in (0, 0, waiting, 0, 0):
                other = run.pinned_line(store_size)
                stored.append((other, store_size))
                run.access(STORE, other, store_size, FULL_MASK)
            for other, store_size in stored:
                run.access(LOAD, other, store_size, FULL_MASK)


def claim_at_evict(run):
    """A 64-bit store whose first line misses on a set of dirty lines, behind a 128-bit store and
    ahead of two more stores and a 128-bit store with back-to-back beats. Its first operation
    evicts at T1 while its last one is at C, where the 128-bit store takes its set. The claim
    fails, and the beats that follow must wait until the first beat has its set."""
    run.l1_mode(20, 40, 1, 2)
    for first in ((2,), (2, 1), (1, 2)):
        for _ in range(2):
            set_index = run.rng.randrange(32, 63)
            run.barrier()
            for _ in range(4):
                run.access(STORE, (run.rng.randrange(1 << 27) << 6 | set_index) & LINE_MASK, 0, FULL_MASK)
            run.barrier()
            stored = []
            for size in first:
                line = run.pinned_line(size)
                stored.append((line, size))
                run.access(STORE, line, size, run.rng.choice((FULL_MASK, run.pair_mask())))
            missing = (run.rng.randrange(1 << 27) << 6 | set_index) & LINE_MASK
            run.access(STORE, missing, 1, run.pair_mask())
            stored.append((missing, 1))
            for size in (0, 0, 2, 0, 0, 0):
                line = run.pinned_line(size)
                stored.append((line, size))
                run.access(STORE, line, size, run.rng.choice((FULL_MASK, run.pair_mask())))
            for line, size in stored:
                run.access(LOAD, line, size, FULL_MASK)


def apb():
    run = Run("apb", 808)
    run.l1_mode(5, 20, 1, 4)
    # APB-domain registers and decoding
    run.apb_read(ID, ID_VALUE)
    run.apb_read(SCRATCH, 0)
    for value in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000001, 0x80000000):
        run.apb_write(SCRATCH, value)
        run.apb_read(SCRATCH, value)
    run.apb_write(SCRATCH | 3, 0x13572468)
    run.apb_read(SCRATCH | 2, 0x13572468)
    run.apb_read(SCRATCH | 1, 0x13572468)
    run.apb_write(ID, 0)
    run.apb_read(ID | 3, ID_VALUE)
    for address in (0x020, 0x024, 0x03C, 0x040, 0x104, 0x800, 0xFFC):
        run.apb_read(address, 0, error=1)
        run.apb_write(address, 0xFFFFFFFF, error=1)
    run.apb_read(SCRATCH, 0x13572468)
    # core-domain registers at rest
    for address in (CONTROL, STATUS, ERROR, HITS, MISSES, EVICTS):
        run.apb_read(address, 0)
    # miss-table entries in use, with the fills held back
    pin_tag = run.rng.randrange(1 << 26)
    miss_tags = [run.rng.randrange(1 << 27) for _ in range(6)]
    run.control(FILL_HOLD, 1)
    lines = [(miss_tags[0] << 6 | set_index) & LINE_MASK for set_index in (40, 44, 48)]
    for line in lines:
        run.access(LOAD, line, 0, FULL_MASK)
    run.wait(100)
    run.apb_read(STATUS, 3 << 4)
    run.apb_read(CONTROL, 0)
    for set_index in range(52, 52 + 4 * (PARKING_MISSES - len(lines)), 4):
        run.access(LOAD, (miss_tags[1] << 6 | set_index) & LINE_MASK, 0, FULL_MASK)
    run.wait(100)
    run.apb_read(STATUS, STAGE_DEPTH << 4)
    run.control(FILL_HOLD, 0)
    run.barrier()
    run.apb_read(STATUS, 0)
    # a fill with no open request
    run.control(BOGUS_FILL, 6)
    run.barrier()
    run.apb_read(ERROR, 1 | 6 << 4)
    run.apb_write(ERROR, 0)
    run.apb_read(ERROR, 1 | 6 << 4)
    run.apb_write(ERROR, 0xFFFFFFFE)
    run.apb_read(ERROR, 1 | 6 << 4)
    run.control(BOGUS_FILL, 7)
    run.barrier()
    run.apb_read(ERROR, 1, mask=1)
    run.apb_write(ERROR, 1)
    run.apb_read(ERROR, 0)
    # hit, miss and evict counters
    run.warm(pin_tag, 4, 0, 32)
    run.apb_read(HITS, source=HITS_SAVE)
    hit_operations = 0
    for _ in range(20):
        size = run.size()
        kind = run.rng.choice((LOAD, STORE))
        run.access(kind, run.pinned_line(size), size, run.any_mask())
        hit_operations += beats_of(size)
    run.barrier()
    run.apb_read(HITS, hit_operations, source=HITS_DELTA)
    run.apb_read(MISSES, source=FILL_COUNT)
    run.apb_read(EVICTS, source=EVICT_COUNT)
    # writes to read-only core registers and a CONTROL write of zero change nothing
    for address in (STATUS, HITS, MISSES, EVICTS):
        run.apb_write(address, 0xFFFFFFFF, error_checked=False)
    run.apb_write(CONTROL, 0)
    run.apb_read(HITS, hit_operations, source=HITS_DELTA)
    run.apb_read(MISSES, source=FILL_COUNT)
    run.apb_read(EVICTS, source=EVICT_COUNT)
    run.apb_read(CONTROL, 0)
    run.apb_read(STATUS, 0)

    # MISSES is checked against the fill requests, so no store here covers a whole line.
    def traffic(count, tags):
        for _ in range(count):
            size = run.size()
            kind = run.rng.choice((LOAD, STORE))
            if run.model.pin_tags and run.rng.random() < 0.5:
                line = run.pinned_line(size)
            else:
                line = run.free_line(tags, size)
            if kind == LOAD and not run.model.known(line, size):
                kind = STORE
            run.access(kind, line, size, run.any_mask() if kind == LOAD else run.partial_pair_mask())

    # flush under traffic: every dirty line reaches the L1, lines stay valid
    traffic(40, miss_tags)
    run.walk(FLUSH, loads_follow=True)
    for _ in range(10):
        size = run.size()
        run.access(LOAD, run.pinned_line(size), size, FULL_MASK)
    run.apb_read(CONTROL, 0)
    run.apb_read(STATUS, 0)
    # invalidate drops dirty pinned lines, so loads see the flushed copies again
    for _ in range(12):
        size = run.size()
        run.access(STORE, run.pinned_line(size), size, run.pair_mask())
    run.walk(INVALIDATE, quiet_before=True)
    for _ in range(12):
        size = run.size()
        line = (pin_tag + run.rng.randrange(4)) << 6 | run.rng.randrange(0, 32 - beats_of(size) + 1)
        run.access(LOAD, line, size, FULL_MASK)
    # both bits: flush, then invalidate, under traffic
    traffic(30, miss_tags + [pin_tag])
    run.walk(FLUSH | INVALIDATE, loads_follow=True)
    for _ in range(12):
        size = run.size()
        line = (pin_tag + run.rng.randrange(4)) << 6 | run.rng.randrange(0, 32 - beats_of(size) + 1)
        run.access(LOAD, line, size, FULL_MASK)
    # invalidate with loads offered while it runs, on lines that no store has changed since
    run.barrier()
    lines = []
    for _ in range(16):
        size = run.size()
        line = (pin_tag + run.rng.randrange(4)) << 6 | run.rng.randrange(0, 32 - beats_of(size) + 1)
        lines.append((line, size))
        run.access(LOAD, line, size, FULL_MASK)
    run.walk(INVALIDATE, loads_follow=True)
    for line, size in lines:
        run.access(LOAD, line, size, run.any_mask())
    run.barrier()
    run.apb_read(MISSES, source=FILL_COUNT)
    run.apb_read(EVICTS, source=EVICT_COUNT)
    run.apb_read(SCRATCH, run.scratch)
    run.end(fills_checked=True)
    return run


def core_reset():
    run = Run("core_reset", 909)
    run.l1_mode(20, 60, 10, 30)
    run.apb_write(SCRATCH, 0x600DF00D)
    run.control(BOGUS_FILL, 5)
    run.barrier()
    run.apb_read(ERROR, 1 | 5 << 4)
    clean_tag = run.rng.randrange(1 << 27)
    dirty_tags = [run.rng.randrange(1 << 27) for _ in range(6)]
    clean_lines = [(clean_tag << 6 | s) & LINE_MASK for s in range(0, 60, 4)]
    for line in clean_lines[:6]:
        run.access(LOAD, line, 2, FULL_MASK)
    # misses and evicts in flight when the reset comes
    for _ in range(40):
        size = run.size()
        run.access(STORE, run.free_line(dirty_tags, size, range(0, 64)), size, run.pair_mask())
        if run.rng.random() < 0.3:
            run.access(LOAD, run.rng.choice(clean_lines), 2, run.any_mask())
    # The fill after the release must be flagged with its own id, not the id 5 that the reset
    # cleared. It comes at the fourth clk edge, because the block loses a fill at the first three.
    run.core_reset(3, 40, release_fill=6, fill_edge=4)
    # first access as soon as the tag clear ends, and no walk from the write during the reset
    run.access(LOAD, clean_lines[0], 2, FULL_MASK)
    run.apb_read(CONTROL, 0)
    run.apb_read(ERROR, 1 | 6 << 4)
    run.apb_write(ERROR, 1)
    run.apb_read(ERROR, 0)
    run.apb_read(SCRATCH, 0x600DF00D)
    run.apb_read(ID, ID_VALUE)
    run.l1_mode(5, 20, 1, 4)
    fresh_tags = [run.rng.randrange(1 << 27) for _ in range(6)]
    for _ in range(40):
        size = run.size()
        line = run.free_line(fresh_tags, size, range(0, 64))
        run.access(STORE, line, size, run.any_mask())
        run.access(LOAD, line, size, FULL_MASK)
        run.access(LOAD, run.rng.choice(clean_lines), 2, run.any_mask())
    run.barrier()
    run.apb_read(MISSES, source=FILL_COUNT)
    run.apb_read(EVICTS, source=EVICT_COUNT)
    # a second reset with return beats in flight and ret_ready toggling
    run.ret_mode(40)
    for _ in range(12):
        run.access(LOAD, run.rng.choice(clean_lines), 2, FULL_MASK)
    run.core_reset(2, 12, late_read=True)
    run.ret_mode(100)
    for line in clean_lines:
        run.access(LOAD, line, 2, FULL_MASK)
    run.barrier()
    run.apb_read(EVICTS, source=EVICT_COUNT)
    # After a third reset, a coalesced 64-bit load on two lines allocates both. Their replays must
    # not count as hits.
    run.core_reset(3, 20)
    run.access(LOAD, run.rng.randrange(1 << 27) << 6 | 20, 1, FULL_MASK)
    run.barrier()
    run.apb_read(MISSES, run.operations)
    run.apb_read(HITS, 0)
    kept_credits(run)
    # Last, a fourth reset is asserted in a cycle in which a line-out message is sent, while store
    # misses still send fill requests. line_out_valid must fall at the first edge of the reset.
    run.l1_mode(20, 60, 10, 30)
    stream_tags = [run.rng.randrange(1 << 27) for _ in range(6)]
    for _ in range(32):
        size = run.size()
        run.access(STORE, run.free_line(stream_tags, size, range(0, 32)), size, run.pair_mask())
    run.core_reset(0, 8, on_line_out=True)
    run.access(LOAD, run.rng.randrange(1 << 27) << 6 | 8, 2, FULL_MASK)
    run.barrier()
    run.apb_read(MISSES, run.operations)
    run.apb_read(HITS, 0)
    run.end(fills_checked=True)
    return run


def kept_credits(run):
    """Store hits while the L1 keeps 6, 7 and then all 8 line-out credits. Each round sends one
    coalesced 32-bit load miss for every credit kept, in sets that the warm lines do not use, and
    the L1 answers their fills within four cycles. Once the misses are done, 32-bit stores to the
    warm lines are offered back to back for 2,500 line operations."""
    run.l1_mode(1, 2, 1, 2)
    warm_tag = run.rng.randrange(1 << 26)
    run.warm(warm_tag, 4, 32, 16)
    for kept in (6, 7, 8):
        miss_tag = run.rng.randrange(1 << 26, 1 << 27)
        run.keep_credits(kept)
        for index in range(kept):
            run.access(LOAD, miss_tag << 6 | 48 + index, 0, FULL_MASK)
        run.barrier()

        def block():
            for _ in range(50):
                run.access(STORE, run.pinned_line(0), 0, run.rng.choice((FULL_MASK, run.pair_mask())))

        run.control(WINDOW_START, KEPT_CREDITS_WINDOW, kept)
        run.repeat(50, block)
        run.control(WINDOW_END, KEPT_CREDITS_WINDOW)
        run.access(STORE, run.pinned_line(0), 0, FULL_MASK)
        run.keep_credits(0)
        run.barrier()
    for tag in range(warm_tag, warm_tag + 4):
        for first in range(32, 48, 4):
            run.access(LOAD, tag << 6 | first, 2, FULL_MASK)


def apb_reset():
    run = Run("apb_reset", 1010)
    run.l1_mode(5, 30, 1, 6)
    run.apb_write(SCRATCH, 0xC0FFEE11)
    run.control(BOGUS_FILL, 3)
    run.barrier()
    run.apb_read(ERROR, 1 | 3 << 4)
    pin_tag = run.rng.randrange(1 << 26)
    run.warm(pin_tag, 4, 0, 32)
    miss_tags = [run.rng.randrange(1 << 27) for _ in range(6)]
    # Each reset cuts a core register access short. The first access after it has its setup phase
    # in the pclk cycle of the release (edge 1) or in the next one (edge 2).
    for scratch_after, first, first_edge in ((0x0BADCAFE, ERROR, 1), (0x7E57AB1E, SCRATCH, 1), (0x31415927, ID, 2)):
        run.apb_reset(3, 6, scratch_after, 1 | 3 << 4, first, first_edge, True)
        for _ in range(60):
            size = run.size()
            line = run.pinned_line(size) if run.rng.random() < 0.7 else run.free_line(miss_tags, size)
            kind = LOAD if run.rng.random() < 0.6 else STORE
            run.access(kind, line, size, run.any_mask())
        run.control(APB_WAIT)
        run.apb_read(SCRATCH, scratch_after)
        run.apb_read(ID, ID_VALUE)
        run.apb_read(ERROR, 1 | 3 << 4)
    # Resets with no access in flight, each after an ERROR clear that was answered and a new fill
    # error. Taking the clear again would lose the new error. The two rounds differ by an odd
    # number of core-register accesses.
    for error_id, scratch_after in ((4, 0x27182818), (5, 0x16180339)):
        run.apb_write(ERROR, 1)
        run.control(BOGUS_FILL, error_id)
        run.barrier()
        run.apb_reset(3, 6, scratch_after, 1 | error_id << 4, ERROR, 1, False)
        run.control(APB_WAIT)
        run.apb_read(ERROR, 1 | error_id << 4)
    # A reset with hits in flight, after which the issue port gets a load and the line-in port an
    # unrequested fill in the first clk cycle, while ERROR is read from the pclk cycle of the
    # release. The hits all finish before the release.
    run.apb_write(ERROR, 1)
    run.apb_read(ERROR, 0)
    run.barrier()
    run.apb_reset(3, 12, 0x57A6E001, 1 | 6 << 4, ERROR, 1, False, release_fill=6)
    for _ in range(24):
        size = run.size()
        kind = LOAD if run.rng.random() < 0.6 else STORE
        run.access(kind, run.pinned_line(size), size, run.any_mask())
    run.control(APB_RELEASED)
    run.access(LOAD, run.pinned_line(2), 2, FULL_MASK)
    run.access(STORE, run.pinned_line(1), 1, run.any_mask())
    for _ in range(20):
        size = run.size()
        line = run.pinned_line(size) if run.rng.random() < 0.7 else run.free_line(miss_tags, size)
        kind = LOAD if run.rng.random() < 0.6 else STORE
        run.access(kind, line, size, run.any_mask())
    run.control(APB_WAIT)
    run.apb_read(ERROR, 1 | 6 << 4)
    run.barrier()
    run.apb_read(MISSES, source=FILL_COUNT)
    run.apb_read(EVICTS, source=EVICT_COUNT)
    run.end(fills_checked=True)
    return run


def mix():
    run = Run("mix", 1111)
    pin_tag = run.rng.randrange(1 << 26)
    run.l1_mode(1, 40, 1, 10)
    run.warm(pin_tag, 4, 0, 32)
    miss_tags = [run.rng.randrange(1 << 27) for _ in range(7)]
    for phase in range(6):
        run.ret_mode(run.rng.choice((100, 70, 40)))
        run.l1_mode(run.rng.randrange(1, 10), run.rng.randrange(10, 90), 1, run.rng.randrange(2, 30))
        if phase % 2:
            run.crowded(30, run.rng.randrange(32, 56))
        for _ in range(80):
            size = run.size()
            pinned = run.rng.random() < 0.5
            line = run.pinned_line(size) if pinned else run.free_line(miss_tags, size)
            kind = LOAD if run.rng.random() < 0.5 else STORE
            mask = run.rng.choice((run.any_mask(), run.pair_mask(), FULL_MASK, run.split_mask()))
            gap = run.rng.choice((0, 0, 0, 1, 5))
            gaps = tuple(run.rng.choice((0, 0, 1, 4)) for _ in range(3))
            if run.rng.random() < 0.1 and (line & 63) not in (31 - beats_of(size), 63 - beats_of(size)):
                base = line
                offsets = [run.rng.randrange(2) for _ in range(LANES)]
                if kind == LOAD:
                    run.load(base, offsets, size, mask, gap)
                else:
                    run.store(base, offsets, size, mask, gap, gaps)
            else:
                run.access(kind, line, size, mask, gap, gaps)
        if phase in (1, 3):
            run.walk(FLUSH, loads_follow=phase == 3)
            for _ in range(8):
                size = run.size()
                run.access(LOAD, run.pinned_line(size), size, run.any_mask())
    run.ret_mode(100)
    run.walk(FLUSH)
    run.end()
    return run


def replay_order():
    run = Run("replay_order", 1212)
    # A full miss table, then loads and stores over two or three neighbouring offsets with dense
    # masks, so that loads and younger stores of one line and lane park deep in the replay queue.
    for burst in range(120):
        run.l1_mode(run.rng.randrange(10, 150), 200, 2, run.rng.randrange(3, 20))
        for _ in range(PARKING_MISSES):
            run.access(LOAD, run.rng.randrange(1 << 33), 0, FULL_MASK)
        base = run.rng.randrange(1 << 33)
        spread = run.rng.choice((2, 2, 3))
        for _ in range(12):
            size = run.rng.choice((0, 0, 1, 2))
            offsets = [run.rng.randrange(spread) for _ in range(LANES)]
            if run.rng.random() < 0.5:
                run.load(base, offsets, size, run.any_mask(0.9))
            else:
                run.store(base, offsets, size, run.any_mask(0.9))
    run.walk(FLUSH)
    late_hit(run)
    settled_traffic(run)
    run.walk(FLUSH)
    run.end()
    return run


def late_hit(run):
    """Misses on lines X to X+3 with loads and stores parked behind them, then hits to those lines
    about 30 cycles after their fills, each request and fill at a fixed cycle."""
    run.l1_mode(2, 6, 1, 2)
    line = run.rng.randrange(1 << 27) << 6 | 24
    run.barrier()
    run.settle()
    run.schedule()
    # The L1 answers in cycles 25, 30, 20, 28 and 67, and the block samples each fill at the next edge.
    for k, cycle in enumerate((26, 31, 21, 29, 68)):
        run.fill_at(line + k, cycle)
    run.access(STORE, line, 0, 0x00402880, at=0)
    run.access(LOAD, line, 0, FULL_MASK, at=1)
    run.access(LOAD, line, 0, FULL_MASK, at=2)
    run.access(LOAD, line, 1, FULL_MASK, at=4)
    run.access(LOAD, line, 1, FULL_MASK, at=5)
    run.access(LOAD, line, 2, 0x01800021, at=7)
    run.access(LOAD, line + 1, 2, FULL_MASK, at=37)
    run.access(STORE, line, 1, 0xFFFFFEFF, at=46)
    for first, size, mask, cycle in ((0, 0, 0x77FC2F9F, 53), (3, 0, FULL_MASK, 57), (0, 1, 0x40020000, 58),
                                     (3, 1, FULL_MASK, 63), (0, 2, 0x00000002, 64)):
        run.access(LOAD, line + first, size, mask, at=cycle, settle=True)
    run.barrier()
    run.schedule(False)
    run.settle(False)
    # A store miss on line Y, a load of Y that reaches T1 as the STAGE of Y enters C, with nothing
    # parked on Y before it, and three cycles later a 128-bit load of the lines up to Y, swept
    # across the fill.
    for cycle in range(22, 29):
        line = run.rng.randrange(1 << 27) << 6 | 4 * cycle - 60
        run.barrier()
        run.settle()
        run.schedule()
        for k, fill in enumerate((14, 15, 16, 24)):
            run.fill_at(line + k, fill)
        run.access(LOAD, line, 1, FULL_MASK, at=0)
        run.access(LOAD, line + 2, 0, FULL_MASK, at=1)
        run.access(STORE, line + 3, 0, run.partial_pair_mask(), at=2)
        run.access(LOAD, line + 3, 0, run.any_mask(), at=cycle, settle=True)
        run.access(LOAD, line, 2, run.any_mask(), at=cycle + 3, settle=True)
        run.barrier()
        run.schedule(False)
        run.settle(False)


def settled_traffic(run):
    """Rounds on four lines X to X+3: a store miss and loads parked behind it, a 128-bit load that
    brings in the other lines and a load miss elsewhere, then loads and stores of every size, two to
    six cycles apart, until about 60 cycles after the fills. Each load is timed once the misses of
    its lines are no longer in flight. Every other round brings the lines in with a 128-bit store of
    all lanes, which needs no fill, and every fourth round first fills the four ways of their sets
    with dirty lines, so that the store's operations wait for the evict slot in turn."""
    for round_index in range(24):
        line = run.rng.randrange(1 << 27) << 6 | run.rng.randrange(0, 48)
        other = run.rng.randrange(1 << 27) << 6 | run.rng.randrange(56, 64)
        run.l1_mode(5, 20, 1, 2)
        if round_index % 4 == 3:
            for _ in range(4):
                run.access(STORE, run.rng.randrange(1 << 27) << 6 | line & 63, 2, run.pair_mask())
        run.barrier()
        run.settle()
        run.schedule()
        if round_index % 2 == 0:
            run.access(STORE, line, 0, run.any_mask(), at=0)
            run.access(LOAD, line, 0, run.any_mask(), at=1)
            run.access(LOAD, line, 1, run.any_mask(), at=4)
            run.access(LOAD, line, 2, run.any_mask(), at=7)
            end = 100
        else:
            run.access(STORE, line, 2, FULL_MASK, at=0)
            end = 70
        run.access(LOAD, other, 0, FULL_MASK, at=run.rng.randrange(9, 12))
        cycle = 12
        while cycle < end:
            cycle += run.rng.randrange(2, 7)
            size = run.size()
            first = line + run.rng.randrange(0, 4 - beats_of(size) + 1)
            mask = run.rng.choice((FULL_MASK, run.any_mask(), run.pair_mask(), run.split_mask()))
            if run.rng.random() < 0.6:
                run.access(LOAD, first, size, mask, at=cycle, settle=True)
            else:
                run.access(STORE, first, size, mask, at=cycle)
        run.barrier()
        run.schedule(False)
        run.settle(False)


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    for build in (workload, latency, dirty, divergent, masks, ret_stall, store_gap, apb, core_reset, apb_reset, mix, replay_order,
                  mixes, mixes_pairs):
        run = build()
        run.write()
        print(f"{run.name}: {len(run.words)} words, {run.timed_loads} timed loads")


if __name__ == "__main__":
    main()
