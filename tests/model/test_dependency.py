import copy
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import stimulus  # noqa: E402
from ilf_model import VERTICAL, Layout, filter_picture, predecessor, segments  # noqa: E402

# A segment's output may depend only on its own band rows, the carry rows of its predecessor on the strip
# and the parameters of those CTUs. Everything else is replaced with other random content.


def visible_inputs(layout, segment):
    luma = np.zeros((layout.luma_height, layout.luma_width), bool)
    chroma = np.zeros((layout.luma_height // 2, layout.luma_width // 2), bool)
    carry_luma = 5 if segment.orient == VERTICAL else 8
    carry_chroma = 3 if segment.orient == VERTICAL else 6
    along = np.arange(0 if segment.first else -carry_luma, 128) + 128 * segment.position
    across = np.arange(-12, 12) + segment.boundary
    along_c = np.arange(0 if segment.first else -carry_chroma, 64) + 64 * segment.position
    across_c = np.arange(-6, 6) + segment.boundary // 2
    if segment.orient == VERTICAL:
        luma[np.ix_(along, across)] = True
        chroma[np.ix_(along_c, across_c)] = True
    else:
        luma[np.ix_(across, along)] = True
        chroma[np.ix_(across_c, along_c)] = True
    ctus = {segment.ctu(0), segment.ctu(1)}
    before = predecessor(segment, segments(layout))
    if before is not None:
        ctus |= {before.ctu(0), before.ctu(1)}
    return luma, chroma, ctus


def outputs(segment, filtered):
    xs, ys = segment.luma_positions()
    xc, yc = segment.chroma_positions()
    return filtered["y"][ys, xs], filtered["cb"][yc, xc], filtered["cr"][yc, xc]


def test_segment_reads_only_itself_and_its_carry():
    rng = np.random.default_rng(21)
    for layout in (Layout(3, 3, (1,), (1,)), Layout(1, 3, (), (1, 2))):
        picture = stimulus.random_picture(rng, layout)
        reference = filter_picture(picture)
        for segment in segments(layout):
            luma, chroma, ctus = visible_inputs(layout, segment)
            other = stimulus.random_picture(rng, layout)
            changed = copy.deepcopy(picture)
            changed.luma = np.where(luma, picture.luma, other.luma)
            changed.cb = np.where(chroma, picture.cb, other.cb)
            changed.cr = np.where(chroma, picture.cr, other.cr)
            for ctu_y in range(layout.height):
                for ctu_x in range(layout.width):
                    if (ctu_x, ctu_y) not in ctus:
                        changed.ctus[ctu_y][ctu_x] = other.ctus[ctu_y][ctu_x]
            for expected, found in zip(outputs(segment, reference), outputs(segment, filter_picture(changed))):
                assert np.array_equal(expected, found), segment.name
