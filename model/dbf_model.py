# ---------------------------------------------------------------------------
# dbf_model.py : picture-level reference model of dbf streams
# ---------------------------------------------------------------------------

import os
import sys
from collections import Counter

if __package__ in (None, ''):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    from model import dbf_filters as filters
else:
    from . import dbf_filters as filters

CTU_SIZE = 64

FORMAT_444 = 0
FORMAT_422 = 1

MODE_INTER = 0
MODE_INTRA = 1
MODE_IBC = 2
MODE_PALETTE = 3

# Stands for the current picture as the reference of an IBC unit
CURRENT_PICTURE = 'current'


# ---------------------------------------------------------------------------
# Field layouts (name, lsb, width, signed)
# ---------------------------------------------------------------------------

HEADER_FIELDS = [
    ('ctu_x',           0,  7, False),
    ('ctu_y',           7,  7, False),
    ('disable',        14,  1, False),
    ('left_enable',    15,  1, False),
    ('top_enable',     16,  1, False),
    ('beta_offset_y',  17,  5, True),
    ('tc_offset_y',    22,  5, True),
    ('beta_offset_cb', 27,  5, True),
    ('tc_offset_cb',   32,  5, True),
    ('beta_offset_cr', 37,  5, True),
    ('tc_offset_cr',   42,  5, True),
]

BEAT_A_FIELDS = [
    ('mode',            0,  2, False),
    ('bdpcm_y',         2,  1, False),
    ('bdpcm_c',         3,  1, False),
    ('cbf_y',           4,  1, False),
    ('cbf_cb',          5,  1, False),
    ('cbf_cr',          6,  1, False),
    ('qp_y',            7,  7, True),
    ('cqp_offset_cb',  14,  6, True),
    ('cqp_offset_cr',  20,  6, True),
    ('joint_cbcr',     26,  1, False),
    ('tedge_v',        27,  1, False),
    ('tedge_h',        28,  1, False),
    ('pedge_v',        29,  1, False),
    ('pedge_h',        30,  1, False),
    ('cedge_v',        31,  1, False),
    ('cedge_h',        32,  1, False),
    ('len_v_p',        33,  2, False),
    ('len_v_q',        35,  2, False),
    ('len_h_p',        37,  2, False),
    ('len_h_q',        39,  2, False),
    ('clen_v_p',       41,  1, False),
    ('clen_v_q',       42,  1, False),
    ('clen_h_p',       43,  1, False),
    ('clen_h_q',       44,  1, False),
    ('pred_l0',        45,  1, False),
    ('pred_l1',        46,  1, False),
    ('ref_l0',         47,  4, False),
    ('ref_l1',         51,  4, False),
    ('dual_tree',      55,  1, False),
]

BEAT_B_FIELDS = [
    ('mv0_x',           0, 18, True),
    ('mv0_y',          18, 18, True),
    ('mv1_x',          36, 18, True),
]

MV1_Y_HIGH_LSB = 56
MV1_Y_LOW_LSB = 54
QP_C_LSB = 36
QP_C_WIDTH = 7

ABOVE_FIELDS = ('mode', 'pred_l0', 'pred_l1', 'ref_l0', 'ref_l1', 'mv0_x', 'mv0_y', 'mv1_x', 'mv1_y')

# Edge record, most significant field first as dbf_pkg packs it
EDGE_RECORD_FIELDS = [
    ('ctb_boundary', 1),
    ('cr_no_q', 1), ('cr_no_p', 1), ('cr_tc', 9), ('cr_beta', 9),
    ('cr_long_q', 1), ('cr_long_p', 1), ('cr_enable', 1),
    ('cb_no_q', 1), ('cb_no_p', 1), ('cb_tc', 9), ('cb_beta', 9),
    ('cb_long_q', 1), ('cb_long_p', 1), ('cb_enable', 1),
    ('y_no_q', 1), ('y_no_p', 1), ('y_tc', 9), ('y_beta', 9),
    ('y_len_q', 3), ('y_len_p', 3), ('y_enable', 1),
]
EDGE_RECORD_WIDTH = sum(width for _, width in EDGE_RECORD_FIELDS)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def get_field(beat, lsb, width, signed):
    value = (beat >> lsb) & ((1 << width) - 1)
    return to_signed(value, width) if signed else value


def put_field(value, lsb, width):
    return (value & ((1 << width) - 1)) << lsb


def unpack_header(beat):
    return {name: get_field(beat, lsb, width, signed) for name, lsb, width, signed in HEADER_FIELDS}


def pack_header(header):
    beat = 0
    for name, lsb, width, _ in HEADER_FIELDS:
        beat |= put_field(header.get(name, 0), lsb, width)
    return beat


def unpack_record(beat_a, beat_b):
    record = {name: get_field(beat_a, lsb, width, signed) for name, lsb, width, signed in BEAT_A_FIELDS}
    record.update({name: get_field(beat_b, lsb, width, signed) for name, lsb, width, signed in BEAT_B_FIELDS})
    high = get_field(beat_a, MV1_Y_HIGH_LSB, 8, False)
    low = get_field(beat_b, MV1_Y_LOW_LSB, 10, False)
    record['mv1_y'] = to_signed((high << 10) | low, 18)
    record['qp_c'] = get_field(beat_b, QP_C_LSB, QP_C_WIDTH, True) if record['dual_tree'] else record['qp_y']
    return record


def pack_record(record):
    beat_a = 0
    for name, lsb, width, _ in BEAT_A_FIELDS:
        beat_a |= put_field(record.get(name, 0), lsb, width)
    mv1_y = record.get('mv1_y', 0) & 0x3FFFF
    beat_a |= put_field(mv1_y >> 10, MV1_Y_HIGH_LSB, 8)

    beat_b = 0
    for name, lsb, width, _ in BEAT_B_FIELDS:
        beat_b |= put_field(record.get(name, 0), lsb, width)
    if record.get('dual_tree', 0):
        beat_b &= ~put_field(-1, 36, 18)
        beat_b |= put_field(record.get('qp_c', 0), QP_C_LSB, QP_C_WIDTH)
    beat_b |= put_field(mv1_y & 0x3FF, MV1_Y_LOW_LSB, 10)
    return beat_a, beat_b


def above_record(record):
    """Above-motion record: the unit record with every unused field zero."""
    return {name: record[name] for name in ABOVE_FIELDS}


def pack_edge_record(record):
    value = 0
    for name, width in EDGE_RECORD_FIELDS:
        value = (value << width) | (record.get(name, 0) & ((1 << width) - 1))
    return value


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def ctu_grid(width, height):
    columns = (width + CTU_SIZE - 1) // CTU_SIZE
    rows = (height + CTU_SIZE - 1) // CTU_SIZE
    return columns, rows


def ctu_size(width, height, cx, cy):
    return min(CTU_SIZE, width - CTU_SIZE * cx), min(CTU_SIZE, height - CTU_SIZE * cy)


def chroma_width(fmt, width):
    return width // 2 if fmt == FORMAT_422 else width


class Picture:
    """Three planes of one picture, indexed [row][column]."""

    def __init__(self, fmt, width, height):
        self.format = fmt
        self.width = width
        self.height = height
        self.luma = [[0] * width for _ in range(height)]
        chroma = chroma_width(fmt, width)
        self.cb = [[0] * chroma for _ in range(height)]
        self.cr = [[0] * chroma for _ in range(height)]

    def copy(self):
        other = Picture(self.format, self.width, self.height)
        other.luma = [list(row) for row in self.luma]
        other.cb = [list(row) for row in self.cb]
        other.cr = [list(row) for row in self.cr]
        return other


# ---------------------------------------------------------------------------
# Sample streams
# ---------------------------------------------------------------------------

def ctu_beat_positions(width, height, cx, cy):
    """(row, group) of each input beat of a CTU, in stream order."""
    ctu_width, ctu_height = ctu_size(width, height, cx, cy)
    positions = []
    for band in range(0, ctu_height, 4):
        for group in range(ctu_width // 4):
            for row in range(4):
                positions.append((CTU_SIZE * cy + band + row, CTU_SIZE * cx // 4 + group))
    return positions


def pack_beat(picture, row, group, chroma_row=None, junk=None):
    """One beat of four pixels; rows outside the picture give zero."""
    if chroma_row is None:
        chroma_row = row
    beat = 0
    for k in range(4):
        column = 4 * group + k
        luma = picture.luma[row][column] if 0 <= row < picture.height else 0
        cb = cr = 0
        if 0 <= chroma_row < picture.height:
            if picture.format == FORMAT_444:
                cb = picture.cb[chroma_row][column]
                cr = picture.cr[chroma_row][column]
            elif k in (0, 2):
                cb = picture.cb[chroma_row][2 * group + k // 2]
                cr = picture.cr[chroma_row][2 * group + k // 2]
            elif junk is not None:
                cb = junk.randint(0, 1023)
                cr = junk.randint(0, 1023)
        beat |= (luma | (cb << 10) | (cr << 20)) << (30 * k)
    return beat


def unpack_beat(picture, beat, row, group):
    for k in range(4):
        pixel = beat >> (30 * k)
        column = 4 * group + k
        picture.luma[row][column] = pixel & 0x3FF
        if picture.format == FORMAT_444:
            picture.cb[row][column] = (pixel >> 10) & 0x3FF
            picture.cr[row][column] = (pixel >> 20) & 0x3FF
        elif k in (0, 2):
            picture.cb[row][2 * group + k // 2] = (pixel >> 10) & 0x3FF
            picture.cr[row][2 * group + k // 2] = (pixel >> 20) & 0x3FF


def input_beats(picture, junk=None):
    """Input sample stream of a picture (4:2:2 ignored chroma filled from junk)."""
    beats = []
    columns, rows = ctu_grid(picture.width, picture.height)
    for cy in range(rows):
        for cx in range(columns):
            for row, group in ctu_beat_positions(picture.width, picture.height, cx, cy):
                beats.append(pack_beat(picture, row, group, junk=junk))
    return beats


def parse_input_beats(beats, fmt, width, height):
    picture = Picture(fmt, width, height)
    columns, rows = ctu_grid(width, height)
    index = 0
    for cy in range(rows):
        for cx in range(columns):
            for row, group in ctu_beat_positions(width, height, cx, cy):
                unpack_beat(picture, beats[index], row, group)
                index += 1
    return picture, index


def output_window(width, height, cx, cy):
    columns, rows = ctu_grid(width, height)
    first_column = 0 if cx == 0 else CTU_SIZE * cx - 8
    last_column = width - 1 if cx == columns - 1 else CTU_SIZE * cx + 55
    first_row = -2 if cy == 0 else CTU_SIZE * cy - 4
    last_row = height - 1 if cy == rows - 1 else CTU_SIZE * cy + 59
    return first_column, last_column, first_row, last_row


def output_beats(picture):
    beats = []
    columns, rows = ctu_grid(picture.width, picture.height)
    for cy in range(rows):
        for cx in range(columns):
            first_column, last_column, first_row, last_row = output_window(picture.width, picture.height, cx, cy)
            band = (first_row // 4) * 4
            while band <= last_row:
                band_rows = [w for w in range(band, band + 4) if first_row <= w <= last_row]
                for group in range(first_column // 4, (last_column + 1) // 4):
                    for w in band_rows:
                        beats.append(pack_beat(picture, w, group, chroma_row=w + 2))
                band += 4
    return beats


# ---------------------------------------------------------------------------
# Parameter stream
# ---------------------------------------------------------------------------

class Parameters:
    """Per-CTU headers, unit records on the 4x4 grid and above-motion records."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        columns, rows = ctu_grid(width, height)
        self.headers = [[None] * columns for _ in range(rows)]
        self.units = [[None] * (width // 4) for _ in range(height // 4)]
        self.above = {}
        self.mismatches = []


def parameter_beats(parameters, header_positions=None):
    """Parameter stream of a picture; header_positions overrides ctu_x, ctu_y."""
    beats = []
    columns, rows = ctu_grid(parameters.width, parameters.height)
    for cy in range(rows):
        for cx in range(columns):
            header = dict(parameters.headers[cy][cx])
            header['ctu_x'], header['ctu_y'] = cx, cy
            if header_positions and (cx, cy) in header_positions:
                header['ctu_x'], header['ctu_y'] = header_positions[(cx, cy)]
            beats.append(pack_header(header))

            ctu_width, ctu_height = ctu_size(parameters.width, parameters.height, cx, cy)
            ux0 = CTU_SIZE * cx // 4
            uy0 = CTU_SIZE * cy // 4
            if cy > 0:
                for ux in range(ux0, ux0 + ctu_width // 4):
                    beats.extend(pack_record(above_record(parameters.units[uy0 - 1][ux])))
            for uy in range(uy0, uy0 + ctu_height // 4):
                for ux in range(ux0, ux0 + ctu_width // 4):
                    beats.extend(pack_record(parameters.units[uy][ux]))
    return beats


def parse_parameter_beats(beats, width, height):
    """Parse one picture; positions in headers are checked, not used."""
    parameters = Parameters(width, height)
    columns, rows = ctu_grid(width, height)
    index = 0
    for cy in range(rows):
        for cx in range(columns):
            header = unpack_header(beats[index])
            index += 1
            if (header['ctu_x'], header['ctu_y']) != (cx, cy):
                parameters.mismatches.append(((cx, cy), (header['ctu_x'], header['ctu_y'])))
            parameters.headers[cy][cx] = header

            ctu_width, ctu_height = ctu_size(width, height, cx, cy)
            ux0 = CTU_SIZE * cx // 4
            uy0 = CTU_SIZE * cy // 4
            if cy > 0:
                for ux in range(ux0, ux0 + ctu_width // 4):
                    parameters.above[(uy0, ux)] = unpack_record(beats[index], beats[index + 1])
                    index += 2
            for uy in range(uy0, uy0 + ctu_height // 4):
                for ux in range(ux0, ux0 + ctu_width // 4):
                    parameters.units[uy][ux] = unpack_record(beats[index], beats[index + 1])
                    index += 2
    return parameters, index


# ---------------------------------------------------------------------------
# Chroma QP tables
# ---------------------------------------------------------------------------

def identity_tables():
    return [[qpi for qpi in range(-12, 64)] for _ in range(3)]


def table_registers(tables):
    """Register words for 0x40..0x52, 0x60..0x72, 0x80..0x92, in that order."""
    words = []
    for table in tables:
        for register in range(19):
            word = 0
            for byte in range(4):
                word |= (table[4 * register + byte] & 0x7F) << (8 * byte)
            words.append(word)
    return words


def parse_table_registers(words):
    tables = []
    for t in range(3):
        table = []
        for register in range(19):
            word = words[19 * t + register]
            for byte in range(4):
                table.append(to_signed((word >> (8 * byte)) & 0x7F, 7))
        tables.append(table)
    return tables


# ---------------------------------------------------------------------------
# Boundary strength and edge records
# ---------------------------------------------------------------------------

def _references(unit):
    if unit['mode'] == MODE_IBC:
        return (CURRENT_PICTURE, None), ((unit['mv0_x'], unit['mv0_y']), (0, 0))
    if unit['mode'] != MODE_INTER:
        return (None, None), ((0, 0), (0, 0))
    ref0 = unit['ref_l0'] if unit['pred_l0'] else None
    ref1 = unit['ref_l1'] if unit['pred_l1'] else None
    mv0 = (unit['mv0_x'], unit['mv0_y']) if unit['pred_l0'] else (0, 0)
    mv1 = (unit['mv1_x'], unit['mv1_y']) if unit['pred_l1'] else (0, 0)
    return (ref0, ref1), (mv0, mv1)


def _far(mv_a, mv_b):
    return abs(mv_a[0] - mv_b[0]) >= 8 or abs(mv_a[1] - mv_b[1]) >= 8


def motion_strength(unit_p, unit_q):
    """bS from motion, ITU-T H.266, section 8.8.3.5 (0 or 1)."""
    (ref_p0, ref_p1), (mv_p0, mv_p1) = _references(unit_p)
    (ref_q0, ref_q1), (mv_q0, mv_q1) = _references(unit_q)

    same_order = ref_p0 == ref_q0 and ref_p1 == ref_q1
    crossed = ref_p0 == ref_q1 and ref_p1 == ref_q0
    if not (same_order or crossed):
        return 1

    if ref_p0 != ref_p1:
        if ref_p0 == ref_q0:
            return int(_far(mv_q0, mv_p0) or _far(mv_q1, mv_p1))
        return int(_far(mv_q1, mv_p0) or _far(mv_q0, mv_p1))

    # Both vectors of each side refer to one picture
    return int((_far(mv_q0, mv_p0) or _far(mv_q1, mv_p1))
               and (_far(mv_q1, mv_p0) or _far(mv_q0, mv_p1)))


def luma_strength(unit_p, motion_p, unit_q, transform_edge, prediction_edge):
    intra_p = motion_p['mode'] == MODE_INTRA
    intra_q = unit_q['mode'] == MODE_INTRA
    if intra_p or intra_q:
        if intra_p and intra_q and unit_p['bdpcm_y'] and unit_q['bdpcm_y']:
            return 0
        return 2
    if transform_edge and (unit_p['cbf_y'] or unit_q['cbf_y']):
        return 1
    if not prediction_edge:
        return 0
    if motion_p['mode'] != unit_q['mode']:
        return 1
    return motion_strength(motion_p, unit_q)


def chroma_strength(unit_p, mode_p, unit_q, plane):
    intra_p = mode_p == MODE_INTRA
    intra_q = unit_q['mode'] == MODE_INTRA
    if intra_p or intra_q:
        if intra_p and intra_q and unit_p['bdpcm_c'] and unit_q['bdpcm_c']:
            return 0
        return 2
    cbf = 'cbf_cb' if plane == 0 else 'cbf_cr'
    if unit_p[cbf] or unit_q[cbf] or unit_p['joint_cbcr'] or unit_q['joint_cbcr']:
        return 1
    return 0


def luma_length(code, transform_edge):
    # A subblock edge that is no transform edge can have length 2, which
    # the two-bit code carries as code 2 (length 5 needs a transform edge)
    if code == 2 and not transform_edge:
        return 2
    return 2 * code + 1


def chroma_qp(unit, plane, tables):
    qp_c = unit['qp_c'] if unit['dual_tree'] else unit['qp_y']
    offset = unit['cqp_offset_cb'] if plane == 0 else unit['cqp_offset_cr']
    table = 2 if unit['joint_cbcr'] else plane
    mapped = tables[table][filters.clip3(-12, 63, qp_c) + 12]
    return filters.clip3(-12, 63, mapped + offset)


def on_chroma_grid(fmt, direction, ux, uy):
    if direction == 'v':
        return ux % (4 if fmt == FORMAT_422 else 2) == 0
    return uy % 2 == 0


def edge_record(parameters, tables, fmt, direction, ux, uy, stats=None):
    """Edge record of the left ('v') or top ('h') edge of unit (ux, uy)."""
    record = {name: 0 for name, _ in EDGE_RECORD_FIELDS}
    x = 4 * ux
    y = 4 * uy
    if direction == 'h' and y % CTU_SIZE == 0 and y > 0:
        record['ctb_boundary'] = 1

    position = x if direction == 'v' else y
    if position == 0:
        return record
    header = parameters.headers[y // CTU_SIZE][x // CTU_SIZE]
    if header['disable']:
        return record
    if position % CTU_SIZE == 0 and not header['left_enable' if direction == 'v' else 'top_enable']:
        return record

    unit_q = parameters.units[uy][ux]
    if direction == 'v':
        unit_p = parameters.units[uy][ux - 1]
        motion_p = unit_p
    else:
        unit_p = parameters.units[uy - 1][ux]
        motion_p = parameters.above.get((uy, ux), unit_p) if y % CTU_SIZE == 0 else unit_p

    # Luma
    transform_edge = unit_q['tedge_' + direction]
    prediction_edge = unit_q['pedge_' + direction]
    if transform_edge or prediction_edge:
        bs = luma_strength(unit_p, motion_p, unit_q, transform_edge, prediction_edge)
        if stats is not None:
            stats['luma edges bs %d' % bs] += 1
        if bs:
            qp = (unit_p['qp_y'] + unit_q['qp_y'] + 1) >> 1
            len_p = luma_length(unit_q['len_%s_p' % direction], transform_edge)
            len_q = luma_length(unit_q['len_%s_q' % direction], transform_edge)
            if record['ctb_boundary']:
                len_p = min(len_p, 3)
            if stats is not None:
                stats['luma lengths %d/%d' % (len_p, len_q)] += 1
            record.update(
                y_enable=1,
                y_len_p=len_p,
                y_len_q=len_q,
                y_beta=filters.beta_value(qp, header['beta_offset_y']),
                y_tc=filters.tc_value(qp, bs, header['tc_offset_y']),
                y_no_p=int(motion_p['mode'] == MODE_PALETTE),
                y_no_q=int(unit_q['mode'] == MODE_PALETTE),
            )

    # Chroma
    if not on_chroma_grid(fmt, direction, ux, uy) or not unit_q['cedge_' + direction]:
        return record
    long_p = unit_q['clen_%s_p' % direction]
    long_q = unit_q['clen_%s_q' % direction]
    for plane, prefix in ((0, 'cb'), (1, 'cr')):
        bs = chroma_strength(unit_p, motion_p['mode'], unit_q, plane)
        if stats is not None:
            stats['chroma edges bs %d' % bs] += 1
        if not (bs == 2 or (bs == 1 and long_p and long_q)):
            continue
        qp = (chroma_qp(unit_p, plane, tables) + chroma_qp(unit_q, plane, tables) + 1) >> 1
        record.update({
            prefix + '_enable': 1,
            prefix + '_long_p': long_p,
            prefix + '_long_q': long_q,
            prefix + '_beta': filters.beta_value(qp, header['beta_offset_' + prefix]),
            prefix + '_tc': filters.tc_value(qp, bs, header['tc_offset_' + prefix]),
            prefix + '_no_p': int(motion_p['mode'] == MODE_PALETTE),
            prefix + '_no_q': int(unit_q['mode'] == MODE_PALETTE),
        })
    return record


def edge_maps(parameters, tables, fmt, stats=None):
    """Edge records of every unit, [uy][ux], for both directions."""
    rows = parameters.height // 4
    columns = parameters.width // 4
    vertical = [[edge_record(parameters, tables, fmt, 'v', ux, uy, stats) for ux in range(columns)]
                for uy in range(rows)]
    horizontal = [[edge_record(parameters, tables, fmt, 'h', ux, uy, stats) for ux in range(columns)]
                  for uy in range(rows)]
    return vertical, horizontal


def edge_records(parameters, tables, fmt):
    """Vertical and horizontal edge record streams, one list per CTU each."""
    vertical, horizontal = edge_maps(parameters, tables, fmt)
    width = parameters.width
    height = parameters.height
    columns, rows = ctu_grid(width, height)
    vertical_stream = []
    horizontal_stream = []
    for cy in range(rows):
        for cx in range(columns):
            ctu_width, ctu_height = ctu_size(width, height, cx, cy)
            ux0 = CTU_SIZE * cx // 4
            uy0 = CTU_SIZE * cy // 4
            groups = ctu_width // 4
            vertical_stream.append([vertical[uy][ux]
                                    for uy in range(uy0, uy0 + ctu_height // 4)
                                    for ux in range(ux0, ux0 + groups)])

            window = []
            if cx > 0:
                window += [ux0 - 2, ux0 - 1]
            own = groups if cx == columns - 1 else groups - 2
            window += list(range(ux0, ux0 + own))
            horizontal_stream.append([horizontal[uy][ux]
                                      for uy in range(uy0, uy0 + ctu_height // 4)
                                      for ux in window])
    return vertical_stream, horizontal_stream


# ---------------------------------------------------------------------------
# Filter passes
# ---------------------------------------------------------------------------

def _row_line(plane, row, center, half):
    samples = plane[row]
    return [samples[c] if 0 <= c < len(samples) else 0 for c in range(center - half, center + half)]


def _column_line(plane, column, center, half):
    return [plane[r][column] if 0 <= r < len(plane) else 0 for r in range(center - half, center + half)]


def _store_row(plane, row, center, half, values):
    samples = plane[row]
    for i, c in enumerate(range(center - half, center + half)):
        if 0 <= c < len(samples):
            samples[c] = values[i]


def _store_column(plane, column, center, half, values):
    for i, r in enumerate(range(center - half, center + half)):
        if 0 <= r < len(plane):
            plane[r][column] = values[i]


def _count_luma(stats, first, last, record, label):
    if stats is None:
        return
    kind, filter_p, filter_q = filters.luma_decision(first, last, record['y_len_p'], record['y_len_q'],
                                                     record['y_beta'], record['y_tc'])
    if kind == 'weak' and (filter_p or filter_q):
        kind = 'weak, second samples'
    stats['luma %s %s' % (label, kind)] += 1


def _count_chroma(stats, first, last, record, prefix, label):
    if stats is None:
        return
    kind = filters.chroma_decision(first, last, record[prefix + '_long_p'], record[prefix + '_long_q'],
                                   record['ctb_boundary'], record[prefix + '_beta'], record[prefix + '_tc'])
    if record['ctb_boundary']:
        kind += ' ctb'
    stats['chroma %s %s' % (label, kind)] += 1


def _filter_segment(plane, lines, read, store, record, prefix, stats, label):
    originals = [read(plane, line) for line in lines]
    first = originals[0]
    last = originals[-1]
    if prefix == 'y':
        _count_luma(stats, first, last, record, label)
        for line, samples in zip(lines, originals):
            store(plane, line, filters.luma_line_filter(
                samples, first, last, record['y_len_p'], record['y_len_q'],
                record['y_beta'], record['y_tc'], record['y_no_p'], record['y_no_q']))
    else:
        _count_chroma(stats, first, last, record, prefix, label)
        for line, samples in zip(lines, originals):
            store(plane, line, filters.chroma_line_filter(
                samples, first, last, record[prefix + '_long_p'], record[prefix + '_long_q'],
                record['ctb_boundary'], record[prefix + '_beta'], record[prefix + '_tc'],
                record[prefix + '_no_p'], record[prefix + '_no_q']))


def vertical_pass(picture, vertical, stats=None):
    chroma_shift = 1 if picture.format == FORMAT_422 else 0
    for uy, row in enumerate(vertical):
        for ux, record in enumerate(row):
            x = 4 * ux
            rows = range(4 * uy, 4 * uy + 4)
            if record['y_enable']:
                _filter_segment(picture.luma, rows,
                                lambda plane, r: _row_line(plane, r, x, 8),
                                lambda plane, r, values: _store_row(plane, r, x, 8, values),
                                record, 'y', stats, 'vertical')
            for plane, prefix in ((picture.cb, 'cb'), (picture.cr, 'cr')):
                if record[prefix + '_enable']:
                    chroma_x = x >> chroma_shift
                    _filter_segment(plane, rows,
                                    lambda plane, r: _row_line(plane, r, chroma_x, 4),
                                    lambda plane, r, values: _store_row(plane, r, chroma_x, 4, values),
                                    record, prefix, stats, 'vertical')


def horizontal_pass(picture, horizontal, stats=None):
    chroma_shift = 1 if picture.format == FORMAT_422 else 0
    for uy, row in enumerate(horizontal):
        for ux, record in enumerate(row):
            y = 4 * uy
            columns = range(4 * ux, 4 * ux + 4)
            if record['y_enable']:
                _filter_segment(picture.luma, columns,
                                lambda plane, c: _column_line(plane, c, y, 8),
                                lambda plane, c, values: _store_column(plane, c, y, 8, values),
                                record, 'y', stats, 'horizontal')
            chroma_columns = range((4 * ux) >> chroma_shift, (4 * ux + 4) >> chroma_shift)
            for plane, prefix in ((picture.cb, 'cb'), (picture.cr, 'cr')):
                if record[prefix + '_enable']:
                    _filter_segment(plane, chroma_columns,
                                    lambda plane, c: _column_line(plane, c, y, 4),
                                    lambda plane, c, values: _store_column(plane, c, y, 4, values),
                                    record, prefix, stats, 'horizontal')


def deblock(picture, parameters, tables, vertical_only=False, stats=None):
    """Filtered copy of picture: every vertical edge, then every horizontal edge."""
    vertical, horizontal = edge_maps(parameters, tables, picture.format, stats)
    result = picture.copy()
    vertical_pass(result, vertical, stats)
    if not vertical_only:
        horizontal_pass(result, horizontal, stats)
    return result


def deblock_vertical(picture, parameters, tables, stats=None):
    """Picture after the vertical pass only."""
    return deblock(picture, parameters, tables, vertical_only=True, stats=stats)


# ---------------------------------------------------------------------------
# Line buffer
# ---------------------------------------------------------------------------

LINE_BUFFER_WORD_SAMPLES = 24
LINE_BUFFER_ROW_WORDS = 7680 // LINE_BUFFER_WORD_SAMPLES
LINE_BUFFER_MACRO_WORDS = 256


def line_buffer_address(plane, row, column):
    """Macro and word holding a sample of luma rows 60 to 63 or chroma rows 62 and 63."""
    if plane == 0:
        index = (row - 60) * LINE_BUFFER_ROW_WORDS + column // LINE_BUFFER_WORD_SAMPLES
        first_macro = 0
    else:
        index = ((plane - 1) * 2 + row - 62) * LINE_BUFFER_ROW_WORDS + column // LINE_BUFFER_WORD_SAMPLES
        first_macro = 5
    return first_macro + index // LINE_BUFFER_MACRO_WORDS, index % LINE_BUFFER_MACRO_WORDS


# ---------------------------------------------------------------------------
# Streams of a whole run
# ---------------------------------------------------------------------------

def input_beat_count(width, height):
    return width // 4 * height


def parameter_beat_count(width, height):
    columns, rows = ctu_grid(width, height)
    count = 0
    for cy in range(rows):
        for cx in range(columns):
            ctu_width, ctu_height = ctu_size(width, height, cx, cy)
            count += 1 + 2 * (ctu_width // 4) * (ctu_height // 4)
            if cy > 0:
                count += 2 * (ctu_width // 4)
    return count


def output_beat_count(width, height):
    return width // 4 * (height + 2)


def run(fmt, width, height, tables, pixel_beats, parameter_stream, pictures, stats=None):
    """Expected output beats of a run of pictures, and the position mismatches."""
    out = []
    mismatches = []
    pixel_index = 0
    parameter_index = 0
    for _ in range(pictures):
        picture, used = parse_input_beats(pixel_beats[pixel_index:], fmt, width, height)
        pixel_index += used
        parameters, used = parse_parameter_beats(parameter_stream[parameter_index:], width, height)
        parameter_index += used
        mismatches += parameters.mismatches
        out += output_beats(deblock(picture, parameters, tables, stats=stats))
    return out, mismatches


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def read_case(directory):
    config = read_hex(os.path.join(directory, 'config.hex'))
    case = {
        'format': config[0],
        'width': config[1],
        'height': config[2],
        'pixel_beats': config[3],
        'parameter_beats': config[4],
        'output_beats': config[5],
        'pictures': config[6],
        'tables': parse_table_registers(read_hex(os.path.join(directory, 'tables.hex'))),
        'pix_in': read_hex(os.path.join(directory, 'pix_in.hex')),
        'par_in': read_hex(os.path.join(directory, 'par_in.hex')),
    }
    path = os.path.join(directory, 'pix_out.hex')
    if os.path.exists(path):
        case['pix_out'] = read_hex(path)
    return case


def run_case(directory, stats=None):
    case = read_case(directory)
    out, mismatches = run(case['format'], case['width'], case['height'], case['tables'],
                          case['pix_in'], case['par_in'], case['pictures'], stats)
    return case, out, mismatches


def main():
    if len(sys.argv) != 2:
        print('usage: dbf_model.py CASE_DIRECTORY')
        return 2
    stats = Counter()
    case, out, mismatches = run_case(sys.argv[1], stats)
    for key in sorted(stats):
        print('%-32s %7d' % (key, stats[key]))
    print('position mismatches: %d' % len(mismatches))
    if 'pix_out' not in case:
        print('FAIL: no pix_out.hex')
        return 1
    if out != case['pix_out']:
        differing = sum(1 for a, b in zip(out, case['pix_out']) if a != b)
        print('FAIL: %d of %d beats differ, lengths %d and %d'
              % (differing, len(out), len(out), len(case['pix_out'])))
        return 1
    print('PASS: %d output beats match' % len(out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
