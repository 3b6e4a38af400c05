import argparse
import dataclasses
import sys
import time

import numpy as np

from alf_tables import (
    ALF_ACTIVITY_MAP,
    ALF_CLASS_TO_FILT_MAP,
    ALF_CLIP_10BIT,
    ALF_FIX_FILT_COEFF,
    ALF_TRANSPOSE_IDX,
    ALF_TRANSPOSE_TABLE,
    NUM_CLASSES,
    NUM_FIXED_SETS,
)

CTU = 128
CTU_C = 64
BIT_DEPTH = 10
MAX_SAMPLE = (1 << BIT_DEPTH) - 1
LUMA_VB = CTU - 4

LUMA_BAND = 12
LUMA_OUT = 8
CHROMA_OUT = 3

VERTICAL = 0
HORIZONTAL = 1

KIND_HEADER = 1
KIND_SAO = 2
KIND_ALF = 3
KIND_LUMA = 4
KIND_CB = 5
KIND_CR = 6

# REGISTER ADDRESSES
REG_CTRL = 0x0100
REG_LINK_EN = 0x0104
REG_CREDIT_INIT = 0x0108
REG_PIC_SIZE = 0x010C
REG_TILES = 0x0110
REG_COL_BD = 0x0120
REG_ROW_BD = 0x0140
REG_STRIDE = 0x0160
REG_Y_BASE = (0x0170, 0x0180)
REG_C_BASE = (0x0178, 0x0188)
REG_PIC_CTRL = (0x0190, 0x0194)
REG_COEF_STATE = 0x01A0
REG_COEF_ADDR = 0x01B0
REG_COEF_DATA = (0x01B4, 0x01B8, 0x01BC, 0x01C0)

COEF_CHROMA_BASE = 200
COEF_CCALF_BASE = 232


# GEOMETRY

@dataclasses.dataclass(frozen=True)
class Layout:
    width: int
    height: int
    col_bd: tuple = ()
    row_bd: tuple = ()

    def __post_init__(self):
        if not (1 <= self.width <= 64 and 1 <= self.height <= 64):
            raise ValueError("picture must be 1 to 64 CTUs each way")
        if self.tiles > 8:
            raise ValueError("at most 8 tiles")
        for bounds, size in ((self.col_bd, self.width), (self.row_bd, self.height)):
            if list(bounds) != sorted(set(bounds)) or any(not 0 < b < size for b in bounds):
                raise ValueError("tile boundaries must rise strictly inside the picture")

    @property
    def tile_cols(self):
        return len(self.col_bd) + 1

    @property
    def tile_rows(self):
        return len(self.row_bd) + 1

    @property
    def tiles(self):
        return self.tile_cols * self.tile_rows

    @property
    def luma_width(self):
        return self.width * CTU

    @property
    def luma_height(self):
        return self.height * CTU

    def tile_col_of(self, ctu_x):
        return sum(1 for b in self.col_bd if ctu_x >= b)

    def tile_row_of(self, ctu_y):
        return sum(1 for b in self.row_bd if ctu_y >= b)

    def tile_of(self, ctu_x, ctu_y):
        return self.tile_row_of(ctu_y) * self.tile_cols + self.tile_col_of(ctu_x)


@dataclasses.dataclass(frozen=True)
class Segment:
    orient: int
    index: int
    position: int
    seq: int
    layout: Layout

    @property
    def name(self):
        return f"{'VH'[self.orient]}({self.index}, {self.position})"

    @property
    def boundary_ctu(self):
        return self.layout.col_bd[self.index] if self.orient == VERTICAL else self.layout.row_bd[self.index]

    @property
    def boundary(self):
        return CTU * self.boundary_ctu

    @property
    def strip(self):
        return self.index if self.orient == VERTICAL else self.layout.tile_cols - 1 + self.index

    @property
    def first(self):
        return self.position == 0

    @property
    def last(self):
        size = self.layout.height if self.orient == VERTICAL else self.layout.width
        return self.position == size - 1

    def ctu(self, side):
        if self.orient == VERTICAL:
            return (self.boundary_ctu - 1 + side, self.position)
        return (self.position, self.boundary_ctu - 1 + side)

    def core(self, side):
        return self.layout.tile_of(*self.ctu(side))

    def luma_along_range(self):
        low = 0 if self.first else -4
        high = 127 if self.last else 123
        return low, high

    def chroma_along_range(self):
        shift = 2 if self.orient == VERTICAL else 3
        low = 0 if self.first else -shift
        high = 63 if self.last else 63 - shift
        return low, high

    def luma_positions(self):
        """Picture (x, y) of every luma sample the segment writes, as two flat arrays."""
        low, high = self.luma_along_range()
        along = np.arange(low, high + 1) + CTU * self.position
        across = np.arange(-LUMA_OUT, LUMA_OUT) + self.boundary
        return self._grid(along, across)

    def chroma_positions(self):
        low, high = self.chroma_along_range()
        along = np.arange(low, high + 1) + CTU_C * self.position
        across = np.arange(-CHROMA_OUT, CHROMA_OUT) + self.boundary // 2
        return self._grid(along, across)

    def _grid(self, along, across):
        along_grid, across_grid = np.meshgrid(along, across, indexing="ij")
        if self.orient == VERTICAL:
            return across_grid.ravel(), along_grid.ravel()
        return along_grid.ravel(), across_grid.ravel()


def segments(layout):
    """Every segment of the picture in export order, with seq set."""
    found = []
    for ctu_y in range(layout.height):
        for ctu_x in range(layout.width):
            if ctu_x in layout.col_bd:
                found.append((VERTICAL, layout.col_bd.index(ctu_x), ctu_y))
            if ctu_y in layout.row_bd:
                found.append((HORIZONTAL, layout.row_bd.index(ctu_y), ctu_x))
    return [Segment(orient, index, position, seq, layout) for seq, (orient, index, position) in enumerate(found)]


def predecessor(segment, all_segments):
    if segment.first:
        return None
    for other in all_segments:
        if (other.orient, other.index, other.position) == (segment.orient, segment.index, segment.position - 1):
            return other
    raise LookupError(segment.name)


# PARAMETERS

@dataclasses.dataclass
class SaoParams:
    type: int = 0
    band_or_class: int = 0
    offsets: tuple = (0, 0, 0, 0)


@dataclasses.dataclass
class CtuParams:
    sao: list = dataclasses.field(default_factory=lambda: [SaoParams(), SaoParams(), SaoParams()])
    luma_on: int = 0
    luma_set: int = 0
    cb_on: int = 0
    cb_alt: int = 0
    cr_on: int = 0
    cr_alt: int = 0
    cc_cb: int = 0
    cc_cr: int = 0
    chroma_aps: int = 0
    cc_cb_aps: int = 0
    cc_cr_aps: int = 0


@dataclasses.dataclass
class AlfAps:
    luma_coeff: np.ndarray = dataclasses.field(default_factory=lambda: np.zeros((NUM_CLASSES, 12), np.int64))
    luma_clip: np.ndarray = dataclasses.field(default_factory=lambda: np.zeros((NUM_CLASSES, 12), np.int64))
    chroma_coeff: np.ndarray = dataclasses.field(default_factory=lambda: np.zeros((8, 6), np.int64))
    chroma_clip: np.ndarray = dataclasses.field(default_factory=lambda: np.zeros((8, 6), np.int64))
    cc_codes: np.ndarray = dataclasses.field(default_factory=lambda: np.zeros((2, 4, 7), np.int64))


@dataclasses.dataclass
class Picture:
    layout: Layout
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray
    ctus: list
    aps: list
    alf_on: int = 1
    tag: int = 0

    def params(self, ctu_x, ctu_y):
        return self.ctus[ctu_y][ctu_x]

    def planes(self):
        return (self.luma, self.cb, self.cr)


def ccalf_value(code):
    """Coefficient of a 4-bit CCALF code: bit 3 the sign (1 negative), bits 2:0 the exponent m."""
    magnitude = 0 if (code & 7) == 0 else 1 << ((code & 7) - 1)
    return -magnitude if code & 8 else magnitude


def ccalf_code(value):
    if value == 0:
        return 0
    magnitude = abs(value)
    if magnitude & (magnitude - 1) or magnitude > 64:
        raise ValueError(f"CCALF coefficient {value} is not 0 or a power of two up to 64")
    return (8 if value < 0 else 0) | (magnitude.bit_length())


# SAO

SAO_EDGE_NEIGHBOURS = (
    ((-1, 0), (1, 0)),
    ((0, -1), (0, 1)),
    ((-1, -1), (1, 1)),
    ((1, -1), (-1, 1)),
)

# Raw edgeIdx 0 to 4 (2 + two signs) renumbered as in H.266 clause 8.8.4.2, so 2 (flat) gets no offset.
SAO_EDGE_REMAP = np.array([1, 2, 0, 3, 4])


def sao_plane(plane, ctu_size, ctu_params):
    """SAO of one component (H.266 clause 8.8.4.2); ctu_params[cy][cx] is a SaoParams."""
    height, width = plane.shape
    source = plane.astype(np.int64)
    result = source.copy()
    padded = np.pad(source, 1, mode="edge")
    rows_all = np.arange(height)[:, None]
    cols_all = np.arange(width)[None, :]

    for ctu_y, row in enumerate(ctu_params):
        for ctu_x, params in enumerate(row):
            if params.type == 0:
                continue
            top = ctu_y * ctu_size
            left = ctu_x * ctu_size
            window = (slice(top, top + ctu_size), slice(left, left + ctu_size))
            block = source[window]
            table = np.array((0,) + tuple(params.offsets), np.int64)

            if params.type == 1:
                band = ((block >> (BIT_DEPTH - 5)) - params.band_or_class) & 31
                index = np.where(band < 4, band + 1, 0)
                result[window] = np.clip(block + table[index], 0, MAX_SAMPLE)
                continue

            edge = np.full(block.shape, 2, np.int64)
            inside = np.ones(block.shape, bool)
            rows = rows_all[window[0]]
            cols = cols_all[:, window[1]]
            for dx, dy in SAO_EDGE_NEIGHBOURS[params.band_or_class & 3]:
                neighbour = padded[top + 1 + dy:top + 1 + dy + ctu_size, left + 1 + dx:left + 1 + dx + ctu_size]
                edge += np.sign(block - neighbour)
                inside &= (rows + dy >= 0) & (rows + dy < height) & (cols + dx >= 0) & (cols + dx < width)
            index = SAO_EDGE_REMAP[edge]
            filtered = np.clip(block + table[index], 0, MAX_SAMPLE)
            result[window] = np.where(inside, filtered, block)
    return result


# LUMA CLASSIFICATION

def luma_vb_active(rows, picture_height):
    """applyAlfLineBufBoundary of the CTU holding each luma row (H.266 clause 8.8.5.2).

    It is 0 only in a bottom CTU row that ends within CtbSizeY - 4 rows of its top. Pictures here
    are whole CTUs, so every CTU row, the bottom one included, has its virtual boundary.
    """
    ctb_top = np.asarray(rows) // CTU * CTU
    bottom_row = ctb_top + CTU >= picture_height
    return np.logical_or(np.logical_not(bottom_row), picture_height - ctb_top > CTU - 4)


def classify(sao_luma):
    """Class and transpose index of every 4x4 luma block (H.266 clause 8.8.5.3)."""
    height, width = sao_luma.shape
    pad = 4
    padded = np.pad(sao_luma.astype(np.int64), pad, mode="edge")

    # Gradient rows cover picture rows -3 to height + 2.
    rows = np.arange(-3, height + 3)
    vb = luma_vb_active(np.clip(rows, 0, height - 1), height) & (rows >= 0) & (rows < height)
    up = rows - 1
    down = rows + 1
    # At the virtual boundary the row on the far side is replaced by the current row.
    down = np.where(vb & (rows % CTU == LUMA_VB - 1), rows, down)
    up = np.where(vb & (rows % CTU == LUMA_VB), rows, up)

    cols = np.arange(-3, width + 3)
    centre = padded[(rows + pad)[:, None], (cols + pad)[None, :]]
    above = (up + pad)[:, None]
    below = (down + pad)[:, None]
    here = (rows + pad)[:, None]
    left = (cols - 1 + pad)[None, :]
    right = (cols + 1 + pad)[None, :]
    mid = (cols + pad)[None, :]

    twice = 2 * centre
    grad_v = np.abs(twice - padded[above, mid] - padded[below, mid])
    grad_h = np.abs(twice - padded[here, left] - padded[here, right])
    grad_d0 = np.abs(twice - padded[above, left] - padded[below, right])
    grad_d1 = np.abs(twice - padded[above, right] - padded[below, left])

    # Subsampled positions: row and column offsets from the block both even or both odd.
    parity = ((rows[:, None] + cols[None, :]) & 1) == 0
    sums = []
    blocks_y = height // 4
    blocks_x = width // 4
    block_rows = np.arange(blocks_y) * 4
    block_vb = luma_vb_active(block_rows, height)
    min_y = np.where(block_vb & (block_rows % CTU == LUMA_VB), 0, -2)
    max_y = np.where(block_vb & (block_rows % CTU == LUMA_VB - 4), 3, 5)
    for gradient in (grad_h, grad_v, grad_d0, grad_d1):
        masked = np.where(parity, gradient, 0)
        # Column window x4 - 2 to x4 + 5 at gradient column index x4 + 1 to x4 + 8.
        col_cum = np.concatenate([np.zeros((masked.shape[0], 1), np.int64), np.cumsum(masked, axis=1)], axis=1)
        starts = np.arange(blocks_x) * 4 + 1
        col_sum = col_cum[:, starts + 8] - col_cum[:, starts]
        row_cum = np.concatenate([np.zeros((1, blocks_x), np.int64), np.cumsum(col_sum, axis=0)], axis=0)
        first = block_rows + min_y + 3
        last = block_rows + max_y + 3
        sums.append(row_cum[last + 1] - row_cum[first])
    sum_h, sum_v, sum_d0, sum_d1 = sums

    scale = np.where((min_y == 0) | (max_y == 3), 96, 64)[:, None]
    activity = np.clip(((sum_h + sum_v) * scale) >> (BIT_DEPTH + 4), 0, 15)
    filt_idx = np.array(ALF_ACTIVITY_MAP)[activity]

    v_main = sum_v > sum_h
    hv1 = np.where(v_main, sum_v, sum_h)
    hv0 = np.where(v_main, sum_h, sum_v)
    dir_hv = np.where(v_main, 1, 3)
    d0_main = sum_d0 > sum_d1
    d1 = np.where(d0_main, sum_d0, sum_d1)
    d0 = np.where(d0_main, sum_d1, sum_d0)
    dir_d = np.where(d0_main, 0, 2)

    diagonal = d1 * hv0 > hv1 * d0
    hvd1 = np.where(diagonal, d1, hv1)
    hvd0 = np.where(diagonal, d0, hv0)
    dir1 = np.where(diagonal, dir_d, dir_hv)
    dir2 = np.where(diagonal, dir_hv, dir_d)
    strength = np.where(hvd1 * 2 > 9 * hvd0, 2, np.where(hvd1 > 2 * hvd0, 1, 0))

    filt_idx = filt_idx + np.where(strength > 0, (((dir1 & 1) << 1) + strength) * 5, 0)
    transpose = np.array(ALF_TRANSPOSE_TABLE)[dir1 * 2 + (dir2 >> 1)]
    return filt_idx, transpose


# LUMA FILTER

# Tap j reads (x + dx, y + dy) and (x - dx, y - dy), H.266 clause 8.8.5.2.
LUMA_TAPS = (
    (0, 3), (1, 2), (0, 2), (-1, 2),
    (2, 1), (1, 1), (0, 1), (-1, 1), (-2, 1),
    (3, 0), (2, 0), (1, 0),
)

CHROMA_TAPS = ((0, 2), (1, 1), (0, 1), (-1, 1), (2, 0), (1, 0))

# CCALF taps on luma around (2x, 2y), H.266 clause 8.8.5.7: dy names which of yM1, 0, yP1, yP2 applies.
CCALF_TAPS = ((0, "m1"), (-1, "0"), (1, "0"), (-1, "p1"), (0, "p1"), (1, "p1"), (0, "p2"))


def luma_row_offsets(height):
    """y1, y2, y3 and the rounding shift for each luma row (H.266 clause 8.8.5.2, virtual boundary table)."""
    rows = np.arange(height)
    vb = luma_vb_active(rows, height)
    position = rows % CTU
    offsets = np.tile(np.array([1, 2, 3]), (height, 1))
    offsets[vb & ((position == CTU - 7) | (position == CTU - 2))] = (1, 2, 2)
    offsets[vb & ((position == CTU - 6) | (position == CTU - 3))] = (1, 1, 1)
    offsets[vb & ((position == CTU - 5) | (position == CTU - 4))] = (0, 0, 0)
    shift = np.where(vb & ((position == CTU - 5) | (position == CTU - 4)), 10, 7)
    return offsets, shift


def chroma_row_offsets(height_c):
    rows = np.arange(height_c)
    vb = luma_vb_active(2 * rows, 2 * height_c)
    position = rows % CTU_C
    offsets = np.tile(np.array([1, 2]), (height_c, 1))
    offsets[vb & ((position == CTU_C - 1) | (position == CTU_C - 4))] = (1, 1)
    offsets[vb & ((position == CTU_C - 2) | (position == CTU_C - 3))] = (0, 0)
    shift = np.where(vb & ((position == CTU_C - 2) | (position == CTU_C - 3)), 10, 7)
    return offsets, shift


def luma_filter_table(picture, luma_set):
    """Coefficients and clip values (25 x 12) of a luma filter set as the lanes see it."""
    if luma_set < NUM_FIXED_SETS:
        coeff = np.array([ALF_FIX_FILT_COEFF[ALF_CLASS_TO_FILT_MAP[luma_set][c]] for c in range(NUM_CLASSES)], np.int64)
        clip = np.full((NUM_CLASSES, 12), ALF_CLIP_10BIT[0], np.int64)
        return coeff, clip
    aps = picture.aps[luma_set - NUM_FIXED_SETS]
    return aps.luma_coeff.astype(np.int64), np.array(ALF_CLIP_10BIT)[aps.luma_clip]


def apply_taps(source, coeff, clip, taps, row_offsets, shift):
    """Clipped symmetric FIR of H.266 clauses 8.8.5.2 and 8.8.5.4 on a whole plane."""
    height, width = source.shape
    rows = np.arange(height)
    cols = np.arange(width)
    total = np.zeros(source.shape, np.int64)
    for tap, (dx, dy) in enumerate(taps):
        dy_row = np.zeros(height, np.int64) if dy == 0 else row_offsets[:, dy - 1]
        plus = source[np.clip(rows + dy_row, 0, height - 1)[:, None], np.clip(cols + dx, 0, width - 1)[None, :]]
        minus = source[np.clip(rows - dy_row, 0, height - 1)[:, None], np.clip(cols - dx, 0, width - 1)[None, :]]
        limit = clip[..., tap]
        total += coeff[..., tap] * (np.clip(plus - source, -limit, limit) + np.clip(minus - source, -limit, limit))
    shift = shift[:, None]
    return np.clip(source + ((total + (1 << (shift - 1))) >> shift), 0, MAX_SAMPLE)


def alf_luma(picture, sao_luma, filt_idx, transpose):
    height, width = sao_luma.shape
    block_coeff = np.zeros(filt_idx.shape + (12,), np.int64)
    block_clip = np.zeros(filt_idx.shape + (12,), np.int64)
    on = np.zeros(sao_luma.shape, bool)
    reorder = np.array(ALF_TRANSPOSE_IDX)
    blocks = CTU // 4
    for ctu_y in range(picture.layout.height):
        for ctu_x in range(picture.layout.width):
            params = picture.params(ctu_x, ctu_y)
            if not params.luma_on:
                continue
            on[ctu_y * CTU:(ctu_y + 1) * CTU, ctu_x * CTU:(ctu_x + 1) * CTU] = True
            window = (slice(ctu_y * blocks, (ctu_y + 1) * blocks), slice(ctu_x * blocks, (ctu_x + 1) * blocks))
            coeff, clip = luma_filter_table(picture, params.luma_set)
            order = reorder[transpose[window]]
            block_coeff[window] = np.take_along_axis(coeff[filt_idx[window]], order, axis=-1)
            block_clip[window] = np.take_along_axis(clip[filt_idx[window]], order, axis=-1)
    coeff = block_coeff.repeat(4, axis=0).repeat(4, axis=1)
    clip = block_clip.repeat(4, axis=0).repeat(4, axis=1)
    offsets, shift = luma_row_offsets(height)
    filtered = apply_taps(sao_luma, coeff, clip, LUMA_TAPS, offsets, shift)
    return np.where(on, filtered, sao_luma)


# CHROMA FILTER AND CCALF

def alf_chroma(picture, sao_chroma, component):
    height, width = sao_chroma.shape
    layout = picture.layout
    coeff = np.zeros((layout.height, layout.width, 6), np.int64)
    clip = np.zeros((layout.height, layout.width, 6), np.int64)
    on = np.zeros((layout.height, layout.width), bool)
    for ctu_y in range(layout.height):
        for ctu_x in range(layout.width):
            params = picture.params(ctu_x, ctu_y)
            enabled, alt = (params.cb_on, params.cb_alt) if component == 1 else (params.cr_on, params.cr_alt)
            if not enabled:
                continue
            aps = picture.aps[params.chroma_aps]
            on[ctu_y, ctu_x] = True
            coeff[ctu_y, ctu_x] = aps.chroma_coeff[alt]
            clip[ctu_y, ctu_x] = np.array(ALF_CLIP_10BIT)[aps.chroma_clip[alt]]
    coeff = coeff.repeat(CTU_C, axis=0).repeat(CTU_C, axis=1)
    clip = clip.repeat(CTU_C, axis=0).repeat(CTU_C, axis=1)
    offsets, shift = chroma_row_offsets(height)
    filtered = apply_taps(sao_chroma, coeff, clip, CHROMA_TAPS, offsets, shift)
    on = on.repeat(CTU_C, axis=0).repeat(CTU_C, axis=1)
    return np.where(on, filtered, sao_chroma)


def ccalf_row_offsets(height_c, luma_height):
    """yM1, yP1, yP2 for each chroma row (H.266 clause 8.8.5.7, virtual boundary table)."""
    luma_rows = 2 * np.arange(height_c)
    vb = luma_vb_active(luma_rows, luma_height)
    position = luma_rows % CTU
    offsets = np.tile(np.array([-1, 1, 2]), (height_c, 1))
    offsets[vb & ((position == CTU - 6) | (position == CTU - 3))] = (-1, 1, 1)
    offsets[vb & ((position == CTU - 5) | (position == CTU - 4))] = (0, 0, 0)
    return offsets


def ccalf_delta(picture, sao_luma, component):
    """Clipped CCALF correction for every chroma sample, and the mask of CTUs where it applies."""
    luma_height, luma_width = sao_luma.shape
    height_c, width_c = luma_height // 2, luma_width // 2
    layout = picture.layout
    coeff = np.zeros((layout.height, layout.width, 7), np.int64)
    on = np.zeros((layout.height, layout.width), bool)
    for ctu_y in range(layout.height):
        for ctu_x in range(layout.width):
            params = picture.params(ctu_x, ctu_y)
            index, aps_id = (params.cc_cb, params.cc_cb_aps) if component == 1 else (params.cc_cr, params.cc_cr_aps)
            if index == 0:
                continue
            on[ctu_y, ctu_x] = True
            codes = picture.aps[aps_id].cc_codes[component - 1][index - 1]
            coeff[ctu_y, ctu_x] = [ccalf_value(int(code)) for code in codes]
    coeff = coeff.repeat(CTU_C, axis=0).repeat(CTU_C, axis=1)

    offsets = ccalf_row_offsets(height_c, luma_height)
    luma_rows = 2 * np.arange(height_c)
    luma_cols = 2 * np.arange(width_c)
    centre = sao_luma[luma_rows[:, None], luma_cols[None, :]].astype(np.int64)
    row_offset = {"m1": offsets[:, 0], "0": np.zeros(height_c, np.int64), "p1": offsets[:, 1], "p2": offsets[:, 2]}
    total = np.zeros((height_c, width_c), np.int64)
    for tap, (dx, which) in enumerate(CCALF_TAPS):
        rows = np.clip(luma_rows + row_offset[which], 0, luma_height - 1)
        cols = np.clip(luma_cols + dx, 0, luma_width - 1)
        total += coeff[..., tap] * (sao_luma[rows[:, None], cols[None, :]] - centre)
    limit = 1 << (BIT_DEPTH - 1)
    delta = np.clip((total + 64) >> 7, -limit, limit - 1)
    return delta, on.repeat(CTU_C, axis=0).repeat(CTU_C, axis=1)


# WHOLE PICTURE

def filter_picture(picture):
    """SAO, ALF and CCALF of H.266 clause 8.8 on the whole picture; returns a dict of planes."""
    layout = picture.layout
    luma_params = [[picture.params(x, y).sao[0] for x in range(layout.width)] for y in range(layout.height)]
    cb_params = [[picture.params(x, y).sao[1] for x in range(layout.width)] for y in range(layout.height)]
    cr_params = [[picture.params(x, y).sao[2] for x in range(layout.width)] for y in range(layout.height)]
    sao_y = sao_plane(picture.luma, CTU, luma_params)
    sao_cb = sao_plane(picture.cb, CTU_C, cb_params)
    sao_cr = sao_plane(picture.cr, CTU_C, cr_params)
    filt_idx, transpose = classify(sao_y)
    result = {
        "sao_y": sao_y, "sao_cb": sao_cb, "sao_cr": sao_cr,
        "class": filt_idx, "transpose": transpose,
    }
    if not picture.alf_on:
        result.update(y=sao_y, cb=sao_cb, cr=sao_cr)
        return result

    result["y"] = alf_luma(picture, sao_y, filt_idx, transpose)
    for component, name, sao in ((1, "cb", sao_cb), (2, "cr", sao_cr)):
        alf = alf_chroma(picture, sao, component)
        delta, on = ccalf_delta(picture, sao_y, component)
        result[name] = np.where(on, np.clip(alf + delta, 0, MAX_SAMPLE), alf)
    return result


# STITCHED OUTPUT

@dataclasses.dataclass(frozen=True)
class FrameBuffer:
    y_base: int
    c_base: int
    stride: int

    def luma_address(self, x, y):
        return self.y_base + y * self.stride + 2 * x

    def chroma_address(self, x, y, component):
        return self.c_base + y * self.stride + 4 * x + 2 * (component - 1)


def stitched_samples(picture, filtered=None):
    """Map from (plane, x, y) to value for every sample that some segment writes."""
    if filtered is None:
        filtered = filter_picture(picture)
    samples = {}
    for segment in segments(picture.layout):
        xs, ys = segment.luma_positions()
        for x, y, value in zip(xs.tolist(), ys.tolist(), filtered["y"][ys, xs].tolist()):
            samples[(0, x, y)] = value
        xs, ys = segment.chroma_positions()
        for component, name in ((1, "cb"), (2, "cr")):
            for x, y, value in zip(xs.tolist(), ys.tolist(), filtered[name][ys, xs].tolist()):
                samples[(component, x, y)] = value
    return samples


def expected_writes(picture, frame, filtered=None):
    """Byte address to 16-bit value for every sample pair the stitcher writes."""
    writes = {}
    for (plane, x, y), value in stitched_samples(picture, filtered).items():
        address = frame.luma_address(x, y) if plane == 0 else frame.chroma_address(x, y, plane)
        writes[address] = value
    return writes


# LINK WORDS

def word(kind, payload):
    return (kind << 124) | payload


def sao_payload(params):
    payload = 0
    for component, base in enumerate((0, 31, 62)):
        sao = params.sao[component]
        payload |= (sao.type & 3) << base
        payload |= (sao.band_or_class & 31) << (base + 2)
        for k, offset in enumerate(sao.offsets):
            payload |= (offset & 63) << (base + 7 + 6 * k)
    return payload


def alf_payload(params):
    fields = (
        (params.luma_on, 0, 1), (params.luma_set, 1, 5),
        (params.cb_on, 6, 1), (params.cb_alt, 7, 3),
        (params.cr_on, 10, 1), (params.cr_alt, 11, 3),
        (params.cc_cb, 14, 3), (params.cc_cr, 17, 3),
        (params.chroma_aps, 20, 3), (params.cc_cb_aps, 23, 3), (params.cc_cr_aps, 26, 3),
    )
    payload = 0
    for value, low, width in fields:
        payload |= (value & ((1 << width) - 1)) << low
    return payload


def header_payload(segment, tag, side):
    ctu_x, ctu_y = segment.ctu(1)
    return (segment.seq & 0x3FF) | (tag << 10) | (side << 11) | (segment.orient << 12) \
        | (segment.index << 13) | (ctu_x << 16) | (ctu_y << 22)


def pack_samples(values):
    payload = 0
    for k, value in enumerate(values):
        payload |= int(value) << (10 * k)
    return payload


def side_rows(plane, segment, side, scale):
    """Deblocked rows of one side: array (along, d), along 0 to 128/scale - 1, d 0 to band depth - 1."""
    depth = LUMA_BAND // scale
    length = CTU // scale
    boundary = segment.boundary // scale
    start = segment.position * length
    distances = np.arange(depth)
    across = boundary + distances if side == 1 else boundary - 1 - distances
    along = np.arange(start, start + length)
    if segment.orient == VERTICAL:
        return plane[along[:, None], across[None, :]]
    return plane[across[None, :], along[:, None]]


def side_packet(picture, segment, side):
    params = picture.params(*segment.ctu(side))
    words = [
        word(KIND_HEADER, header_payload(segment, picture.tag, side)),
        word(KIND_SAO, sao_payload(params)),
        word(KIND_ALF, alf_payload(params)),
    ]
    luma = side_rows(picture.luma, segment, side, 1)
    cb = side_rows(picture.cb, segment, side, 2)
    cr = side_rows(picture.cr, segment, side, 2)
    for row in range(CTU_C):
        words.append(word(KIND_LUMA, pack_samples(luma[2 * row])))
        words.append(word(KIND_LUMA, pack_samples(luma[2 * row + 1])))
        words.append(word(KIND_CB, pack_samples(cb[row])))
        words.append(word(KIND_CR, pack_samples(cr[row])))
    return words


def link_streams(pictures):
    """Words that each of the 8 cores exports for the pictures, in order."""
    streams = [[] for _ in range(8)]
    for picture in pictures:
        for segment in segments(picture.layout):
            for side in (0, 1):
                streams[segment.core(side)].extend(side_packet(picture, segment, side))
    return streams


# COEFFICIENT STORE

def luma_coef_word(aps, class_index):
    value = 0
    for k in range(12):
        value |= (int(aps.luma_coeff[class_index][k]) & 0xFF) << (8 * k)
        value |= (int(aps.luma_clip[class_index][k]) & 3) << (96 + 2 * k)
    return value


def chroma_coef_half(aps, alt):
    value = 0
    for k in range(6):
        value |= (int(aps.chroma_coeff[alt][k]) & 0xFF) << (8 * k)
        value |= (int(aps.chroma_clip[alt][k]) & 3) << (48 + 2 * k)
    return value


def chroma_coef_word(aps, pair):
    return chroma_coef_half(aps, 2 * pair) | (chroma_coef_half(aps, 2 * pair + 1) << 64)


def ccalf_coef_word(aps, component):
    value = 0
    for filter_index in range(4):
        for k in range(7):
            value |= (int(aps.cc_codes[component][filter_index][k]) & 0xF) << (28 * filter_index + 4 * k)
    return value


def coef_word(picture, address):
    if address < COEF_CHROMA_BASE:
        return luma_coef_word(picture.aps[address // NUM_CLASSES], address % NUM_CLASSES)
    if address < COEF_CCALF_BASE:
        offset = address - COEF_CHROMA_BASE
        return chroma_coef_word(picture.aps[offset // 4], offset % 4)
    offset = address - COEF_CCALF_BASE
    return ccalf_coef_word(picture.aps[offset // 2], offset % 2)


def used_coef_addresses(picture, filtered=None):
    """Coefficient words that the stitched samples of the picture read."""
    if not picture.alf_on:
        return set()
    if filtered is None:
        filtered = filter_picture(picture)
    used = set()
    for segment in segments(picture.layout):
        xs, ys = segment.luma_positions()
        for x, y in set(zip((xs // 4).tolist(), (ys // 4).tolist())):
            params = picture.params(4 * x // CTU, 4 * y // CTU)
            if params.luma_on and params.luma_set >= NUM_FIXED_SETS:
                aps_id = params.luma_set - NUM_FIXED_SETS
                used.add(aps_id * NUM_CLASSES + int(filtered["class"][y, x]))
        xs, ys = segment.chroma_positions()
        for ctu_x, ctu_y in set(zip((xs // CTU_C).tolist(), (ys // CTU_C).tolist())):
            params = picture.params(ctu_x, ctu_y)
            if params.cb_on:
                used.add(COEF_CHROMA_BASE + params.chroma_aps * 4 + params.cb_alt // 2)
            if params.cr_on:
                used.add(COEF_CHROMA_BASE + params.chroma_aps * 4 + params.cr_alt // 2)
            if params.cc_cb:
                used.add(COEF_CCALF_BASE + params.cc_cb_aps * 2)
            if params.cc_cr:
                used.add(COEF_CCALF_BASE + params.cc_cr_aps * 2 + 1)
    return used


# REGISTER WRITES

def picture_config_writes(layout, stride, credit_init=None):
    writes = []
    if credit_init is not None:
        writes.append((REG_CREDIT_INIT, credit_init))
    writes.append((REG_PIC_SIZE, layout.width | (layout.height << 16)))
    writes.append((REG_TILES, (layout.tile_cols - 1) | ((layout.tile_rows - 1) << 4)))
    for i, boundary in enumerate(layout.col_bd):
        writes.append((REG_COL_BD + 4 * i, boundary))
    for j, boundary in enumerate(layout.row_bd):
        writes.append((REG_ROW_BD + 4 * j, boundary))
    writes.append((REG_STRIDE, stride))
    return writes


def tag_config_writes(tag, frame, alf_on):
    return [
        (REG_Y_BASE[tag], frame.y_base & 0xFFFFFFFF),
        (REG_Y_BASE[tag] + 4, (frame.y_base >> 32) & 0xFF),
        (REG_C_BASE[tag], frame.c_base & 0xFFFFFFFF),
        (REG_C_BASE[tag] + 4, (frame.c_base >> 32) & 0xFF),
        (REG_PIC_CTRL[tag], 1 if alf_on else 0),
    ]


def coef_load_writes(picture, addresses):
    writes = []
    for address in sorted(addresses):
        value = coef_word(picture, address)
        writes.append((REG_COEF_ADDR, address | (picture.tag << 8)))
        for k, register in enumerate(REG_COEF_DATA):
            writes.append((register, (value >> (32 * k)) & 0xFFFFFFFF))
    return writes


def used_links(layout):
    return (1 << layout.tiles) - 1


# COMMAND LINE

def parse_list(text):
    return tuple(int(value) for value in text.split(",") if value != "")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the Sorapiss-ILF stitcher.")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("segments", help="list the segments of a picture in export order")
    check = commands.add_parser("check", help="rebuild the pictures of case folders from their files and compare")
    check.add_argument("folders", nargs="+", help="case folders such as tests/cases/smoke")
    run = commands.add_parser("run", help="filter a random picture and report what the stitcher writes")
    for command in (listing, run):
        command.add_argument("--width", type=int, default=4, help="picture width in CTUs")
        command.add_argument("--height", type=int, default=2, help="picture height in CTUs")
        command.add_argument("--col-bd", default="1", help="column boundaries in CTUs, comma separated")
        command.add_argument("--row-bd", default="", help="row boundaries in CTUs, comma separated")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--alf-off", action="store_true", help="clear PIC_CTRL.ALF_ON")
    arguments = parser.parse_args(argv)

    if arguments.command == "check":
        import case_check

        failed = 0
        for folder in arguments.folders:
            problems = case_check.check_case(folder)
            failed += bool(problems)
            print(f"{folder}: {'; '.join(problems) if problems else 'consistent'}")
        return 1 if failed else 0

    layout = Layout(arguments.width, arguments.height, parse_list(arguments.col_bd), parse_list(arguments.row_bd))
    if arguments.command == "segments":
        for segment in segments(layout):
            luma = segment.luma_along_range()
            chroma = segment.chroma_along_range()
            print(f"seq {segment.seq:3d}  {segment.name:10s} strip {segment.strip}  cores {segment.core(0)},{segment.core(1)}"
                  f"  luma along {luma[0]}..{luma[1]}  chroma along {chroma[0]}..{chroma[1]}")
        return 0

    import stimulus

    rng = np.random.default_rng(arguments.seed)
    picture = stimulus.random_picture(rng, layout, alf_on=not arguments.alf_off)
    start = time.perf_counter()
    filtered = filter_picture(picture)
    elapsed = time.perf_counter() - start
    samples = stitched_samples(picture, filtered)
    changed = sum(1 for (plane, x, y), value in samples.items()
                  if value != (filtered["sao_y"], filtered["sao_cb"], filtered["sao_cr"])[plane][y, x])
    classes = np.bincount(filtered["class"].ravel(), minlength=NUM_CLASSES)
    print(f"picture {layout.luma_width}x{layout.luma_height}, {layout.tiles} tiles, {len(segments(layout))} segments")
    print(f"filtered in {elapsed:.2f} s; {len(samples)} stitched samples, {changed} changed by ALF or CCALF")
    print("class histogram " + " ".join(str(count) for count in classes))
    print(f"coefficient words used: {len(used_coef_addresses(picture, filtered))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
