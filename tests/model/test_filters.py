import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from alf_tables import ALF_CLASS_TO_FILT_MAP, ALF_FIX_FILT_COEFF, fixed_filter  # noqa: E402
from ilf_model import (  # noqa: E402
    CHROMA_TAPS,
    LUMA_TAPS,
    AlfAps,
    CtuParams,
    Layout,
    Picture,
    SaoParams,
    alf_luma,
    apply_taps,
    ccalf_code,
    ccalf_delta,
    ccalf_value,
    chroma_row_offsets,
    classify,
    luma_row_offsets,
    sao_plane,
)


def one_ctu_picture(luma, params=None, aps=None):
    layout = Layout(1, 1)
    cb = np.zeros((64, 64), np.int64)
    return Picture(layout, luma, cb, cb.copy(), [[params or CtuParams()]], aps or [AlfAps() for _ in range(8)])


# SAO

def test_sao_band():
    plane = np.array([[0, 31, 32, 63], [64, 95, 96, 127], [128, 1023, 1000, 500], [992, 960, 30, 33]])
    result = sao_plane(plane, 4, [[SaoParams(1, 1, (5, -3, 7, -31))]])
    assert result.tolist() == [[0, 31, 37, 68], [61, 92, 103, 134], [97, 1023, 1000, 500], [992, 960, 30, 38]]


def test_sao_band_wraps_and_clips():
    plane = np.array([[992, 960], [30, 1023]])
    result = sao_plane(plane, 2, [[SaoParams(1, 30, (1, 2, 3, 4))]])
    assert result.tolist() == [[994, 961], [33, 1023]]


def test_sao_edge_horizontal():
    plane = np.array([
        [50, 40, 50, 50, 60],
        [0, 9, 0, 1023, 1023],
        [5, 5, 5, 5, 5],
        [7, 3, 7, 3, 7],
        [1, 2, 3, 4, 5],
    ])
    params = SaoParams(2, 0, (7, 3, -2, -9))
    result = sao_plane(plane, 5, [[params]])
    assert result.tolist() == [
        [50, 47, 48, 53, 60],
        [0, 0, 7, 1021, 1023],
        [5, 5, 5, 5, 5],
        [7, 10, 0, 10, 7],
        [1, 2, 3, 4, 5],
    ]
    vertical = sao_plane(plane.T, 5, [[SaoParams(2, 1, (7, 3, -2, -9))]])
    assert (vertical == result.T).all()


def test_sao_edge_diagonals_skip_picture_edge():
    rng = np.random.default_rng(3)
    plane = rng.integers(0, 1024, (6, 6))
    for edge_class in (2, 3):
        result = sao_plane(plane, 6, [[SaoParams(2, edge_class, (31, 31, -31, -31))]])
        assert (result[0] == plane[0]).all() and (result[-1] == plane[-1]).all()
        assert (result[:, 0] == plane[:, 0]).all() and (result[:, -1] == plane[:, -1]).all()
    peak = np.full((5, 5), 100)
    peak[2, 2] = 200
    peak[1, 3] = 300
    peak[3, 1] = 300
    result = sao_plane(peak, 5, [[SaoParams(2, 3, (1, 2, -3, -4))]])
    # Class 3 compares (x + 1, y - 1) and (x - 1, y + 1), both 300, so the centre is a local minimum.
    assert result[2, 2] == 201
    result = sao_plane(peak, 5, [[SaoParams(2, 2, (1, 2, -3, -4))]])
    assert result[2, 2] == 196


# LUMA FILTER

def spike(height=8, width=8, row=4, col=4, value=300):
    plane = np.full((height, width), 100, np.int64)
    plane[row, col] = value
    return plane


def single_tap(tap, value, clip=1024, shape=(8, 8)):
    coeff = np.zeros(shape + (12,), np.int64)
    coeff[..., tap] = value
    return coeff, np.full(shape + (12,), clip, np.int64)


def test_single_coefficient():
    source = spike()
    coeff, clip = single_tap(11, 64)
    offsets, shift = luma_row_offsets(8)
    result = apply_taps(source, coeff, clip, LUMA_TAPS, offsets, shift)
    # Left neighbour: 64 * 200 = 12800, (12800 + 64) >> 7 = 100. The spike: (-25600 + 64) >> 7 = -200.
    assert result[4, 3] == 200 and result[4, 5] == 200
    assert result[4, 4] == 100
    assert result[3, 4] == 100 and result[4, 2] == 100


def test_clipping():
    source = spike()
    coeff, clip = single_tap(11, 64, clip=32)
    offsets, shift = luma_row_offsets(8)
    result = apply_taps(source, coeff, clip, LUMA_TAPS, offsets, shift)
    # 64 * 32 = 2048 gives +16; the spike sees -64 twice clipped, (-4096 + 64) >> 7 = -32.
    assert result[4, 3] == 116
    assert result[4, 4] == 268


def test_virtual_boundary_rows():
    source = spike(256, 8, 123, 4)
    coeff, clip = single_tap(11, 64, shape=(256, 8))
    offsets, shift = luma_row_offsets(256)
    result = apply_taps(source, coeff, clip, LUMA_TAPS, offsets, shift)
    # Row 123 rounds with shift 10: (12800 + 512) >> 10 = 13.
    assert result[123, 3] == 113
    coeff, clip = single_tap(6, 64, shape=(256, 8))
    result = apply_taps(spike(256, 8, 124, 4), coeff, clip, LUMA_TAPS, offsets, shift)
    # Vertical taps of rows 123 and 124 collapse onto the centre, so the spike at row 124 does not reach row 123.
    assert result[123, 4] == 100 and result[124, 4] == 300
    assert result[125, 4] == 200
    assert offsets[120].tolist() == [1, 2, 3] and offsets[121].tolist() == [1, 2, 2]
    assert offsets[122].tolist() == [1, 1, 1] and offsets[125].tolist() == [1, 1, 1]
    assert offsets[126].tolist() == [1, 2, 2] and offsets[127].tolist() == [1, 2, 3]
    assert offsets[250].tolist() == [1, 1, 1] and offsets[251].tolist() == [0, 0, 0] and shift[251] == 10


# A picture of one CTU row: that row is the bottom one and has its virtual boundary too, since it is a
# whole CTU.

def test_luma_boundary_in_the_bottom_ctu_row():
    offsets, shift = luma_row_offsets(128)
    coeff, clip = single_tap(0, 64, shape=(128, 8))
    result = apply_taps(spike(128, 8, 124, 4), coeff, clip, LUMA_TAPS, offsets, shift)
    # Tap 0 is (0, 3). Row 121 reads rows 119 and 123 and misses the spike; row 127 reads row 124.
    assert result[121, 4] == 100 and result[127, 4] == 200
    assert [offsets[row].tolist() for row in range(120, 128)] == [
        [1, 2, 3], [1, 2, 2], [1, 1, 1], [0, 0, 0], [0, 0, 0], [1, 1, 1], [1, 2, 2], [1, 2, 3]]
    assert shift[123] == 10 and shift[124] == 10 and shift[122] == 7


def test_chroma_boundary_in_the_bottom_ctu_row():
    # Tap 0 is (0, 2). Row 60 reads rows 59 and 61 and misses a spike at row 62, which row 63 reads in
    # place of row 61.
    offsets, shift = chroma_row_offsets(64)
    coeff = np.zeros((64, 8, 6), np.int64)
    coeff[..., 0] = 64
    clip = np.full((64, 8, 6), 1024, np.int64)
    result = apply_taps(spike(64, 8, 62, 4), coeff, clip, CHROMA_TAPS, offsets, shift)
    assert result[60, 4] == 100 and result[63, 4] == 200
    assert [offsets[row].tolist() for row in range(59, 64)] == [[1, 2], [1, 1], [0, 0], [0, 0], [1, 1]]
    assert shift[61] == 10 and shift[62] == 10 and shift[60] == 7


def test_ccalf_boundary_in_the_bottom_ctu_row():
    # Tap 6 is (0, +2) on luma. Chroma row 61 (luma 122) takes it from luma row 123, and chroma row 62
    # (luma 124) from its own row, so neither sees a spike at luma row 124.
    luma = spike(128, 128, 124, 64)
    aps = AlfAps()
    aps.cc_codes[0, 0, 6] = ccalf_code(-64)
    picture = one_ctu_picture(luma, CtuParams(cc_cb=1), [aps] + [AlfAps() for _ in range(7)])
    delta, _ = ccalf_delta(picture, luma, 1)
    assert delta[61, 32] == 0 and delta[62, 32] == 0
    assert np.count_nonzero(delta) == 0


def test_transpose_mapping():
    aps = AlfAps()
    aps.luma_coeff[0, 9] = 64
    aps.luma_coeff[1, 1] = 64
    params = CtuParams(luma_on=1, luma_set=16)
    luma = spike(128, 128, 64, 64)
    picture = one_ctu_picture(luma, params, [aps] + [AlfAps() for _ in range(7)])
    classes = np.zeros((32, 32), np.int64)
    transpose = np.zeros((32, 32), np.int64)

    result = alf_luma(picture, luma, classes, transpose)
    assert result[64, 61] != 100 and result[61, 64] == 100
    result = alf_luma(picture, luma, classes, transpose + 1)
    assert result[61, 64] != 100 and result[64, 61] == 100

    classes[:] = 1
    result = alf_luma(picture, luma, classes, transpose)
    assert result[62, 63] != 100 and result[66, 65] != 100 and result[62, 65] == 100
    result = alf_luma(picture, luma, classes, transpose + 2)
    assert result[62, 65] != 100 and result[66, 63] != 100 and result[62, 63] == 100


def test_fixed_filter_lookup():
    assert fixed_filter(0, 0) == ALF_FIX_FILT_COEFF[8] == (0, 0, 8, -8, -2, -7, 4, 4, 2, 1, -1, 25)
    assert ALF_CLASS_TO_FILT_MAP[15][24] == 55
    assert all(0 <= f < 64 for row in ALF_CLASS_TO_FILT_MAP for f in row)
    assert all(len(row) == 12 for row in ALF_FIX_FILT_COEFF) and len(ALF_FIX_FILT_COEFF) == 64


# CLASSIFICATION

def stripes(vertical):
    pattern = np.array([0, 100, 200, 100])
    line = pattern[np.arange(128) % 4]
    return np.tile(line, (128, 1)) if vertical else np.tile(line[:, None], (1, 128))


def test_classification_of_stripes():
    # Four even rows of 4 x 200 give sumH = 3200 and activity (3200 * 64) >> 14 = 12, avgVar 3, so class 3 + 20.
    classes, transpose = classify(stripes(True))
    assert (classes[1:-1, 1:-1] == 23).all() and (transpose[1:-1, 1:-1] == 3).all()
    classes, transpose = classify(stripes(False))
    assert (classes[1:30, 1:-1] == 23).all() and (transpose[1:-1, 1:-1] == 2).all()
    # The block above the virtual boundary keeps rows 118 to 123, and the Laplacian of row 123 takes
    # row 123 in place of 124: sumV = 4 x (200 + 0 + 200 + 0 + 200 + 100) = 2800, scaled by 96 to
    # activity 16, clipped to 15, avgVar 4, so class 4 + 20. The block below keeps its 23.
    assert (classes[30, 1:-1] == 24).all() and (classes[31, 1:-1] == 23).all()
    classes, transpose = classify(np.full((128, 128), 512))
    assert (classes == 0).all() and (transpose == 3).all()


# CCALF

def test_ccalf_codes():
    assert [ccalf_value(code) for code in (0, 1, 2, 7, 8, 9, 15)] == [0, 1, 2, 64, 0, -1, -64]
    for value in (0, 1, -1, 4, -16, 64, -64):
        assert ccalf_value(ccalf_code(value)) == value


def test_ccalf_sign():
    luma = spike(128, 128, 66, 64)
    aps = AlfAps()
    aps.cc_codes[0, 0, 6] = ccalf_code(-64)
    aps.cc_codes[1, 2, 6] = ccalf_code(64)
    params = CtuParams(cc_cb=1, cc_cr=3)
    picture = one_ctu_picture(luma, params, [aps] + [AlfAps() for _ in range(7)])
    delta, on = ccalf_delta(picture, luma, 1)
    # Tap 6 reads luma (2x, 2y + 2): -64 * 200 = -12800, (-12800 + 64) >> 7 = -100.
    assert delta[32, 32] == -100 and on.all()
    # Chroma row 33 has the spike as its centre and sees 100 - 300 at tap 6.
    assert delta[33, 32] == 100
    assert np.count_nonzero(delta) == 2
    delta, _ = ccalf_delta(picture, luma, 2)
    assert delta[32, 32] == 100
    strong = spike(128, 128, 66, 64, 1023)
    aps.cc_codes[0, 0, :] = ccalf_code(-64)
    delta, _ = ccalf_delta(one_ctu_picture(strong, params, [aps] + [AlfAps() for _ in range(7)]), strong, 1)
    assert delta.max() == 511
