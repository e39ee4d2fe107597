from dataclasses import dataclass, field
from typing import NamedTuple


# STREAM CONSTANTS
BEAT_BITS = 128
PAYLOAD_BITS = 160
WINDOW_BITS = 24
SLOTS = 42
LEVEL_MAX = 8191

KIND_LUMA_TOP = 0
KIND_LUMA_BOTTOM = 1
KIND_CHROMA = 2

# raster index of each scan position
SCAN = (
    0, 8, 1, 16, 9, 2, 24, 17, 10, 3, 25, 18, 11, 4, 26, 19,
    12, 5, 27, 20, 13, 6, 28, 21, 14, 7, 29, 22, 15, 30, 23, 31,
)

T8 = (
    (64, 64, 64, 64, 64, 64, 64, 64),
    (89, 75, 50, 18, -18, -50, -75, -89),
    (83, 36, -36, -83, -83, -36, 36, 83),
    (75, -18, -89, -50, 50, 89, 18, -75),
    (64, -64, -64, 64, 64, -64, -64, 64),
    (50, -89, 18, 75, -75, -18, 89, -50),
    (36, -83, 83, -36, -36, 83, -83, 36),
    (18, -50, 75, -89, 89, -75, 50, -18),
)

T4 = (
    (64, 64, 64, 64),
    (83, 36, -36, -83),
    (64, -64, -64, 64),
    (36, -83, 83, -36),
)


class InBeat(NamedTuple):
    data: int
    user: int = 0
    last: int = 0


class OutBeat(NamedTuple):
    data: int
    user: int
    last: int


@dataclass(frozen=True)
class Config:
    width: int = 256
    tag: int = 0
    scales: tuple = (4,) * 16


@dataclass
class BlockSymbols:
    q: int
    cfl: tuple                  # Cb scale, Cb offset, Cr scale, Cr offset
    levels: list                # raster order
    bits: int                   # final bit offset
    overrun: bool


@dataclass
class Segment:
    config: Config
    term_index: int
    first_output: int
    early: bool = False
    late: bool = False
    overrun: bool = False
    data: list = field(default_factory=list)

    @property
    def error(self):
        return self.early or self.late or self.overrun


@dataclass
class StreamResult:
    beats: list
    segments: list


def clip(value, low, high):
    return max(low, min(high, value))


def signed4(value):
    return value - 16 if value & 8 else value


def beats_per_segment(width):
    return -(-60 * width // BEAT_BITS)


def blocks_per_segment(width):
    return 3 * width // 8


def block_kind(index):
    return index % 3


# CONFIGURATION PACKET
def parse_config(data):
    width = 8 * ((data & 0x1F) + 1)
    tag = (data >> 8) & 0xFF
    scales = tuple((data >> (16 + 7 * q)) & 0x7F for q in range(16))
    return Config(width, tag, scales)


# SYMBOL DECODE
def significance_symbol(window):
    if window & 1 == 0:
        return 0, 1
    if window & 2 == 0:
        return 1, 2
    return (window >> 2) & 0xF, 6


def level_symbol(window):
    if window & 1 == 0:
        sign, magnitude, length = (window >> 1) & 1, 1, 2
    elif window & 2 == 0:
        sign, magnitude, length = (window >> 2) & 1, 2 + ((window >> 3) & 1), 4
    elif window & 4 == 0:
        sign, magnitude, length = (window >> 3) & 1, 4 + ((window >> 4) & 7), 7
    elif window & 8 == 0:
        sign, magnitude, length = (window >> 4) & 1, 12 + ((window >> 5) & 0x1F), 10
    else:
        sign, magnitude, length = (window >> 4) & 1, (window >> 5) & 0x1FFF, 18
    return (-magnitude if sign else magnitude), length


def decode_block(payload, chroma):
    payload &= (1 << PAYLOAD_BITS) - 1
    offset = 0
    overrun = False
    q = 0
    cfl = (0, 0, 0, 0)
    mask = 0
    levels = [0] * 32

    for slot in range(SLOTS):
        # bits at 160 and above read as zero
        window = (payload >> offset) & ((1 << WINDOW_BITS) - 1)

        if slot == 0:
            q = window & 0xF
            length = 4
        elif slot == 1:
            if chroma:
                cfl = tuple(signed4((window >> (4 * i)) & 0xF) for i in range(4))
                length = 16
            else:
                length = 0
        elif slot < 10:
            group_mask, length = significance_symbol(window)
            mask |= group_mask << (4 * (slot - 2))
        else:
            position = slot - 10
            if mask >> position & 1:
                levels[SCAN[position]], length = level_symbol(window)
            else:
                length = 0

        offset += length
        if offset > PAYLOAD_BITS:
            overrun = True

    return BlockSymbols(q, cfl, levels, offset, overrun)


# DEQUANTIZER
def dequantize(levels, scale):
    return [clip((level * scale + 2) >> 2, -32768, 32767) for level in levels]


# INVERSE TRANSFORM
def row_pass(coefficients):
    rows = []
    for y in range(4):
        row = coefficients[8 * y:8 * y + 8]
        rows.append([
            clip((sum(T8[k][n] * row[k] for k in range(8)) + 64) >> 7, -32768, 32767)
            for n in range(8)
        ])
    return rows


def column_pass(rows):
    return [
        [clip((sum(T4[k][m] * rows[k][n] for k in range(4)) + 512) >> 10, -512, 511)
         for n in range(8)]
        for m in range(4)
    ]


def inverse_transform(coefficients):
    return column_pass(row_pass(coefficients))


# CHROMA FROM LUMA
def luma_averages(luma):
    return [
        [(luma[2 * cy][2 * cx] + luma[2 * cy][2 * cx + 1]
          + luma[2 * cy + 1][2 * cx] + luma[2 * cy + 1][2 * cx + 1] + 2) >> 2
         for cx in range(4)]
        for cy in range(4)
    ]


def luma_mean(averages):
    return (sum(sum(row) for row in averages) + 8) >> 4


def predict_chroma(residual, luma, cfl):
    averages = luma_averages(luma)
    mean = luma_mean(averages)
    samples = []
    for cy in range(4):
        line = []
        for x in range(8):
            scale, offset = (cfl[0], cfl[1]) if x % 2 == 0 else (cfl[2], cfl[3])
            term = (scale * (averages[cy][x // 2] - mean) + 4) >> 3
            line.append(clip(512 + 4 * offset + residual[cy][x] + term, 0, 1023))
        samples.append(line)
    return samples


# BLOCK RECONSTRUCTION
def block_payloads(data_beats, width):
    stream = 0
    for j, data in enumerate(data_beats):
        stream |= data << (BEAT_BITS * j)
    mask = (1 << PAYLOAD_BITS) - 1
    return [(stream >> (PAYLOAD_BITS * n)) & mask for n in range(blocks_per_segment(width))]


def reconstruct_block(symbols, scales):
    return inverse_transform(dequantize(symbols.levels, scales[symbols.q]))


def segment_lines(payloads, config):
    """Decode one segment's blocks into 8 luma and 4 chroma lines of samples."""
    width = config.width
    lines = [[0] * width for _ in range(12)]
    overrun = False
    luma = None

    for n, payload in enumerate(payloads):
        kind = block_kind(n)
        area = n // 3
        symbols = decode_block(payload, kind == KIND_CHROMA)
        overrun |= symbols.overrun
        residual = reconstruct_block(symbols, config.scales)

        if kind == KIND_CHROMA:
            rows = predict_chroma(residual, luma, symbols.cfl)
            first_line = 8
        else:
            rows = [[value + 512 for value in row] for row in residual]
            first_line = 4 if kind == KIND_LUMA_BOTTOM else 0
            luma = rows if kind == KIND_LUMA_TOP else luma + rows

        for y in range(4):
            lines[first_line + y][8 * area:8 * area + 8] = rows[y]

    return lines, overrun


# OUTPUT PACKING
def pack_beat(samples):
    data = 0
    for j, sample in enumerate(samples):
        data |= (sample << 6) << (16 * j)
    return data


def output_user(tag, plane, line, error):
    return tag | plane << 8 | line << 9 | int(error) << 12


def drain_segment(lines, tag, error):
    beats = []
    for line_number, samples in enumerate(lines):
        plane = 0 if line_number < 8 else 1
        line = line_number if line_number < 8 else line_number - 8
        user = output_user(tag, plane, line, error)
        count = len(samples) // 8
        for b in range(count):
            beats.append(OutBeat(pack_beat(samples[8 * b:8 * b + 8]), user, int(b == count - 1)))
    return beats


# FRAMING
def run_stream(beats):
    """Decode a beat stream from reset and return the output beats and segment records."""
    active = Config()
    pending = None
    discarding = False
    segment = None
    outputs = []
    segments = []

    def finish(index):
        payloads = block_payloads(segment.data, segment.config.width)
        lines, segment.overrun = segment_lines(payloads, segment.config)
        segment.term_index = index
        segment.first_output = len(outputs)
        outputs.extend(drain_segment(lines, segment.config.tag, segment.error))
        segments.append(segment)

    for index, beat in enumerate(beats):
        data, user, last = beat

        # configuration beats are never discarded and their tlast is ignored
        if user & 1:
            pending = parse_config(data)
            continue

        if discarding:
            discarding = not last
            continue

        if segment is None:
            if pending is not None:
                active, pending = pending, None
            segment = Segment(active, -1, -1)

        segment.data.append(data)
        count = beats_per_segment(segment.config.width)

        if len(segment.data) == count:
            if not last:
                segment.late = True
                discarding = True
            finish(index)
            segment = None
        elif last:
            segment.early = True
            finish(index)
            segment = None

    return StreamResult(outputs, segments)
