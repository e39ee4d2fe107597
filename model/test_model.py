import math
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import crf_model as model
from crf_encoder import (
    ESCAPE, LEVEL_CLASSES, BitWriter, DCT4, DCT8, block_bits, config_beat, directed_block,
    encode_segment, natural_frame, gradient_frame, put_level, put_significance, segment_beats,
)

GEN_CASES = Path(__file__).resolve().parent / "gen_cases.py"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def window(bits):
    """Window value from a string of payload bits written b0 first."""
    bits = bits.replace(" ", "")
    return sum(int(bit) << i for i, bit in enumerate(bits))


def raster(coefficients):
    block = [0] * 32
    for index, value in coefficients.items():
        block[index] = value
    return block


def samples_of(beat):
    return [((beat.data >> (16 * j)) & 0xFFFF) >> 6 for j in range(8)]


def segment_planes(result, segment):
    width = segment.config.width
    beats = result.beats[segment.first_output:segment.first_output + 12 * width // 8]
    lines = []
    for line in range(12):
        samples = []
        for beat in beats[line * width // 8:(line + 1) * width // 8]:
            samples += samples_of(beat)
        lines.append(samples)
    return np.array(lines[:8]), np.array(lines[8:])


# DEQUANTIZER
def test_dequantizer_rounding_and_saturation():
    assert model.dequantize([3, -3, 1, -1, -2, -3, 5], 5) == [4, -4, 1, -1, -2, -4, 6]
    assert model.dequantize([1, -1, -2, -3], 1) == [0, 0, 0, -1]
    assert model.dequantize([8191, -8191, 1033, -1032], 127) == [32767, -32768, 32767, -32766]
    assert model.dequantize([8191, -8191], 0) == [0, 0]
    assert model.dequantize(list(range(-20, 20)), 4) == list(range(-20, 20))


# INVERSE TRANSFORM (DR9)
def test_dc_only_blocks():
    assert model.inverse_transform(raster({0: 1024})) == [[32] * 8] * 4
    assert model.row_pass(raster({0: -1000}))[0] == [-500] * 8
    assert model.inverse_transform(raster({0: -1000})) == [[-31] * 8] * 4
    assert model.inverse_transform(raster({0: 7})) == [[0] * 8] * 4
    assert model.inverse_transform(raster({0: 15})) == [[1] * 8] * 4


def test_single_coefficient_blocks():
    # first horizontal frequency, row pass then column pass
    assert model.row_pass(raster({1: 256}))[0] == [178, 150, 100, 36, -36, -100, -150, -178]
    assert model.inverse_transform(raster({1: 256})) == [[11, 9, 6, 2, -2, -6, -9, -11]] * 4

    # first vertical frequency
    assert model.row_pass(raster({8: 512}))[1] == [256] * 8
    assert model.inverse_transform(raster({8: 512})) == [[21] * 8, [9] * 8, [-9] * 8, [-21] * 8]


def test_transform_clips():
    rows = model.row_pass(raster({0: 32767, 1: 32767}))
    assert rows[0][0] == 32767
    assert rows[0][7] == -6400
    result = model.inverse_transform(raster({0: 32767, 1: 32767}))
    assert [row[0] for row in result] == [511] * 4
    assert [row[7] for row in result] == [-400] * 4
    assert model.inverse_transform(raster({0: -32768})) == [[-512] * 8] * 4


def integer_basis():
    """The spec's transform without its roundings, as a 32 x 32 matrix."""
    basis = np.zeros((32, 32))
    for k in range(4):
        for j in range(8):
            for m in range(4):
                for n in range(8):
                    basis[8 * m + n, 8 * k + j] = model.T4[k][m] * model.T8[j][n] / 2 ** 17
    return basis


def cosine_basis():
    basis = np.zeros((32, 32))
    for k in range(4):
        for j in range(8):
            basis[:, 8 * k + j] = np.outer(DCT4[k], DCT8[j]).reshape(32) / math.sqrt(32)
    return basis


def test_transform_against_float_dct():
    rng = np.random.default_rng(9)
    exact = integer_basis()
    cosine = cosine_basis()
    mismatch = np.abs(exact - cosine)

    # Rounding the first pass moves E by at most 1/2 and the column taps sum to 247.
    rounding_bound = 0.5 + 0.5 * 247 / 1024

    for trial in range(300):
        coefficients = [0] * 32
        count = int(rng.integers(1, 33))
        limit = 12000 // count
        for index in rng.choice(32, size=count, replace=False):
            coefficients[index] = int(rng.integers(-limit, limit + 1))
        result = np.array(model.inverse_transform(coefficients)).reshape(32)
        vector = np.array(coefficients, dtype=float)
        reference = exact @ vector
        unclipped = np.abs(reference) < 511
        assert np.all(np.abs(result - reference)[unclipped] <= rounding_bound)
        bound = rounding_bound + mismatch @ np.abs(vector)
        assert np.all(np.abs(result - cosine @ vector)[unclipped] <= bound[unclipped])


def test_basis_is_scaled_dct():
    cosine = cosine_basis() * math.sqrt(32)
    exact = integer_basis() * math.sqrt(32)
    assert np.max(np.abs(exact - cosine)) < 0.03


# SCAN AND PLACEMENT (DR2)
def test_scan_is_up_right_diagonal():
    expected = []
    for diagonal in range(11):
        for y in range(min(diagonal, 3), -1, -1):
            x = diagonal - y
            if x < 8:
                expected.append(8 * y + x)
    assert list(model.SCAN) == expected


@pytest.mark.parametrize("chroma", [False, True])
def test_single_coefficient_at_every_position(chroma):
    cfl = (1, 2, -3, -4) if chroma else None
    for position in range(32):
        levels = raster({position: 7})
        symbols = model.decode_block(directed_block(levels, 2, cfl), chroma)
        assert symbols.levels == levels
        assert symbols.cfl == (cfl or (0, 0, 0, 0))

        # the residual is the separable basis pattern of that row and column frequency
        residual = model.inverse_transform(model.dequantize(symbols.levels, 400))
        y, x = divmod(position, 8)
        for m in range(4):
            for n in range(8):
                product = model.T4[y][m] * model.T8[x][n]
                assert residual[m][n] * product >= 0


def test_all_coefficients_significant_round_trip():
    levels = [(-1) ** (i // 3) * (1 + i % 3 // 2) for i in range(32)]
    assert all(levels)
    writer = block_bits(levels, 9)
    assert writer.length <= 160
    symbols = model.decode_block(writer.value, False)
    assert symbols.levels == levels
    assert symbols.q == 9
    assert not symbols.overrun

    # the same block through the stream
    payloads = [writer.value] * 3
    beats = [config_beat(8, 3, (4,) * 16)] + segment_beats(payloads)
    result = model.run_stream(beats)
    luma, _ = segment_planes(result, result.segments[0])
    expected = np.array(model.inverse_transform(levels)) + 512
    assert np.array_equal(luma[0:4], expected)
    assert np.array_equal(luma[4:8], expected)


# SYMBOL CODES
def test_significance_codes():
    assert model.significance_symbol(window("0")) == (0, 1)
    assert model.significance_symbol(window("1 0")) == (1, 2)
    assert model.significance_symbol(window("1 1 1010")) == (0b0101, 6)
    assert model.significance_symbol(window("1 1 0000")) == (0, 6)
    assert model.significance_symbol(window("1 1 1000")) == (1, 6)
    assert model.significance_symbol(window("1 1 1111")) == (15, 6)

    for mask in range(16):
        for long_code in (False, True):
            writer = BitWriter()
            put_significance(writer, mask, long_code)
            length = 6 if long_code or mask > 1 else mask + 1
            assert writer.length == length
            assert model.significance_symbol(writer.value) == (mask, length)


def test_level_codes():
    assert model.level_symbol(window("0 0")) == (1, 2)
    assert model.level_symbol(window("0 1")) == (-1, 2)
    assert model.level_symbol(window("1 0 0 1")) == (3, 4)
    assert model.level_symbol(window("1 0 1 0")) == (-2, 4)
    assert model.level_symbol(window("1 1 0 1 101")) == (-9, 7)
    assert model.level_symbol(window("1 1 0 0 111")) == (11, 7)
    assert model.level_symbol(window("1 1 1 0 0 11111")) == (43, 10)
    assert model.level_symbol(window("1 1 1 0 1 00000")) == (-12, 10)
    assert model.level_symbol(window("1 1 1 1 1 1111111111111")) == (-8191, 18)
    assert model.level_symbol(window("1 1 1 1 0 0000000000000")) == (0, 18)
    assert model.level_symbol(window("1 1 1 1 0 0010100000000")) == (20, 18)


def test_every_level_code_value():
    for code_class, (low, high, length) in enumerate(LEVEL_CLASSES):
        for magnitude in range(low, high + 1):
            for sign in (1, -1):
                writer = BitWriter()
                put_level(writer, sign * magnitude, code_class)
                assert writer.length == length
                assert model.level_symbol(writer.value) == (sign * magnitude, length)


def test_escape_needed_above_43():
    writer = BitWriter()
    put_level(writer, -44)
    assert writer.length == 18
    with pytest.raises(ValueError):
        put_level(BitWriter(), 44, 3)
    with pytest.raises(ValueError):
        put_level(BitWriter(), 8192)


def sized_block(classes_in_scan_order, signs):
    magnitudes = {0: 1, 1: 3, 2: 11, 3: 43, ESCAPE: 5000}
    levels = [0] * 32
    classes = {}
    for s, (code_class, sign) in enumerate(zip(classes_in_scan_order, signs)):
        levels[model.SCAN[s]] = sign * magnitudes[code_class]
        classes[model.SCAN[s]] = code_class
    return levels, directed_block(levels, 3, classes=classes, long_groups=range(8), allow_overrun=True)


def test_overrun_flag():
    # 4 + 8 x 6 + 6 x 18 = 160 bits
    levels, payload = sized_block([ESCAPE] * 6, [1, -1, 1, -1, 1, -1])
    symbols = model.decode_block(payload, False)
    assert (symbols.bits, symbols.overrun) == (160, False)
    assert symbols.levels == levels

    levels, payload = sized_block([ESCAPE] * 5 + [3, 2, 0], [1] * 8)
    symbols = model.decode_block(payload, False)
    assert (symbols.bits, symbols.overrun) == (161, True)

    # decoding goes on past the end: significant positions read "0 0", level +1
    levels = raster({model.SCAN[s]: 8000 for s in range(32)})
    payload = directed_block(levels, 0, classes={i: ESCAPE for i in range(32)}, allow_overrun=True)
    symbols = model.decode_block(payload, False)
    assert symbols.overrun
    assert symbols.bits == 52 + 18 * 6 + 2 * 26
    assert [symbols.levels[model.SCAN[s]] for s in range(32)] == [8000] * 6 + [1] * 26


def test_window_reads_zero_past_bit_159():
    # a 4-bit code at bit 158 keeps "1 0" and reads S = 0 and b3 = 0
    levels, payload = sized_block([ESCAPE] * 5 + [3, 1, 0, 1], [1] * 8 + [-1])
    assert levels[model.SCAN[8]] == -3
    symbols = model.decode_block(payload, False)
    assert symbols.levels[model.SCAN[8]] == 2
    assert (symbols.bits, symbols.overrun) == (162, True)

    # bits above 159 of the payload value are never read
    assert model.decode_block(payload | 0xFF << 160, False) == symbols


# FRAMING
TABLE = (8, 10, 12, 14, 16, 20, 24, 28, 32, 40, 48, 56, 64, 80, 100, 127)


def image_payloads(seed, width, scales=TABLE):
    luma, cb, cr = natural_frame(seed, 8, width)
    return encode_segment(luma, cb, cr, scales)


def test_reset_defaults():
    luma, cb, cr = gradient_frame(1, 8, 256)
    payloads = encode_segment(luma, cb, cr, (4,) * 16)
    result = model.run_stream(segment_beats(payloads))
    assert len(result.segments) == 1
    segment = result.segments[0]
    assert segment.config == model.Config(256, 0, (4,) * 16)
    assert (segment.term_index, segment.first_output, segment.error) == (119, 0, False)
    assert len(result.beats) == 384
    assert result.beats[0].user == 0


def test_good_segments_and_sideband():
    beats = [config_beat(16, 0x5A, TABLE)]
    beats += segment_beats(image_payloads(1, 16))
    beats += segment_beats(image_payloads(2, 16))
    result = model.run_stream(beats)

    assert [(s.term_index, s.first_output) for s in result.segments] == [(8, 0), (16, 24)]
    assert [beat.last for beat in result.beats[:4]] == [0, 1, 0, 1]
    assert result.beats[0].user == 0x5A
    assert result.beats[7].user == 0x5A | 3 << 9
    assert result.beats[16].user == 0x5A | 1 << 8
    assert result.beats[23].user == 0x5A | 1 << 8 | 3 << 9


def test_early_tlast():
    payloads = image_payloads(3, 64)
    beats = [config_beat(64, 7, TABLE)] + segment_beats(payloads, last=False)[:6]
    beats[-1] = beats[-1]._replace(last=1)
    beats += segment_beats(image_payloads(4, 64))
    result = model.run_stream(beats)

    early, good = result.segments
    assert (early.term_index, early.early, early.error) == (6, True, True)
    assert (good.term_index, good.first_output, good.error) == (36, 96, False)
    assert all(beat.user >> 12 == 1 for beat in result.beats[:96])
    assert all(beat.user >> 12 == 0 for beat in result.beats[96:])

    # Six beats hold 768 bits: blocks 0 to 3 whole, block 4 up to its bit 127.
    kept = payloads[:4] + [payloads[4] & ((1 << 128) - 1)]
    expected = model.run_stream([config_beat(64, 7, TABLE)] + segment_beats(kept + [0] * 19, last=True))
    assert [b.data for b in result.beats[:96]] == [b.data for b in expected.beats]

    # blocks after the beat decode as zero blocks
    luma, chroma = segment_planes(result, early)
    assert np.all(luma[:, 16:] == 512)
    assert np.all(chroma[:, 16:] == 512)


def test_late_tlast():
    beats = [config_beat(8, 1, TABLE)]
    beats += segment_beats(image_payloads(5, 8), last=False)
    beats += segment_beats(image_payloads(6, 8))
    beats += segment_beats(image_payloads(7, 8))
    result = model.run_stream(beats)

    late, good = result.segments
    assert (late.term_index, late.late, late.error) == (4, True, True)
    assert (good.term_index, good.first_output, good.error) == (12, 12, False)
    reference = model.run_stream([config_beat(8, 1, TABLE)] + segment_beats(image_payloads(7, 8)))
    assert result.beats[12:] == reference.beats


def test_missing_tlast_discards_next_segment():
    beats = [config_beat(8, 1, TABLE)]
    beats += segment_beats(image_payloads(5, 8), last=False)
    beats += segment_beats(image_payloads(6, 8))
    beats += [config_beat(64, 2, TABLE, last=1)]
    beats += segment_beats(image_payloads(7, 64))
    result = model.run_stream(beats)

    assert [(s.term_index, s.error, s.config.tag) for s in result.segments] == [(4, True, 1), (39, False, 2)]
    assert len(result.beats) == 12 + 96


def test_config_beats_never_end_or_join_a_discard():
    beats = [config_beat(8, 1, TABLE)]
    beats += segment_beats(image_payloads(5, 8), last=False)
    extra = segment_beats(image_payloads(6, 8))
    beats += extra[:2] + [config_beat(8, 9, TABLE, last=1)] + extra[2:]
    beats += segment_beats(image_payloads(7, 8))
    result = model.run_stream(beats)

    assert [(s.term_index, s.config.tag) for s in result.segments] == [(4, 1), (13, 9)]


def test_config_applies_at_next_segment():
    old = (4,) * 16
    new = tuple(range(20, 36))
    first = image_payloads(8, 8, old)
    second = image_payloads(9, 8, new)

    # a configuration after the first data beat leaves that segment alone
    segment = segment_beats(first)
    beats = [config_beat(8, 1, old)] + segment[:1] + [config_beat(8, 2, new)] + segment[1:]
    beats += segment_beats(second)
    result = model.run_stream(beats)

    one, two = result.segments
    assert (one.config.tag, one.config.scales, one.term_index) == (1, old, 5)
    assert (two.config.tag, two.config.scales, two.term_index) == (2, new, 9)
    separate = model.run_stream([config_beat(8, 1, old)] + segment_beats(first))
    assert result.beats[:12] == separate.beats


def test_config_changes_width_at_next_segment():
    beats = [config_beat(8, 1, TABLE)] + segment_beats(image_payloads(10, 8))
    segment = segment_beats(image_payloads(11, 8))
    beats += segment[:2] + [config_beat(64, 2, TABLE)] + segment[2:]
    beats += segment_beats(image_payloads(12, 64))
    result = model.run_stream(beats)
    assert [(s.config.width, s.term_index, s.error) for s in result.segments] == [
        (8, 4, False), (8, 9, False), (64, 39, False)]


def test_later_config_wins():
    beats = [config_beat(64, 1, TABLE), config_beat(8, 2, (4,) * 16)]
    beats += segment_beats(image_payloads(13, 8, (4,) * 16))
    result = model.run_stream(beats)
    assert [(s.config.width, s.config.tag, s.error) for s in result.segments] == [(8, 2, False)]


# CHROMA FROM LUMA
def test_chroma_from_luma_hand_worked():
    luma = [[512 + 16 * c for c in range(8)] for r in range(8)]
    averages = model.luma_averages(luma)
    assert averages == [[520, 552, 584, 616]] * 4
    assert model.luma_mean(averages) == 568

    residual = [[0] * 8 for _ in range(4)]
    samples = model.predict_chroma(residual, luma, (7, 7, -8, -8))
    assert samples == [[498, 528, 526, 496, 554, 464, 582, 432]] * 4

    residual[1] = [511, -512, 0, 0, 0, 0, 0, 0]
    samples = model.predict_chroma(residual, luma, (7, 7, -8, -8))
    assert samples[1][:2] == [1009, 16]
    residual[2] = [0, 0, 0, 0, 0, 0, 511, -512]
    samples = model.predict_chroma(residual, luma, (7, 7, -8, -8))
    assert samples[2][6:] == [1023, 0]


def test_chroma_block_uses_area_luma():
    top = directed_block(raster({0: 256}), 2)
    bottom = directed_block(raster({8: 512}), 2)
    chroma = directed_block(raster({}), 0, (-8, 3, 7, -1))
    result = model.run_stream([config_beat(8, 0, (4,) * 16)] + segment_beats([top, bottom, chroma]))
    luma, chroma_lines = segment_planes(result, result.segments[0])

    expected_luma = np.array(model.inverse_transform(model.dequantize(raster({0: 256}), 4))
                             + model.inverse_transform(model.dequantize(raster({8: 512}), 4))) + 512
    assert np.array_equal(luma, expected_luma)
    expected = model.predict_chroma([[0] * 8] * 4, expected_luma.tolist(), (-8, 3, 7, -1))
    assert np.array_equal(chroma_lines, expected)


# ENCODER ROUND TRIP
def psnr(decoded, original):
    error = np.mean((np.asarray(decoded, dtype=float) - original) ** 2)
    return 10 * math.log10(1023 ** 2 / error) if error else math.inf


def test_encoder_round_trip():
    luma, cb, cr = natural_frame(21, 16, 128)
    beats = [config_beat(128, 4, TABLE)]
    all_payloads = []
    for k in range(2):
        payloads = encode_segment(luma[8 * k:8 * k + 8], cb[4 * k:4 * k + 4], cr[4 * k:4 * k + 4], TABLE)
        all_payloads += payloads
        segment = segment_beats(payloads)
        assert len(segment) == model.beats_per_segment(128)
        beats += segment
    result = model.run_stream(beats)

    for n, payload in enumerate(all_payloads):
        assert payload < 1 << 160
        symbols = model.decode_block(payload, n % 3 == 2)
        assert symbols.bits <= 160 and not symbols.overrun

    planes = [segment_planes(result, segment) for segment in result.segments]
    decoded_luma = np.vstack([p[0] for p in planes])
    decoded_chroma = np.vstack([p[1] for p in planes])
    assert not any(segment.error for segment in result.segments)
    assert psnr(decoded_luma, luma) > 45
    assert psnr(decoded_chroma[:, 0::2], cb) > 45
    assert psnr(decoded_chroma[:, 1::2], cr) > 45


def test_stream_packing():
    payloads = [(1 << 159) | n for n in range(1, 4)]
    beats = segment_beats(payloads)
    assert len(beats) == 4
    stream = sum(beat.data << (128 * j) for j, beat in enumerate(beats))
    assert stream == sum(p << (160 * n) for n, p in enumerate(payloads))
    assert [beat.last for beat in beats] == [0, 0, 0, 1]
    assert beats[3].data >> 96 == 0
    assert model.block_payloads([beat.data for beat in beats], 8) == payloads


# GENERATED CASES
def test_cases_are_current():
    completed = subprocess.run([sys.executable, str(GEN_CASES), "--check"], capture_output=True, text=True)
    assert completed.returncode == 0, completed.stdout + completed.stderr


def test_check_detects_altered_case(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(CASES_DIR, copy)
    target = copy / "framing.out.hex"
    lines = target.read_text().splitlines()
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    target.write_text("\n".join(lines) + "\n")

    completed = subprocess.run([sys.executable, str(GEN_CASES), "--check", "--dir", str(copy)],
                               capture_output=True, text=True)
    assert completed.returncode == 1
    assert "framing.out.hex" in completed.stdout
    assert "workload" not in completed.stdout
