import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import stimulus  # noqa: E402
from ilf_model import (  # noqa: E402
    AlfAps,
    CtuParams,
    FrameBuffer,
    Layout,
    SaoParams,
    alf_payload,
    ccalf_code,
    coef_load_writes,
    coef_word,
    expected_writes,
    filter_picture,
    header_payload,
    link_streams,
    sao_payload,
    segments,
    side_packet,
)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def test_header_word():
    layout = Layout(5, 5, (3,), (1, 4))
    segment = next(s for s in segments(layout) if s.name == "H(1, 2)")
    payload = header_payload(segment, 1, 0)
    assert field(payload, 0, 10) == segment.seq
    assert field(payload, 10, 1) == 1 and field(payload, 11, 1) == 0 and field(payload, 12, 1) == 1
    assert field(payload, 13, 3) == 1
    assert field(payload, 16, 6) == 2 and field(payload, 22, 6) == 4
    assert payload >> 28 == 0


def test_sao_word():
    params = CtuParams()
    params.sao = [SaoParams(2, 3, (1, 2, -3, -31)), SaoParams(1, 17, (-1, 0, 0, 31)), SaoParams(1, 30, (5, 6, 7, -8))]
    payload = sao_payload(params)
    assert field(payload, 0, 2) == 2 and field(payload, 2, 2) == 3 and field(payload, 4, 3) == 0
    assert [signed(field(payload, 7 + 6 * k, 6), 6) for k in range(4)] == [1, 2, -3, -31]
    assert field(payload, 31, 2) == 1 and field(payload, 33, 5) == 17
    assert [signed(field(payload, 38 + 6 * k, 6), 6) for k in range(4)] == [-1, 0, 0, 31]
    assert field(payload, 62, 2) == 1 and field(payload, 64, 5) == 30
    assert [signed(field(payload, 69 + 6 * k, 6), 6) for k in range(4)] == [5, 6, 7, -8]
    assert payload >> 93 == 0


def test_alf_word():
    params = CtuParams(luma_on=1, luma_set=21, cb_on=1, cb_alt=6, cr_on=0, cr_alt=3, cc_cb=4, cc_cr=1,
                       chroma_aps=5, cc_cb_aps=7, cc_cr_aps=2)
    payload = alf_payload(params)
    expected = ((0, 1, 1), (1, 5, 21), (6, 1, 1), (7, 3, 6), (10, 1, 0), (11, 3, 3), (14, 3, 4), (17, 3, 1),
                (20, 3, 5), (23, 3, 7), (26, 3, 2))
    for low, width, value in expected:
        assert field(payload, low, width) == value
    assert payload >> 29 == 0


def test_side_packet_rows():
    rng = np.random.default_rng(2)
    layout = Layout(2, 2, (1,), (1,))
    picture = stimulus.random_picture(rng, layout)
    for segment in segments(layout):
        for side in (0, 1):
            words = side_packet(picture, segment, side)
            assert len(words) == 259
            assert [w >> 120 for w in words[:3]] == [0x10, 0x20, 0x30]
            assert [w >> 120 for w in words[3:11]] == [0x40, 0x40, 0x50, 0x60, 0x40, 0x40, 0x50, 0x60]
            step = 1 if side else -1
            first = segment.boundary if side else segment.boundary - 1
            first_c = segment.boundary // 2 if side else segment.boundary // 2 - 1
            for row in (0, 37, 63):
                luma = words[3 + 4 * row + 1]
                cr = words[3 + 4 * row + 3]
                along = 128 * segment.position + 2 * row + 1
                along_c = 64 * segment.position + row
                for d in (0, 5, 11):
                    x, y = (first + step * d, along) if segment.orient == 0 else (along, first + step * d)
                    assert field(luma, 10 * d, 10) == picture.luma[y, x]
                for d in (0, 5):
                    x, y = (first_c + step * d, along_c) if segment.orient == 0 else (along_c, first_c + step * d)
                    assert field(cr, 10 * d, 10) == picture.cr[y, x]
                assert field(cr, 60, 64) == 0


def test_link_word_counts():
    rng = np.random.default_rng(4)
    layout = Layout(4, 2, (1, 2, 3), (1,))
    streams = link_streams([stimulus.random_picture(rng, layout)])
    touched = [0] * 8
    for segment in segments(layout):
        touched[segment.core(0)] += 1
        touched[segment.core(1)] += 1
    assert [len(stream) for stream in streams] == [259 * count for count in touched]
    assert touched == [2, 3, 3, 2, 2, 3, 3, 2]


def test_coefficient_words():
    aps = [AlfAps() for _ in range(8)]
    aps[3].luma_coeff[7] = np.arange(12) - 6
    aps[3].luma_clip[7] = np.arange(12) % 4
    aps[5].chroma_coeff[3] = [-128, 127, 1, -1, 0, 64]
    aps[5].chroma_clip[3] = [3, 2, 1, 0, 1, 2]
    aps[6].cc_codes[1][2] = [ccalf_code(v) for v in (-64, 32, 0, 1, -1, 2, -4)]

    class Holder:
        pass

    holder = Holder()
    holder.aps = aps
    value = coef_word(holder, 3 * 25 + 7)
    assert [signed(field(value, 8 * k, 8), 8) for k in range(12)] == list(range(-6, 6))
    assert [field(value, 96 + 2 * k, 2) for k in range(12)] == [k % 4 for k in range(12)]
    value = coef_word(holder, 200 + 5 * 4 + 1)
    half = field(value, 64, 64)
    assert [signed(field(half, 8 * k, 8), 8) for k in range(6)] == [-128, 127, 1, -1, 0, 64]
    assert [field(half, 48 + 2 * k, 2) for k in range(6)] == [3, 2, 1, 0, 1, 2]
    assert field(half, 60, 4) == 0 and field(value, 0, 64) == 0
    value = coef_word(holder, 232 + 6 * 2 + 1)
    codes = [field(value, 28 * 2 + 4 * k, 4) for k in range(7)]
    assert codes == [0xF, 0x6, 0x0, 0x1, 0x9, 0x2, 0xB]
    assert value >> 112 == 0


def test_coefficient_load_writes():
    rng = np.random.default_rng(6)
    picture = stimulus.random_picture(rng, Layout(2, 1, (1,), ()), tag=1)
    writes = coef_load_writes(picture, {230, 4})
    assert [address for address, _ in writes] == [0x1B0, 0x1B4, 0x1B8, 0x1BC, 0x1C0] * 2
    assert writes[0][1] == 0x104 and writes[5][1] == 0x100 + 230
    word = sum(data << (32 * k) for k, (_, data) in enumerate(writes[1:5]))
    assert word == coef_word(picture, 4)


def test_frame_buffer_addresses():
    rng = np.random.default_rng(8)
    picture = stimulus.random_picture(rng, Layout(2, 1, (1,), ()))
    frame = FrameBuffer(0x12_0000_0000, 0x12_0010_0000, 544)
    filtered = filter_picture(picture)
    writes = expected_writes(picture, frame, filtered)
    assert len(writes) == 16 * 128 + 2 * 6 * 64
    assert writes[frame.y_base + 5 * 544 + 2 * 120] == filtered["y"][5, 120]
    assert writes[frame.c_base + 63 * 544 + 4 * 66 + 2] == filtered["cr"][63, 66]
    assert all(address % 2 == 0 for address in writes)
