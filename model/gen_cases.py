#!/usr/bin/env python3
import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

from crf_model import SCAN, run_stream
from crf_encoder import (
    ESCAPE, FRAMES, config_beat, directed_block, encode_segment, natural_frame, segment_beats,
)


CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

REALISTIC = (8, 10, 12, 14, 16, 20, 24, 28, 32, 40, 48, 56, 64, 80, 100, 127)
UNITY = (4,) * 16
DIRECTED = (4, 0, 127, 1, 2, 3, 5, 8, 16, 32, 64, 100, 126, 6, 7, 9)


# IMAGE SEGMENTS
def image_segment(seed, width, scales, style="natural"):
    luma, cb, cr = FRAMES[style](seed, 8, width)
    return encode_segment(luma, cb, cr, scales)


def scale_table(rng):
    base = rng.uniform(4, 16)
    step = rng.uniform(1.1, 1.3)
    return tuple(int(min(127, round(base * step ** q))) for q in range(16))


def insert_config(beats, position, config):
    return beats[:position] + [config] + beats[position:]


# WORKLOAD
def case_workload():
    luma, cb, cr = natural_frame(100, 48, 256)
    beats = [config_beat(256, 0x5A, REALISTIC)]
    for k in range(6):
        payloads = encode_segment(luma[8 * k:8 * k + 8], cb[4 * k:4 * k + 4], cr[4 * k:4 * k + 4], REALISTIC)
        beats += segment_beats(payloads)
    return beats


# WIDTHS
def case_widths():
    rng = np.random.default_rng(200)
    beats = []
    styles = ("natural", "gradient", "edges")
    for k, width in enumerate((256, 8, 64, 8, 8, 24, 96, 168, 8, 256)):
        scales = scale_table(rng)
        beats.append(config_beat(width, 0x10 + k, scales))
        beats += segment_beats(image_segment(200 + k, width, scales, styles[k % 3]))
    return beats


# CONFIGURATION CHANGES
def case_config():
    rng = np.random.default_rng(300)
    configs = [(64, 0x40 + k, scale_table(rng)) for k in range(8)]
    inner = {2: (64, 0x4A, scale_table(rng)), 5: (8, 0x4B, scale_table(rng)), 6: (64, 0x4C, scale_table(rng))}
    inner_position = {2: 1, 5: 1, 6: 15}

    # Segments 3 and 7 run on the configuration sent inside the segment before.
    # Segment 6 has its own, which replaces the one sent inside segment 5.
    applied = {}
    beats = []
    for k in range(8):
        if k in (3, 7):
            applied[k] = inner[k - 1]
        else:
            applied[k] = configs[k]
            beats.append(config_beat(*configs[k]))
        width, _, scales = applied[k]
        segment = segment_beats(image_segment(300 + k, width, scales))
        if k in inner:
            segment = insert_config(segment, inner_position[k], config_beat(*inner[k]))
        beats += segment
    return beats


# OUTPUT BACK-PRESSURE
def case_backpressure():
    rng = np.random.default_rng(400)
    beats = []
    previous = None
    for k, width in enumerate((256, 8, 168) + (8,) * 6 + (64,) * 2):
        if width != previous:
            scales = scale_table(rng)
            beats.append(config_beat(width, 0x60 + k, scales))
            previous = width
        beats += segment_beats(image_segment(400 + k, width, scales))
    return beats


# INPUT GAPS
def case_gaps():
    beats = [config_beat(64, 0x70, REALISTIC)]
    for k in range(4):
        beats += segment_beats(image_segment(500 + k, 64, REALISTIC, ("natural", "edges")[k % 2]))
    return beats


# FRAMING ERRORS
def case_framing():
    beats = []

    def good(seed, tag):
        beats.append(config_beat(64, tag, REALISTIC))
        beats.extend(segment_beats(image_segment(seed, 64, REALISTIC)))

    good(600, 0x21)

    # early tlast on beat 10 of a W = 256 segment
    beats.append(config_beat(256, 0x22, REALISTIC))
    early = segment_beats(image_segment(601, 256, REALISTIC), last=False)[:11]
    early[10] = early[10]._replace(last=1)
    beats += early

    good(602, 0x23)

    # late tlast, with the next configuration (tlast set) inside the discard
    beats.append(config_beat(8, 0x24, REALISTIC))
    beats += segment_beats(image_segment(603, 8, REALISTIC), last=False)
    extra = segment_beats(image_segment(604, 8, REALISTIC))
    beats += insert_config(extra, 2, config_beat(64, 0x25, REALISTIC, last=1))
    beats += segment_beats(image_segment(605, 64, REALISTIC))

    # missing tlast, so the good W = 8 segment behind it is discarded
    beats.append(config_beat(8, 0x26, REALISTIC))
    beats += segment_beats(image_segment(606, 8, REALISTIC), last=False)
    beats += segment_beats(image_segment(607, 8, REALISTIC))

    good(608, 0x27)

    # early tlast on the first beat
    beats.append(config_beat(64, 0x28, REALISTIC))
    first = segment_beats(image_segment(609, 64, REALISTIC), last=False)[:1]
    beats.append(first[0]._replace(last=1))

    beats.append(config_beat(64, 0x29, REALISTIC, last=1))
    beats += segment_beats(image_segment(610, 64, REALISTIC))
    return beats


# PAYLOAD OVERRUN
def escape_levels(rng, count=32, magnitude=8191):
    levels = [0] * 32
    for s in range(count):
        levels[SCAN[s]] = int(rng.integers(-magnitude, magnitude + 1))
    return levels, {SCAN[s]: ESCAPE for s in range(count)}


def sized_block(classes_in_scan_order, signs):
    """Luma block with long significance codes and the given level classes from scan position 0 on."""
    magnitudes = {0: 1, 1: 3, 2: 11, 3: 43, ESCAPE: 5000}
    levels = [0] * 32
    classes = {}
    for s, (code_class, sign) in enumerate(zip(classes_in_scan_order, signs)):
        levels[SCAN[s]] = sign * magnitudes[code_class]
        classes[SCAN[s]] = code_class
    return directed_block(levels, 3, classes=classes, long_groups=range(8), allow_overrun=True)


def case_overrun():
    rng = np.random.default_rng(700)
    beats = [config_beat(64, 0x31, REALISTIC)]

    # whole-escape blocks among image blocks
    payloads = image_segment(700, 64, REALISTIC)
    for n in (4, 9, 13):
        levels, classes = escape_levels(rng)
        payloads[n] = directed_block(levels, 5, classes=classes, allow_overrun=True)
    levels, classes = escape_levels(rng)
    payloads[5] = directed_block(levels, 5, (7, -8, -8, 7), classes, allow_overrun=True)
    beats += segment_beats(payloads)

    # codes ending at bit 160 exactly: no overrun
    payloads = image_segment(701, 64, REALISTIC)
    payloads[0] = sized_block([ESCAPE] * 6, [1, -1, 1, -1, 1, -1])
    payloads[7] = sized_block([ESCAPE] * 5 + [3, 1, 0, 0], [-1, 1, -1, 1, -1, 1, -1, 1, -1])
    beats += segment_beats(payloads)

    # a code ending at bit 161
    payloads = image_segment(702, 64, REALISTIC)
    payloads[10] = sized_block([ESCAPE] * 5 + [3, 2, 0], [1] * 8)
    beats += segment_beats(payloads)

    # a 4-bit level code starting at bit 158 reads +2 from the zeros past bit 159
    payloads = image_segment(703, 64, REALISTIC)
    payloads[3] = sized_block([ESCAPE] * 5 + [3, 1, 0, 1], [1, 1, 1, 1, 1, 1, 1, 1, -1])
    beats += segment_beats(payloads)

    beats += segment_beats(image_segment(704, 64, REALISTIC))
    return beats


# DIRECTED COEFFICIENTS
def cfl_extremes(index):
    values = (-8, 7, 0, -1, 1)
    return (values[index % 5], values[(index + 1) % 5], values[(index + 2) % 5], values[(index + 3) % 5])


def case_coeffs():
    rng = np.random.default_rng(800)
    beats = [config_beat(256, 0x81, DIRECTED)]
    q_unity, q_zero, q_max = 0, 1, 2
    magnitudes = (1, 3, 11, 43, 200, 8191)

    # single coefficient at every position, luma and chroma
    payloads = []
    for area in range(32):
        sign = 1 if area % 2 == 0 else -1
        for position, q in ((area, q_unity), (31 - area, 7 + area % 8)):
            levels = [0] * 32
            levels[position] = sign * magnitudes[area % 6]
            payloads.append(directed_block(levels, q))
        levels = [0] * 32
        levels[area] = -sign * magnitudes[(area + 3) % 6]
        payloads.append(directed_block(levels, 3 + area % 8, cfl_extremes(area)))
    beats += segment_beats(payloads)

    # every coefficient significant, clipping, scale extremes and every code form
    payloads = []
    for area in range(32):
        for kind in range(3):
            cfl = cfl_extremes(area + kind) if kind == 2 else None
            variant = (3 * area + kind) % 6
            levels = [0] * 32
            classes = {}
            long_groups = ()
            if variant == 0:
                # all 32 significant, signs marking each position
                levels = [int(v) for v in rng.choice([-1, 1], size=32)]
                levels[SCAN[31]] = 2 if kind != 2 else 1
                q = (q_unity, q_max, 5)[area % 3]
            elif variant == 1:
                # dequantizer saturation in both directions, row-pass clip in row 0
                levels[0], levels[1], levels[8], levels[2] = 8191, 8191, -8191, -1100
                q = q_max
            elif variant == 2:
                # scale 0 flattens any levels
                levels = [int(v) for v in rng.integers(-1, 2, size=32)]
                q = q_zero
            elif variant == 3:
                # every level class in both signs
                for s, level in enumerate((1, -1, 2, -3, 4, -11, 12, -43, 44, -8191)):
                    levels[SCAN[s]] = level
                q = 6 + area % 10
            elif variant == 4:
                # escape codes for small levels and zero, long codes for the masks 0000 and 0001
                levels[SCAN[0]], levels[SCAN[8]], levels[SCAN[20]] = 9, -1, 5
                classes = {SCAN[8]: ESCAPE, SCAN[12]: ESCAPE, SCAN[20]: ESCAPE}
                long_groups = (1, 3, 4, 5, 6)
                q = 7
            else:
                # large residual for output clipping at 0 and 1023
                levels[0] = (1 if area % 2 else -1) * 4000
                levels[1] = 600
                q = 9 + area % 4
            payloads.append(directed_block(levels, q, cfl, classes, long_groups))
    beats += segment_beats(payloads)

    # every coefficient escape coded with large levels, past the payload end
    payloads = []
    for n in range(96):
        levels, classes = escape_levels(rng)
        cfl = cfl_extremes(n) if n % 3 == 2 else None
        payloads.append(directed_block(levels, (q_max, q_unity, 11)[n % 3], cfl, classes, allow_overrun=True))
    beats += segment_beats(payloads)
    return beats


# RESET
def case_reset_a():
    beats = [config_beat(256, 0xA1, REALISTIC)]
    for k in range(3):
        beats += segment_beats(image_segment(900 + k, 256, REALISTIC))
    return beats


def case_reset_b():
    beats = [config_beat(64, 0xB2, REALISTIC)]
    for k in range(3):
        beats += segment_beats(image_segment(910 + k, 64, REALISTIC, ("natural", "edges", "gradient")[k]))
    return beats


def case_reset_c():
    # No configuration beat before the first segment, so the reset set applies
    # (W = 256, tag 0, unity scales). The W = 8 segment after it is ready long
    # before the first one has drained, so its terminating beat is held by the
    # drain check, which must not count beats drained before the reset.
    beats = segment_beats(image_segment(920, 256, UNITY, "gradient"))
    beats.append(config_beat(8, 0xC2, REALISTIC))
    beats += segment_beats(image_segment(921, 8, REALISTIC, "gradient"))
    return beats


# NARROW SEGMENTS
def case_narrow():
    # One configuration beat for W = 8, then 80 segments of W = 8 back to
    # back: the throughput run at the narrowest width.
    rng = np.random.default_rng(1100)
    scales = scale_table(rng)
    beats = [config_beat(8, 0x08, scales)]
    styles = ("natural", "gradient", "edges")
    for k in range(80):
        beats += segment_beats(image_segment(1100 + k, 8, scales, styles[k % 3]))
    return beats


# WITHDRAWN BEAT IN RESET
def case_withdraw():
    # Run three times: once to find the cycle in which the first data beat is
    # taken, once with that beat withdrawn as rst_n falls, once after reset.
    beats = [config_beat(16, 0xD4, REALISTIC)]
    for k in range(2):
        beats += segment_beats(image_segment(1200 + k, 16, REALISTIC, ("natural", "edges")[k]))
    return beats


# DRAINS IN ORDER
def case_chain():
    # A (W = 256) and B (W = 32) share no bank; C (W = 8) is A's next on
    # bank 0. The output stalls after B's terminating beat, so A's drain, and
    # B's and C's behind it, start late: C's terminating beat must wait until
    # both would end in time.
    beats = [config_beat(256, 0xE1, REALISTIC)]
    beats += segment_beats(image_segment(1300, 256, REALISTIC, "natural"))
    beats.append(config_beat(32, 0xE2, REALISTIC))
    beats += segment_beats(image_segment(1301, 32, REALISTIC, "edges"))
    beats.append(config_beat(8, 0xE3, REALISTIC))
    beats += segment_beats(image_segment(1302, 8, REALISTIC, "gradient"))
    return beats


def case_chain_random():
    # A wide segment and two narrow ones in turn at full input, for a sink
    # whose ready changes: every segment that finds the output ready from its
    # terminating beat on gives the latency.
    rng = np.random.default_rng(1310)
    beats = []
    previous = None
    styles = ("natural", "gradient", "edges")
    for k in range(72):
        # Rounds of a wide segment and two narrow ones
        if k % 3 == 0:
            width = int(rng.choice([32, 64, 128, 192, 256]))
        else:
            width = int(rng.choice([8, 8, 16, 16, 24, 32]))
        if width != previous:
            scales = scale_table(rng)
            beats.append(config_beat(width, int(rng.integers(0, 256)), scales))
            previous = width
        beats += segment_beats(image_segment(1310 + k, width, scales, styles[k % 3]))
    return beats


# RANDOM TRAFFIC
def random_block(rng, kind):
    levels = [0] * 32
    classes = {}
    for _ in range(int(rng.integers(0, 12))):
        position = int(rng.integers(0, 32))
        levels[position] = int(rng.choice([-1, 1]) * rng.choice([1, 2, 5, 20, 300]))
        if rng.random() < 0.2:
            classes[position] = ESCAPE
    cfl = tuple(int(v) for v in rng.integers(-8, 8, size=4)) if kind == 2 else None
    q = int(rng.integers(0, 16))
    return directed_block(levels, q, cfl, classes, allow_overrun=True)


def case_random():
    rng = np.random.default_rng(1000)
    beats = []
    active = (256, 0, UNITY)
    pending = None
    for k in range(12):
        if rng.random() < 0.6:
            pending = (8 * int(rng.integers(1, 33)), int(rng.integers(0, 256)), scale_table(rng))
            beats.append(config_beat(*pending))
        if pending is not None:
            active, pending = pending, None
        width, _, scales = active

        style = str(rng.choice(["natural", "gradient", "edges", "noise"]))
        payloads = image_segment(1000 + k, width, scales, style)
        for n in range(len(payloads)):
            if rng.random() < 0.05:
                payloads[n] = random_block(rng, n % 3)
        segment = segment_beats(payloads)

        if rng.random() < 0.3:
            pending = (8 * int(rng.integers(1, 33)), int(rng.integers(0, 256)), scale_table(rng))
            position = int(rng.integers(1, len(segment)))
            segment = insert_config(segment, position, config_beat(*pending))
        beats += segment
    return beats


CASES = {
    "workload": case_workload,
    "widths": case_widths,
    "config": case_config,
    "backpressure": case_backpressure,
    "gaps": case_gaps,
    "framing": case_framing,
    "overrun": case_overrun,
    "coeffs": case_coeffs,
    "reset_a": case_reset_a,
    "reset_b": case_reset_b,
    "reset_c": case_reset_c,
    "random": case_random,
    "narrow": case_narrow,
    "withdraw": case_withdraw,
    "chain": case_chain,
    "chain_random": case_chain_random,
}


# VECTOR FILES
def case_files(beats):
    result = run_stream(beats)
    inputs = [f"{beat.last << 129 | (beat.user & 1) << 128 | beat.data:033x}" for beat in beats]
    outputs = [f"{beat.last << 141 | beat.user << 128 | beat.data:036x}" for beat in result.beats]
    meta = [f"{len(beats):08x}", f"{len(result.beats):08x}", f"{len(result.segments):08x}"]
    segments = [f"{segment.term_index << 32 | segment.first_output:016x}" for segment in result.segments]
    return {"in": inputs, "out": outputs, "meta": meta, "seg": segments}


def write_cases(directory):
    directory.mkdir(parents=True, exist_ok=True)
    written = []
    for name, build in CASES.items():
        for kind, lines in case_files(build()).items():
            path = directory / f"{name}.{kind}.hex"
            path.write_text("".join(line + "\n" for line in lines))
            written.append(path.name)
    return written


def check_cases(directory):
    with tempfile.TemporaryDirectory() as scratch:
        expected = write_cases(Path(scratch))
        failures = []
        for name in expected:
            committed = directory / name
            if not committed.exists():
                failures.append(f"{committed}: missing")
            elif not filecmp.cmp(Path(scratch) / name, committed, shallow=False):
                failures.append(f"{committed}: differs from the generated file")
        for path in sorted(directory.glob("*.hex")):
            if path.name not in expected:
                failures.append(f"{path}: not generated by this script")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write or check the testbench vectors in tests/cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--dir", type=Path, default=CASES_DIR, help="case folder")
    arguments = parser.parse_args()

    if arguments.check:
        failures = check_cases(arguments.dir)
        for failure in failures:
            print(f"FAIL {failure}")
        if failures:
            return 1
        print(f"all case files in {arguments.dir} match")
        return 0

    written = write_cases(arguments.dir)
    print(f"wrote {len(written)} files to {arguments.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
