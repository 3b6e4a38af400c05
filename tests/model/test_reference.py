import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import stimulus  # noqa: E402
from alf_tables import ALF_ACTIVITY_MAP, ALF_CLIP_10BIT, ALF_TRANSPOSE_IDX, ALF_TRANSPOSE_TABLE  # noqa: E402
from ilf_model import Layout, ccalf_value, filter_picture, luma_filter_table  # noqa: E402

# Sample by sample, written from the equations of H.266 clauses 8.8.5.2 to 8.8.5.7 without the vectorized helpers.


def clamp(value, low, high):
    return min(max(value, low), high)


class Plane:
    def __init__(self, array):
        self.array = array
        self.height, self.width = array.shape

    def __call__(self, x, y):
        return int(self.array[clamp(y, 0, self.height - 1), clamp(x, 0, self.width - 1)])


def line_buffer_boundary(y, height):
    """applyAlfLineBufBoundary of the CTB that holds luma row y.

    It is 0 only where the CTB is the bottom one and ends within CtbSizeY - 4 rows of its top.
    """
    top = y - y % 128
    return not (top + 128 >= height and height - top <= 128 - 4)


def block_class(sao, x4, y4):
    boundary = line_buffer_boundary(y4, sao.height)
    if boundary and y4 % 128 == 120:
        min_y, max_y, scale = -2, 3, 96
    elif boundary and y4 % 128 == 124:
        min_y, max_y, scale = 0, 5, 96
    else:
        min_y, max_y, scale = -2, 5, 64
    sum_h = sum_v = sum_d0 = sum_d1 = 0
    for i in range(min_y, max_y + 1):
        for j in range(-2, 6):
            if (i - j) % 2:
                continue
            x, y = x4 + j, y4 + i
            up, down = y - 1, y + 1
            if 0 <= y < sao.height and line_buffer_boundary(y, sao.height):
                if y % 128 == 123:
                    down = y
                if y % 128 == 124:
                    up = y
            centre = 2 * sao(x, y)
            sum_h += abs(centre - sao(x - 1, y) - sao(x + 1, y))
            sum_v += abs(centre - sao(x, up) - sao(x, down))
            sum_d0 += abs(centre - sao(x - 1, up) - sao(x + 1, down))
            sum_d1 += abs(centre - sao(x + 1, up) - sao(x - 1, down))
    if sum_v > sum_h:
        hv1, hv0, dir_hv = sum_v, sum_h, 1
    else:
        hv1, hv0, dir_hv = sum_h, sum_v, 3
    if sum_d0 > sum_d1:
        d1, d0, dir_d = sum_d0, sum_d1, 0
    else:
        d1, d0, dir_d = sum_d1, sum_d0, 2
    if d1 * hv0 > hv1 * d0:
        hvd1, hvd0, dir1, dir2 = d1, d0, dir_d, dir_hv
    else:
        hvd1, hvd0, dir1, dir2 = hv1, hv0, dir_hv, dir_d
    strength = 2 if hvd1 * 2 > 9 * hvd0 else (1 if hvd1 > 2 * hvd0 else 0)
    filt_idx = ALF_ACTIVITY_MAP[clamp(((sum_h + sum_v) * scale) >> 14, 0, 15)]
    if strength:
        filt_idx += (((dir1 & 1) << 1) + strength) * 5
    return filt_idx, ALF_TRANSPOSE_TABLE[dir1 * 2 + (dir2 >> 1)]


def luma_sample(picture, sao, x, y):
    params = picture.params(x // 128, y // 128)
    if not params.luma_on:
        return sao(x, y)
    filt_idx, transpose = block_class(sao, x - x % 4, y - y % 4)
    coeff, clip = luma_filter_table(picture, params.luma_set)
    idx = ALF_TRANSPOSE_IDX[transpose]
    f = [int(coeff[filt_idx][idx[j]]) for j in range(12)]
    c = [int(clip[filt_idx][idx[j]]) for j in range(12)]
    boundary = line_buffer_boundary(y, sao.height)
    position = y % 128
    if boundary and position in (123, 124):
        y1, y2, y3 = 0, 0, 0
    elif boundary and position in (122, 125):
        y1, y2, y3 = 1, 1, 1
    elif boundary and position in (121, 126):
        y1, y2, y3 = 1, 2, 2
    else:
        y1, y2, y3 = 1, 2, 3
    shift = 10 if boundary and position in (123, 124) else 7
    curr = sao(x, y)

    def pair(k, a, b):
        return f[k] * (clamp(a - curr, -c[k], c[k]) + clamp(b - curr, -c[k], c[k]))

    total = (pair(0, sao(x, y + y3), sao(x, y - y3))
             + pair(1, sao(x + 1, y + y2), sao(x - 1, y - y2))
             + pair(2, sao(x, y + y2), sao(x, y - y2))
             + pair(3, sao(x - 1, y + y2), sao(x + 1, y - y2))
             + pair(4, sao(x + 2, y + y1), sao(x - 2, y - y1))
             + pair(5, sao(x + 1, y + y1), sao(x - 1, y - y1))
             + pair(6, sao(x, y + y1), sao(x, y - y1))
             + pair(7, sao(x - 1, y + y1), sao(x + 1, y - y1))
             + pair(8, sao(x - 2, y + y1), sao(x + 2, y - y1))
             + pair(9, sao(x + 3, y), sao(x - 3, y))
             + pair(10, sao(x + 2, y), sao(x - 2, y))
             + pair(11, sao(x + 1, y), sao(x - 1, y)))
    return clamp(curr + ((total + (1 << (shift - 1))) >> shift), 0, 1023)


def chroma_sample(picture, sao, sao_luma, x, y, component):
    params = picture.params(x // 64, y // 64)
    on, alt = (params.cb_on, params.cb_alt) if component == 1 else (params.cr_on, params.cr_alt)
    curr = sao(x, y)
    value = curr
    if on:
        aps = picture.aps[params.chroma_aps]
        f = [int(v) for v in aps.chroma_coeff[alt]]
        c = [ALF_CLIP_10BIT[int(v)] for v in aps.chroma_clip[alt]]
        boundary = line_buffer_boundary(2 * y, 2 * sao.height)
        position = y % 64
        if boundary and position in (61, 62):
            y1, y2 = 0, 0
        elif boundary and position in (60, 63):
            y1, y2 = 1, 1
        else:
            y1, y2 = 1, 2
        shift = 10 if boundary and position in (61, 62) else 7

        def pair(k, a, b):
            return f[k] * (clamp(a - curr, -c[k], c[k]) + clamp(b - curr, -c[k], c[k]))

        total = (pair(0, sao(x, y + y2), sao(x, y - y2))
                 + pair(1, sao(x + 1, y + y1), sao(x - 1, y - y1))
                 + pair(2, sao(x, y + y1), sao(x, y - y1))
                 + pair(3, sao(x - 1, y + y1), sao(x + 1, y - y1))
                 + pair(4, sao(x + 2, y), sao(x - 2, y))
                 + pair(5, sao(x + 1, y), sao(x - 1, y)))
        value = clamp(curr + ((total + (1 << (shift - 1))) >> shift), 0, 1023)

    index, aps_id = (params.cc_cb, params.cc_cb_aps) if component == 1 else (params.cc_cr, params.cc_cr_aps)
    if index == 0:
        return value
    f = [ccalf_value(int(code)) for code in picture.aps[aps_id].cc_codes[component - 1][index - 1]]
    xl, yl = 2 * x, 2 * y
    boundary = line_buffer_boundary(yl, sao_luma.height)
    position = yl % 128
    if boundary and position in (123, 124):
        m1, p1, p2 = 0, 0, 0
    elif boundary and position in (122, 125):
        m1, p1, p2 = -1, 1, 1
    else:
        m1, p1, p2 = -1, 1, 2
    centre = sao_luma(xl, yl)
    total = (f[0] * (sao_luma(xl, yl + m1) - centre)
             + f[1] * (sao_luma(xl - 1, yl) - centre)
             + f[2] * (sao_luma(xl + 1, yl) - centre)
             + f[3] * (sao_luma(xl - 1, yl + p1) - centre)
             + f[4] * (sao_luma(xl, yl + p1) - centre)
             + f[5] * (sao_luma(xl + 1, yl + p1) - centre)
             + f[6] * (sao_luma(xl, yl + p2) - centre))
    return clamp(value + clamp((total + 64) >> 7, -512, 511), 0, 1023)


def test_whole_picture_against_samplewise_equations():
    rng = np.random.default_rng(11)
    layout = Layout(2, 3, (1,), (1,))
    picture = stimulus.random_picture(rng, layout)
    for row in picture.ctus:
        for params in row:
            params.luma_on = params.cb_on = params.cr_on = 1
    filtered = filter_picture(picture)
    sao = Plane(filtered["sao_y"])

    rows = list(range(0, 5)) + list(range(116, 133)) + list(range(244, 261)) + list(range(376, 384))
    cols = list(range(0, 5)) + list(range(122, 134)) + list(range(251, 256))
    for y in rows:
        for x in cols:
            assert filtered["y"][y, x] == luma_sample(picture, sao, x, y), (x, y)

    rows_c = list(range(0, 3)) + list(range(58, 67)) + list(range(122, 131)) + list(range(186, 192))
    cols_c = list(range(0, 3)) + list(range(61, 67)) + list(range(125, 128))
    for component, name in ((1, "cb"), (2, "cr")):
        chroma = Plane(filtered["sao_" + name])
        for y in rows_c:
            for x in cols_c:
                assert filtered[name][y, x] == chroma_sample(picture, chroma, sao, x, y, component), (name, x, y)


def test_bottom_ctu_row_of_a_one_row_picture():
    # The smoke layout: its one CTU row is the bottom one, and every CTU has each filter on.
    rng = np.random.default_rng(101)
    picture = stimulus.random_picture(rng, Layout(2, 1, (1,), ()))
    for row in picture.ctus:
        for params in row:
            params.luma_on = params.cb_on = params.cr_on = 1
            params.cc_cb = params.cc_cb or 1
            params.cc_cr = params.cc_cr or 4
    filtered = filter_picture(picture)
    sao = Plane(filtered["sao_y"])

    for y in range(114, 128):
        for x in range(118, 138):
            assert filtered["y"][y, x] == luma_sample(picture, sao, x, y), ("y", x, y)
    for component, name in ((1, "cb"), (2, "cr")):
        chroma = Plane(filtered["sao_" + name])
        for y in range(56, 64):
            for x in range(58, 70):
                assert filtered[name][y, x] == chroma_sample(picture, chroma, sao, x, y, component), (name, x, y)
