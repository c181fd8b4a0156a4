# ---------------------------------------------------------------------------
# dbf_filters.py : luma and chroma edge filters, threshold tables
# ---------------------------------------------------------------------------

# Table entries are beta' for Q = 0..63 and tC' for Q = 0..65, from
# ITU-T H.266, section 8.8.3.6.2 (tC' is given there for BitDepth 10).

BETA_TABLE = [
     0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,
     6,  7,  8,  9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 22, 24,
    26, 28, 30, 32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54, 56,
    58, 60, 62, 64, 66, 68, 70, 72, 74, 76, 78, 80, 82, 84, 86, 88,
]

TC_TABLE = [
      0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,
      0,   0,   3,   4,   4,   4,   4,   5,   5,   5,   5,   7,   7,   8,   9,  10,
     10,  11,  13,  14,  15,  17,  19,  21,  24,  25,  29,  33,  36,  41,  45,  51,
     57,  64,  71,  80,  89, 100, 112, 125, 141, 157, 177, 198, 222, 250, 280, 314,
    352, 395,
]

SAMPLE_MAX = 1023


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def beta_value(qp, offset_div2):
    return BETA_TABLE[clip3(0, 63, qp + 2 * offset_div2)] * 4


def tc_value(qp, bs, offset_div2):
    return TC_TABLE[clip3(0, 65, qp + 2 * (bs - 1) + 2 * offset_div2)]


# ---------------------------------------------------------------------------
# Luma
# ---------------------------------------------------------------------------

# Long filter weights and clip multipliers
LONG_COEFF = {
    3: (53, 32, 11),
    5: (58, 45, 32, 19, 6),
    7: (59, 50, 41, 32, 23, 14, 5),
}
LONG_CLIP = {
    3: (6, 4, 2),
    5: (6, 5, 4, 3, 2),
    7: (6, 5, 4, 3, 2, 1, 1),
}


def _sides(line):
    p = [line[7 - i] for i in range(8)]
    q = [line[8 + i] for i in range(8)]
    return p, q


def _join(p, q):
    return [p[7 - i] for i in range(8)] + list(q)


def _second_difference(side):
    return abs(side[2] - 2 * side[1] + side[0])


def _luma_strong(p, q, d, beta, tc, len_p, len_q, p_large, q_large):
    flatness_p = abs(p[3] - p[0])
    flatness_q = abs(q[3] - q[0])
    step_limit = (tc * 5 + 1) >> 1

    if not (p_large or q_large):
        return flatness_p + flatness_q < (beta >> 3) and d < (beta >> 2) and abs(p[0] - q[0]) < step_limit

    if p_large:
        if len_p == 7:
            flatness_p = flatness_p + abs(p[4] - p[5] - p[6] + p[7])
            flatness_p = (flatness_p + abs(p[3] - p[7]) + 1) >> 1
        else:
            flatness_p = (flatness_p + abs(p[3] - p[5]) + 1) >> 1
    if q_large:
        if len_q == 7:
            flatness_q = flatness_q + abs(q[4] - q[5] - q[6] + q[7])
            flatness_q = (flatness_q + abs(q[3] - q[7]) + 1) >> 1
        else:
            flatness_q = (flatness_q + abs(q[3] - q[5]) + 1) >> 1
    return flatness_p + flatness_q < ((beta * 3) >> 5) and d < (beta >> 4) and abs(p[0] - q[0]) < step_limit


def _luma_long(p, q, len_p, len_q, tc):
    if len_p == len_q:
        if len_p == 5:
            middle = (2 * (p[0] + q[0] + p[1] + q[1] + p[2] + q[2])
                      + p[3] + q[3] + p[4] + q[4] + 8) >> 4
        else:
            middle = (2 * (p[0] + q[0]) + sum(p[1:7]) + sum(q[1:7]) + 8) >> 4
    else:
        longer, shorter = (p, q) if len_p > len_q else (q, p)
        long_len = max(len_p, len_q)
        short_len = min(len_p, len_q)
        if long_len == 7 and short_len == 5:
            middle = (2 * (p[0] + q[0] + p[1] + q[1])
                      + sum(p[2:6]) + sum(q[2:6]) + 8) >> 4
        elif long_len == 7:
            middle = (2 * (longer[0] + shorter[0]) + shorter[0]
                      + 2 * (shorter[1] + shorter[2]) + shorter[1]
                      + sum(longer[1:7]) + 8) >> 4
        else:
            middle = (sum(p[0:4]) + sum(q[0:4]) + 4) >> 3

    new_p = list(p)
    new_q = list(q)
    for side, new_side, length in ((p, new_p, len_p), (q, new_q, len_q)):
        reference = (side[length - 1] + side[length] + 1) >> 1
        for i in range(length):
            coefficient = LONG_COEFF[length][i]
            limit = (tc * LONG_CLIP[length][i]) >> 1
            value = (middle * coefficient + reference * (64 - coefficient) + 32) >> 6
            new_side[i] = clip3(side[i] - limit, side[i] + limit, value)
    return new_p, new_q


def _luma_short_strong(p, q, tc):
    new_p = list(p)
    new_q = list(q)
    new_p[0] = clip3(p[0] - 3 * tc, p[0] + 3 * tc, (p[2] + 2 * p[1] + 2 * p[0] + 2 * q[0] + q[1] + 4) >> 3)
    new_q[0] = clip3(q[0] - 3 * tc, q[0] + 3 * tc, (p[1] + 2 * p[0] + 2 * q[0] + 2 * q[1] + q[2] + 4) >> 3)
    new_p[1] = clip3(p[1] - 2 * tc, p[1] + 2 * tc, (p[2] + p[1] + p[0] + q[0] + 2) >> 2)
    new_q[1] = clip3(q[1] - 2 * tc, q[1] + 2 * tc, (p[0] + q[0] + q[1] + q[2] + 2) >> 2)
    new_p[2] = clip3(p[2] - tc, p[2] + tc, (2 * p[3] + 3 * p[2] + p[1] + p[0] + q[0] + 4) >> 3)
    new_q[2] = clip3(q[2] - tc, q[2] + tc, (p[0] + q[0] + q[1] + 3 * q[2] + 2 * q[3] + 4) >> 3)
    return new_p, new_q


def _luma_weak(p, q, tc, filter_p, filter_q):
    new_p = list(p)
    new_q = list(q)
    delta = (9 * (q[0] - p[0]) - 3 * (q[1] - p[1]) + 8) >> 4
    if abs(delta) >= tc * 10:
        return new_p, new_q

    delta = clip3(-tc, tc, delta)
    new_p[0] = clip3(0, SAMPLE_MAX, p[0] + delta)
    new_q[0] = clip3(0, SAMPLE_MAX, q[0] - delta)

    half = tc >> 1
    if filter_p:
        delta_p = clip3(-half, half, (((p[2] + p[0] + 1) >> 1) - p[1] + delta) >> 1)
        new_p[1] = clip3(0, SAMPLE_MAX, p[1] + delta_p)
    if filter_q:
        delta_q = clip3(-half, half, (((q[2] + q[0] + 1) >> 1) - q[1] - delta) >> 1)
        new_q[1] = clip3(0, SAMPLE_MAX, q[1] + delta_q)
    return new_p, new_q


def luma_decision(first, last, len_p, len_q, beta, tc):
    """Return the filter chosen for a four-line luma segment.

    The result is one of 'long', 'strong', 'weak' (with the two side flags)
    or 'none', as a tuple (kind, filter_p, filter_q).
    """
    p0, q0 = _sides(first)
    p3, q3 = _sides(last)
    p_large = len_p > 3
    q_large = len_q > 3
    side_threshold = (beta + (beta >> 1)) >> 3

    dp0 = _second_difference(p0)
    dq0 = _second_difference(q0)
    dp3 = _second_difference(p3)
    dq3 = _second_difference(q3)

    # Long filter
    if p_large or q_large:
        dp0_long, dp3_long, dq0_long, dq3_long = dp0, dp3, dq0, dq3
        if p_large:
            dp0_long = (dp0 + _second_difference(p0[3:6]) + 1) >> 1
            dp3_long = (dp3 + _second_difference(p3[3:6]) + 1) >> 1
        if q_large:
            dq0_long = (dq0 + _second_difference(q0[3:6]) + 1) >> 1
            dq3_long = (dq3 + _second_difference(q3[3:6]) + 1) >> 1
        d0_long = dp0_long + dq0_long
        d3_long = dp3_long + dq3_long
        if d0_long + d3_long < beta:
            if (_luma_strong(p0, q0, 2 * d0_long, beta, tc, len_p, len_q, p_large, q_large)
                    and _luma_strong(p3, q3, 2 * d3_long, beta, tc, len_p, len_q, p_large, q_large)):
                return ('long', False, False)

    # Short filters
    d0 = dp0 + dq0
    d3 = dp3 + dq3
    if d0 + d3 >= beta:
        return ('none', False, False)
    filter_p = False
    filter_q = False
    if len_p > 1 and len_q > 1:
        filter_p = dp0 + dp3 < side_threshold
        filter_q = dq0 + dq3 < side_threshold
    if len_p > 2 and len_q > 2:
        if (_luma_strong(p0, q0, 2 * d0, beta, tc, len_p, len_q, False, False)
                and _luma_strong(p3, q3, 2 * d3, beta, tc, len_p, len_q, False, False)):
            return ('strong', False, False)
    return ('weak', filter_p, filter_q)


def luma_line_filter(line, first, last, len_p, len_q, beta, tc, no_p, no_q):
    """Filter one luma line p7..p0, q0..q7 across an edge.

    Lengths are maxFilterLengthP and maxFilterLengthQ (1, 2, 3, 5 or 7).
    A side flagged no_p or no_q (palette) keeps its samples.
    """
    kind, filter_p, filter_q = luma_decision(first, last, len_p, len_q, beta, tc)
    p, q = _sides(line)

    if kind == 'long':
        long_p = len_p if len_p > 3 else 3
        long_q = len_q if len_q > 3 else 3
        new_p, new_q = _luma_long(p, q, long_p, long_q, tc)
    elif kind == 'strong':
        new_p, new_q = _luma_short_strong(p, q, tc)
    elif kind == 'weak':
        new_p, new_q = _luma_weak(p, q, tc, filter_p, filter_q)
    else:
        new_p, new_q = p, q

    if no_p:
        new_p = p
    if no_q:
        new_q = q
    return _join(new_p, new_q)


# ---------------------------------------------------------------------------
# Chroma
# ---------------------------------------------------------------------------

def _chroma_sides(line):
    p = [line[3 - i] for i in range(4)]
    q = [line[4 + i] for i in range(4)]
    return p, q


def _chroma_strong(p, q, d, beta, tc, ctb_boundary):
    flatness_p = abs(p[1] - p[0]) if ctb_boundary else abs(p[3] - p[0])
    flatness_q = abs(q[3] - q[0])
    return flatness_p + flatness_q < (beta >> 3) and d < (beta >> 2) and abs(p[0] - q[0]) < ((tc * 5 + 1) >> 1)


def chroma_decision(first, last, long_p, long_q, ctb_boundary, beta, tc):
    """Return 'strong' or 'weak' for a chroma segment (both filter)."""
    if not (long_p and long_q):
        return 'weak'

    d = []
    for line in (first, last):
        p, q = _chroma_sides(line)
        # At a CTU row boundary p2 is not read; p1 stands in for it
        dp = abs(p[0] - p[1]) if ctb_boundary else _second_difference(p)
        dq = _second_difference(q)
        d.append(dp + dq)
    if d[0] + d[1] >= beta:
        return 'weak'

    p0, q0 = _chroma_sides(first)
    p3, q3 = _chroma_sides(last)
    if (_chroma_strong(p0, q0, 2 * d[0], beta, tc, ctb_boundary)
            and _chroma_strong(p3, q3, 2 * d[1], beta, tc, ctb_boundary)):
        return 'strong'
    return 'weak'


def chroma_line_filter(line, first, last, long_p, long_q, ctb_boundary, beta, tc, no_p, no_q):
    """Filter one chroma line p3..p0, q0..q3 across an edge."""
    kind = chroma_decision(first, last, long_p, long_q, ctb_boundary, beta, tc)
    p, q = _chroma_sides(line)
    new_p = list(p)
    new_q = list(q)

    if kind == 'strong' and ctb_boundary:
        new_p[0] = clip3(p[0] - tc, p[0] + tc, (3 * p[1] + 2 * p[0] + q[0] + q[1] + q[2] + 4) >> 3)
        new_q[0] = clip3(q[0] - tc, q[0] + tc, (2 * p[1] + p[0] + 2 * q[0] + q[1] + q[2] + q[3] + 4) >> 3)
        new_q[1] = clip3(q[1] - tc, q[1] + tc, (p[1] + p[0] + q[0] + 2 * q[1] + q[2] + 2 * q[3] + 4) >> 3)
        new_q[2] = clip3(q[2] - tc, q[2] + tc, (p[0] + q[0] + q[1] + 2 * q[2] + 3 * q[3] + 4) >> 3)
    elif kind == 'strong':
        new_p[2] = clip3(p[2] - tc, p[2] + tc, (3 * p[3] + 2 * p[2] + p[1] + p[0] + q[0] + 4) >> 3)
        new_p[1] = clip3(p[1] - tc, p[1] + tc, (2 * p[3] + p[2] + 2 * p[1] + p[0] + q[0] + q[1] + 4) >> 3)
        new_p[0] = clip3(p[0] - tc, p[0] + tc, (p[3] + p[2] + p[1] + 2 * p[0] + q[0] + q[1] + q[2] + 4) >> 3)
        new_q[0] = clip3(q[0] - tc, q[0] + tc, (p[2] + p[1] + p[0] + 2 * q[0] + q[1] + q[2] + q[3] + 4) >> 3)
        new_q[1] = clip3(q[1] - tc, q[1] + tc, (p[1] + p[0] + q[0] + 2 * q[1] + q[2] + 2 * q[3] + 4) >> 3)
        new_q[2] = clip3(q[2] - tc, q[2] + tc, (p[0] + q[0] + q[1] + 2 * q[2] + 3 * q[3] + 4) >> 3)
    else:
        delta = clip3(-tc, tc, (4 * (q[0] - p[0]) + p[1] - q[1] + 4) >> 3)
        new_p[0] = clip3(0, SAMPLE_MAX, p[0] + delta)
        new_q[0] = clip3(0, SAMPLE_MAX, q[0] - delta)

    if no_p:
        new_p = p
    if no_q:
        new_q = q
    return [new_p[3 - i] for i in range(4)] + new_q
