#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : generates the test cases from the reference model
# ---------------------------------------------------------------------------

import argparse
from collections import Counter
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from model import dbf_filters as filters        # noqa: E402
from model import dbf_model as model            # noqa: E402

CASES_DIR = os.path.join(HERE, 'cases')

# Luma length pairs that the length derivation of ITU-T H.266, sections
# 8.8.3.3 and 8.8.3.4, can give (P first), after the CTU row limit
LUMA_LENGTHS = [
    (1, 1), (2, 2), (3, 3),
    (3, 5), (5, 3), (5, 5),
    (3, 7), (7, 3), (7, 7),
    (5, 7), (7, 5),
]


# ---------------------------------------------------------------------------
# Hex helpers
# ---------------------------------------------------------------------------

def pack_samples(samples):
    value = 0
    for i, sample in enumerate(samples):
        value |= (sample & 0x3FF) << (10 * i)
    return value


def hex_samples(samples):
    return '%0*x' % (len(samples) * 10 // 4, pack_samples(samples))


# ---------------------------------------------------------------------------
# Lane vectors
# ---------------------------------------------------------------------------

def _segment_lines(rng, width, style):
    """Four lines across an edge, p side first, in spatial order."""
    half = width // 2
    level = rng.choice([rng.randint(0, 40), rng.randint(983, 1023), rng.randint(40, 983)])
    if style == 'flat':
        step = rng.randint(-12, 12)
        slope_p = rng.choice([0, 0, 0, 1, -1])
        slope_q = rng.choice([0, 0, 0, 1, -1])
        noise = rng.choice([0, 0, 1])
    elif style == 'step':
        step = rng.choice([-1, 1]) * rng.randint(4, 60)
        slope_p = rng.randint(-3, 3)
        slope_q = rng.randint(-3, 3)
        noise = rng.choice([0, 1, 2, 3])
    elif style == 'edge':
        step = rng.choice([-1, 1]) * rng.randint(40, 400)
        slope_p = rng.randint(-4, 4)
        slope_q = rng.randint(-4, 4)
        noise = rng.choice([0, 2, 6])
    else:
        step = rng.randint(-40, 40)
        slope_p = rng.randint(-6, 6)
        slope_q = rng.randint(-6, 6)
        noise = rng.choice([4, 10, 30, 80])

    lines = []
    for _ in range(4):
        line = []
        for i in range(width):
            if i < half:
                value = level - step // 2 - slope_p * (half - 1 - i)
            else:
                value = level + step - step // 2 + slope_q * (i - half)
            if noise:
                value += rng.randint(-noise, noise)
            line.append(filters.clip3(0, 1023, value))
        lines.append(line)
    return lines


def _thresholds(rng):
    if rng.random() < 0.85:
        qp = rng.randint(10, 63)
        bs = rng.choice([1, 2])
        beta = filters.beta_value(qp, rng.choice([0, 0, 0, -2, 2, 6, -6]))
        tc = filters.tc_value(qp, bs, rng.choice([0, 0, 0, -2, 2, 6, -6]))
    else:
        beta = rng.choice([0, 4, 352, rng.randint(0, 352)])
        tc = rng.choice([0, 1, 395, rng.randint(0, 395)])
    return beta, tc


def luma_vectors(count_per_class, lines_per_segment, seed):
    rng = random.Random(seed)
    vectors = []
    styles = ['flat', 'step', 'edge', 'texture']
    for len_p, len_q in LUMA_LENGTHS:
        kinds = ['none', 'weak', 'weak_p', 'weak_q']
        if len_p > 2 and len_q > 2:
            kinds.append('strong')
        if len_p > 3 or len_q > 3:
            kinds.append('long')
        if len_p == 1:
            kinds = ['none', 'weak']
        for kind in kinds:
            found = 0
            tries = 0
            while found < count_per_class:
                tries += 1
                if tries > 200000:
                    raise RuntimeError('no luma vector for %s at lengths %d/%d' % (kind, len_p, len_q))
                style = rng.choice(styles) if kind != 'long' else rng.choice(['flat', 'flat', 'step'])
                lines = _segment_lines(rng, 16, style)
                beta, tc = _thresholds(rng)
                decision, filter_p, filter_q = filters.luma_decision(lines[0], lines[3], len_p, len_q, beta, tc)
                if kind == 'weak_p':
                    match = decision == 'weak' and filter_p
                elif kind == 'weak_q':
                    match = decision == 'weak' and filter_q
                elif kind == 'weak':
                    match = decision == 'weak' and not (filter_p or filter_q)
                else:
                    match = decision == kind
                if not match:
                    continue
                found += 1
                no_p = rng.random() < 0.1
                no_q = rng.random() < 0.1
                for index in rng.sample(range(4), lines_per_segment):
                    expected = filters.luma_line_filter(lines[index], lines[0], lines[3], len_p, len_q,
                                                        beta, tc, no_p, no_q)
                    vectors.append((lines[index], lines[0], lines[3], len_p, len_q, beta, tc,
                                    int(no_p), int(no_q), expected))
    return vectors


def chroma_vectors(count_per_class, seed):
    rng = random.Random(seed)
    vectors = []
    styles = ['flat', 'step', 'edge', 'texture']
    for long_p in (0, 1):
        for long_q in (0, 1):
            for ctb_boundary in (0, 1):
                for subsampled in (0, 1):
                    kinds = ['strong', 'weak'] if long_p and long_q else ['weak']
                    for kind in kinds:
                        found = 0
                        tries = 0
                        while found < count_per_class:
                            tries += 1
                            if tries > 200000:
                                raise RuntimeError('no chroma vector for %s' % kind)
                            style = rng.choice(styles) if kind != 'strong' else rng.choice(['flat', 'step'])
                            lines = _segment_lines(rng, 8, style)
                            last = lines[1] if subsampled else lines[3]
                            beta, tc = _thresholds(rng)
                            decision = filters.chroma_decision(lines[0], last, long_p, long_q,
                                                               ctb_boundary, beta, tc)
                            if decision != kind:
                                continue
                            found += 1
                            no_p = rng.random() < 0.1
                            no_q = rng.random() < 0.1
                            candidates = [0, 1] if subsampled else [0, 1, 2, 3]
                            for index in rng.sample(candidates, 2):
                                expected = filters.chroma_line_filter(lines[index], lines[0], last, long_p,
                                                                      long_q, ctb_boundary, beta, tc,
                                                                      no_p, no_q)
                                vectors.append((lines[index], lines[0], last, long_p, long_q, ctb_boundary,
                                                beta, tc, int(no_p), int(no_q), expected))
    return vectors


def write_lanes(directory):
    os.makedirs(directory, exist_ok=True)

    luma = luma_vectors(56, 1, seed=101)
    with open(os.path.join(directory, 'luma.txt'), 'w') as handle:
        for line, first, last, len_p, len_q, beta, tc, no_p, no_q, expected in luma:
            handle.write('%s %s %s %x %x %03x %03x %x %x %s\n' % (
                hex_samples(line), hex_samples(first), hex_samples(last), len_p, len_q,
                beta, tc, no_p, no_q, hex_samples(expected)))

    chroma = chroma_vectors(50, seed=202)
    with open(os.path.join(directory, 'chroma.txt'), 'w') as handle:
        for line, first, last, long_p, long_q, ctb, beta, tc, no_p, no_q, expected in chroma:
            handle.write('%s %s %s %x %x %x %03x %03x %x %x %s\n' % (
                hex_samples(line), hex_samples(first), hex_samples(last), long_p, long_q, ctb,
                beta, tc, no_p, no_q, hex_samples(expected)))

    print('lanes: %d luma vectors, %d chroma vectors' % (len(luma), len(chroma)))


# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

class Block:

    def __init__(self, x, y, w, h):
        self.x = x
        self.y = y
        self.w = w
        self.h = h

    def units(self):
        for uy in range(self.y // 4, (self.y + self.h) // 4):
            for ux in range(self.x // 4, (self.x + self.w) // 4):
                yield ux, uy


def split_block(x, y, w, h, kind):
    if kind == 'quad':
        return [(x, y, w // 2, h // 2), (x + w // 2, y, w // 2, h // 2),
                (x, y + h // 2, w // 2, h // 2), (x + w // 2, y + h // 2, w // 2, h // 2)]
    if kind == 'binary_v':
        return [(x, y, w // 2, h), (x + w // 2, y, w // 2, h)]
    if kind == 'binary_h':
        return [(x, y, w, h // 2), (x, y + h // 2, w, h // 2)]
    if kind == 'ternary_v':
        return [(x, y, w // 4, h), (x + w // 4, y, w // 2, h), (x + 3 * w // 4, y, w // 4, h)]
    return [(x, y, w, h // 4), (x, y + h // 4, w, h // 2), (x, y + 3 * h // 4, w, h // 4)]


def partition(rng, x, y, w, h, width, height, split, binary, multi_type=False):
    """Coding blocks of a quad-tree with binary and ternary splits."""
    if x >= width or y >= height:
        return []

    if x + w > width or y + h > height:
        kind = 'quad' if w == h else 'binary_v' if w > h else 'binary_h'
    else:
        choices = []
        if not multi_type and w == h and w >= 16:
            choices.append('quad')
        if w >= 16:
            choices.append('binary_v')
        if h >= 16:
            choices.append('binary_h')
        if w >= 32:
            choices.append('ternary_v')
        if h >= 32:
            choices.append('ternary_h')
        if not choices or rng.random() >= split.get(max(w, h), 0.0):
            return [(x, y, w, h)]
        others = [c for c in choices if c != 'quad']
        if 'quad' in choices and (not others or rng.random() >= binary):
            kind = 'quad'
        else:
            kind = rng.choice(others)

    blocks = []
    for child in split_block(x, y, w, h, kind):
        blocks += partition(rng, *child, width, height, split, binary, multi_type or kind != 'quad')
    return blocks


def quad_transforms(rng, x, y, w, h, probability, minimum):
    if w // 2 >= minimum and h // 2 >= minimum and rng.random() < probability:
        blocks = []
        for child in split_block(x, y, w, h, 'quad'):
            blocks += quad_transforms(rng, *child, probability * 0.7, minimum)
        return blocks
    return [(x, y, w, h)]


# ---------------------------------------------------------------------------
# Picture description
# ---------------------------------------------------------------------------

class CodingUnit(Block):
    pass


class TransformUnit(Block):
    pass


class Scene:
    """Coding structure and samples of one picture."""

    def __init__(self, fmt, width, height):
        self.format = fmt
        self.width = width
        self.height = height
        self.coding_units = []
        self.chroma_units = []
        self.luma_cu = [[None] * (width // 4) for _ in range(height // 4)]
        self.luma_tu = [[None] * (width // 4) for _ in range(height // 4)]
        self.chroma_cu = [[None] * (width // 4) for _ in range(height // 4)]
        self.chroma_tu = [[None] * (width // 4) for _ in range(height // 4)]
        self.headers = {}
        self.dual_tree_ctus = set()


PROFILES = {
    'mixed': dict(
        split={64: 0.85, 32: 0.6, 16: 0.45}, binary=0.3,
        modes=(0.30, 0.55, 0.08, 0.07), subblock=0.25, transform_split=0.35, sbt=0.2,
        qp=(24, 44), qp_delta=0.3, texture=0.15, bdpcm=0.2, joint=0.15,
        steps=((0.35, 0, 6), (0.30, 6, 30), (0.20, 30, 120), (0.15, 120, 500)),
        dual_tree=0.0, chroma_offsets=False, slices=False, extreme=0.05, low_qp=0.0, curvature=0.0),
    'long': dict(
        split={64: 0.45, 32: 0.0}, binary=0.2,
        modes=(0.6, 0.4, 0.0, 0.0), subblock=0.0, transform_split=0.0, sbt=0.0, cbf=1.0,
        qp=(36, 46), qp_delta=0.2, texture=0.0, bdpcm=0.0, joint=0.1,
        steps=((0.70, 0, 8), (0.30, 8, 20)),
        dual_tree=0.0, chroma_offsets=False, slices=False, extreme=0.0, low_qp=0.0, curvature=0.5),
    'small': dict(
        split={64: 1.0, 32: 0.95, 16: 0.6}, binary=0.3,
        modes=(0.30, 0.62, 0.05, 0.03), subblock=0.7, transform_split=0.6, sbt=0.2,
        qp=(26, 42), qp_delta=0.3, texture=0.1, bdpcm=0.1, joint=0.1,
        steps=((0.35, 0, 6), (0.35, 6, 30), (0.20, 30, 120), (0.10, 120, 400)),
        dual_tree=0.0, chroma_offsets=False, slices=False, extreme=0.05, low_qp=0.0, curvature=0.0),
    'offsets': dict(
        split={64: 0.9, 32: 0.6, 16: 0.4}, binary=0.3,
        modes=(0.40, 0.50, 0.05, 0.05), subblock=0.2, transform_split=0.3, sbt=0.2,
        qp=(20, 46), qp_delta=0.6, texture=0.1, bdpcm=0.15, joint=0.4,
        steps=((0.40, 0, 6), (0.30, 6, 30), (0.20, 30, 120), (0.10, 120, 400)),
        dual_tree=0.4, chroma_offsets=True, slices=False, extreme=0.05, low_qp=0.12, curvature=0.0),
    'slices': dict(
        split={64: 0.85, 32: 0.6, 16: 0.45}, binary=0.3,
        modes=(0.30, 0.40, 0.10, 0.20), subblock=0.2, transform_split=0.3, sbt=0.2,
        qp=(24, 44), qp_delta=0.3, texture=0.1, bdpcm=0.5, joint=0.15,
        steps=((0.35, 0, 6), (0.30, 6, 30), (0.20, 30, 120), (0.15, 120, 500)),
        dual_tree=0.0, chroma_offsets=True, slices=True, extreme=0.05, low_qp=0.0, curvature=0.0),
    'dual_tree': dict(
        split={64: 1.0, 32: 0.0}, binary=0.0,
        chroma_split={64: 1.0, 32: 1.0, 16: 1.0}, chroma_binary=0.0,
        modes=(1.0, 0.0, 0.0, 0.0), subblock=0.0, transform_split=0.0, sbt=0.0,
        qp=(30, 63), qp_limits=(30, 63), qp_outliers=0.0, qp_delta=0.3, texture=0.0, bdpcm=0.0,
        joint=0.1, steps=((0.70, 0, 8), (0.30, 8, 20)),
        dual_tree=1.0, chroma_offsets=False, slices=False, extreme=0.0, low_qp=0.0, curvature=0.0),
    'small_units': dict(
        split={64: 0.95, 32: 0.95, 16: 0.95}, binary=0.3,
        modes=(0.5, 0.5, 0.0, 0.0), subblock=0.0, transform_split=0.0, sbt=0.0,
        qp=(30, 63), qp_limits=(30, 63), qp_outliers=0.0, qp_delta=0.3, texture=0.0, bdpcm=0.0,
        joint=0.1, steps=((0.70, 0, 8), (0.30, 8, 20)),
        dual_tree=0.0, chroma_offsets=False, slices=False, extreme=0.0, low_qp=0.0, curvature=0.0),
}

MODE_WEIGHTS = (model.MODE_INTRA, model.MODE_INTER, model.MODE_IBC, model.MODE_PALETTE)


def draw_step(rng, steps):
    pick = rng.random()
    for weight, low, high in steps:
        if pick < weight:
            return rng.choice([-1, 1]) * rng.randint(low, high)
        pick -= weight
    return 0


def make_motion_objects(rng):
    objects = []
    for _ in range(4):
        kind = rng.random()
        ref_l0 = rng.randint(0, 3)
        ref_l1 = rng.randint(0, 3)
        if kind < 0.5:
            pred = (1, 0)
        elif kind < 0.65:
            pred = (0, 1)
        else:
            pred = (1, 1)
        mv0 = (rng.randint(-600, 600), rng.randint(-300, 300))
        mv1 = (rng.randint(-600, 600), rng.randint(-300, 300))
        objects.append((pred, ref_l0, ref_l1, mv0, mv1))
    return objects


def jitter(rng, mv, amount):
    limit = (1 << 17) - 1
    return (filters.clip3(-limit - 1, limit, mv[0] + rng.randint(-amount, amount)),
            filters.clip3(-limit - 1, limit, mv[1] + rng.randint(-amount, amount)))


def motion_for_cu(rng, cu, objects, neighbours):
    """Motion of a CU: a function from unit (ux, uy) to its motion fields."""
    if cu.mode == model.MODE_IBC:
        vector = (-16 * rng.randint(0, 24), -16 * rng.randint(0, 24))
        if rng.random() < 0.3 and neighbours and neighbours[0].mode == model.MODE_IBC:
            vector = neighbours[0].motion(neighbours[0].x // 4, neighbours[0].y // 4)['mv0']
        fields = dict(pred_l0=1, pred_l1=0, ref_l0=rng.randint(0, 15), ref_l1=0, mv0=vector, mv1=(0, 0))
        return lambda ux, uy: fields
    if cu.mode != model.MODE_INTER:
        fields = dict(pred_l0=0, pred_l1=0, ref_l0=0, ref_l1=0, mv0=(0, 0), mv1=(0, 0))
        return lambda ux, uy: fields

    inter = [n for n in neighbours if n.mode == model.MODE_INTER and not n.subblock]
    if inter and rng.random() < 0.35:
        source = rng.choice(inter)
        fields = dict(source.motion(source.x // 4, source.y // 4))
    else:
        pred, ref_l0, ref_l1, mv0, mv1 = rng.choice(objects)
        if rng.random() < 0.15:
            ref_l0 = rng.randint(0, 3)
        if rng.random() < 0.03:
            mv0 = (rng.choice([-1, 1]) * rng.randint(130000, 131071), rng.randint(-131072, 131071))
        fields = dict(pred_l0=pred[0], pred_l1=pred[1],
                      ref_l0=ref_l0 if pred[0] else 0, ref_l1=ref_l1 if pred[1] else 0,
                      mv0=jitter(rng, mv0, 10) if pred[0] else (0, 0),
                      mv1=jitter(rng, mv1, 10) if pred[1] else (0, 0))

    if cu.subblock == 'affine':
        slope = [rng.randint(-12, 12) for _ in range(4)]

        def affine(ux, uy):
            dx = ux - cu.x // 4
            dy = uy - cu.y // 4
            result = dict(fields)
            for key in ('mv0', 'mv1'):
                if fields['pred_l' + key[-1]]:
                    base = fields[key]
                    result[key] = jitter(rng, (base[0] + slope[0] * dx + slope[1] * dy,
                                               base[1] + slope[2] * dx + slope[3] * dy), 0)
            return result
        return affine

    if cu.subblock == 'sbtmvp':
        table = {}
        for sy in range(cu.y // 8, (cu.y + cu.h) // 8):
            for sx in range(cu.x // 8, (cu.x + cu.w) // 8):
                entry = dict(fields)
                for key in ('mv0', 'mv1'):
                    if fields['pred_l' + key[-1]]:
                        entry[key] = jitter(rng, fields[key], 16)
                table[(sx, sy)] = entry
        return lambda ux, uy: table[(ux // 2, uy // 2)]

    return lambda ux, uy: fields


def build_scene(rng, fmt, width, height, profile):
    scene = Scene(fmt, width, height)
    objects = make_motion_objects(rng)
    columns, rows = model.ctu_grid(width, height)
    picture_offset_cb = rng.randint(-3, 3) if profile['chroma_offsets'] else 0
    picture_offset_cr = rng.randint(-3, 3) if profile['chroma_offsets'] else 0

    for cy in range(rows):
        for cx in range(columns):
            x0 = model.CTU_SIZE * cx
            y0 = model.CTU_SIZE * cy
            dual = rng.random() < profile['dual_tree']
            if dual:
                scene.dual_tree_ctus.add((cx, cy))
            base_qp = rng.randint(*profile['qp'])
            slice_cb = picture_offset_cb + (rng.randint(-2, 2) if profile['chroma_offsets'] else 0)
            slice_cr = picture_offset_cr + (rng.randint(-2, 2) if profile['chroma_offsets'] else 0)

            # Header
            header = dict(disable=0, left_enable=1, top_enable=1,
                          beta_offset_y=0, tc_offset_y=0, beta_offset_cb=0, tc_offset_cb=0,
                          beta_offset_cr=0, tc_offset_cr=0)
            if profile['slices']:
                header['left_enable'] = int(rng.random() >= 0.25)
                header['top_enable'] = int(rng.random() >= 0.25)
                header['disable'] = int(rng.random() < 0.12)
                for key in ('beta_offset_y', 'tc_offset_y', 'beta_offset_cb', 'tc_offset_cb',
                            'beta_offset_cr', 'tc_offset_cr'):
                    header[key] = rng.choice([0, rng.randint(-6, 6), rng.randint(-6, 6), -12, 12])
            elif rng.random() < 0.2:
                header['beta_offset_y'] = rng.randint(-3, 3)
                header['tc_offset_y'] = rng.randint(-3, 3)
            low_qp = profile['low_qp'] > 0 and rng.random() < 0.5
            if low_qp:
                # Chroma QPs clipped at -12 on one side of an edge give a low
                # mean, which these offsets lift to where tC changes per step
                for key in ('tc_offset_cb', 'tc_offset_cr', 'beta_offset_cb', 'beta_offset_cr'):
                    header[key] = rng.randint(8, 12)
            scene.headers[(cx, cy)] = header

            # Luma coding units
            for x, y, w, h in partition(rng, x0, y0, 64, 64, width, height, profile['split'], profile['binary']):
                cu = CodingUnit(x, y, w, h)
                if dual:
                    cu.mode = model.MODE_INTRA
                else:
                    cu.mode = rng.choices(MODE_WEIGHTS, weights=profile['modes'])[0]
                cu.subblock = ''
                if cu.mode == model.MODE_INTER and rng.random() < profile['subblock']:
                    if w >= 16 and h >= 16 and rng.random() < 0.6:
                        cu.subblock = 'affine'
                    elif w >= 8 and h >= 8:
                        cu.subblock = 'sbtmvp'
                cu.bdpcm_y = int(cu.mode == model.MODE_INTRA and w <= 32 and h <= 32
                                 and rng.random() < profile['bdpcm'])
                cu.bdpcm_c = int(cu.mode == model.MODE_INTRA and w <= 32 and h <= 32
                                 and rng.random() < profile['bdpcm'])
                qp_low, qp_high = profile.get('qp_limits', (-12, 63))
                cu.qp = filters.clip3(qp_low, qp_high,
                                      base_qp + (rng.randint(-6, 6) if rng.random() < profile['qp_delta'] else 0))
                if rng.random() < profile.get('qp_outliers', 0.02):
                    cu.qp = rng.choice([-12, 0, 10, 63])
                cu_cb = rng.randint(-12, 12) if profile['chroma_offsets'] and rng.random() < 0.6 else 0
                cu_cr = rng.randint(-12, 12) if profile['chroma_offsets'] and rng.random() < 0.6 else 0
                if low_qp and not dual and rng.random() < profile['low_qp']:
                    cu.mode = model.MODE_INTRA
                    cu.subblock = ''
                    cu.qp = rng.randint(-12, -2)
                    cu_cb = rng.randint(-12, -6)
                    cu_cr = rng.randint(-12, -6)
                cu.offset_cb = filters.clip3(-32, 31, slice_cb + cu_cb)
                cu.offset_cr = filters.clip3(-32, 31, slice_cr + cu_cr)
                cu.texture = rng.random() < profile['texture']
                cu.transforms = make_transforms(rng, cu, profile)
                neighbours = []
                for px, py in ((x - 1, y), (x, y - 1)):
                    if px >= 0 and py >= 0:
                        neighbours.append(scene.luma_cu[py // 4][px // 4])
                cu.motion = motion_for_cu(rng, cu, objects, neighbours)
                scene.coding_units.append(cu)
                for ux, uy in cu.units():
                    scene.luma_cu[uy][ux] = cu
                    scene.chroma_cu[uy][ux] = cu
                for tu in cu.transforms:
                    for ux, uy in tu.units():
                        scene.luma_tu[uy][ux] = tu
                        scene.chroma_tu[uy][ux] = tu

            # Chroma tree
            if dual:
                chroma_split = profile.get('chroma_split', {64: 0.9, 32: 0.5, 16: 0.3})
                chroma_binary = profile.get('chroma_binary', 0.3)
                for x, y, w, h in partition(rng, x0, y0, 64, 64, width, height, chroma_split, chroma_binary):
                    unit = CodingUnit(x, y, w, h)
                    unit.bdpcm_c = int(w <= 32 and h <= 32 and rng.random() < profile['bdpcm'])
                    centre = scene.luma_cu[(y + h // 2) // 4][(x + w // 2) // 4]
                    unit.qp_c = centre.qp
                    unit.offset_cb = filters.clip3(-32, 31, slice_cb + rng.randint(-12, 12))
                    unit.offset_cr = filters.clip3(-32, 31, slice_cr + rng.randint(-12, 12))
                    unit.transforms = []
                    minimum = 16 if fmt == model.FORMAT_422 else 8
                    for tx, ty, tw, th in quad_transforms(rng, x, y, w, h, 0.3, minimum):
                        tu = TransformUnit(tx, ty, tw, th)
                        tu.cbf_y = 0
                        tu.joint = int(rng.random() < profile['joint'])
                        tu.cbf_cb = int(tu.joint or rng.random() < 0.6)
                        tu.cbf_cr = int(rng.random() < 0.6)
                        unit.transforms.append(tu)
                    scene.chroma_units.append(unit)
                    for ux, uy in unit.units():
                        scene.chroma_cu[uy][ux] = unit
                    for tu in unit.transforms:
                        for ux, uy in tu.units():
                            scene.chroma_tu[uy][ux] = tu
    return scene


def make_transforms(rng, cu, profile):
    x, y, w, h = cu.x, cu.y, cu.w, cu.h
    if cu.mode == model.MODE_PALETTE:
        blocks = [(x, y, w, h)]
        coded = [False]
    elif cu.mode in (model.MODE_INTER, model.MODE_IBC) and rng.random() < profile['sbt']:
        vertical = rng.random() < 0.5 if w >= 8 and h >= 8 else w >= 8
        extent = w if vertical else h
        cut = extent // 2 if extent < 16 or rng.random() < 0.5 else rng.choice([extent // 4, 3 * extent // 4])
        if vertical:
            blocks = [(x, y, cut, h), (x + cut, y, w - cut, h)]
        else:
            blocks = [(x, y, w, cut), (x, y + cut, w, h - cut)]
        first = rng.random() < 0.5
        coded = [first, not first]
    elif not cu.subblock and rng.random() < profile['transform_split']:
        blocks = quad_transforms(rng, x, y, w, h, 1.0, 4)
        coded = [None] * len(blocks)
    else:
        blocks = [(x, y, w, h)]
        coded = [None]

    transforms = []
    for (tx, ty, tw, th), allowed in zip(blocks, coded):
        tu = TransformUnit(tx, ty, tw, th)
        if allowed is False:
            tu.cbf_y = tu.cbf_cb = tu.cbf_cr = tu.joint = 0
        else:
            chance = 0.85 if cu.mode == model.MODE_INTRA else profile.get('cbf', 0.5)
            tu.cbf_y = int(rng.random() < chance)
            tu.joint = int(cu.mode != model.MODE_PALETTE and rng.random() < profile['joint'])
            tu.cbf_cb = int(tu.joint or rng.random() < chance * 0.6)
            tu.cbf_cr = int(rng.random() < chance * 0.6)
            if allowed is True and not (tu.cbf_y or tu.cbf_cb or tu.cbf_cr):
                tu.cbf_y = 1
        transforms.append(tu)
    return transforms


# ---------------------------------------------------------------------------
# Unit records
# ---------------------------------------------------------------------------

LENGTH_CODE = {1: 0, 2: 2, 3: 1, 5: 2, 7: 3}


def luma_lengths(scene, direction, ux, uy):
    """maxFilterLengthP and Q of a luma edge, ITU-T H.266, 8.8.3.3 and 8.8.3.4."""
    vertical = direction == 'v'
    cu = scene.luma_cu[uy][ux]
    tu_q = scene.luma_tu[uy][ux]
    px, py = (ux - 1, uy) if vertical else (ux, uy - 1)
    if px < 0 or py < 0:
        return 0, 0
    tu_p = scene.luma_tu[py][px]
    cu_p = scene.luma_cu[py][px]
    position = 4 * (ux if vertical else uy)
    start = cu.x if vertical else cu.y
    extent = cu.w if vertical else cu.h
    offset = position - start

    def transform_edge_at(at):
        if at < start or at >= start + extent:
            return False
        unit = scene.luma_tu[uy][at // 4] if vertical else scene.luma_tu[at // 4][ux]
        return (unit.x if vertical else unit.y) == at

    transform_edge = transform_edge_at(position)
    len_p = len_q = 0
    if transform_edge:
        size_p = tu_p.w if vertical else tu_p.h
        size_q = tu_q.w if vertical else tu_q.h
        if size_p <= 4 or size_q <= 4:
            len_p = len_q = 1
        else:
            len_p = 7 if size_p >= 32 else 3
            len_q = 7 if size_q >= 32 else 3

    if cu.subblock and offset % 8 == 0:
        if transform_edge:
            len_q = min(len_q, 5)
            if offset > 0:
                len_p = min(len_p, 5)
        elif transform_edge_at(position - 4) or transform_edge_at(position + 4):
            len_p = len_q = 1
        elif (offset == 8 or offset + 8 >= extent
              or transform_edge_at(position - 8) or transform_edge_at(position + 8)):
            len_p = len_q = 2
        else:
            len_p = len_q = 3

    # A subblock CU on the P side, affine or SbTMVP, caps the P length at 5
    if cu_p.subblock and len_p == 7:
        len_p = 5
    return len_p, len_q


def unit_records(scene):
    chroma_shift = 1 if scene.format == model.FORMAT_422 else 0
    records = [[None] * (scene.width // 4) for _ in range(scene.height // 4)]
    for uy in range(scene.height // 4):
        for ux in range(scene.width // 4):
            x = 4 * ux
            y = 4 * uy
            cu = scene.luma_cu[uy][ux]
            tu = scene.luma_tu[uy][ux]
            chroma_cu = scene.chroma_cu[uy][ux]
            chroma_tu = scene.chroma_tu[uy][ux]
            dual = (x // 64, y // 64) in scene.dual_tree_ctus
            motion = cu.motion(ux, uy)
            record = dict(
                mode=cu.mode, bdpcm_y=cu.bdpcm_y, bdpcm_c=chroma_cu.bdpcm_c,
                cbf_y=tu.cbf_y, cbf_cb=chroma_tu.cbf_cb, cbf_cr=chroma_tu.cbf_cr,
                qp_y=cu.qp, cqp_offset_cb=chroma_cu.offset_cb, cqp_offset_cr=chroma_cu.offset_cr,
                joint_cbcr=chroma_tu.joint, dual_tree=int(dual),
                qp_c=chroma_cu.qp_c if dual else cu.qp,
                pred_l0=motion['pred_l0'], pred_l1=motion['pred_l1'],
                ref_l0=motion['ref_l0'], ref_l1=motion['ref_l1'],
                mv0_x=motion['mv0'][0], mv0_y=motion['mv0'][1],
                mv1_x=motion['mv1'][0], mv1_y=motion['mv1'][1],
            )
            for direction in ('v', 'h'):
                vertical = direction == 'v'
                record['tedge_' + direction] = int((tu.x == x) if vertical else (tu.y == y))
                subblock_edge = bool(cu.subblock) and ((x - cu.x) if vertical else (y - cu.y)) % 8 == 0
                cu_edge = (cu.x == x) if vertical else (cu.y == y)
                record['pedge_' + direction] = int(cu_edge or subblock_edge)
                if record['tedge_' + direction] or record['pedge_' + direction]:
                    len_p, len_q = luma_lengths(scene, direction, ux, uy)
                    record['len_%s_p' % direction] = LENGTH_CODE.get(len_p, 0)
                    record['len_%s_q' % direction] = LENGTH_CODE.get(len_q, 0)

                chroma_edge = (chroma_tu.x == x) if vertical else (chroma_tu.y == y)
                record['cedge_' + direction] = int(chroma_edge)
                px, py = (ux - 1, uy) if vertical else (ux, uy - 1)
                if chroma_edge and px >= 0 and py >= 0:
                    neighbour = scene.chroma_tu[py][px]
                    if vertical:
                        long_edge = (chroma_tu.w >> chroma_shift) >= 8 and (neighbour.w >> chroma_shift) >= 8
                    else:
                        long_edge = chroma_tu.h >= 8 and neighbour.h >= 8
                    record['clen_%s_p' % direction] = int(long_edge)
                    record['clen_%s_q' % direction] = int(long_edge)
            records[uy][ux] = record
    return records


def scene_parameters(scene):
    parameters = model.Parameters(scene.width, scene.height)
    columns, rows = model.ctu_grid(scene.width, scene.height)
    for cy in range(rows):
        for cx in range(columns):
            parameters.headers[cy][cx] = scene.headers[(cx, cy)]
    parameters.units = unit_records(scene)
    return parameters


# ---------------------------------------------------------------------------
# Samples
# ---------------------------------------------------------------------------

def paint_plane(rng, plane, blocks, profile, component, shift, painted):
    """Smooth blocks with steps at their edges and at transform edges."""
    for block in blocks:
        left = block.x >> shift
        columns = block.w >> shift
        samples = []
        for px, py in ((left - 1, block.y), (left, block.y - 1)):
            if px >= 0 and py >= 0 and painted[py][px]:
                samples.append(plane[py][px])
        base = sum(samples) // len(samples) if samples else rng.randint(100, 900)
        level = base + draw_step(rng, profile['steps'])
        if rng.random() < profile['extreme']:
            level = rng.choice([rng.randint(0, 8), rng.randint(1015, 1023)])
        level = filters.clip3(0, 1023, level)
        slope_x = rng.randint(-4, 4) if rng.random() < 0.5 else 0
        slope_y = rng.randint(-4, 4) if rng.random() < 0.5 else 0
        noise = rng.choice([3, 8, 20, 40]) if block.texture else 0
        palette = [filters.clip3(0, 1023, level + rng.randint(-200, 200)) for _ in range(3)] \
            if block.mode == model.MODE_PALETTE else None
        offsets = {}
        for tu in block.transforms:
            coded = getattr(tu, 'cbf_' + component)
            offsets[(tu.x, tu.y)] = rng.randint(-10, 10) if coded else 0
        sub_offsets = {}
        for y in range(block.y, block.y + block.h):
            for column in range(left, left + columns):
                x = column << shift
                if palette:
                    key = (x // 4, y // 4)
                    if key not in sub_offsets:
                        sub_offsets[key] = rng.choice(palette)
                    plane[y][column] = sub_offsets[key]
                    painted[y][column] = True
                    continue
                tu_offset = 0
                for tu in block.transforms:
                    if tu.x <= x < tu.x + tu.w and tu.y <= y < tu.y + tu.h:
                        tu_offset = offsets[(tu.x, tu.y)]
                        break
                value = level + tu_offset + (slope_x * (column - left) + slope_y * (y - block.y)) // 8
                if getattr(block, 'subblock', ''):
                    key = (x // 8, y // 8)
                    if key not in sub_offsets:
                        sub_offsets[key] = rng.randint(-4, 4)
                    value += sub_offsets[key]
                if noise:
                    value += rng.randint(-noise, noise)
                plane[y][column] = filters.clip3(0, 1023, value)
                painted[y][column] = True


def paint_curvature(rng, scene, picture, probability):
    """Chroma columns above a horizontal CU edge with 2 p1 - p2 - p0 just over 512.

    The rows p3 to p0 are v, v - d2, v + d1, v with 2 d1 + d2 = 512 + e, and the
    Q side is flat, so only the second difference on the P side stops the
    strong chroma filter. Columns stay four samples clear of vertical edges.
    """
    if scene.format != model.FORMAT_444:
        return
    for cu in scene.coding_units:
        y0 = cu.y
        if y0 % model.CTU_SIZE == 0 or cu.h < 8 or cu.w < 16 or rng.random() >= probability:
            continue
        above = scene.luma_cu[y0 // 4 - 1][cu.x // 4]
        if above.h < 8 or above.x > cu.x or above.x + above.w < cu.x + cu.w:
            continue
        for plane in (picture.cb, picture.cr):
            for column in range(cu.x + 4, cu.x + cu.w - 4):
                level = rng.randint(700, 823)
                excess = rng.randint(0, 8)
                rise = rng.randint(150, 200)
                fall = 512 + excess - 2 * rise
                values = (level, level - fall, level + rise, level)
                for k, value in enumerate(values):
                    plane[y0 - 4 + k][column] = filters.clip3(0, 1023, value)
                for k in range(4):
                    plane[y0 + k][column] = level


def paint_scene(rng, scene, profile):
    picture = model.Picture(scene.format, scene.width, scene.height)
    shift = 1 if scene.format == model.FORMAT_422 else 0
    chroma = model.chroma_width(scene.format, scene.width)

    painted = [[False] * scene.width for _ in range(scene.height)]
    paint_plane(rng, picture.luma, scene.coding_units, profile, 'y', 0, painted)

    chroma_blocks = []
    for cu in scene.coding_units:
        if (cu.x // 64, cu.y // 64) not in scene.dual_tree_ctus:
            chroma_blocks.append(cu)
    for unit in scene.chroma_units:
        unit.mode = model.MODE_INTRA
        unit.texture = rng.random() < profile['texture']
        unit.subblock = ''
        chroma_blocks.append(unit)
    chroma_blocks.sort(key=lambda b: (b.y // 64, b.x // 64, b.y, b.x))
    chroma_profile = dict(profile, steps=[(w, low // 2, high // 2) for w, low, high in profile['steps']])
    for plane, component in ((picture.cb, 'cb'), (picture.cr, 'cr')):
        painted = [[False] * chroma for _ in range(scene.height)]
        paint_plane(rng, plane, chroma_blocks, chroma_profile, component, shift, painted)
    if profile['curvature'] > 0:
        paint_curvature(rng, scene, picture, profile['curvature'])
    return picture


# ---------------------------------------------------------------------------
# Hand-built picture
# ---------------------------------------------------------------------------

def intra_unit(x, y, w, h, qp, offset_cb=0, transform_size=None):
    """Intra CU with coded residual, split into square transforms if asked."""
    cu = CodingUnit(x, y, w, h)
    cu.mode = model.MODE_INTRA
    cu.subblock = ''
    cu.bdpcm_y = 0
    cu.bdpcm_c = 0
    cu.qp = qp
    cu.qp_c = qp
    cu.offset_cb = offset_cb
    cu.offset_cr = 0
    cu.texture = False
    blocks = [(x, y, w, h)]
    if transform_size:
        blocks = [(tx, ty, transform_size, transform_size)
                  for ty in range(y, y + h, transform_size)
                  for tx in range(x, x + w, transform_size)]
    cu.transforms = []
    for tx, ty, tw, th in blocks:
        tu = TransformUnit(tx, ty, tw, th)
        tu.cbf_y = tu.cbf_cb = tu.cbf_cr = 1
        tu.joint = 0
        cu.transforms.append(tu)
    fields = dict(pred_l0=0, pred_l1=0, ref_l0=0, ref_l1=0, mv0=(0, 0), mv1=(0, 0))
    cu.motion = lambda ux, uy: fields
    return cu


def place_units(scene, luma_units, chroma_units):
    """Fill the unit maps; chroma_units is None for a single tree."""
    for cu in luma_units:
        scene.coding_units.append(cu)
        for ux, uy in cu.units():
            scene.luma_cu[uy][ux] = cu
            if chroma_units is None:
                scene.chroma_cu[uy][ux] = cu
        for tu in cu.transforms:
            for ux, uy in tu.units():
                scene.luma_tu[uy][ux] = tu
                if chroma_units is None:
                    scene.chroma_tu[uy][ux] = tu
    for unit in chroma_units or []:
        scene.chroma_units.append(unit)
        for ux, uy in unit.units():
            scene.chroma_cu[uy][ux] = unit
        for tu in unit.transforms:
            for ux, uy in tu.units():
                scene.chroma_tu[uy][ux] = tu


def build_dual_column(fmt, width, height, rng):
    """16x576 picture of nine CTUs, each coding structure placed by hand.

    CTUs 0 to 7 are dual trees. Groups 0 to 2 carry 4x4 transforms in rows 0
    to 31, and their items take longer than the samples of the CTU take to
    arrive. Group 3 is a 4x32 luma column over another, with a long filter at
    row 32, and a stack of 4x8 chroma CUs. The chroma item of row 40 in that
    group reads and writes back rows 37 and 38, whose luma the long item of
    row 32 changes, and comes eight records after it. A CTU holds 35 active
    items (31 in the first), so the long item takes a different entry of the
    horizontal pass's flight queue in each of the eight CTUs.

    CTU 8 is a single tree. A Cb column at x = 4 has 2 q1 - q2 - q0 = 512 on
    the Q side of the chroma edge at row 16 of the CTU, on the first decision
    line only. Below it, at x = 8, a CU whose Cb QP is clipped to 63 meets one
    of Cb QP 40 across a Cb step that the weak filter clips to tC.
    """
    assert (fmt, width, height) == (model.FORMAT_444, 16, 576)
    scene = Scene(fmt, width, height)
    picture = model.Picture(fmt, width, height)
    for cy in range(9):
        scene.headers[(0, cy)] = dict(disable=0, left_enable=1, top_enable=1,
                                      beta_offset_y=0, tc_offset_y=0, beta_offset_cb=0,
                                      tc_offset_cb=0, beta_offset_cr=0, tc_offset_cr=0)

    # Dual-tree CTUs
    for cy in range(8):
        y0 = model.CTU_SIZE * cy
        scene.dual_tree_ctus.add((0, cy))
        luma = []
        for y in range(y0, y0 + 32, 8):
            luma.append(intra_unit(0, y, 8, 8, 40, transform_size=4))
            luma.append(intra_unit(8, y, 4, 8, 40, transform_size=4))
        luma += [intra_unit(0, y0 + 32, 8, 32, 40), intra_unit(8, y0 + 32, 4, 32, 40),
                 intra_unit(12, y0, 4, 32, 40), intra_unit(12, y0 + 32, 4, 32, 40)]
        chroma = [intra_unit(0, y0, 8, 64, 40), intra_unit(8, y0, 4, 64, 40)]
        chroma += [intra_unit(12, y, 4, 8, 40) for y in range(y0, y0 + 64, 8)]
        place_units(scene, luma, chroma)
        for y in range(y0, y0 + 64):
            for x in range(width):
                picture.luma[y][x] = 500 if y < y0 + 32 else 540
                picture.cb[y][x] = 512
                picture.cr[y][x] = 512

    # Single-tree CTU
    y0 = 8 * model.CTU_SIZE
    scene.headers[(0, 8)]['tc_offset_cb'] = 1
    single = [intra_unit(0, y0, 16, 16, 32), intra_unit(0, y0 + 16, 16, 16, 32),
              intra_unit(0, y0 + 32, 8, 32, 60, offset_cb=8), intra_unit(8, y0 + 32, 8, 32, 40)]
    place_units(scene, single, None)
    for y in range(y0, y0 + 64):
        for x in range(width):
            picture.luma[y][x] = 500
            picture.cb[y][x] = 700 if y >= y0 + 32 and x >= 8 else 300
            picture.cr[y][x] = 300
    for k, value in enumerate((300, 556, 300, 300)):
        picture.cb[y0 + 16 + k][4] = value
    return scene, picture


def build_dense(fmt, width, height, rng):
    """Dual-tree intra CTUs with a filtered edge on every grid line.

    Luma CUs are 8x8 with 4x4 transforms, so every luma edge on the 4-sample
    grid has bS 2 and lengths 1. Chroma CUs are 8x8 with one transform, so
    every chroma edge on the 8-sample grid has bS 2 and the long filter on
    both sides. Each 4x4 luma block and 8x8 chroma block is flat with a small
    step to its neighbours, so nearly every decision filters.
    """
    assert fmt == model.FORMAT_444
    scene = Scene(fmt, width, height)
    picture = model.Picture(fmt, width, height)
    columns, rows = model.ctu_grid(width, height)
    for cy in range(rows):
        for cx in range(columns):
            x0 = model.CTU_SIZE * cx
            y0 = model.CTU_SIZE * cy
            scene.headers[(cx, cy)] = dict(disable=0, left_enable=1, top_enable=1,
                                           beta_offset_y=0, tc_offset_y=0, beta_offset_cb=0,
                                           tc_offset_cb=0, beta_offset_cr=0, tc_offset_cr=0)
            scene.dual_tree_ctus.add((cx, cy))
            luma = []
            chroma = []
            for y in range(y0, min(y0 + model.CTU_SIZE, height), 8):
                for x in range(x0, min(x0 + model.CTU_SIZE, width), 8):
                    luma.append(intra_unit(x, y, 8, 8, rng.randint(30, 44), transform_size=4))
                    chroma.append(intra_unit(x, y, 8, 8, rng.randint(30, 44),
                                             offset_cb=rng.randint(-3, 3)))
            place_units(scene, luma, chroma)

    # Flat blocks with small steps
    for plane, size, step in ((picture.luma, 4, 10), (picture.cb, 8, 40), (picture.cr, 8, 40)):
        for by in range(0, height, size):
            for bx in range(0, width, size):
                level = 300 + bx + by // 2 + rng.randint(-step, step)
                for y in range(by, by + size):
                    for x in range(bx, bx + size):
                        plane[y][x] = level
    return scene, picture


def build_two_wide(fmt, width, height, rng):
    """Three pictures two CTUs wide with one coding structure.

    Units are 8x8 intra CUs, with 4x4 CUs in luma rows 48 to 63 of CTU
    (1, 0). Around each CTU row boundary, the 8x8 CUs of groups 0 to 11 in
    CTU column 0 are inter CUs with one motion vector and no residual, so the
    horizontal pass skips those items of the window's first unit row and
    reaches groups 12 and 13, whose chroma row 62 shares a line-buffer word
    with group 14 of the next window, as early as it can. Header offsets and
    CU chroma QP offsets are drawn within +-12. The first picture has every
    sample at 1023, the second every sample at 0, and the third smooth
    blocks with steps.
    """
    assert 72 <= width <= 128 and height > model.CTU_SIZE
    scene = Scene(fmt, width, height)
    columns, rows = model.ctu_grid(width, height)
    still = dict(pred_l0=1, pred_l1=0, ref_l0=0, ref_l1=0, mv0=(16, 0), mv1=(0, 0))
    units = []
    for cy in range(rows):
        for cx in range(columns):
            x0 = model.CTU_SIZE * cx
            y0 = model.CTU_SIZE * cy
            header = dict(disable=0, left_enable=1, top_enable=1)
            for key in ('beta_offset_y', 'tc_offset_y', 'beta_offset_cb', 'tc_offset_cb',
                        'beta_offset_cr', 'tc_offset_cr'):
                header[key] = rng.randint(-12, 12)
            scene.headers[(cx, cy)] = header
            for y in range(y0, min(y0 + model.CTU_SIZE, height), 8):
                for x in range(x0, min(x0 + model.CTU_SIZE, width), 8):
                    size = 4 if (cx, cy) == (1, 0) and y >= 48 else 8
                    near_boundary = (y + 8) % model.CTU_SIZE == 0 or (y > 0 and y % model.CTU_SIZE == 0)
                    for sy in range(y, y + 8, size):
                        for sx in range(x, x + 8, size):
                            unit = intra_unit(sx, sy, size, size, rng.randint(30, 40),
                                              offset_cb=rng.randint(-12, 12))
                            unit.offset_cr = rng.randint(-12, 12)
                            if cx == 0 and x < 48 and near_boundary:
                                unit.mode = model.MODE_INTER
                                unit.motion = lambda ux, uy: still
                                for tu in unit.transforms:
                                    tu.cbf_y = tu.cbf_cb = tu.cbf_cr = 0
                            units.append(unit)
    place_units(scene, units, None)

    pictures = []
    for level in (1023, 0):
        picture = model.Picture(fmt, width, height)
        for plane in (picture.luma, picture.cb, picture.cr):
            for row in plane:
                row[:] = [level] * len(row)
        pictures.append((scene, picture))
    pictures.append((scene, paint_scene(rng, scene, PROFILES['small'])))
    return pictures

BUILDERS = {'dual_column': build_dual_column, 'dense_444': build_dense}

# Builders of every picture of a case at once
SERIES = {'two_wide_444': build_two_wide, 'two_wide_422': build_two_wide}


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def mapped_tables():
    """Chroma QP tables that differ from the identity and from each other."""
    steps = {30: 29, 31: 30, 32: 31, 33: 32, 34: 33, 35: 33, 36: 34, 37: 34,
             38: 35, 39: 35, 40: 36, 41: 36, 42: 37, 43: 37}
    cb = []
    cr = []
    joint = []
    for qpi in range(-12, 64):
        cb.append(qpi if qpi < 30 else steps.get(qpi, qpi - 6))
        cr.append(qpi if qpi < 20 else 20 + (qpi - 20) * 7 // 8)
        joint.append(filters.clip3(-12, 63, qpi - 2 if qpi > 0 else qpi + 1))
    return [cb, cr, joint]


CASES = [
    # name            format              width height profile    seed pictures
    ('workload_444',  model.FORMAT_444,   320,  192,  'mixed',    11,  1),
    ('workload_422',  model.FORMAT_422,   320,  192,  'mixed',    12,  1),
    ('odd_size',      model.FORMAT_444,   200,  136,  'mixed',    13,  2),
    ('long_filters',  model.FORMAT_444,   256,  128,  'long',     14,  1),
    ('small_blocks',  model.FORMAT_444,   256,  128,  'small',    15,  1),
    ('qp_offsets',    model.FORMAT_444,   192,  192,  'offsets',  16,  1),
    ('slices',        model.FORMAT_444,   256,  192,  'slices',   17,  1),
    ('misorder',      model.FORMAT_444,   192,  128,  'mixed',    18,  1),
    ('narrow_422',    model.FORMAT_422,   136,   72,  'mixed',    19,  1),
    ('dual_column',   model.FORMAT_444,    16,  576,  'built',    20,  1),
    ('dense_444',     model.FORMAT_444,   320,  192,  'built',    21,  1),
    ('two_wide_444',  model.FORMAT_444,   128,   96,  'built',    22,  3),
    ('two_wide_422',  model.FORMAT_422,   128,   96,  'built',    23,  3),
    ('two_ctu_444',   model.FORMAT_444,   128,  128,  'mixed',    22,  1),
    ('two_ctu_422',   model.FORMAT_422,   128,  128,  'mixed',    23,  1),
]

# Header of CTU (1, 1) carries the position of CTU (2, 1)
MISORDER_POSITIONS = {(1, 1): (2, 1)}


def make_case(name, fmt, width, height, profile_name, seed, pictures, cases_dir=CASES_DIR):
    rng = random.Random(seed)
    tables = mapped_tables() if name == 'qp_offsets' else model.identity_tables()

    pixel_beats = []
    parameter_stream = []
    series = SERIES[name](fmt, width, height, rng) if name in SERIES else None
    for index in range(pictures):
        if series:
            scene, picture = series[index]
        elif name in BUILDERS:
            scene, picture = BUILDERS[name](fmt, width, height, rng)
        else:
            profile = PROFILES[profile_name]
            scene = build_scene(rng, fmt, width, height, profile)
            picture = paint_scene(rng, scene, profile)
        positions = MISORDER_POSITIONS if name == 'misorder' else None
        pixel_beats += model.input_beats(picture, junk=rng)
        parameter_stream += model.parameter_beats(scene_parameters(scene), positions)

    stats = Counter()
    out, mismatches = model.run(fmt, width, height, tables, pixel_beats, parameter_stream, pictures, stats)
    assert len(pixel_beats) == pictures * model.input_beat_count(width, height)
    assert len(parameter_stream) == pictures * model.parameter_beat_count(width, height)
    assert len(out) == pictures * model.output_beat_count(width, height)

    directory = os.path.join(cases_dir, name)
    os.makedirs(directory, exist_ok=True)
    config = [fmt, width, height, len(pixel_beats), len(parameter_stream), len(out), pictures, 0]
    model.write_hex(os.path.join(directory, 'config.hex'), config, 8)
    model.write_hex(os.path.join(directory, 'tables.hex'), model.table_registers(tables), 8)
    model.write_hex(os.path.join(directory, 'pix_in.hex'), pixel_beats, 30)
    model.write_hex(os.path.join(directory, 'par_in.hex'), parameter_stream, 16)
    model.write_hex(os.path.join(directory, 'pix_out.hex'), out, 30)

    print('%s: %s %dx%d, %d picture(s), %d pixel, %d parameter, %d output beats, %d position mismatch(es)'
          % (name, '4:2:2' if fmt else '4:4:4', width, height, pictures, len(pixel_beats),
             len(parameter_stream), len(out), len(mismatches)))
    for key in sorted(stats):
        print('    %-36s %6d' % (key, stats[key]))
    return pixel_beats, parameter_stream, tables


def write_strength(fmt, width, height, parameter_stream, tables):
    directory = os.path.join(CASES_DIR, 'strength')
    os.makedirs(directory, exist_ok=True)
    parameters, _ = model.parse_parameter_beats(parameter_stream, width, height)
    vertical, horizontal = model.edge_records(parameters, tables, fmt)
    digits = (model.EDGE_RECORD_WIDTH + 3) // 4
    vertical_records = [model.pack_edge_record(r) for ctu in vertical for r in ctu]
    horizontal_records = [model.pack_edge_record(r) for ctu in horizontal for r in ctu]

    config = [fmt, width, height, model.input_beat_count(width, height), len(parameter_stream),
              model.output_beat_count(width, height), 1, 0]
    model.write_hex(os.path.join(directory, 'config.hex'), config, 8)
    model.write_hex(os.path.join(directory, 'tables.hex'), model.table_registers(tables), 8)
    model.write_hex(os.path.join(directory, 'par_in.hex'), parameter_stream, 16)
    model.write_hex(os.path.join(directory, 'vrec.hex'), vertical_records, digits)
    model.write_hex(os.path.join(directory, 'hrec.hex'), horizontal_records, digits)
    print('strength: %d vertical and %d horizontal records' % (len(vertical_records), len(horizontal_records)))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Generate the test cases in tests/cases.')
    parser.add_argument('names', nargs='*', help='cases to generate (default: all)')
    parser.add_argument('--picture', nargs=6, metavar=('NAME', 'FORMAT', 'WIDTH', 'HEIGHT', 'PROFILE', 'SEED'),
                        help='one picture of a content profile instead of the committed cases')
    parser.add_argument('--out', default=CASES_DIR, help='folder for --picture')
    arguments = parser.parse_args()

    # Single picture outside tests/cases
    if arguments.picture:
        name, fmt, width, height, profile_name, seed = arguments.picture
        if arguments.names or profile_name not in PROFILES or fmt not in ('444', '422'):
            parser.error('--picture takes no case names, a profile of %s and format 444 or 422'
                         % ', '.join(PROFILES))
        fmt = model.FORMAT_444 if fmt == '444' else model.FORMAT_422
        make_case(name, fmt, int(width), int(height), profile_name, int(seed), 1, arguments.out)
        return

    known = ['lanes'] + [case[0] for case in CASES] + ['strength']
    names = arguments.names or known
    for name in names:
        if name not in known:
            parser.error('unknown case %s' % name)

    for name in names:
        if name == 'lanes':
            write_lanes(os.path.join(CASES_DIR, 'lanes'))
    for case in CASES:
        if case[0] in names or (case[0] == 'workload_444' and 'strength' in names):
            pixel_beats, parameter_stream, tables = make_case(*case)
            if case[0] == 'workload_444' and 'strength' in names:
                write_strength(case[1], case[2], case[3], parameter_stream, tables)


if __name__ == '__main__':
    main()
