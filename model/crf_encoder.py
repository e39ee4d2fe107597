import math

import numpy as np

from crf_model import (
    BEAT_BITS, PAYLOAD_BITS, LEVEL_MAX, SCAN, InBeat,
    decode_block, reconstruct_block, luma_averages, luma_mean, clip,
)


PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
BEAT_MASK = (1 << BEAT_BITS) - 1

# Float results are rounded with this bias so that exact ties round the same way
# whatever the last bit of a library routine is.
TIE_BIAS = 1e-9

# level code classes: (smallest magnitude, largest magnitude, length)
LEVEL_CLASSES = ((1, 1, 2), (2, 3, 4), (4, 11, 7), (12, 43, 10), (0, LEVEL_MAX, 18))
ESCAPE = 4


# BIT PACKING
class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        self.value |= (value & ((1 << width) - 1)) << self.length
        self.length += width

    def put_bits(self, *bits):
        for bit in bits:
            self.put(bit, 1)


# SYMBOL CODES
def level_class(magnitude):
    for number, (low, high, _) in enumerate(LEVEL_CLASSES[:ESCAPE]):
        if low <= magnitude <= high:
            return number
    return ESCAPE


def put_significance(writer, mask, long_code=False):
    if mask == 0 and not long_code:
        writer.put_bits(0)
    elif mask == 1 and not long_code:
        writer.put_bits(1, 0)
    else:
        writer.put_bits(1, 1)
        writer.put(mask, 4)


def put_level(writer, level, code_class=None):
    sign = int(level < 0)
    magnitude = abs(level)
    if code_class is None:
        code_class = level_class(magnitude)
    low, high, _ = LEVEL_CLASSES[code_class]
    if not low <= magnitude <= high:
        raise ValueError(f"level {level} does not fit code class {code_class}")

    if code_class == 0:
        writer.put_bits(0, sign)
    elif code_class == 1:
        writer.put_bits(1, 0, sign)
        writer.put(magnitude - 2, 1)
    elif code_class == 2:
        writer.put_bits(1, 1, 0, sign)
        writer.put(magnitude - 4, 3)
    elif code_class == 3:
        writer.put_bits(1, 1, 1, 0, sign)
        writer.put(magnitude - 12, 5)
    else:
        writer.put_bits(1, 1, 1, 1, sign)
        writer.put(magnitude, 13)


def block_bits(levels, q, cfl=None, classes=None, long_groups=()):
    """Code one block. levels are in raster order, cfl is given for CbCr blocks only.

    classes maps a raster index to a forced level code class. A coefficient
    that is zero but forced to the escape class is coded as significant.
    """
    classes = classes or {}
    writer = BitWriter()
    writer.put(q, 4)
    if cfl is not None:
        for value in cfl:
            writer.put(value, 4)

    significant = [levels[SCAN[s]] != 0 or classes.get(SCAN[s]) == ESCAPE for s in range(32)]
    for group in range(8):
        mask = sum(int(significant[4 * group + i]) << i for i in range(4))
        put_significance(writer, mask, group in long_groups)

    for s in range(32):
        if significant[s]:
            put_level(writer, levels[SCAN[s]], classes.get(SCAN[s]))

    return writer


def directed_block(levels, q, cfl=None, classes=None, long_groups=(), allow_overrun=False):
    writer = block_bits(levels, q, cfl, classes, long_groups)
    if writer.length > PAYLOAD_BITS and not allow_overrun:
        raise ValueError(f"block takes {writer.length} bits")
    return writer.value & PAYLOAD_MASK


# FORWARD TRANSFORM
def dct_matrix(size):
    matrix = np.zeros((size, size))
    for k in range(size):
        weight = math.sqrt((1 if k == 0 else 2) / size)
        for n in range(size):
            matrix[k, n] = weight * math.cos(math.pi * (2 * n + 1) * k / (2 * size))
    return matrix


DCT4 = dct_matrix(4)
DCT8 = dct_matrix(8)


def forward_transform(residual):
    # The integer inverse carries a gain of 1/sqrt(32) against the orthonormal DCT-II.
    return math.sqrt(32) * DCT4 @ np.asarray(residual, dtype=float) @ DCT8.T


def round_half_away(values):
    return np.sign(values) * np.floor(np.abs(values) + 0.5 + TIE_BIAS)


def round_scalar(value):
    return int(math.copysign(math.floor(abs(value) + 0.5 + TIE_BIAS), value))


def quantize(coefficients, scale):
    levels = round_half_away(np.asarray(coefficients) * 4.0 / scale)
    return [int(v) for v in np.clip(levels, -LEVEL_MAX, LEVEL_MAX).reshape(32)]


# RATE CONTROL
SHORT_LENGTHS = [0] + [LEVEL_CLASSES[level_class(m)][2] for m in range(1, 44)]
GROUP_LENGTHS = [1, 2] + [6] * 14


def coded_length(levels, chroma):
    length = 20 if chroma else 4
    scanned = [levels[index] for index in SCAN]
    for group in range(8):
        mask = sum(1 << i for i in range(4) if scanned[4 * group + i])
        length += GROUP_LENGTHS[mask]
    for level in scanned:
        magnitude = abs(level)
        length += SHORT_LENGTHS[magnitude] if magnitude < 44 else 18
    return length


def encode_block(residual, scales, cfl=None):
    """Return the payload and its used length for the finest scale that fits 160 bits."""
    coefficients = forward_transform(residual)
    chroma = cfl is not None
    candidates = sorted((scale, q) for q, scale in enumerate(scales) if scale > 0)
    if not candidates:
        writer = block_bits([0] * 32, 0, cfl)
        return writer.value, writer.length

    # a scale whose levels would saturate is never used
    largest = float(np.abs(coefficients).max())
    usable = [(scale, q) for scale, q in candidates if largest * 4.0 / scale < LEVEL_MAX] or candidates[-1:]

    # A coarser scale never lengthens the code, so search for the first that fits.
    low, high = 0, len(usable) - 1
    while low < high:
        middle = (low + high) // 2
        if coded_length(quantize(coefficients, usable[middle][0]), chroma) <= PAYLOAD_BITS:
            high = middle
        else:
            low = middle + 1
    scale, q = usable[low]
    levels = quantize(coefficients, scale)

    # drop the highest scan positions at the coarsest scale
    for s in range(31, -1, -1):
        if coded_length(levels, chroma) <= PAYLOAD_BITS:
            break
        levels[SCAN[s]] = 0

    writer = block_bits(levels, q, cfl)
    return writer.value, writer.length


def decoded_luma(payload, scales):
    symbols = decode_block(payload, False)
    return [[value + 512 for value in row] for row in reconstruct_block(symbols, scales)]


def fit_cfl(averages, mean, target):
    difference = np.asarray(averages, dtype=float) - mean
    target = np.asarray(target, dtype=float)
    offset = clip(round_scalar((target.mean() - 512) / 4), -8, 7)
    energy = float((difference * difference).sum())
    if energy == 0:
        return 0, offset
    covariance = float((difference * (target - target.mean())).sum())
    scale = clip(round_scalar(8 * covariance / energy), -8, 7)
    return scale, offset


def chroma_prediction(averages, mean, scale, offset):
    return [[512 + 4 * offset + ((scale * (averages[cy][cx] - mean) + 4) >> 3) for cx in range(4)]
            for cy in range(4)]


def encode_area(luma, cb, cr, scales):
    """Code one 8x8 area (luma 8x8, Cb and Cr 4x4 each) as its three payloads."""
    luma = np.asarray(luma, dtype=int)
    top, _ = encode_block(luma[0:4] - 512, scales)
    bottom, _ = encode_block(luma[4:8] - 512, scales)

    # CfL works on the decoded luma, as the decoder sees it
    decoded = decoded_luma(top, scales) + decoded_luma(bottom, scales)
    averages = luma_averages(decoded)
    mean = luma_mean(averages)

    cfl = []
    residual = np.zeros((4, 8), dtype=int)
    for component, plane in enumerate((cb, cr)):
        scale, offset = fit_cfl(averages, mean, plane)
        prediction = chroma_prediction(averages, mean, scale, offset)
        residual[:, component::2] = np.clip(np.asarray(plane) - prediction, -512, 511)
        cfl += [scale, offset]

    chroma, _ = encode_block(residual, scales, tuple(cfl))
    return [top, bottom, chroma]


def encode_segment(luma, cb, cr, scales):
    """Code an 8-line segment: luma is 8 x W, Cb and Cr 4 x W/2."""
    width = len(luma[0])
    payloads = []
    for area in range(width // 8):
        payloads += encode_area(
            np.asarray(luma)[:, 8 * area:8 * area + 8],
            np.asarray(cb)[:, 4 * area:4 * area + 4],
            np.asarray(cr)[:, 4 * area:4 * area + 4],
            scales,
        )
    return payloads


# BEAT STREAMS
def config_word(width, tag, scales):
    word = (width // 8 - 1) | tag << 8
    for q, scale in enumerate(scales):
        word |= scale << (16 + 7 * q)
    return word


def config_beat(width, tag, scales, last=0):
    return InBeat(config_word(width, tag, scales), 1, last)


def segment_beats(payloads, last=True):
    stream = 0
    for n, payload in enumerate(payloads):
        stream |= (payload & PAYLOAD_MASK) << (PAYLOAD_BITS * n)
    count = -(-PAYLOAD_BITS * len(payloads) // BEAT_BITS)
    beats = [InBeat((stream >> (BEAT_BITS * j)) & BEAT_MASK, 0, 0) for j in range(count)]
    if last:
        beats[-1] = beats[-1]._replace(last=1)
    return beats


# TEST IMAGES
def to_samples(values):
    return np.clip(np.floor(values + 0.5 + TIE_BIAS), 0, 1023).astype(int)


def smooth_field(rng, height, width, terms=4, amplitude=120.0):
    y, x = np.mgrid[0:height, 0:width].astype(float)
    field = np.zeros((height, width))
    for _ in range(terms):
        frequency_x = rng.uniform(0.002, 0.05)
        frequency_y = rng.uniform(0.002, 0.08)
        phase = rng.uniform(0, 2 * math.pi)
        weight = amplitude * rng.uniform(0.3, 1.0)
        field += weight * np.cos(2 * math.pi * (frequency_x * x + frequency_y * y) + phase)
    return field


def add_edges(rng, field, count, height_step=200.0):
    height, width = field.shape
    y, x = np.mgrid[0:height, 0:width].astype(float)
    for _ in range(count):
        angle = rng.uniform(0, math.pi)
        position = rng.uniform(0, width)
        softness = rng.uniform(0.3, 3.0)
        distance = (x - position) * math.cos(angle) + (y - height / 2) * math.sin(angle)
        field += rng.uniform(-height_step, height_step) * np.tanh(distance / softness)
    return field


def natural_frame(seed, height, width):
    """Luma (height x width) and 4:2:0 Cb and Cr of a seeded synthetic scene."""
    rng = np.random.default_rng(seed)
    luma = 512 + smooth_field(rng, height, width)
    luma = add_edges(rng, luma, max(1, width // 48))
    luma += rng.integers(-4, 5, size=luma.shape)
    luma = to_samples(luma)

    subsampled = luma.reshape(height // 2, 2, width // 2, 2).mean(axis=(1, 3))
    planes = []
    for gain in (rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3)):
        chroma = 512 + gain * (subsampled - subsampled.mean())
        chroma += smooth_field(rng, height // 2, width // 2, terms=2, amplitude=16.0)
        chroma += rng.integers(-2, 3, size=chroma.shape)
        planes.append(to_samples(chroma))
    return luma, planes[0], planes[1]


def gradient_frame(seed, height, width):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width].astype(float)
    luma = to_samples(rng.uniform(100, 300) + rng.uniform(1, 3) * x + rng.uniform(-20, 20) * y)
    cy, cx = np.mgrid[0:height // 2, 0:width // 2].astype(float)
    cb = to_samples(300 + 2 * cx + 10 * cy)
    cr = to_samples(700 - 2 * cx - 5 * cy)
    return luma, cb, cr


def edge_frame(seed, height, width):
    rng = np.random.default_rng(seed)
    luma = to_samples(add_edges(rng, np.full((height, width), 512.0), max(2, width // 16), 400.0))
    subsampled = luma.reshape(height // 2, 2, width // 2, 2).mean(axis=(1, 3))
    cb = to_samples(512 + 0.5 * (subsampled - 512))
    cr = to_samples(512 - 0.3 * (subsampled - 512))
    return luma, cb, cr


def noise_frame(seed, height, width):
    rng = np.random.default_rng(seed)
    luma = rng.integers(0, 1024, size=(height, width))
    cb = rng.integers(0, 1024, size=(height // 2, width // 2))
    cr = rng.integers(0, 1024, size=(height // 2, width // 2))
    return luma, cb, cr


FRAMES = {
    "natural": natural_frame,
    "gradient": gradient_frame,
    "edges": edge_frame,
    "noise": noise_frame,
}

