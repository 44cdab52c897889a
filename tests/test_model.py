# Reference model checks

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import ipp_model as m  # noqa: E402
from gen_cases import Stimulus, identity, kernel_writes, geometry, control  # noqa: E402


def settings(width=16, height=8, writes=(), kernel_w=5):
    registers = m.reset_registers(kernel_w)
    registers.update({m.WIDTH: width, m.HEIGHT: height})
    registers.update(dict(writes))
    return m.Settings(registers, kernel_w)


def pixel_words(words):
    return [data for data, _, _, _ in words]


# SEC-DED code

def test_data_bit_codes_follow_the_table():
    codes = m.DATA_CODES
    assert len(codes) == 26
    assert codes[:5] == (3, 5, 6, 7, 9)
    assert codes[25] == 31
    assert all(code & (code - 1) for code in codes)


def test_check_bits_are_parities_of_the_coded_data_bits():
    rng = random.Random(1)
    for _ in range(200):
        data = rng.getrandbits(26)
        word = m.encode(data)
        for i in range(5):
            expected = 0
            for bit, code in enumerate(m.DATA_CODES):
                if (code >> i) & 1:
                    expected ^= (data >> bit) & 1
            assert (word >> (26 + i)) & 1 == expected
        assert bin(word).count("1") % 2 == 0


def test_known_code_words():
    assert m.encode(0) == 0
    # d0 has the value 3, so c0 and c1 are set, and the parity bit makes five ones even.
    assert m.encode(1) == (1 | (1 << 26) | (1 << 27) | (1 << 31))
    # d25 has the value 31: every check bit is set and the parity stays even.
    assert m.encode(1 << 25) == (1 << 25) | (0x1F << 26)


def test_every_single_error_is_corrected():
    rng = random.Random(2)
    for _ in range(20):
        data = rng.getrandbits(26)
        word = m.encode(data)
        assert m.decode(word) == (data, m.OK)
        for bit in range(32):
            assert m.decode(word ^ (1 << bit)) == (data, m.CORRECTED)


def test_every_double_error_is_uncorrectable():
    word = m.encode(0x2A5A5A5)
    for first in range(32):
        for second in range(first + 1, 32):
            _, status = m.decode(word ^ (1 << first) ^ (1 << second))
            assert status == m.UNCORRECTABLE


def test_injection_bits_register():
    assert m.flip_mask(7) == 1 << 7
    assert m.flip_mask(7 | (9 << 5)) == 1 << 7
    assert m.flip_mask(7 | (9 << 5) | (1 << 10)) == (1 << 7) | (1 << 9)


# Registers

def test_register_limits():
    assert settings(width=17).width == 16
    assert settings(width=0x7FF).width == 1024
    assert settings(width=14).width == 16
    assert settings(width=0x813).width == 18
    assert settings(height=3).height == 8
    assert settings(height=0x7FF).height == 1024
    assert settings(writes=[(m.CONTROL, 0x7B)]).stride_x == 4
    assert settings(writes=[(m.CONTROL, 3)]).border == m.ZERO


def test_reset_kernel_is_identity_for_every_width():
    for kernel_w in range(3, 8):
        kernel = m.Settings(m.reset_registers(kernel_w), kernel_w).coef
        assert sum(map(sum, kernel)) == 1
        assert kernel[2][(kernel_w - 1) // 2] == 1


# Processing

@pytest.mark.parametrize("kernel_w", [3, 5, 7])
@pytest.mark.parametrize("border", [m.REPLICATE, m.MIRROR, m.ZERO])
def test_identity_kernel_passes_the_image(kernel_w, border):
    rng = random.Random(3)
    pixels = [[rng.randrange(4096) for _ in range(16)] for _ in range(9)]
    words, counts = m.process_frame(settings(16, 9, [(m.CONTROL, border)], kernel_w), pixels)
    assert pixel_words(words) == [value for row in pixels for value in row]
    assert words[0][1] and not any(user for _, user, _, _ in words[1:])
    assert [last for _, _, last, _ in words] == [(index % 16) == 15 for index in range(16 * 9)]
    assert counts == [[0, 0]] * 8


def test_hand_computed_convolution():
    # Centre tap 2 and right-hand tap -1 of the middle row, top-left tap 3, shift 1.
    pixels = [[0] * 16 for _ in range(8)]
    pixels[3][5] = 100
    pixels[2][4] = 40
    writes = [(m.COEF_BASE + 8 * 2 + 2, 2), (m.COEF_BASE + 8 * 2 + 3, 0x3FF),
              (m.COEF_BASE + 0, 3), (m.SHIFT, 1), (m.CONTROL, m.ZERO)]
    words, _ = m.process_frame(settings(16, 8, writes), pixels)
    out = [pixel_words(words)[row * 16:(row + 1) * 16] for row in range(8)]
    # (3,5): 2 * 100 = 200, rounded and halved to 100
    assert out[3][5] == 100
    # (3,4): -1 * 100 + 2 * 0 = -100, clamped to 0
    assert out[3][4] == 0
    # (4,6) sees pixel (2,4) with the top-left tap: 3 * 40 = 120, so 60
    assert out[4][6] == 60
    # (5,7) sees (3,5) with the top-left tap: 300 / 2 = 150
    assert out[5][7] == 150
    # (2,4) itself: 2 * 40 = 80, so 40
    assert out[2][4] == 40


def test_mirror_and_replicate_at_the_corner():
    pixels = [[16 * y + x for x in range(16)] for y in range(8)]
    top_left = [(m.COEF_BASE + 0, 1), (m.COEF_BASE + 8 * 2 + 2, 0)]
    replicate, _ = m.process_frame(settings(16, 8, top_left + [(m.CONTROL, m.REPLICATE)]), pixels)
    mirror, _ = m.process_frame(settings(16, 8, top_left + [(m.CONTROL, m.MIRROR)]), pixels)
    zero, _ = m.process_frame(settings(16, 8, top_left + [(m.CONTROL, m.ZERO)]), pixels)
    assert pixel_words(replicate)[0] == pixels[0][0]
    assert pixel_words(mirror)[0] == pixels[2][2]
    assert pixel_words(zero)[0] == 0
    assert pixel_words(mirror)[16 * 7 + 15] == pixels[5][13]


def test_defect_substitution_rules():
    pixels = [[100 * (x + 1) for x in range(16)] for _ in range(8)]
    entries = [(0, 0), (0, 15), (1, 3), (1, 4), (2, 7), (2, 8), (2, 9), (3, 0), (3, 1)]
    words = [m.encode(m.pack_defect(row, column)) for row, column in entries]
    result = m.substitute_defects(pixels, m.read_defects(words, len(words), 16, 8,
                                                         [[0, 0] for _ in range(8)]), 16)
    assert result[0][0] == 200
    assert result[0][15] == 1500
    assert result[1][3] == 300
    assert result[1][4] == (300 + 600) >> 1
    assert result[2][7] == result[2][8] == 700
    assert result[2][9] == (700 + 1100) >> 1
    assert result[3][0] == 100
    assert result[3][1] == (100 + 300) >> 1


def test_unsorted_entry_stops_matching():
    entries = [(1, 5), (1, 2), (2, 2)]
    words = [m.encode(m.pack_defect(row, column)) for row, column in entries]
    matched = m.read_defects(words, 3, 16, 8, [[0, 0] for _ in range(8)])
    assert matched == {(1, 5)}


def test_reading_ahead_counts_four_beyond_the_matches():
    entries = [(0, 4), (0, 3), (1, 1), (2, 2), (3, 3), (4, 4)]
    for error_at, counted in ((4, 1), (5, 0)):
        words = [m.encode(m.pack_defect(row, column)) for row, column in entries]
        words[error_at] ^= 1 << 3
        counts = [[0, 0] for _ in range(8)]
        m.read_defects(words, len(words), 16, 8, counts)
        assert counts[m.DEFECT] == [counted, 0]


def test_column_correction_formula_and_clamps():
    pixels = [[1000, 10, 4095, 3000] + [0] * 12 for _ in range(8)]
    offsets = [100, 20, -4096, 0] + [0] * 12
    gains = [0x1000, 0x0800, 0x1FFF, 0x0400] + [0x800] * 12
    offset_words = [m.encode(m.pack_columns(offsets[2 * j], offsets[2 * j + 1])) for j in range(8)]
    gain_words = [m.encode(m.pack_columns(gains[2 * j], gains[2 * j + 1])) for j in range(8)]
    counts = [[0, 0] for _ in range(8)]
    values, flags = m.correct_columns(pixels, settings(writes=[(m.CONTROL, 0x80)]),
                                      offset_words, gain_words, counts)
    assert values[0][:4] == [1800, 0, 4095, 1500]
    assert not any(map(any, flags))


def test_bin_stride_and_crop():
    pixels = [[16 * y + x for x in range(16)] for y in range(8)]
    words, _ = m.process_frame(settings(writes=[(m.CONTROL, 4)]), pixels)
    values = pixel_words(words)
    assert len(values) == 8 * 4
    assert values[0] == (0 + 1 + 16 + 17 + 2) >> 2
    strided, _ = m.process_frame(settings(writes=[(m.CONTROL, (2 << 3) | (1 << 5)),
                                                  (m.CROP_X0, 1), (m.CROP_X1, 2),
                                                  (m.CROP_Y0, 1), (m.CROP_Y1, 3)]), pixels)
    assert pixel_words(strided) == [2 * 16 + 4, 2 * 16 + 8, 4 * 16 + 4, 4 * 16 + 8,
                                    6 * 16 + 4, 6 * 16 + 8]
    assert [last for _, _, last, _ in strided] == [False, True] * 3


# Stream rules

def run(build, kernel_w=5):
    stimulus = Stimulus()
    build(stimulus)
    stimulus.end()
    model = m.Model(kernel_w)
    expected = model.run(stimulus.records)
    return expected, model


def trailers(expected):
    words = [record[1] for record in expected if record[0] == "X" and record[2] & 4]
    return [words[i:i + m.TRAILER_WORDS] for i in range(0, len(words), m.TRAILER_WORDS)]


def test_frame_then_trailer():
    pixels = [[x + 16 * y for x in range(16)] for y in range(8)]

    def build(st):
        st.registers(geometry(16, 8))
        st.ready()
        st.frame(pixels)
        st.settle()

    expected, _ = run(build)
    words = [record for record in expected if record[0] == "X"]
    assert [record[1] for record in words[:128]] == [value for row in pixels for value in row]
    assert trailers(expected) == [[0xE000] + [0] * 20]
    assert words[-1][2] == 6


@pytest.mark.parametrize("extra, dropped", [(0, 0), (-1, 1)])
def test_gap_rule(extra, dropped):
    def build(st):
        st.registers(geometry(16, 8))
        st.ready()
        st.frame([[1] * 16] * 8)
        st.ready(extra=extra)
        st.frame([[2] * 16] * 8, accepted=not dropped)
        st.settle()
        st.idle(200)
        st.ready()
        st.frame([[3] * 16] * 8)
        st.settle()

    expected, model = run(build)
    assert model.frames_dropped == dropped
    assert trailers(expected)[-1][20] == dropped


@pytest.mark.parametrize("settle, dropped", [(16, 0), (15, 1)])
def test_packet_rule(settle, dropped):
    def build(st):
        st.registers(geometry(16, 8))
        st.idle(settle - 1)
        st.frame([[5] * 16] * 8, accepted=not dropped)
        st.idle(300)
        st.frame([[6] * 16] * 8)
        st.settle()

    expected, model = run(build)
    assert model.frames_dropped == dropped
    assert len(trailers(expected)) == 2 - dropped


def test_first_word_after_reset_is_taken_on_the_third_edge():
    def build(st):
        st.registers(geometry(16, 8))
        st.ready()
        st.frame([[7] * 16] * 8)
        st.settle()
        st.reset(2, words_on_release=True)
        st.word(0x5000)
        st.word(0x6000)
        st.word(0x7000)
        st.registers(geometry(16, 8))
        st.ready()
        st.frame([[8] * 16] * 8)
        st.settle()

    expected, _ = run(build)
    assert trailers(expected)[-1][19] == 1
    assert trailers(expected)[-1][0] == 0xE000


def test_reset_in_mid_frame_leaves_a_prefix():
    pixels = [[x + 16 * y for x in range(16)] for y in range(8)]

    def build(st):
        st.registers(geometry(16, 8))
        st.ready()
        for row in range(6):
            for column in range(16):
                st.word(pixels[row][column], user=row == column == 0, last=column == 15)
        st.reset(2)
        st.registers(geometry(16, 8))
        st.ready()
        st.frame(pixels)
        st.settle()

    expected, _ = run(build)
    # The identity kernel makes every received row known, whatever follows.
    prefix = [record for record in expected if record[0] == "P"]
    assert [record[1] for record in prefix] == [value for row in pixels[:6] for value in row]
    assert expected[expected.index(prefix[-1]) + 1] == ("R",)


def test_injection_into_a_line_buffer_flags_the_rows_it_reaches():
    pixels = [[100] * 16 for _ in range(8)]

    def build(st):
        st.registers(geometry(16, 8, control(m.MIRROR)) + kernel_writes(identity(5), 5))
        st.inject(m.LB1, 2, 26, 27)
        st.ready()
        st.frame(pixels)
        st.settle()

    expected, _ = run(build)
    words = [record[1] for record in expected if record[0] == "X" and not record[2] & 4]
    flagged = {(index // 16, index % 16) for index, word in enumerate(words) if word >> 12 == 1}
    # Row 0 is flagged from u_lb1 on, so in the windows centred on rows 0 to 2, and the
    # mirrored rows above the frame copy rows 1 and 2, which are clean.
    assert flagged == {(row, column) for row in range(3) for column in range(2, 8)}
    assert trailers(expected)[0][3:5] == [0, 1]


def test_hazard_between_frame_and_trailer():
    def build(st):
        st.registers(geometry(16, 8))
        st.ready()
        st.frame([[1] * 16] * 8)
        st.idle(40)
        st.word(0x0123)

    with pytest.raises(m.StimulusError):
        run(build)


def padded_reference(pixels, kernel, border, shift):
    height, width = len(pixels), len(pixels[0])
    kernel_w = len(kernel[0])
    half = (kernel_w - 1) // 2

    def source(index, size):
        if 0 <= index < size:
            return index
        if border == m.REPLICATE:
            return min(max(index, 0), size - 1)
        if border == m.MIRROR:
            return abs(index) if index < 0 else 2 * size - 2 - index
        return None

    padded = {}
    for y in range(-2, height + 2):
        for x in range(-half, width + kernel_w):
            row, column = source(y, height), source(x, width)
            padded[y, x] = 0 if row is None or column is None else pixels[row][column]
    rounding = 1 << (shift - 1) if shift else 0
    result = []
    for y in range(height):
        for x in range(width):
            total = sum(kernel[r][c] * padded[y - 2 + r, x - half + c]
                        for r in range(5) for c in range(kernel_w))
            result.append(min(max((total + rounding) >> shift, 0), 4095))
    return result


@pytest.mark.parametrize("kernel_w", [3, 4, 5, 6, 7])
@pytest.mark.parametrize("border", [m.REPLICATE, m.MIRROR, m.ZERO])
def test_convolution_against_padded_image(kernel_w, border):
    rng = random.Random(kernel_w * 10 + border)
    pixels = [[rng.randrange(4096) for _ in range(16)] for _ in range(9)]
    kernel = [[rng.randint(-512, 511) for _ in range(kernel_w)] for _ in range(5)]
    shift = rng.randrange(16)
    writes = [(m.CONTROL, border), (m.SHIFT, shift)]
    writes += [(m.COEF_BASE + 8 * r + c, kernel[r][c] & 0x3FF)
               for r in range(5) for c in range(kernel_w)]
    words, _ = m.process_frame(settings(16, 9, writes, kernel_w), pixels)
    assert pixel_words(words) == padded_reference(pixels, kernel, border, shift)


# Injections at the end of a frame

def flagged_positions(expected, frame=0):
    rows, row = [], []
    frames = -1
    for record in expected:
        if record[0] == "F":
            frames += 1
        elif record[0] == "X" and not record[2] & 4 and frames == frame:
            row.append(record[1])
            if record[2] & 2:
                rows.append(row)
                row = []
    return {(y, x) for y, values in enumerate(rows) for x, value in enumerate(values)
            if value >> 12 == m.TYPE_FLAGGED}


def wide_frames(st, count, ctrl=0, height=8, arm=None):
    st.registers(geometry(112, height, ctrl) + kernel_writes(identity(5), 5))
    for number in range(count):
        st.settle()
        st.ready()
        st.frame([[(x + 7 * y) % 4096 for x in range(112)] for y in range(height)])
        if arm and number in arm:
            clocks, memory, address, bits = arm[number]
            st.after_last_pixel(clocks)
            st.inject(memory, address, *bits)
    st.settle()


def test_line_buffer_write_at_row_h_counts_in_its_own_frame():
    def build(st):
        wide_frames(st, 2, control(m.MIRROR), arm={0: (1, m.LB1, 28, (3, 20))})

    expected, _ = run(build)
    assert trailers(expected)[0][3:5] == [0, 1]
    assert trailers(expected)[1][1:17] == [0] * 16
    # Row H-1 reaches the window through u_lb1 only in its own output row.
    assert flagged_positions(expected) == {(7, column) for column in range(54, 60)}


def test_line_buffer_write_at_row_h_plus_one_takes_nothing():
    def build(st):
        wide_frames(st, 2, control(m.MIRROR), arm={0: (60, m.LB2, 4, (10, 12))})

    expected, _ = run(build)
    assert trailers(expected)[0][5:7] == [0, 0]
    assert trailers(expected)[1][5:7] == [0, 1]
    assert flagged_positions(expected, 1) == {(row, column) for row in (1, 2)
                                              for column in range(6, 12)}


def test_row_sums_of_the_last_bin_row():
    def build(st):
        wide_frames(st, 2, control(m.MIRROR, binning=True),
                    arm={0: (1, m.BIN_SUM, 30, (2, 9))})

    expected, _ = run(build)
    assert trailers(expected)[0][15:17] == [0, 1]
    assert flagged_positions(expected) == {(3, 30)}


def test_unpaired_last_row_writes_no_row_sums():
    def build(st):
        wide_frames(st, 2, control(m.MIRROR, binning=True), height=9,
                    arm={0: (1, m.BIN_SUM, 4, (3, 11))})

    expected, _ = run(build)
    assert trailers(expected)[0][15:17] == [0, 0]
    assert trailers(expected)[1][15:17] == [0, 1]
    assert flagged_positions(expected, 1) == {(0, 4)}


@pytest.mark.parametrize("clocks, address", [(1, 20), (40, 30), (60, 30)])
def test_injection_near_a_write_is_refused(clocks, address):
    # u_lb1 word 20 is written at r = H 42 clocks after the last pixel, and word
    # 30 at 62 clocks, so each arming here falls within 48 clocks of a write.
    def build(st):
        wide_frames(st, 1, arm={0: (clocks, m.LB1, address, (5,))})

    with pytest.raises(m.StimulusError, match="injection register write"):
        run(build)


def test_injection_needs_a_margin_before_the_first_row():
    def build(st):
        st.registers(geometry(16, 8))
        st.ready()
        st.frame([[1] * 16] * 8)
        st.settle()
        st.inject(m.LB0, 0, 4)
        st.idle(m.PACKET_SETTLE - 1)
        st.frame([[2] * 16] * 8)
        st.settle()

    with pytest.raises(m.StimulusError, match="injection register write"):
        run(build)


# Protocol and reset rules

def test_each_rejected_start_of_frame_counts():
    def build(st):
        st.registers(geometry(16, 8))
        st.ready()
        st.frame([[1] * 16] * 8)
        st.ready(extra=-10)
        st.word(0x0002, user=True)
        st.word(0x0003)
        st.word(0x0004, user=True)
        st.ready()
        st.frame([[4] * 16] * 8)
        st.settle()

    expected, model = run(build)
    assert model.frames_dropped == 2
    assert trailers(expected)[1][20] == 2


def test_reset_keeps_the_column_tables():
    pixels = [[1000] * 16 for _ in range(8)]

    def build(st):
        st.table(m.KIND_OFFSETS, [100] * 16)
        st.table(m.KIND_GAINS, [0x1000] * 16)
        st.reset(2)
        st.registers(geometry(16, 8, control(correction=True)))
        st.ready()
        st.frame(pixels)
        st.settle()

    expected, _ = run(build)
    words = [record[1] for record in expected if record[0] == "X" and not record[2] & 4]
    assert words == [1800] * 128


def test_release_close_to_an_edge_leaves_the_third_word_open():
    def build(st, idle):
        st.reset(2, m.PERIOD_PS - 300, words_on_release=True)
        st.word(0x5001)
        st.word(0x5002)
        st.idle(idle)
        st.registers(geometry(16, 8))
        st.ready()
        st.frame([[9] * 16] * 8)
        st.settle()

    with pytest.raises(m.StimulusError, match="first after reset"):
        run(lambda st: build(st, 0))
    expected, _ = run(lambda st: build(st, 1))
    assert trailers(expected)[-1][19] == 0


def test_defect_list_after_the_last_pixel_belongs_to_the_next_frame():
    def build(st, clocks):
        st.registers(geometry(48, 8))
        st.ready()
        st.frame([[5] * 48] * 8)
        st.after_last_pixel(clocks)
        st.inject(m.DEFECT, 0, 4, 9)
        st.defects([(1, 1), (2, 2)])
        st.ready()
        st.frame([[6] * 48] * 8)
        st.settle()

    with pytest.raises(m.StimulusError, match="defect list packet"):
        run(lambda st: build(st, m.TIMING_MARGIN - 10))
    expected, _ = run(lambda st: build(st, m.TIMING_MARGIN - 5))
    assert trailers(expected)[0][13:15] == [0, 0]
    assert trailers(expected)[1][13:15] == [0, 1]


# Revision eco1: line-buffer substitution

def double(first, second):
    return (1 << first) | (1 << second)


def tap_kernel(row, kernel_w=5):
    # One coefficient of 1 at the centre column of a kernel row
    return [(m.COEF_BASE + 8 * r + c, int(r == row and c == (kernel_w - 1) // 2))
            for r in range(5) for c in range(kernel_w)]


def grid(words, width):
    values = [(data & 0xFFF, data >> 12 == m.TYPE_FLAGGED) for data, _, _, _ in words]
    return [values[start:start + width] for start in range(0, len(values), width)]


def eco_frame(injections, tap_row, border=m.MIRROR, height=8, pixels=None, revision=m.ECO1):
    rng = random.Random(tap_row * 100 + height)
    if pixels is None:
        pixels = [[rng.randrange(4096) for _ in range(16)] for _ in range(height)]
    frame_settings = settings(16, height, [(m.CONTROL, border)] + tap_kernel(tap_row))
    words, counts = m.process_frame(frame_settings, pixels, lb_injections=injections,
                                    revision=revision)
    return pixels, grid(words, 16), counts


def test_base_is_the_default_revision():
    assert m.Model().revision == m.BASE
    with pytest.raises(ValueError):
        m.Model(revision="eco2")


@pytest.mark.parametrize("buffer", [1, 2, 3])
def test_eco1_replaces_a_bad_word_at_the_top_with_row_1(buffer):
    # Buffer k is written with row 0 at r = k and read at r = k+1, where output row
    # k-1 takes it through kernel row 3-k, and its first neighbour holds row 1.
    pixels, out, counts = eco_frame([(buffer, buffer, 3, double(5, 20))], 3 - buffer)
    assert out[buffer - 1][6:8] == [(pixels[1][6], False), (pixels[1][7], False)]
    assert counts[buffer] == [0, 1]
    _, base, base_counts = eco_frame([(buffer, buffer, 3, double(5, 20))], 3 - buffer,
                                     revision=m.BASE)
    assert base[buffer - 1][6][1] and base[buffer - 1][7][1]
    assert base_counts == counts


def test_eco1_passes_u_lb0_flagged_at_the_top():
    # At r = 1 u_lb1 holds no row of the frame, so the stored pixels go on flagged.
    injection = [(0, 0, 2, double(1, 14))]
    pixels, out, _ = eco_frame(injection, 2)
    _, base, _ = eco_frame(injection, 2, revision=m.BASE)
    assert out == base
    assert out[0][4:6] == [(pixels[0][4] ^ 2, True), (pixels[0][5] ^ 2, True)]


def test_eco1_keeps_the_replacement_down_the_chain():
    # Row 0 replaced in u_lb1 reaches outputs 1 and 2 through u_lb2 and u_lb3 unflagged,
    # while output 0 mirrors row 1 from the input and takes row 0's replacement at the centre.
    pixels, out, _ = eco_frame([(1, 1, 4, double(0, 12))], 2)
    assert out[0][8:10] == [(pixels[1][8], False), (pixels[1][9], False)]
    for tap_row, output in ((1, 1), (0, 2)):
        pixels, out, _ = eco_frame([(1, 1, 4, double(0, 12))], tap_row)
        assert out[output][8:10] == [(pixels[1][8], False), (pixels[1][9], False)]


def test_eco1_corrects_a_single_error_without_replacing():
    injection = [(2, 2, 5, 1 << 7)]
    pixels, out, counts = eco_frame(injection, 1)
    assert out[1][10:12] == [(pixels[0][10], False), (pixels[0][11], False)]
    assert counts[2] == [1, 0]


@pytest.mark.parametrize("buffer, source", [(1, 2), (2, 1), (3, 2)])
def test_eco1_neighbours_at_row_h_plus_one(buffer, source):
    # Writes at r = H are read at r = H+1 for output row H-1, where u_lb0 holds the
    # filler of row H, so u_lb1 takes u_lb2 (row H-2), u_lb2 takes u_lb1 (row H-1)
    # and u_lb3 takes u_lb2.
    height = 8
    pixels, out, _ = eco_frame([(buffer, height, 6, double(3, 29))], 3 - buffer,
                               border=m.ZERO, height=height)
    row = height - source
    assert out[height - 1][12:14] == [(pixels[row][12], False), (pixels[row][13], False)]


def test_eco1_replacement_carries_the_neighbours_flags():
    pixels = [[100 + 16 * y + x for x in range(16)] for y in range(8)]
    flags = [[x == 7 for x in range(16)] for _ in range(8)]
    counts = [[0, 0] for _ in range(8)]
    buffers = m.LineBuffers(pixels, flags, [(1, 1, 3, double(2, 30))], counts, m.ECO1)
    values, row_flags = buffers.row(0, 1)
    assert values[6:8] == pixels[1][6:8]
    assert row_flags[6:8] == [False, True]
    assert buffers.row(0, 0) == (pixels[0], flags[0])


def bad_pair(buffers, read_counter, pair=2):
    return [(buffer, read_counter - 1, pair, double(4, 9)) for buffer in buffers]


def line_buffers(injections, height=8):
    pixels = [[1000 + 16 * y + x for x in range(16)] for y in range(height)]
    flags = [[False] * 16 for _ in range(height)]
    counts = [[0, 0] for _ in range(8)]
    return pixels, m.LineBuffers(pixels, flags, injections, counts, m.ECO1), counts


@pytest.mark.parametrize("buffer", [1, 2])
def test_eco1_takes_the_row_below_first_in_mid_frame(buffer):
    # At r = 5 both neighbours of u_lb1 and u_lb2 are usable, which the ports never
    # give, so the order of the table shows only here.
    pixels, buffers, _ = line_buffers(bad_pair((buffer,), 5))
    row = 4 - buffer
    assert buffers.row(row, buffer)[0][4:6] == pixels[row + 1][4:6]


def test_eco1_skips_a_neighbour_with_its_own_bad_word():
    # The ports cannot make two bad words in one read, so these call the line buffers directly.
    pixels, buffers, counts = line_buffers(bad_pair((0, 1), 5))
    assert buffers.row(3, 1)[0][4:6] == pixels[2][4:6]
    assert buffers.row(4, 0)[1][4:6] == [True, True]
    assert counts[0] == counts[1] == [0, 1]


def test_eco1_takes_only_the_outer_neighbours_when_u_lb1_and_u_lb2_are_bad():
    pixels, buffers, _ = line_buffers(bad_pair((1, 2), 5))
    assert buffers.row(3, 1)[0][4:6] == pixels[4][4:6]
    assert buffers.row(2, 2)[0][4:6] == pixels[1][4:6]
    assert not any(buffers.row(3, 1)[1]) and not any(buffers.row(2, 2)[1])


# At r = 3 u_lb3 holds no row of the frame, so u_lb2 has no second neighbour there.
@pytest.mark.parametrize("bad, buffer, row, read", [((0, 1, 2), 1, 3, 5), ((1, 2, 3), 2, 2, 5),
                                                    ((1, 2), 2, 0, 3)])
def test_eco1_passes_flagged_with_both_neighbours_bad(bad, buffer, row, read):
    pixels, buffers, _ = line_buffers(bad_pair(bad, read))
    values, flags = buffers.row(row, buffer)
    assert flags[4:6] == [True, True]
    assert values[4:6] == [pixels[row][4] ^ double(4, 9), pixels[row][5]]


def test_eco1_counts_match_the_base_in_every_eco1_run():
    from gen_cases import ECO1_RUNS, Stimulus as Runs

    for name, build in ECO1_RUNS:
        stimulus = Runs()
        build(stimulus, random.Random(name), 5)
        stimulus.end()
        base = m.Model(5, m.BASE, stimulus.upsets).run(stimulus.records)
        eco1 = m.Model(5, m.ECO1, stimulus.upsets).run(stimulus.records)
        assert trailers(base) == trailers(eco1), name


def test_base_runs_outside_the_eco1_list_expect_the_same_words():
    from gen_cases import ECO1_RUNS, RUNS

    listed = {name for name, _ in ECO1_RUNS}
    for name, build in RUNS:
        stimulus = Stimulus()
        build(stimulus, random.Random(name), 5)
        stimulus.end()
        same = m.Model(5, m.BASE).run(stimulus.records) == m.Model(5, m.ECO1).run(stimulus.records)
        assert same or name in listed, "%s expects other words in eco1 but is not in ECO1_RUNS" % name


# Upsets: stored words altered after a chosen write

def upset_frames(upsets, widths=(16,), revision=m.ECO1, height=8):
    stimulus = Stimulus()
    stimulus.registers(geometry(widths[0], height, control(m.MIRROR)))
    for width in widths:
        stimulus.settle()
        stimulus.registers([(m.WIDTH, width)])
        stimulus.ready()
        stimulus.frame([[(7 * x + 13 * y) % 4096 for x in range(width)] for y in range(height)])
    stimulus.settle()
    stimulus.end()
    model = m.Model(5, revision, upsets)
    return model.run(stimulus.records), model


def test_upset_file_lines_read_back():
    upsets = [(m.LB0, 3, 0x125, double(6, 21)), (m.LB3, 511, 1, 1 << 31)]
    lines = ["# generated by hand"] + list(m.upset_lines(upsets))
    assert lines[1] == "u_lb0 3 125 00200040"
    assert m.read_upsets(lines) == upsets
    with pytest.raises(m.StimulusError):
        m.read_upsets(["u_lb4 3 1 1"])
    with pytest.raises(m.StimulusError):
        m.read_upsets(["u_lb0 3 1"])


def test_upset_lands_after_its_write():
    # Each frame writes every word of its width H+2 times, so write 10 + 5 of word 2 is
    # that of row counter 4 in the second frame, and word 10 is written only by the wide frame.
    upsets = [(m.LB1, 2, 10 + 5, double(3, 17)), (m.LB2, 10, 4, double(1, 2))]
    _, model = upset_frames(upsets, widths=(16, 16, 32))
    found = {upset: (frame, counter, outcome) for upset, frame, counter, outcome in model.upset_outcomes}
    frame, counter, outcome = found[upsets[0]]
    assert (frame, counter) == (1, 4)
    assert outcome == (5, m.LB1, 3, 2, m.UNCORRECTABLE, m.LB0)
    frame, counter, outcome = found[upsets[1]]
    assert (frame, counter) == (2, 3)
    assert outcome == (4, m.LB2, 1, 10, m.UNCORRECTABLE, m.LB1)


def test_upset_meets_an_injection_of_the_same_write():
    # The armed injection takes u_lb1's first write of a frame row, row counter 1 of the
    # second frame, which is write 10 + 2 of the word. An upset of the same bits there
    # restores the word, and one a write later makes a second bad word.
    stimulus = Stimulus()
    stimulus.registers(geometry(16, 8, control(m.MIRROR)))
    stimulus.ready()
    stimulus.frame([[(7 * x + 13 * y) % 4096 for x in range(16)] for y in range(8)])
    stimulus.settle()
    stimulus.inject(m.LB1, 4, 5, 20)
    stimulus.ready()
    stimulus.frame([[(3 * x + 11 * y) % 4096 for x in range(16)] for y in range(8)])
    stimulus.settle()
    stimulus.end()
    for upsets, counts in (([], [0, 1]), ([(m.LB1, 4, 12, double(5, 20))], [0, 0]),
                           ([(m.LB1, 4, 13, double(5, 20))], [0, 2])):
        expected = m.Model(5, m.ECO1, upsets).run(stimulus.records)
        assert trailers(expected)[1][3:5] == counts


def test_upset_of_a_word_that_is_not_read_changes_nothing():
    # u_lb2 at row counter 1 holds no row of the frame, and row counter H+1 is read by no row.
    upsets = [(m.LB2, 5, 2, double(0, 9)), (m.LB0, 6, 10, double(4, 8))]
    expected, model = upset_frames(upsets)
    assert [outcome for _, _, _, outcome in model.upset_outcomes] == [None, None]
    assert expected == upset_frames([])[0]


def test_single_bit_upset_is_corrected():
    expected, model = upset_frames([(m.LB3, 1, 7, 1 << 12)])
    assert model.upset_outcomes[0][3][4] == m.CORRECTED
    assert trailers(expected)[0][7:9] == [1, 0]


def test_upset_refused_where_its_write_cannot_be_counted():
    with pytest.raises(m.StimulusError):
        upset_frames([(m.LB0, 2, 11, 3)])
    with pytest.raises(m.StimulusError):
        m.Model(5, m.ECO1, [(m.COL_OFFSET, 2, 1, 3)])

    # A reset that cuts a frame leaves the later writes open.
    stimulus = Stimulus()
    stimulus.registers(geometry(16, 8))
    stimulus.ready()
    for index in range(40):
        stimulus.word(index, user=index == 0, last=index % 16 == 15)
    stimulus.reset(3)
    stimulus.ready()
    stimulus.frame([[0] * 16 for _ in range(8)])
    stimulus.settle()
    stimulus.end()
    with pytest.raises(m.StimulusError):
        m.Model(5, m.ECO1, [(m.LB1, 0, 3, 3)]).run(stimulus.records)


def eco1_run(name, revision=m.ECO1):
    from gen_cases import ECO1_RUNS

    stimulus = Stimulus()
    dict(ECO1_RUNS)[name](stimulus, random.Random(name), 5)
    stimulus.end()
    model = m.Model(5, revision, stimulus.upsets)
    return model.run(stimulus.records), model


def read_outcomes(names):
    # Group the upsets' outcomes by frame, read and word.
    reads = {}
    for name in names:
        _, model = eco1_run(name)
        for _, frame, _, outcome in model.upset_outcomes:
            if outcome is not None:
                read, buffer, _, pair, status, source = outcome
                reads.setdefault((name, frame, read, pair), {})[buffer] = (status, source, outcome)
    return reads


def test_eco1_runs_reach_every_substitution_case():
    height = 8
    reads = read_outcomes(("eco_double", "eco_neighbours"))
    cases = set()
    for (name, _, read, _), words in reads.items():
        for buffer, (status, source, outcome) in words.items():
            if status != m.UNCORRECTABLE:
                continue
            row = outcome[2]
            bad = {other for other, entry in words.items() if entry[0] == m.UNCORRECTABLE}
            corrected = {other for other, entry in words.items() if entry[0] == m.CORRECTED}
            if source is not None and 1 <= row <= height - 4:
                cases.add(("mid-frame", buffer))
            if (buffer, source) == (m.LB0, m.LB1):
                cases.add("u_lb0 from u_lb1")
            if (buffer, source) == (m.LB1, m.LB2) and m.LB0 in bad:
                cases.add("u_lb1 second neighbour")
            if (buffer, source) == (m.LB2, m.LB3) and m.LB1 in bad:
                cases.add("u_lb2 second neighbour")
            if buffer in (m.LB1, m.LB2) and source is None \
                    and {buffer - 1, buffer + 1} <= bad:
                cases.add(("both neighbours bad", buffer))
            if buffer in (m.LB0, m.LB3) and source is None and read <= height:
                cases.add(("only neighbour bad", buffer))
            if source in corrected:
                cases.add("corrected neighbour")
            if (buffer, source) == (m.LB1, m.LB0) and read > 3 and m.LB2 not in bad:
                cases.add("u_lb1 row below first")
            if (buffer, source) == (m.LB2, m.LB1) and read > 4 and m.LB3 not in bad:
                cases.add("u_lb2 row below first")
    wanted = {("mid-frame", buffer) for buffer in range(4)}
    wanted |= {"u_lb0 from u_lb1", "u_lb1 second neighbour", "u_lb2 second neighbour",
               ("both neighbours bad", m.LB1), ("both neighbours bad", m.LB2),
               ("only neighbour bad", m.LB0), ("only neighbour bad", m.LB3),
               "corrected neighbour", "u_lb1 row below first", "u_lb2 row below first"}
    assert wanted <= cases, sorted(map(str, wanted - cases))


@pytest.mark.parametrize("buffer, order", [(m.LB1, (m.LB2, m.LB0)), (m.LB2, (m.LB3, m.LB1))])
def test_eco1_runs_expect_other_words_with_a_swapped_neighbour_order(monkeypatch, buffer, order):
    # Review case S4: the runs must tell the order of the table from its reverse.
    for name in ("eco_double", "eco_neighbours"):
        expected, _ = eco1_run(name)
        neighbours = list(m.ECO1_NEIGHBOURS)
        neighbours[buffer] = order
        with monkeypatch.context() as patch:
            patch.setattr(m, "ECO1_NEIGHBOURS", tuple(neighbours))
            swapped, _ = eco1_run(name)
        assert swapped != expected, name


def test_eco1_runs_use_the_base_stimulus_of_base_runs():
    from gen_cases import ECO1_RUNS, RUNS

    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    base_runs = {name for name, _ in RUNS}
    for name, _ in ECO1_RUNS:
        own = os.path.exists(os.path.join(folder, "eco1", name + ".stim"))
        assert own != (name in base_runs), name
        assert os.path.exists(os.path.join(folder, "eco1", name + ".expect")), name
        assert not os.path.exists(os.path.join(folder, name + ".upsets")), name
