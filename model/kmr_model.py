# Incahuasi-KMR bit-exact reference model

from dataclasses import dataclass, field


RECIP_ENTRIES = 512
FLUSH_POSITIONS = 31
PERIOD_LIMIT = 65535
WRITE_DELAY = 8
SYNC_DELAY = 2
TRANSFER_DELAY = 28
REQUEST_LEAD = 3
# cycles from an unblended frame's first offer to the edge at which stale takes held
STORE_LOAD_DELAY = 4
ABANDON_GRACE = 2

# status bits
KEY_MISMATCH = 1 << 0
SHORT_LINE = 1 << 1
LONG_LINE = 1 << 2
EARLY_SOF = 1 << 3
STRAY = 1 << 4
PREV_UNDERFLOW = 1 << 5
PREV_ALIGN = 1 << 6

# register offsets
CTRL = 0x00
FRAME_SIZE = 0x04
EPSILON = 0x08
BLUR = 0x0C
TEMPORAL = 0x10
STATUS = 0x14
IDENTITY = 0x18

RESET_VALUES = {
    CTRL: 0,
    FRAME_SIZE: 1280 | 720 << 16,
    EPSILON: 1024,
    BLUR: 64 | 32 << 16,
    TEMPORAL: 128,
}

WRITE_MASKS = {
    CTRL: 0x00000033,
    FRAME_SIZE: 0x07FF07FF,
    EPSILON: 0x0000FFFF,
    BLUR: 0x00FF01FF,
    TEMPORAL: 0x000001FF,
}

# stimulus word bits
GUIDE_VALID = 1 << 10
GUIDE_USER = 1 << 11
GUIDE_LAST = 1 << 12
KEY_SHIFT = 13
KEY_VALID = 1 << 23
KEY_USER = 1 << 24
KEY_LAST = 1 << 25
CORE_RESET = 1 << 26
CONTROL_RESET = 1 << 27

# stream entry bits
ENTRY_USER = 1 << 10
ENTRY_LAST = 1 << 11
ENTRY_MARK = 1 << 12
ENTRY_ASKS = 1 << 13
ENTRY_OPTIONAL = 1 << 14
ENTRY_CYCLE_SHIFT = 16

# frame store instructions
STORE_WITHHOLD = 1
STORE_FLIP_USER = 2
STORE_FLIP_LAST = 3


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def check_unsigned(value, bits):
    assert 0 <= value < 1 << bits, (value, bits)


def check_signed(value, bits):
    assert -(1 << (bits - 1)) <= value < 1 << (bits - 1), (value, bits)


# Coefficient: reciprocal table

def recip_table(entries=RECIP_ENTRIES):
    assert entries in (128, 256, 512)
    table = []
    for index in range(entries):
        numerator = (1 << 17) * entries
        denominator = 2 * entries + 2 * index + 1

        # round half up
        value = (2 * numerator + denominator) // (2 * denominator)
        check_unsigned(value, 16)
        table.append(value)
    return table


def leading_one(value):
    assert value > 0
    return value.bit_length() - 1


def recip_index(denominator, entries):
    index_bits = entries.bit_length() - 1
    lead = leading_one(denominator)

    # bits below the leading one, zeros shifted in
    return ((denominator << index_bits) >> lead) & (entries - 1)


# Coefficient: gain and offset

def coefficient(si, sp, sii, sip, eps, table):
    variance = 9 * sii - si * si
    covariance = 9 * sip - si * sp
    denominator = variance + 81 * eps
    check_unsigned(variance, 25)
    check_signed(covariance, 26)

    if denominator == 0:
        gain = 0
    else:
        lead = leading_one(denominator)
        assert lead <= 24
        index = recip_index(denominator, len(table))
        product = covariance * table[index] + (1 << (8 + lead))
        gain = clamp(product >> (9 + lead), -512, 511)

    moment = 128 * sp - gain * (si - 4608)
    check_signed(moment, 23)
    offset = clamp(((moment * 7282 + (1 << 23)) >> 24) + 256, 0, 1023)
    return gain, offset


# Window with edge replication

def window(plane, column, row):
    height = len(plane)
    width = len(plane[0])
    values = []
    for row_step in (-1, 0, 1):
        line = plane[clamp(row + row_step, 0, height - 1)]
        for column_step in (-1, 0, 1):
            values.append(line[clamp(column + column_step, 0, width - 1)])
    return values


# Moment

def moment_sums(guide, key):
    height = len(guide)
    width = len(guide[0])
    sums = []
    for row in range(height):
        line = []
        for column in range(width):
            guides = window(guide, column, row)
            keys = window(key, column, row)
            si = sum(guides)
            sp = sum(keys)
            sii = sum(value * value for value in guides)
            sip = sum(a * b for a, b in zip(guides, keys))
            check_unsigned(si, 14)
            check_unsigned(sp, 14)
            check_unsigned(sii, 24)
            check_unsigned(sip, 24)
            line.append((si, sp, sii, sip))
        sums.append(line)
    return sums


def coefficients(guide, key, eps, entries=RECIP_ENTRIES):
    table = recip_table(entries)
    gains = []
    offsets = []
    for line in moment_sums(guide, key):
        gain_line = []
        offset_line = []
        for si, sp, sii, sip in line:
            gain, offset = coefficient(si, sp, sii, sip, eps, table)
            gain_line.append(gain)
            offset_line.append(offset)
        gains.append(gain_line)
        offsets.append(offset_line)
    return gains, offsets


# Apply

def apply_sample(sa, sb, centre):
    check_signed(sa, 14)
    check_unsigned(sb, 14)
    product = sa * (centre - 512) + 256 * sb - 589824
    check_signed(product, 24)
    return clamp((product * 7282 + (1 << 22)) >> 23, 0, 1023)


def apply_gain(gains, offsets, guide):
    height = len(guide)
    width = len(guide[0])
    result = []
    for row in range(height):
        line = []
        for column in range(width):
            sa = sum(window(gains, column, row))
            sb = sum(window(offsets, column, row))
            line.append(apply_sample(sa, sb, guide[row][column]))
        result.append(line)
    return result


# Shrink/grow

def step_value(field_value):
    field_value &= 3
    if field_value >= 2:
        return field_value - 4
    return field_value


def shrink_grow(plane, field_value):
    step = step_value(field_value)
    if step == 0:
        return [list(line) for line in plane]
    height = len(plane)
    width = len(plane[0])
    result = []
    for row in range(height):
        line = []
        for column in range(width):
            values = window(plane, column, row)
            if step > 0:
                line.append(max(values))
            else:
                line.append(min(values))
        result.append(line)
    return result


# Blur

def blur_weight(current, previous, w_base, w_gain):
    gradient = abs(current - previous)
    return min(256, min(w_base, 256) + ((gradient * w_gain) >> 4))


def blur_step_plain(state, sample, weight):
    return clamp(state + ((weight * (sample - state) + 128) >> 8), 0, 1023)


def blur_step_restructured(state, sample, weight):
    ahead = weight * sample + 128
    complement = 256 - weight
    return clamp((complement * state + ahead) >> 8, 0, 1023)


def blur_line(samples, w_base, w_gain, state=0):
    result = []
    for column, sample in enumerate(samples):
        if column == 0:
            weight = 256
        else:
            weight = blur_weight(sample, samples[column - 1], w_base, w_gain)
        plain = blur_step_plain(state, sample, weight)
        restructured = blur_step_restructured(state, sample, weight)
        assert plain == restructured, (state, sample, weight)
        state = plain
        result.append(state)
    return result


def blur(plane, w_base, w_gain):
    return [blur_line(line, w_base, w_gain) for line in plane]


# Temporal

def temporal_blend(state, previous, wt):
    weight = min(wt, 256)
    return clamp(previous + ((weight * (state - previous) + 128) >> 8), 0, 1023)


# Shadow copies

@dataclass(frozen=True)
class Shadow:
    enable: int
    blend: int
    shrink_grow: int
    width: int
    height: int
    eps: int
    w_base: int
    w_gain: int
    wt: int

    @staticmethod
    def from_registers(values):
        control = values[CTRL]
        size = values[FRAME_SIZE]
        blur_field = values[BLUR]
        return Shadow(
            enable=control & 1,
            blend=(control >> 1) & 1,
            shrink_grow=(control >> 4) & 3,
            width=clamp(size & 0x7FF, 8, 1280),
            height=max(4, (size >> 16) & 0x7FF),
            eps=values[EPSILON] & 0xFFFF,
            w_base=blur_field & 0x1FF,
            w_gain=(blur_field >> 16) & 0xFF,
            wt=values[TEMPORAL] & 0x1FF,
        )


def refine(guide, key, shadow, entries=RECIP_ENTRIES):
    gains, offsets = coefficients(guide, key, shadow.eps, entries)
    q = apply_gain(gains, offsets, guide)
    x = shrink_grow(q, shadow.shrink_grow)
    return blur(x, shadow.w_base, shadow.w_gain)


# Stream input, cycle by cycle

@dataclass
class Frame:
    index: int
    start: int
    shadow: Shadow
    blended: bool
    guide: list
    key: list
    fate: str = "open"
    end: int = -1
    cut: int = -1
    cut_by: str = ""
    line_starts: list = field(default_factory=list)
    period: int = 0
    drain_start: int = 0
    completion: int = 0
    rows_taken: int = 0
    positions: list = field(default_factory=list)
    position_index: dict = field(default_factory=dict)

    @property
    def width(self):
        return self.shadow.width

    @property
    def height(self):
        return self.shadow.height


@dataclass
class Options:
    control_delay: int = SYNC_DELAY
    write_delay: int = WRITE_DELAY
    completion_shift: int = 0
    entries: int = RECIP_ENTRIES


def decode_stimulus(word):
    return {
        "guide": word & 0x3FF,
        "guide_valid": bool(word & GUIDE_VALID),
        "guide_user": bool(word & GUIDE_USER),
        "guide_last": bool(word & GUIDE_LAST),
        "key": (word >> KEY_SHIFT) & 0x3FF,
        "key_valid": bool(word & KEY_VALID),
        "key_user": bool(word & KEY_USER),
        "key_last": bool(word & KEY_LAST),
        "core_reset": bool(word & CORE_RESET),
        "control_reset": bool(word & CONTROL_RESET),
    }


class StreamInput:
    """Input side of the block, exact to the cycle."""

    def __init__(self, stimulus, writes, clears=(), options=None):
        self.stimulus = list(stimulus)
        self.writes = sorted(writes)
        self.clears = list(clears)
        self.options = options or Options()

        self.values = dict(RESET_VALUES)
        self.pending = [
            (cycle + self.options.write_delay, address, data, cycle)
            for cycle, address, data in self.writes
        ]
        self.status_clears = {}
        self.enable_changes = []
        self.reset_cycles = set()
        self.events = []
        self.ambiguities = []
        self.frames = []

        self.current = None
        self.tail = None
        self.mode = "idle"
        self.column = 0
        self.row = 0
        self.pad_left = 0
        self.pad_value = (0, 0)
        self.long_drop = False
        self.history_complete = False
        self.history_size = None
        self.enable_low_seen = True
        self.disabled_start_seen = True
        self.last_completion = None
        self.flush_left = 0
        self.made = False
        self.cycle = 0

    # inputs and resets

    def word(self, cycle):
        if 0 <= cycle < len(self.stimulus):
            return self.stimulus[cycle]
        return 0

    def core_reset(self, cycle):
        if cycle < SYNC_DELAY:
            return True
        return bool(self.word(cycle - SYNC_DELAY) & CORE_RESET)

    def control_reset(self, cycle):
        delay = self.options.control_delay
        if cycle < delay:
            return True
        return bool(self.word(cycle - delay) & CONTROL_RESET)

    def ambiguous(self, text):
        self.ambiguities.append(f"cycle {self.cycle}: {text}")

    def event(self, bit, cycle=None):
        if cycle is None:
            cycle = self.cycle
        self.events.append((cycle + 1, bit, cycle))

    # registers

    def advance_registers(self, cycle, in_reset):
        enable_before = self.values[CTRL] & 1
        if in_reset:
            self.values = dict(RESET_VALUES)
        while self.pending and self.pending[0][0] <= cycle:
            effective, address, data, start = self.pending.pop(0)
            address &= 0x3C
            if in_reset:
                self.ambiguous(f"write of {address:#04x} started at {start} lost in control reset")
                continue
            if address in WRITE_MASKS:
                self.values[address] = data & WRITE_MASKS[address]
            elif address == STATUS:
                edge = effective
                self.status_clears[edge] = self.status_clears.get(edge, 0) | (data & 0x7F)
        for effective, address, data, start in self.pending:
            if in_reset and start <= cycle:
                self.ambiguous(f"write started at {start} overlaps control reset")
        if (self.values[CTRL] & 1) != enable_before:
            self.enable_changes.append(cycle)

    # frames

    def start_frame(self, cycle, pixel):
        self.cut_tail(cycle, "start")
        if self.mode != "idle":
            self.event(EARLY_SOF)
            self.abandon(cycle)
        elif self.last_completion is not None and cycle - self.last_completion - 1 < 8:
            self.ambiguous("frame start within 8 cycles of the previous completion")

        for start, address, data in self.writes:
            if cycle - 24 <= start <= cycle:
                self.ambiguous(f"write at {start} too close to the frame start at {cycle}")

        shadow = Shadow.from_registers(self.values)
        size = (shadow.width, shadow.height)
        candidate = bool(shadow.blend) and self.history_complete and self.history_size == size
        blended_by_enable = candidate and not self.enable_low_seen
        blended_by_start = candidate and not self.disabled_start_seen
        if blended_by_enable != blended_by_start:
            self.ambiguous("blend decision differs between the two readings of re-enabling")

        guide = [[None] * shadow.width for _ in range(shadow.height)]
        key = [[None] * shadow.width for _ in range(shadow.height)]
        frame = Frame(len(self.frames), cycle, shadow, blended_by_enable, guide, key)
        self.frames.append(frame)
        self.current = frame
        self.mode = "open"
        self.row = 0
        self.column = 0
        self.pad_left = 0
        self.flush_left = 0
        self.long_drop = False
        self.history_complete = False
        self.enable_low_seen = False
        self.disabled_start_seen = False
        self.take(cycle, pixel)

    def interrupted(self, frame, cycle, fate):
        frame.fate = fate
        frame.end = cycle

        # A collided frame's positions go on down the pipeline until the next
        # frame start or core reset cuts them.
        if fate == "collision":
            self.tail = frame
        else:
            frame.cut = cycle
            frame.cut_by = "reset" if fate == "reset" else "start"
        if frame.blended and frame.rows_taken > 3 and fate != "reset":
            self.ambiguous("blended frame interrupted after its matte began")
        if self.mode == "drain" and abs(frame.completion - cycle) <= 8:
            self.ambiguous("frame interrupted within 8 cycles of its completion")
        self.current = None
        self.mode = "idle"
        self.pad_left = 0
        self.flush_left = 0

    def abandon(self, cycle, fate="abandoned"):
        self.interrupted(self.current, cycle, fate)

    def cut_tail(self, cycle, cause):
        if self.tail is not None:
            self.tail.cut = cycle
            self.tail.cut_by = cause
            self.tail = None

    # positions

    def position(self, cycle, row=None, column=None):
        frame = self.current
        if row is not None:
            frame.position_index[(row, column)] = len(frame.positions)
        frame.positions.append(cycle)
        self.made = True

    def fill(self, cycle):
        frame = self.current
        if self.mode == "drain":
            for line in range(1, 4):
                begin = frame.line_starts[-1] + line * frame.period
                if begin <= cycle < begin + frame.width:
                    self.position(cycle, frame.height - 1 + line, cycle - begin)
                    self.flush_left = 0
                    if cycle == begin + frame.width - 1:
                        self.flush_left = FLUSH_POSITIONS
                    return
        if self.flush_left > 0:
            self.position(cycle)
            self.flush_left -= 1

    def complete(self):
        frame = self.current
        frame.fate = "complete"
        frame.end = frame.completion
        self.history_complete = True
        self.history_size = (frame.width, frame.height)
        self.last_completion = frame.completion
        self.current = None
        self.mode = "idle"

    def take(self, cycle, pixel):
        frame = self.current
        guide, key, last = pixel
        if self.column == 0:
            frame.line_starts.append(cycle)
            frame.rows_taken = self.row + 1
            self.flush_left = 0
        self.position(cycle, self.row, self.column)
        frame.guide[self.row][self.column] = guide
        frame.key[self.row][self.column] = key

        if self.column == frame.width - 1:
            if not last:
                self.event(LONG_LINE)
                self.long_drop = True
            self.end_line(cycle)
        elif last:
            self.event(SHORT_LINE)
            self.pad_left = frame.width - 1 - self.column
            self.pad_value = (guide, key)
            self.column += 1
        else:
            self.column += 1

    def pad(self, cycle):
        frame = self.current
        guide, key = self.pad_value
        self.position(cycle, self.row, self.column)
        frame.guide[self.row][self.column] = guide
        frame.key[self.row][self.column] = key
        self.pad_left -= 1
        if self.pad_left == 0:
            self.end_line(cycle)
        else:
            self.column += 1

    def end_line(self, cycle):
        frame = self.current
        self.row += 1
        self.column = 0
        self.flush_left = FLUSH_POSITIONS
        if self.row < frame.height:
            return

        # drain schedule
        last_start = frame.line_starts[-1]
        period = min(PERIOD_LIMIT, last_start - frame.line_starts[-2])
        frame.period = period
        frame.drain_start = last_start + period
        drain_end = last_start + 3 * period + frame.width - 1
        frame.completion = drain_end + FLUSH_POSITIONS + self.options.completion_shift
        if cycle >= frame.drain_start:
            self.ambiguous("last line still running when its drain is due")
        self.mode = "drain"

    def reset_core(self, cycle):
        self.reset_cycles.add(cycle)
        self.cut_tail(cycle, "reset")
        if self.current is not None:
            self.interrupted(self.current, cycle, "reset")
        if self.last_completion is not None and 0 <= cycle - self.last_completion <= 8:
            self.ambiguous("core reset within 8 cycles of a completion")
        self.mode = "idle"
        self.pad_left = 0
        self.flush_left = 0
        self.long_drop = False
        self.history_complete = False
        self.history_size = None
        self.last_completion = None

    def near_enable_change(self, cycle):
        return any(abs(cycle - change) <= 8 for change in self.enable_changes)

    # main loop

    def run(self):
        cycle = 0
        while True:
            if cycle >= len(self.stimulus) + 2 and self.mode == "idle" and not self.pending:
                break
            self.cycle = cycle
            self.step(cycle)
            cycle += 1
        self.end_cycle = cycle
        return self

    def step(self, cycle):
        self.made = False
        self.step_inputs(cycle)
        if self.current is not None and not self.made and not self.core_reset(cycle):
            self.fill(cycle)

    def step_inputs(self, cycle):
        self.advance_registers(cycle, self.control_reset(cycle))
        enable = self.values[CTRL] & 1
        if not enable:
            self.enable_low_seen = True

        if self.mode == "drain" and cycle > self.current.completion:
            self.complete()

        if self.core_reset(cycle):
            self.reset_core(cycle)
            return

        inputs = decode_stimulus(self.word(cycle))
        valid = inputs["guide_valid"]
        user = inputs["guide_user"]
        last = inputs["guide_last"]
        pixel = (inputs["guide"], inputs["key"], last)

        # guide and key check: TUSER and TLAST count only while TVALID is high
        differs = inputs["key_valid"] != valid or (
            valid and (inputs["key_user"] != user or inputs["key_last"] != last)
        )
        if differs:
            self.event(KEY_MISMATCH)
            if not enable and self.mode == "idle":
                self.ambiguous("guide and key differ while disabled")

        starts = valid and user and enable
        if valid and user and not enable and self.mode != "idle":
            self.ambiguous("TUSER while disabled and a frame is in progress")
        if starts and self.near_enable_change(cycle):
            self.ambiguous("frame start near a change of ENABLE")

        # pad positions
        # A pixel offered while a short line is padded cannot be taken. Above
        # the last row it is the next line's first pixel, so the frame stops.
        if self.pad_left > 0:
            if starts:
                self.start_frame(cycle, pixel)
                return
            last_row = self.row == self.current.height - 1
            self.pad(cycle)
            if valid:
                if not enable:
                    self.ambiguous("pixel during padding while disabled")
                self.event(STRAY)
                if not last_row:
                    self.abandon(cycle, "collision")
            return

        if not valid:
            return

        if starts:
            self.start_frame(cycle, pixel)
            return

        if user and self.mode == "idle":
            self.disabled_start_seen = True
            return

        # long line tail
        if self.long_drop:
            if self.mode == "idle":
                self.ambiguous("long line tail dropped after its frame completed")
            if last:
                self.long_drop = False
            return

        if self.mode == "open":
            self.take(cycle, pixel)
            return

        # no frame open
        if self.near_enable_change(cycle):
            self.ambiguous("pixel outside a frame near a change of ENABLE")
        if enable:
            self.event(STRAY)


# Expected results

@dataclass
class Outcome:
    transfers: list
    status: int
    ready_cycles: tuple
    prev_transfers: tuple
    store_entries: list
    frames: list
    ambiguities: list
    end_cycle: int
    mattes: list


def filled(plane):
    return [[0 if value is None else value for value in line] for line in plane]


def entry_flags(row, column, width):
    word = 0
    if row == 0 and column == 0:
        word |= ENTRY_USER
    if column == width - 1:
        word |= ENTRY_LAST
    return word


def transfer_cycle(frame, row, column):
    # matte (x, r) leaves with the third position after the one of (x, r + 3)
    index = frame.position_index.get((row + 3, column))
    if index is None or index + 3 >= len(frame.positions):
        return None
    return frame.positions[index + 3] + TRANSFER_DELAY


@dataclass
class Schedule:
    frame: Frame
    base: int
    states: list
    cycles: dict
    certain: set
    optional: set
    requests: dict


def schedule_frame(frame, base, options, reset_cycles=()):
    states = refine(filled(frame.guide), filled(frame.key), frame.shadow, options.entries)
    cycles = {}
    certain = set()
    optional = set()
    requests = {}

    # A core reset inside the grace cycles of a start ends them.
    grace_end = frame.cut + ABANDON_GRACE
    for cycle in sorted(reset_cycles):
        if frame.cut < cycle <= grace_end:
            grace_end = cycle
            break
    for row in range(frame.height):
        for column in range(frame.width):
            cycle = transfer_cycle(frame, row, column)
            if cycle is None:
                continue
            cycles[(row, column)] = cycle
            if frame.cut < 0 or cycle <= frame.cut:
                certain.add((row, column))
            elif frame.cut_by == "start" and cycle <= grace_end:
                optional.add((row, column))
            if frame.blended:
                request = cycle - REQUEST_LEAD
                if frame.cut_by == "reset" and request > frame.cut:
                    continue
                requests[request] = (row, column)
    if frame.fate == "complete":
        assert len(certain) == frame.width * frame.height, frame.index
    return Schedule(frame, base, states, cycles, certain, optional, requests)


def simulate_store(stream, schedules, store, load_delay, include_optional, trace=None):
    """The block's frame store counts and the testbench's FIFO, cycle by cycle."""
    mattes = [[list(line) for line in item.states] for item in schedules]
    pushes = {}
    requests = {}
    for number, item in enumerate(schedules):
        chosen = set(item.certain)
        if include_optional:
            chosen |= item.optional
        for place in chosen:
            cycle = item.cycles[place]
            assert cycle not in pushes, ("two transfers in one cycle", cycle)
            pushes[cycle] = (number, place)
        for cycle, place in item.requests.items():
            assert cycle not in requests, ("two requests in one cycle", cycle)
            requests[cycle] = (number, place)

    loads = set()
    for item in schedules:
        if not item.frame.blended:
            loads.add(item.frame.start + load_delay)

    withheld = {index for kind, index in store if kind == STORE_WITHHOLD}
    flips = {}
    for kind, index in store:
        if kind == STORE_FLIP_USER:
            flips[index] = flips.get(index, 0) ^ ENTRY_USER
        if kind == STORE_FLIP_LAST:
            flips[index] = flips.get(index, 0) ^ ENTRY_LAST

    events = []
    fifo = []
    head = 0
    held = 0
    stale = 0
    stale_before = 0
    discard_before = False
    ready_cycles = 0
    prev_transfers = 0
    last = max([stream.end_cycle] + list(pushes) + list(requests)) + 8

    for cycle in range(last):
        in_reset = stream.core_reset(cycle)
        quiet = in_reset and stream.core_reset(cycle - 1)
        if in_reset:
            fifo = []
            head = 0

        request = requests.get(cycle)
        if quiet:
            request = None
        # prev_tready is registered, so a discard follows the count of the cycle before
        discard = request is None and (stale_before >= 2 or (stale_before == 1 and not discard_before))
        if quiet:
            discard = False
        ready = request is not None or discard
        entry = fifo[head] if head < len(fifo) else None
        valid = entry is not None and entry[0] not in withheld
        taken = ready and valid
        if trace is not None and (ready or cycle in pushes):
            trace.append((cycle, request is not None, discard, valid, held, stale))
        if ready:
            ready_cycles += 1
            if entry is not None and entry[0] in withheld:
                withheld.discard(entry[0])

        # the position that asks
        up = 0
        down = 0
        if request is not None:
            number, (row, column) = request
            item = schedules[number]
            state = item.states[row][column]
            if not valid:
                events.append((cycle + 2, PREV_UNDERFLOW, cycle))
                up = 1
            elif stale == 0:
                word = entry[1] ^ flips.get(entry[0], 0)
                expected_flags = entry_flags(row, column, item.frame.width)
                if (word & (ENTRY_USER | ENTRY_LAST)) != expected_flags:
                    events.append((cycle + 2, PREV_ALIGN, cycle))
                state = temporal_blend(state, word & 0x3FF, item.frame.shadow.wt)
            mattes[number][row][column] = state
        elif discard and valid:
            down = 1

        if taken:
            head += 1
            prev_transfers += 1

        # matte transfer into the store
        push = pushes.get(cycle)
        if push is not None and not in_reset:
            number, (row, column) = push
            item = schedules[number]
            index = item.base + row * item.frame.width + column
            fifo.append((index, mattes[number][row][column] | entry_flags(row, column, item.frame.width)))

        held_next = held + (push is not None) - taken
        if cycle in loads:
            stale_next = held_next
        else:
            stale_next = stale + up - down
        if in_reset:
            held_next = 0
            stale_next = 0
            discard = False
        assert held_next >= 0 and stale_next >= 0, cycle
        stale_before = 0 if in_reset else stale
        held = held_next
        stale = stale_next
        discard_before = discard

    assert held == len(fifo) - head, (held, len(fifo) - head)
    entries = [index for index, word in fifo[head:]]
    return mattes, events, ready_cycles, prev_transfers, entries


def expected(stimulus, writes, clears=(), store=(), options=None, drain=None, traces=None):
    options = options or Options()
    stream = StreamInput(stimulus, writes, clears, options).run()
    end_cycle = stream.end_cycle if drain is None else len(stimulus) + drain
    events = list(stream.events)

    schedules = []
    base = 0
    for frame in stream.frames:
        schedules.append(schedule_frame(frame, base, options, stream.reset_cycles))
        base += frame.width * frame.height

    # Counts depend on whether the optional transfers are sent, so they are
    # ranges. A list passed as traces takes each reading's store trace, in run order.
    runs = []
    for include in (False, True):
        trace = None if traces is None else []
        runs.append(simulate_store(stream, schedules, store, STORE_LOAD_DELAY, include, trace))
        if traces is not None:
            traces.append(trace)
    mattes, store_events, ready, taken, entries = runs[0]
    for other in runs[1:]:
        if other[0] != mattes or other[1] != store_events or other[4] != entries:
            stream.ambiguities.append("frame store outcome depends on a timing reading")
            break
    events.extend(store_events)
    ready_range = (min(run[2] for run in runs), max(run[2] for run in runs))
    taken_range = (min(run[3] for run in runs), max(run[3] for run in runs))

    transfers = []
    for item, matte in zip(schedules, mattes):
        frame = item.frame
        complete = frame.fate == "complete"
        for row, line in enumerate(matte):
            for column, value in enumerate(line):
                word = value | entry_flags(row, column, frame.width)
                if not complete:
                    word |= ENTRY_MARK
                if frame.blended:
                    word |= ENTRY_ASKS
                place = (row, column)
                if place in item.optional:
                    word |= ENTRY_OPTIONAL
                if place in item.certain or place in item.optional:
                    word |= item.cycles[place] << ENTRY_CYCLE_SHIFT
                transfers.append(word)

        for handshake, mask in clears:
            if frame.blended and frame.start <= handshake + 1 <= frame.end + 8:
                stream.ambiguities.append("clear during a blended frame")

    status = final_status(stream, events, clears, end_cycle)
    return Outcome(
        transfers=transfers,
        status=status,
        ready_cycles=ready_range,
        prev_transfers=taken_range,
        store_entries=entries,
        frames=stream.frames,
        ambiguities=stream.ambiguities,
        end_cycle=stream.end_cycle,
        mattes=mattes,
    )


def final_status(stream, events, clears, end_cycle, until=None):
    sets = {}
    for edge, bit, cycle in events:
        sets[edge] = sets.get(edge, 0) | bit
    clear_edges = dict(stream.status_clears)
    for handshake, mask in clears:
        clear_edges[handshake + 1] = clear_edges.get(handshake + 1, 0) | mask

    # timing margins against clears and resets
    for edge, bit, cycle in events:
        for clear_edge, mask in clear_edges.items():
            if bit & mask and bit != KEY_MISMATCH and abs(edge - clear_edge) <= 8:
                stream.ambiguities.append(f"status event at {edge} near a clear at {clear_edge}")
        for offset in range(0, 5):
            if (edge + offset) in stream.reset_cycles and edge not in stream.reset_cycles:
                stream.ambiguities.append(f"status event at {edge} just before a core reset")
                break

    status = 0
    last_edge = max([end_cycle] + list(sets) + list(clear_edges))
    if until is not None:
        last_edge = until
    for edge in range(last_edge + 1):
        if edge in stream.reset_cycles:
            status = 0
            continue
        status &= ~clear_edges.get(edge, 0)
        status |= sets.get(edge, 0)
    return status
