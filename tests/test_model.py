# ---------------------------------------------------------------------------
# test_model.py : self-checks of the reference model and cases
# ---------------------------------------------------------------------------

import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from model import dbf_filters as filters        # noqa: E402
from model import dbf_model as model            # noqa: E402

CASES_DIR = os.path.join(HERE, 'cases')
CASE_NAMES = ['workload_444', 'workload_422', 'odd_size', 'long_filters', 'small_blocks',
              'qp_offsets', 'slices', 'misorder', 'narrow_422', 'dual_column', 'dense_444',
              'two_wide_444', 'two_wide_422', 'two_ctu_444', 'two_ctu_422']


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def test_table_sizes():
    assert len(filters.BETA_TABLE) == 64
    assert len(filters.TC_TABLE) == 66


@pytest.mark.parametrize('index, value', [(15, 0), (16, 6), (28, 18), (29, 20), (37, 36), (63, 88)])
def test_beta_table(index, value):
    assert filters.BETA_TABLE[index] == value


@pytest.mark.parametrize('index, value', [(17, 0), (18, 3), (22, 4), (23, 5), (27, 7), (39, 21),
                                          (47, 51), (53, 100), (64, 352), (65, 395)])
def test_tc_table(index, value):
    assert filters.TC_TABLE[index] == value


def test_threshold_helpers():
    assert filters.beta_value(37, 0) == 144
    assert filters.beta_value(37, -1) == 32 * 4
    assert filters.beta_value(70, 0) == 352
    assert filters.beta_value(-12, 0) == 0
    assert filters.tc_value(37, 2, 0) == 21
    assert filters.tc_value(37, 1, 0) == 17
    assert filters.tc_value(64, 2, 6) == 395
    assert filters.tc_value(-20, 1, 0) == 0


# ---------------------------------------------------------------------------
# Filters on worked examples
# ---------------------------------------------------------------------------

def test_luma_short_strong_example():
    line = [100] * 8 + [110] * 8
    result = filters.luma_line_filter(line, line, line, 3, 3, 144, 21, 0, 0)
    assert result == [100] * 5 + [101, 103, 104, 106, 108, 109] + [110] * 5


def test_luma_weak_example():
    line = [100] * 8 + [160] * 8
    assert filters.luma_decision(line, line, 3, 3, 200, 5) == ('weak', True, True)
    result = filters.luma_line_filter(line, line, line, 3, 3, 200, 5, 0, 0)
    assert result == [100] * 6 + [102, 105, 155, 158] + [160] * 6


def test_luma_long_example():
    line = [100] * 8 + [108] * 8
    result = filters.luma_line_filter(line, line, line, 7, 7, 208, 51, 0, 0)
    assert result == [100, 100, 101, 101, 102, 103, 103, 104,
                      104, 105, 105, 106, 107, 107, 108, 108]


def test_luma_length_two_has_no_strong_filter():
    line = [100] * 8 + [110] * 8
    kind, filter_p, filter_q = filters.luma_decision(line, line, 2, 2, 144, 21)
    assert kind == 'weak' and filter_p and filter_q
    kind, filter_p, filter_q = filters.luma_decision(line, line, 1, 1, 144, 21)
    assert kind == 'weak' and not filter_p and not filter_q


def test_chroma_ctb_example():
    line = [100] * 4 + [110] * 4
    result = filters.chroma_line_filter(line, line, line, 1, 1, 1, 144, 21, 0, 0)
    assert result == [100, 100, 100, 104, 106, 108, 109, 110]


def test_chroma_needs_both_long_sides():
    line = [100] * 4 + [110] * 4
    assert filters.chroma_decision(line, line, 1, 1, 0, 144, 21) == 'strong'
    assert filters.chroma_decision(line, line, 1, 0, 0, 144, 21) == 'weak'
    assert filters.chroma_decision(line, line, 0, 1, 0, 144, 21) == 'weak'


def test_palette_sides_kept():
    line = [100] * 8 + [110] * 8
    result = filters.luma_line_filter(line, line, line, 7, 7, 208, 51, 1, 0)
    assert result[:8] == line[:8] and result[8:] != line[8:]
    result = filters.luma_line_filter(line, line, line, 7, 7, 208, 51, 0, 1)
    assert result[8:] == line[8:] and result[:8] != line[:8]
    chroma = [100] * 4 + [110] * 4
    assert filters.chroma_line_filter(chroma, chroma, chroma, 1, 1, 0, 144, 21, 1, 1) == chroma


# ---------------------------------------------------------------------------
# Mirror symmetry
# ---------------------------------------------------------------------------

def random_segment(rng, width):
    half = width // 2
    level = rng.randint(0, 1023)
    step = rng.choice([rng.randint(-8, 8), rng.randint(-60, 60), rng.randint(-400, 400)])
    noise = rng.choice([0, 0, 1, 3, 20])
    slope_p = rng.randint(-2, 2)
    slope_q = rng.randint(-2, 2)
    lines = []
    for _ in range(4):
        line = []
        for i in range(width):
            value = level + (step if i >= half else 0)
            value += slope_p * (half - 1 - i) if i < half else slope_q * (i - half)
            line.append(filters.clip3(0, 1023, value + rng.randint(-noise, noise)))
        lines.append(line)
    return lines


LENGTH_PAIRS = [(1, 1), (2, 2), (3, 3), (3, 5), (3, 7), (5, 5), (5, 7), (7, 7)]


def test_luma_mirror_symmetry():
    # Rounding of the weak filter's delta is not symmetric, so it may move a
    # sample by one; decisions and every other filter mirror exactly
    rng = random.Random(7)
    for _ in range(4000):
        lines = random_segment(rng, 16)
        len_p, len_q = rng.choice(LENGTH_PAIRS)
        if rng.random() < 0.5:
            len_p, len_q = len_q, len_p
        qp = rng.randint(10, 63)
        beta = filters.beta_value(qp, 0)
        tc = filters.tc_value(qp, rng.choice([1, 2]), 0)
        no_p = rng.random() < 0.1
        no_q = rng.random() < 0.1
        mirrored = [line[::-1] for line in lines]

        kind = filters.luma_decision(lines[0], lines[3], len_p, len_q, beta, tc)
        kind_mirrored = filters.luma_decision(mirrored[0], mirrored[3], len_q, len_p, beta, tc)
        assert kind[0] == kind_mirrored[0]
        assert (kind[1], kind[2]) == (kind_mirrored[2], kind_mirrored[1])

        result = filters.luma_line_filter(lines[1], lines[0], lines[3], len_p, len_q, beta, tc, no_p, no_q)
        result_mirrored = filters.luma_line_filter(mirrored[1], mirrored[0], mirrored[3], len_q, len_p,
                                                   beta, tc, no_q, no_p)
        if kind[0] == 'weak':
            assert all(abs(a - b) <= 1 for a, b in zip(result, result_mirrored[::-1]))
        else:
            assert result == result_mirrored[::-1]


def test_chroma_mirror_symmetry():
    rng = random.Random(8)
    for _ in range(4000):
        lines = random_segment(rng, 8)
        long_side = rng.random() < 0.7
        qp = rng.randint(10, 63)
        beta = filters.beta_value(qp, 0)
        tc = filters.tc_value(qp, rng.choice([1, 2]), 0)
        mirrored = [line[::-1] for line in lines]
        kind = filters.chroma_decision(lines[0], lines[3], long_side, long_side, 0, beta, tc)
        assert kind == filters.chroma_decision(mirrored[0], mirrored[3], long_side, long_side, 0, beta, tc)
        result = filters.chroma_line_filter(lines[2], lines[0], lines[3], long_side, long_side, 0,
                                            beta, tc, 0, 0)
        result_mirrored = filters.chroma_line_filter(mirrored[2], mirrored[0], mirrored[3], long_side,
                                                     long_side, 0, beta, tc, 0, 0)
        if kind == 'weak':
            assert all(abs(a - b) <= 1 for a, b in zip(result, result_mirrored[::-1]))
        else:
            assert result == result_mirrored[::-1]


def test_filters_stay_in_range():
    rng = random.Random(9)
    for _ in range(3000):
        lines = random_segment(rng, 16)
        len_p, len_q = rng.choice(LENGTH_PAIRS)
        beta = rng.randint(0, 352)
        tc = rng.randint(0, 395)
        for value in filters.luma_line_filter(lines[2], lines[0], lines[3], len_p, len_q, beta, tc, 0, 0):
            assert 0 <= value <= 1023
        chroma = [line[4:12] for line in lines]
        for value in filters.chroma_line_filter(chroma[1], chroma[0], chroma[3], 1, 1, rng.random() < 0.5,
                                                beta, tc, 0, 0):
            assert 0 <= value <= 1023


# ---------------------------------------------------------------------------
# Boundary strength
# ---------------------------------------------------------------------------

def unit(**fields):
    record = {name: 0 for name, _, _, _ in model.BEAT_A_FIELDS + model.BEAT_B_FIELDS}
    record.update(mv1_y=0, qp_c=0)
    record.update(fields)
    return record


def test_motion_strength():
    uni = dict(mode=model.MODE_INTER, pred_l0=1, ref_l0=2, mv0_x=40, mv0_y=-8)
    assert model.motion_strength(unit(**uni), unit(**uni)) == 0
    assert model.motion_strength(unit(**uni), unit(**dict(uni, mv0_x=47))) == 0
    assert model.motion_strength(unit(**uni), unit(**dict(uni, mv0_x=48))) == 1
    assert model.motion_strength(unit(**uni), unit(**dict(uni, mv0_y=-16))) == 1
    assert model.motion_strength(unit(**uni), unit(**dict(uni, ref_l0=3))) == 1

    # One picture reached through list 1 on the other side
    other_list = dict(mode=model.MODE_INTER, pred_l1=1, ref_l1=2, mv1_x=40, mv1_y=-8)
    assert model.motion_strength(unit(**uni), unit(**other_list)) == 0

    # Different number of vectors
    bi = dict(uni, pred_l1=1, ref_l1=2, mv1_x=40, mv1_y=-8)
    assert model.motion_strength(unit(**uni), unit(**bi)) == 1

    # Both vectors to one picture, matched in either order
    swapped = dict(bi, mv0_x=400, mv1_x=40, mv1_y=-8)
    assert model.motion_strength(unit(**dict(bi, mv1_x=400)), unit(**swapped)) == 0

    # Extreme vectors of opposite sign
    left = dict(uni, mv0_x=131071)
    right = dict(uni, mv0_x=-131072)
    assert model.motion_strength(unit(**left), unit(**right)) == 1


def test_ibc_reference_field_ignored():
    p = unit(mode=model.MODE_IBC, pred_l0=1, ref_l0=3, mv0_x=-64, mv0_y=0)
    q = unit(mode=model.MODE_IBC, pred_l0=1, ref_l0=9, mv0_x=-64, mv0_y=0)
    assert model.luma_strength(p, p, q, 1, 1) == 0
    assert model.luma_strength(p, p, unit(**dict(q, mv0_x=-80)), 1, 1) == 1
    inter = unit(mode=model.MODE_INTER, pred_l0=1, ref_l0=3, mv0_x=-64)
    assert model.luma_strength(p, p, inter, 1, 1) == 1


def test_luma_strength_rules():
    intra = unit(mode=model.MODE_INTRA)
    bdpcm = unit(mode=model.MODE_INTRA, bdpcm_y=1)
    inter = unit(mode=model.MODE_INTER, pred_l0=1)
    coded = unit(mode=model.MODE_INTER, pred_l0=1, cbf_y=1)
    assert model.luma_strength(intra, intra, inter, 1, 1) == 2
    assert model.luma_strength(bdpcm, bdpcm, bdpcm, 1, 1) == 0
    assert model.luma_strength(bdpcm, bdpcm, intra, 1, 1) == 2
    assert model.luma_strength(inter, inter, coded, 1, 1) == 1
    assert model.luma_strength(inter, inter, coded, 0, 1) == 0
    assert model.luma_strength(inter, inter, inter, 1, 0) == 0


def test_chroma_strength_and_qp():
    joint = unit(mode=model.MODE_INTER, joint_cbcr=1, qp_y=30, cqp_offset_cb=2)
    plain = unit(mode=model.MODE_INTER, qp_y=30, cqp_offset_cb=2)
    assert model.chroma_strength(plain, plain['mode'], joint, 1) == 1
    assert model.chroma_strength(plain, plain['mode'], plain, 0) == 0
    tables = model.identity_tables()
    tables[2] = [value - 5 for value in tables[2]]
    assert model.chroma_qp(plain, 0, tables) == 32
    assert model.chroma_qp(joint, 0, tables) == 27
    dual = unit(mode=model.MODE_INTRA, dual_tree=1, qp_y=30, qp_c=40, cqp_offset_cr=30)
    assert model.chroma_qp(dual, 1, tables) == 63


def test_chroma_qp_table_before_offset():
    # ITU-T H.266, section 8.7.1: the table maps QpY, then the offsets add
    tables = model.identity_tables()
    tables[0] = [min(value, 30) for value in tables[0]]
    high = unit(mode=model.MODE_INTER, qp_y=40, cqp_offset_cb=-5)
    assert model.chroma_qp(high, 0, tables) == 25
    low = unit(mode=model.MODE_INTER, qp_y=-12, cqp_offset_cb=-5)
    assert model.chroma_qp(low, 0, tables) == -12


# ---------------------------------------------------------------------------
# Records and streams
# ---------------------------------------------------------------------------

def test_record_round_trip():
    rng = random.Random(5)
    for _ in range(500):
        dual = rng.random() < 0.3
        record = {}
        for name, _, width, signed in model.BEAT_A_FIELDS + model.BEAT_B_FIELDS:
            low = -(1 << (width - 1)) if signed else 0
            high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
            record[name] = rng.choice([low, high, rng.randint(low, high)])
        record['dual_tree'] = int(dual)
        record['mv1_y'] = rng.choice([-131072, 131071, rng.randint(-131072, 131071)])
        record['qp_c'] = rng.randint(-64, 63) if dual else record['qp_y']
        if dual:
            record['mv1_x'] = 0
        beat_a, beat_b = model.pack_record(record)
        assert beat_a < (1 << 64) and beat_b < (1 << 64)
        decoded = model.unpack_record(beat_a, beat_b)
        if dual:
            decoded['mv1_x'] = 0
            record['mv1_x'] = 0
        assert decoded == record


def test_header_round_trip():
    header = dict(ctu_x=119, ctu_y=67, disable=1, left_enable=0, top_enable=1,
                  beta_offset_y=-12, tc_offset_y=12, beta_offset_cb=-1, tc_offset_cb=0,
                  beta_offset_cr=15, tc_offset_cr=-16)
    beat = model.pack_header(header)
    assert beat >> 47 == 0
    assert model.unpack_header(beat) == header


def test_edge_record_packing():
    assert model.EDGE_RECORD_WIDTH == 74
    assert model.pack_edge_record({'y_enable': 1}) == 1
    assert model.pack_edge_record({'y_len_p': 7}) == 7 << 1
    assert model.pack_edge_record({'ctb_boundary': 1}) == 1 << 73
    assert model.pack_edge_record({'cb_enable': 1}) == 1 << 27


def test_table_registers_round_trip():
    tables = [[(qpi * 7 + t) % 128 - 64 for qpi in range(76)] for t in range(3)]
    words = model.table_registers(tables)
    assert len(words) == 57
    assert model.parse_table_registers(words) == tables
    identity = model.table_registers(model.identity_tables())
    assert identity[0] & 0x7F == (-12) & 0x7F
    assert (identity[3] >> 24) & 0x7F == 3


@pytest.mark.parametrize('fmt', [model.FORMAT_444, model.FORMAT_422])
@pytest.mark.parametrize('width, height', [(16, 16), (64, 64), (200, 136), (136, 72), (320, 192)])
def test_output_beat_counts(fmt, width, height):
    picture = model.Picture(fmt, width, height)
    seen = {}
    beats = model.output_beats(picture)
    assert len(beats) == (height + 2) * width // 4
    assert len(beats) == model.output_beat_count(width, height)
    columns, rows = model.ctu_grid(width, height)
    for cy in range(rows):
        for cx in range(columns):
            first_column, last_column, first_row, last_row = model.output_window(width, height, cx, cy)
            for row in range(first_row, last_row + 1):
                for group in range(first_column // 4, (last_column + 1) // 4):
                    assert (row, group) not in seen
                    seen[(row, group)] = True
    assert len(seen) == len(beats)
    assert len(model.input_beats(picture)) == model.input_beat_count(width, height)


def test_output_band_order():
    picture = model.Picture(model.FORMAT_444, 128, 128)
    for row in range(128):
        for column in range(128):
            picture.luma[row][column] = (row * 7 + column) % 1024
    beats = model.output_beats(picture)

    # First window starts with a band of two beat rows holding no luma
    assert [beat & 0x3FF for beat in beats[:28]] == [0] * 28
    # Then rows 0 to 3 of group 0, top first
    assert [beats[28 + i] & 0x3FF for i in range(4)] == [picture.luma[r][0] for r in range(4)]


def test_422_output_chroma_positions():
    picture = model.Picture(model.FORMAT_422, 16, 16)
    for row in range(16):
        for column in range(8):
            picture.cb[row][column] = 100 + column
            picture.cr[row][column] = 200 + column
    beat = model.output_beats(picture)[0]
    pixels = [(beat >> (30 * k)) & ((1 << 30) - 1) for k in range(4)]
    assert [(p >> 10) & 0x3FF for p in pixels] == [100, 0, 101, 0]
    assert [(p >> 20) & 0x3FF for p in pixels] == [200, 0, 201, 0]


@pytest.mark.parametrize('fmt', [model.FORMAT_444, model.FORMAT_422])
def test_line_buffer_fits_ten_macros(fmt):
    # 24 samples of one row and plane per word, 256 words per macro
    width = 7680
    chroma = model.chroma_width(fmt, width)
    words = set()
    for plane, rows, samples in ((0, range(60, 64), width), (1, range(62, 64), chroma), (2, range(62, 64), chroma)):
        for row in rows:
            for column in range(0, samples, 24):
                macro, word = model.line_buffer_address(plane, row, column)
                assert 0 <= macro < 10 and 0 <= word < 256
                words.add((macro, word))
    expected = 4 * width // 24 + 2 * 2 * chroma // 24
    assert len(words) == expected


# ---------------------------------------------------------------------------
# Filter order
# ---------------------------------------------------------------------------

def frozen_luma_pass(picture, records, horizontal):
    """Pass with every decision and read taken from the unfiltered input."""
    source = picture.copy()
    result = picture.copy()
    for uy, row in enumerate(records):
        for ux, record in enumerate(row):
            if not record['y_enable']:
                continue
            if horizontal:
                lines = [model._column_line(source.luma, c, 4 * uy, 8) for c in range(4 * ux, 4 * ux + 4)]
            else:
                lines = [model._row_line(source.luma, r, 4 * ux, 8) for r in range(4 * uy, 4 * uy + 4)]
            for i, line in enumerate(lines):
                filtered = filters.luma_line_filter(line, lines[0], lines[3], record['y_len_p'],
                                                    record['y_len_q'], record['y_beta'], record['y_tc'],
                                                    record['y_no_p'], record['y_no_q'])
                for k in range(16):
                    if filtered[k] != line[k]:
                        if horizontal:
                            result.luma[4 * uy - 8 + k][4 * ux + i] = filtered[k]
                        else:
                            result.luma[4 * uy + i][4 * ux - 8 + k] = filtered[k]
    return result


def load_case(name):
    directory = os.path.join(CASES_DIR, name)
    if not os.path.isdir(directory):
        pytest.fail('case %s has not been generated (run tests/gen_cases.py)' % name)
    return model.read_case(directory)


@pytest.mark.parametrize('name', ['small_blocks', 'workload_422'])
def test_edges_of_one_direction_are_independent(name):
    case = load_case(name)
    picture, _ = model.parse_input_beats(case['pix_in'], case['format'], case['width'], case['height'])
    parameters, _ = model.parse_parameter_beats(case['par_in'], case['width'], case['height'])
    vertical, horizontal = model.edge_maps(parameters, case['tables'], case['format'])
    after_vertical = model.deblock_vertical(picture, parameters, case['tables'])
    assert after_vertical.luma == frozen_luma_pass(picture, vertical, False).luma
    after_both = model.deblock(picture, parameters, case['tables'])
    assert after_both.luma == frozen_luma_pass(after_vertical, horizontal, True).luma


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------

def line_widths(path):
    with open(path) as handle:
        return {len(line.strip()) for line in handle}


@pytest.mark.parametrize('name', CASE_NAMES)
def test_case_files(name):
    case = load_case(name)
    directory = os.path.join(CASES_DIR, name)
    width = case['width']
    height = case['height']
    pictures = case['pictures']
    assert case['pixel_beats'] == len(case['pix_in']) == pictures * model.input_beat_count(width, height)
    assert case['parameter_beats'] == len(case['par_in']) == pictures * model.parameter_beat_count(width, height)
    assert case['output_beats'] == len(case['pix_out']) == pictures * (height + 2) * width // 4
    assert line_widths(os.path.join(directory, 'pix_in.hex')) == {30}
    assert line_widths(os.path.join(directory, 'pix_out.hex')) == {30}
    assert line_widths(os.path.join(directory, 'par_in.hex')) == {16}
    assert len(model.read_hex(os.path.join(directory, 'tables.hex'))) == 57

    out, mismatches = model.run(case['format'], width, height, case['tables'], case['pix_in'],
                                case['par_in'], pictures)
    assert out == case['pix_out']
    if name == 'misorder':
        assert mismatches == [((1, 1), (2, 1))]
    else:
        assert mismatches == []


def test_dense_case_edges():
    case = load_case('dense_444')
    assert case['format'] == model.FORMAT_444
    assert model.ctu_grid(case['width'], case['height'])[1] >= 3
    parameters, _ = model.parse_parameter_beats(case['par_in'], case['width'], case['height'])
    vertical, horizontal = model.edge_maps(parameters, case['tables'], case['format'])
    for direction, records in (('v', vertical), ('h', horizontal)):
        for uy, row in enumerate(records):
            for ux, record in enumerate(row):
                if (ux if direction == 'v' else uy) == 0:
                    continue
                assert record['y_enable'], (direction, ux, uy)
                if model.on_chroma_grid(case['format'], direction, ux, uy):
                    assert record['cb_enable'] and record['cr_enable'], (direction, ux, uy)


@pytest.mark.parametrize('name', ['two_wide_444', 'two_wide_422'])
def test_two_wide_case_edges(name):
    # At the CTU row boundary groups 0 to 11 of CTU column 0 have no edge, and
    # groups 12 and 13 filter both chroma planes with row 62 as p1
    case = load_case(name)
    assert model.ctu_grid(case['width'], case['height']) == (2, 2)
    assert case['pictures'] == 3
    frames = model.input_beat_count(case['width'], case['height'])
    pictures = [model.parse_input_beats(case['pix_in'][k * frames:], case['format'], case['width'],
                                        case['height'])[0] for k in range(3)]
    assert pictures[0].cb[62][0] == 1023 and pictures[1].cb[62][0] == 0
    parameters, _ = model.parse_parameter_beats(case['par_in'], case['width'], case['height'])
    _, horizontal = model.edge_maps(parameters, case['tables'], case['format'])
    for ux in range(16):
        record = horizontal[16][ux]
        if ux < 12:
            assert not (record['y_enable'] or record['cb_enable'] or record['cr_enable']), ux
        else:
            assert record['cb_enable'] and record['cr_enable'], ux


def test_strength_records():
    directory = os.path.join(CASES_DIR, 'strength')
    if not os.path.isdir(directory):
        pytest.fail('strength records have not been generated (run tests/gen_cases.py)')
    config = model.read_hex(os.path.join(directory, 'config.hex'))
    tables = model.parse_table_registers(model.read_hex(os.path.join(directory, 'tables.hex')))
    parameter_stream = model.read_hex(os.path.join(directory, 'par_in.hex'))
    parameters, used = model.parse_parameter_beats(parameter_stream, config[1], config[2])
    assert used == len(parameter_stream) == config[4]
    vertical, horizontal = model.edge_records(parameters, tables, config[0])
    assert model.read_hex(os.path.join(directory, 'vrec.hex')) == \
        [model.pack_edge_record(r) for ctu in vertical for r in ctu]
    assert model.read_hex(os.path.join(directory, 'hrec.hex')) == \
        [model.pack_edge_record(r) for ctu in horizontal for r in ctu]
    units = config[1] // 4 * config[2] // 4
    assert sum(len(ctu) for ctu in vertical) == units
    assert sum(len(ctu) for ctu in horizontal) == units


def test_lane_vectors():
    for name, count in (('luma.txt', 10), ('chroma.txt', 11)):
        path = os.path.join(CASES_DIR, 'lanes', name)
        if not os.path.exists(path):
            pytest.fail('lane vectors have not been generated (run tests/gen_cases.py)')
        with open(path) as handle:
            lines = handle.readlines()
        assert len(lines) >= 2000
        for line in lines[::37]:
            fields = line.split()
            assert len(fields) == count
            samples = 16 if name == 'luma.txt' else 8

            def unpack(text):
                value = int(text, 16)
                return [(value >> (10 * i)) & 0x3FF for i in range(samples)]

            numbers = [int(text, 16) for text in fields[3:-1]]
            if name == 'luma.txt':
                expected = filters.luma_line_filter(unpack(fields[0]), unpack(fields[1]), unpack(fields[2]),
                                                    *numbers)
            else:
                expected = filters.chroma_line_filter(unpack(fields[0]), unpack(fields[1]),
                                                      unpack(fields[2]), *numbers)
            assert expected == unpack(fields[-1])
