import struct
from dataclasses import dataclass, field

COLUMNS = 256
LEVELS = 256
WORDS = LEVELS * COLUMNS // 4

# REGISTERS

CTRL = 0x000
H_SCALE = 0x004
LUMA = 0x008
CHROMA = 0x00C
TIMER_PERIOD = 0x010
COMMAND = 0x014

RESET_VALUES = {
    CTRL: 0x0000_0030,
    H_SCALE: 546,
    LUMA: 0x012A_0040,
    CHROMA: 0x0122_0122,
    TIMER_PERIOD: 3_500_000,
}


@dataclass
class Config:
    registers: dict = field(default_factory=lambda: dict(RESET_VALUES))

    def write(self, address, data):
        if address in RESET_VALUES:
            self.registers[address] = data & 0xFFFF_FFFF

    def bits(self, address, low, width):
        return (self.registers[address] >> low) & ((1 << width) - 1)

    @property
    def enable(self):
        return self.bits(CTRL, 0, 1)

    @property
    def mode(self):
        return self.bits(CTRL, 1, 1)

    @property
    def decay_enable(self):
        return self.bits(CTRL, 2, 1)

    @property
    def decay_shift(self):
        return self.bits(CTRL, 4, 3)

    @property
    def hold(self):
        return self.bits(CTRL, 7, 1)

    def mapping(self):
        return Mapping(
            h_scale=self.bits(H_SCALE, 0, 12),
            y_offset=self.bits(LUMA, 0, 10),
            y_gain=self.bits(LUMA, 16, 12),
            cb_gain=self.bits(CHROMA, 0, 12),
            cr_gain=self.bits(CHROMA, 16, 12),
        )


# MAPPING

@dataclass(frozen=True)
class Mapping:
    h_scale: int = 546
    y_offset: int = 64
    y_gain: int = 298
    cb_gain: int = 290
    cr_gain: int = 290


def clamp(value):
    return max(0, min(255, value))


def waveform_point(sample, luma, mapping):
    column = min(255, (sample * mapping.h_scale) >> 12)
    level = clamp(((luma - mapping.y_offset) * mapping.y_gain) >> 10)
    return column, level


def vectorscope_point(cb, cr, mapping):
    column = clamp(128 + (((cb - 512) * mapping.cb_gain) >> 10))
    level = clamp(128 + (((cr - 512) * mapping.cr_gain) >> 10))
    return column, level


# SPANS AND CHUNKS

def reciprocal(distance):
    return (131072 + distance) // (2 * distance)


def sign(value):
    return (value > 0) - (value < 0)


def segment(start, end):
    (c0, l0), (c1, l1) = start, end
    distance = abs(c1 - c0)
    step = sign(c1 - c0)
    direction = sign(l1 - l0)
    slope = abs(l1 - l0) * reciprocal(distance)
    heights = [l0]
    heights += [l0 + direction * ((k * slope + 32768) >> 16) for k in range(1, distance)]
    heights.append(l1)
    return [(c0 + step * k, min(heights[k - 1], heights[k]), max(heights[k - 1], heights[k]))
            for k in range(1, distance + 1)]


def spans(previous, point, vectorscope):
    column, level = point
    if previous is None:
        return [(column, level, level)]
    if vectorscope and previous[0] != column:
        return segment(previous, point)
    return [(column, min(previous[1], level), max(previous[1], level))]


def chunks(span):
    column, low, high = span
    return [(column, start, min(high, start + 15)) for start in range(low, high + 1, 16)]


# INPUT FIFO WRITE SIDE

@dataclass(frozen=True)
class Sample:
    luma: int
    chroma: int
    line_start: bool = False
    field_start: bool = False
    field: int = 0


@dataclass(frozen=True)
class Word:
    first: int           # Y of sample 2j, or Cb
    second: int          # Y of sample 2j+1, or Cr
    line_start: bool
    field_start: bool
    field: int
    vectorscope: bool

    def encode(self):
        return (self.second | self.first << 10 | self.line_start << 20 | self.field_start << 21
                | self.field << 22 | self.vectorscope << 23)


class WriteSide:
    """full(line, pair) says whether the FIFO was full when that pair completed, with
    lines counted from 0 at the first line start the write side takes."""

    def __init__(self, config, full=None):
        self.config = config
        self.full = full or (lambda line, pair: False)
        self.line = -1
        self.started = False
        self.writing = False
        self.dropping = False
        self.vectorscope = False
        self.field = 0
        self.half = None
        self.pair = 0
        self.line_field_start = False
        self.carried_field = None
        self.overflow = 0
        self.written = 0

    def push(self, sample):
        if sample.line_start:
            self.start_line(sample)
        if not self.started or not self.writing:
            return None
        if self.dropping:
            self.overflow += 1
            return None
        if self.half is None:
            self.half = sample
            return None
        first, self.half = self.half, None
        return self.complete(first, sample)

    def start_line(self, sample):
        if sample.field_start or not self.started:
            self.vectorscope = bool(self.config.mode)
        if sample.field_start:
            self.field = sample.field
        self.line += 1
        self.started = True
        self.half = None
        self.pair = 0
        self.writing = bool(self.config.enable)
        self.dropping = False
        self.line_field_start = sample.field_start

    def complete(self, first, second):
        pair, self.pair = self.pair, self.pair + 1
        if self.full(self.line, pair):
            self.dropping = True
            self.overflow += 2
            if pair == 0 and self.line_field_start:
                self.carried_field = self.field
            return None
        field_start = pair == 0 and self.line_field_start
        field = self.field
        if pair == 0 and not field_start and self.carried_field is not None:
            field_start, field = True, self.carried_field
        if pair == 0:
            self.carried_field = None
        self.written += 2
        if self.vectorscope:
            return Word(first.chroma, second.chroma, pair == 0, field_start, field, True)
        return Word(first.luma, second.luma, pair == 0, field_start, field, False)


def pack(samples, config, full=None):
    writer = WriteSide(config, full)
    words = [word for word in map(writer.push, samples) if word is not None]
    return words, writer


# READ SIDE, MAPPER AND INTERPOLATOR

class Stream:
    def __init__(self, config):
        self.config = config
        self.mapping = config.mapping()
        self.pair = 0
        self.previous = None
        self.held = False
        self.begin_phase()

    def begin_phase(self):
        self.chunks = []
        self.word_start = []
        self.frame_starts = []
        self.frame_times = []

    def read(self, word, time=0):
        self.word_start.append(len(self.chunks))
        if word.line_start:
            self.mapping = self.config.mapping()
            self.pair = 0
            self.previous = None
            self.held = bool(self.config.hold)
        if word.field_start and word.field == 0 and self.config.decay_enable and not self.config.hold:
            self.frame_starts.append(len(self.word_start) - 1)
            self.frame_times.append(time)
        if self.held:
            return
        if word.vectorscope:
            points = [vectorscope_point(word.first, word.second, self.mapping)]
        else:
            points = [waveform_point(2 * self.pair + n, luma, self.mapping)
                      for n, luma in enumerate((word.first, word.second))]
        for point in points:
            for span in spans(self.previous, point, word.vectorscope):
                self.chunks.extend(chunks(span))
            self.previous = point
        self.pair += 1


def drop_decays(stream, dropped):
    keep = [index for index in range(len(stream.frame_starts)) if index not in dropped]
    stream.frame_starts = [stream.frame_starts[index] for index in keep]
    stream.frame_times = [stream.frame_times[index] for index in keep]


def run_stream(words, config, stream=None):
    stream = stream or Stream(config)
    for word in words:
        stream.read(word)
    return stream


# DECAY AND SEQUENCER

def decay(value, shift):
    shift = max(1, shift)
    return value - ((value + (1 << shift) - 1) >> shift)


def sweeps_to_zero(shift, value=255):
    # Every sweep lowers a lit pixel by at least 1, so 255 sweeps always reach 0.
    for count in range(256):
        if value == 0:
            return count
        value = decay(value, shift)
    return None


# HOLD TIMING
# Times in clk_vid cycles. A sweep steps every word of each macro once, so it runs for at least
# 1,024 core cycles, and without readout it ends within 4,100.

CROSSING = 110         # a CTRL write reaches the core: the AHB transfer and 64 clk_fab cycles
READ_DELAY = 50        # a line start word reaches the read side's output with the FIFO empty
SWEEP_SHORTEST = 738
SWEEP_LONGEST = 3000


def dropped_decays(requests, holds):
    """Indexes of the decay requests that a write setting hold drops while they wait.

    The arguments are clk_vid times: of the frame start words that asked for a decay, and of the
    CTRL writes that set hold. A request waits while the sweep before it runs. Raises where such
    a write may reach the core around the time that a request starts its sweep."""
    dropped = []
    end = None
    for index, time in enumerate(requests):
        first, last = time, time + READ_DELAY
        waits = end is not None and last <= end[0]
        latest_start = last if end is None else max(last, end[1])
        drop = False
        for write in holds:
            arrival = (write, write + CROSSING)
            if waits and arrival[0] >= last and arrival[1] <= end[0]:
                drop = True
            elif arrival[1] >= first and arrival[0] <= latest_start:
                raise ValueError(f"hold write at {write} meets the decay requested at {time}")
        if drop:
            dropped.append(index)
            continue
        earliest_start = first if end is None else max(first, end[0])
        end = (earliest_start + SWEEP_SHORTEST, latest_start + SWEEP_LONGEST)
    return dropped


class Sequencer:
    def __init__(self):
        self.pending = {"clear": False, "decay": False}
        self.running = None
        self.held = False

    def request(self, kind):
        if kind == "decay" and self.held:
            return
        self.pending[kind] = True

    def hold(self, value):
        # A decay waiting when hold arrives is dropped, so none starts late on release.
        self.held = bool(value)
        if self.held:
            self.pending["decay"] = False

    def start(self):
        if self.running:
            return None
        for kind in ("clear", "decay"):
            if self.pending[kind]:
                self.pending[kind] = False
                self.running = kind
                return kind
        return None

    def finish(self):
        self.running = None


# RASTER

def sweep_table(kind, shift):
    if kind == "clear":
        return bytes(256)
    return bytes(decay(value, shift) for value in range(256))


class Raster:
    """Per-pixel lower and upper bound, indexed level * 256 + column."""

    def __init__(self):
        self.low = bytearray(LEVELS * COLUMNS)
        self.high = bytearray(LEVELS * COLUMNS)

    def copy(self):
        other = Raster()
        other.low[:] = self.low
        other.high[:] = self.high
        return other

    def add(self, chunk, counts=None):
        column, low, high = chunk
        for level in range(low, high + 1):
            pixel = level * COLUMNS + column
            if counts is not None:
                counts[pixel] = counts.get(pixel, 0) + 1
                continue
            if self.low[pixel] < 255:
                self.low[pixel] += 1
            if self.high[pixel] < 255:
                self.high[pixel] += 1

    def sweep(self, table, low_counts=None, high_counts=None):
        # Hits that may fall either side: added before the sweep for the low bound, after it for the high.
        for pixel, count in (low_counts or {}).items():
            self.low[pixel] = min(255, self.low[pixel] + count)
        self.low = bytearray(self.low.translate(table))
        self.high = bytearray(self.high.translate(table))
        for pixel, count in (high_counts or {}).items():
            self.high[pixel] = min(255, self.high[pixel] + count)

    def exact(self):
        return self.low == self.high

    def words(self, pixels):
        return list(struct.unpack(f"<{WORDS}I", pixels))


def word_address(level, column):
    return level << 6 | column >> 2


# SWEEP WINDOWS

BACK_WORDS = 8        # words between the FIFO output and chunk issue
BACK_CHUNKS = 256     # chunks issued but not yet written
AHEAD_CHUNKS = 6000   # chunks issued while a sweep runs


def sweep_windows(stream):
    """Chunk ranges [begin, end) whose order against each decay sweep of the phase is free."""
    requests = [stream.word_start[word] for word in stream.frame_starts]
    windows = []
    for index, word in enumerate(stream.frame_starts):
        begin = max(0, stream.word_start[max(0, word - BACK_WORDS)] - BACK_CHUNKS)
        end = min(len(stream.chunks), requests[index] + AHEAD_CHUNKS)
        if index + 1 < len(requests):
            end = min(end, requests[index + 1])
        windows.append((begin, end))
    return windows


def draw(raster, stream, shift, sequencer=None):
    """Adds the phase's chunks with a decay at every frame start and returns the sweep count.

    A chunk inside several windows is added before the first of those sweeps for the low
    bound and after the last for the high bound. Saturation and decay are monotone, and a
    decay never takes more from a pixel than a hit added before it, so every legal order
    lies between the two bounds."""
    sequencer = sequencer or Sequencer()
    windows = sweep_windows(stream)
    table = sweep_table("decay", shift)
    low_counts = [{} for _ in windows]
    high_counts = [{} for _ in windows]
    first = 0
    applied = 0
    for position, chunk in enumerate(stream.chunks):
        while applied < len(windows) and windows[applied][1] <= position:
            apply_sweep(raster, table, low_counts[applied], high_counts[applied], sequencer)
            applied += 1
        while first < len(windows) and windows[first][1] <= position:
            first += 1
        last = first
        while last < len(windows) and windows[last][0] <= position:
            last += 1
        if last == first:
            raster.add(chunk)
            continue
        raster.add(chunk, low_counts[first])
        raster.add(chunk, high_counts[last - 1])
    while applied < len(windows):
        apply_sweep(raster, table, low_counts[applied], high_counts[applied], sequencer)
        applied += 1
    return len(windows)


def apply_sweep(raster, table, low_counts, high_counts, sequencer):
    sequencer.request("decay")
    if sequencer.start() != "decay":
        raise ValueError("decay requested while another sweep runs")
    raster.sweep(table, low_counts, high_counts)
    sequencer.finish()
