import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from ilf_model import HORIZONTAL, VERTICAL, Layout, predecessor, segments  # noqa: E402


def describe(layout):
    return [(s.seq, s.name, s.strip, s.core(0), s.core(1)) for s in segments(layout)]


def test_export_order_2x2():
    layout = Layout(2, 2, (1,), (1,))
    assert describe(layout) == [
        (0, "V(0, 0)", 0, 0, 1),
        (1, "H(0, 0)", 1, 0, 2),
        (2, "V(0, 1)", 0, 2, 3),
        (3, "H(0, 1)", 1, 1, 3),
    ]


def test_export_order_4x2():
    layout = Layout(4, 2, (1, 2, 3), (1,))
    assert describe(layout) == [
        (0, "V(0, 0)", 0, 0, 1),
        (1, "V(1, 0)", 1, 1, 2),
        (2, "V(2, 0)", 2, 2, 3),
        (3, "H(0, 0)", 3, 0, 4),
        (4, "V(0, 1)", 0, 4, 5),
        (5, "H(0, 1)", 3, 1, 5),
        (6, "V(1, 1)", 1, 5, 6),
        (7, "H(0, 2)", 3, 2, 6),
        (8, "V(2, 1)", 2, 6, 7),
        (9, "H(0, 3)", 3, 3, 7),
    ]


def test_along_ranges():
    layout = Layout(3, 3, (1,), (1,))
    found = {s.name: s for s in segments(layout)}
    assert found["V(0, 0)"].luma_along_range() == (0, 123)
    assert found["V(0, 1)"].luma_along_range() == (-4, 123)
    assert found["V(0, 2)"].luma_along_range() == (-4, 127)
    assert found["V(0, 0)"].chroma_along_range() == (0, 61)
    assert found["V(0, 1)"].chroma_along_range() == (-2, 61)
    assert found["V(0, 2)"].chroma_along_range() == (-2, 63)
    assert found["H(0, 0)"].chroma_along_range() == (0, 60)
    assert found["H(0, 1)"].chroma_along_range() == (-3, 60)
    assert found["H(0, 2)"].chroma_along_range() == (-3, 63)
    single = segments(Layout(2, 1, (1,), ()))[0]
    assert single.luma_along_range() == (0, 127)
    assert single.chroma_along_range() == (0, 63)


def test_predecessor_is_older():
    layout = Layout(4, 3, (1, 3), (2,))
    order = segments(layout)
    for segment in order:
        assert segment.core(0) != segment.core(1)
        before = predecessor(segment, order)
        if segment.first:
            assert before is None
        else:
            assert before.seq < segment.seq and before.strip == segment.strip


def expected_writers(layout, plane):
    """Segments that write each position, from the strip coverage rule: each strip covers its band once."""
    scale = 1 if plane == 0 else 2
    height = layout.luma_height // scale
    width = layout.luma_width // scale
    ctu = 128 // scale
    depth = 8 // scale if plane == 0 else 3
    writers = {}
    for i, column in enumerate(layout.col_bd):
        shift = 4 // scale
        for y in range(height):
            owner = min(max((y + shift) // ctu, 0), layout.height - 1)
            for x in range(column * ctu - depth, column * ctu + depth):
                writers.setdefault((x, y), set()).add((VERTICAL, i, owner))
    for j, row in enumerate(layout.row_bd):
        shift = 4 if plane == 0 else 3
        for x in range(width):
            owner = min(max((x + shift) // ctu, 0), layout.width - 1)
            for y in range(row * ctu - depth, row * ctu + depth):
                writers.setdefault((x, y), set()).add((HORIZONTAL, j, owner))
    return writers


def test_each_position_written_by_the_right_segments():
    for layout in (Layout(2, 2, (1,), (1,)), Layout(4, 2, (1, 2, 3), (1,)), Layout(3, 3, (2,), (1, 2))):
        for plane in (0, 1):
            written = {}
            for segment in segments(layout):
                xs, ys = segment.luma_positions() if plane == 0 else segment.chroma_positions()
                assert len(set(zip(xs.tolist(), ys.tolist()))) == len(xs)
                for x, y in zip(xs.tolist(), ys.tolist()):
                    written.setdefault((x, y), set()).add((segment.orient, segment.index, segment.position))
            assert written == expected_writers(layout, plane)


def test_corner_samples_shared_by_two_segments():
    layout = Layout(2, 2, (1,), (1,))
    counts = {}
    for segment in segments(layout):
        xs, ys = segment.luma_positions()
        for x, y in zip(xs.tolist(), ys.tolist()):
            counts[(x, y)] = counts.get((x, y), 0) + 1
    shared = np.array([key for key, count in counts.items() if count == 2])
    assert len(shared) == 16 * 16
    assert shared[:, 0].min() == 120 and shared[:, 0].max() == 135
    assert shared[:, 1].min() == 120 and shared[:, 1].max() == 135
