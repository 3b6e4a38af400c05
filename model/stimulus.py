import numpy as np

from ilf_model import (
    CTU,
    CTU_C,
    MAX_SAMPLE,
    NUM_CLASSES,
    AlfAps,
    CtuParams,
    Picture,
    SaoParams,
)

TEXTURES = ("flat", "noise", "vertical_stripes", "horizontal_stripes", "diagonal", "antidiagonal", "checker", "step")


# DEBLOCKED CONTENT

def smooth_field(rng, height, width, amplitude):
    rows = np.arange(height)[:, None]
    cols = np.arange(width)[None, :]
    field = np.zeros((height, width))
    for _ in range(3):
        period_x = rng.uniform(80, 600)
        period_y = rng.uniform(80, 600)
        phase = rng.uniform(0, 2 * np.pi)
        field += rng.uniform(0.3, 1.0) * np.sin(2 * np.pi * (cols / period_x + rows / period_y) + phase)
    return amplitude * field / 3


def deblocked_plane(rng, height, width, region, mean=512, spread=260, busy=1.0):
    """Smooth picture with a random texture and noise level in every region (region x region samples)."""
    rows = np.arange(height)[:, None]
    cols = np.arange(width)[None, :]
    plane = mean + smooth_field(rng, height, width, spread)

    regions_y = -(-height // region)
    regions_x = -(-width // region)
    kinds = rng.integers(0, len(TEXTURES), (regions_y, regions_x))
    amplitude = rng.uniform(0, 70 * busy, (regions_y, regions_x))
    period = rng.choice([2.0, 3.0, 4.0, 5.0, 8.0], (regions_y, regions_x))
    sigma = rng.uniform(0, 14 * busy, (regions_y, regions_x)) * (rng.random((regions_y, regions_x)) < 0.8)

    def per_sample(values):
        return values.repeat(region, axis=0).repeat(region, axis=1)[:height, :width]

    kinds = per_sample(kinds)
    amplitude = per_sample(amplitude)
    period = per_sample(period)
    sigma = per_sample(sigma)
    phase = 2 * np.pi / period
    patterns = {
        "flat": np.zeros((height, width)),
        "noise": rng.normal(0, 1.5, (height, width)),
        "vertical_stripes": np.sin(phase * cols) + 0 * rows,
        "horizontal_stripes": np.sin(phase * rows) + 0 * cols,
        "diagonal": np.sin(phase * (rows + cols) / 1.4),
        "antidiagonal": np.sin(phase * (rows - cols) / 1.4),
        "checker": np.sin(phase * rows) * np.sin(phase * cols),
        "step": np.where((rows + 2 * cols) % (4 * period) < 2 * period, 1.0, -1.0),
    }
    texture = np.zeros((height, width))
    for index, name in enumerate(TEXTURES):
        texture = np.where(kinds == index, patterns[name], texture)
    plane = plane + amplitude * texture + sigma * rng.normal(0, 1, (height, width))
    return np.clip(np.rint(plane), 0, MAX_SAMPLE).astype(np.int64)


# PARAMETERS

def small_offset(rng, low, high):
    if rng.random() < 0.8:
        return int(rng.integers(max(low, -7), min(high, 7) + 1))
    return int(rng.integers(low, high + 1))


def random_sao(rng, sao_type, mean, edge_class=None):
    if sao_type == 0:
        return SaoParams()
    if sao_type == 1:
        if rng.random() < 0.7:
            position = ((int(mean) >> 5) - int(rng.integers(0, 4))) & 31
        else:
            position = int(rng.integers(0, 32))
        return SaoParams(1, position, tuple(small_offset(rng, -31, 31) for _ in range(4)))
    if edge_class is None:
        edge_class = int(rng.integers(0, 4))
    offsets = (small_offset(rng, 0, 31), small_offset(rng, 0, 31), small_offset(rng, -31, 0), small_offset(rng, -31, 0))
    return SaoParams(2, edge_class, offsets)


def random_ctu_params(rng, luma_mean, chroma_mean, aps_ids, luma_sets=None):
    params = CtuParams()
    luma_type = int(rng.choice([0, 1, 2], p=[0.15, 0.35, 0.5]))
    chroma_type = int(rng.choice([0, 1, 2], p=[0.2, 0.4, 0.4]))
    chroma_class = int(rng.integers(0, 4))
    params.sao = [
        random_sao(rng, luma_type, luma_mean),
        random_sao(rng, chroma_type, chroma_mean[0], chroma_class),
        random_sao(rng, chroma_type, chroma_mean[1], chroma_class),
    ]

    params.luma_on = int(rng.random() < 0.85)
    if luma_sets is None:
        luma_sets = list(range(16)) + [16 + aps for aps in aps_ids]
    params.luma_set = int(rng.choice(luma_sets))
    params.cb_on = int(rng.random() < 0.7)
    params.cr_on = int(rng.random() < 0.7)
    params.cb_alt = int(rng.integers(0, 8))
    params.cr_alt = int(rng.integers(0, 8))
    params.chroma_aps = int(rng.choice(aps_ids))
    params.cc_cb = int(rng.integers(0, 5))
    params.cc_cr = int(rng.integers(0, 5))
    params.cc_cb_aps = int(rng.choice(aps_ids))
    params.cc_cr_aps = int(rng.choice(aps_ids))
    return params


def random_coefficients(rng, shape, typical=24):
    values = rng.integers(-typical, typical + 1, shape)
    extremes = rng.choice([-128, -97, 90, 127], shape)
    return np.where(rng.random(shape) < 0.04, extremes, values).astype(np.int64)


def random_aps(rng):
    aps = AlfAps()
    filters = int(rng.integers(1, NUM_CLASSES + 1))
    merged_coeff = random_coefficients(rng, (filters, 12))
    merged_clip = rng.integers(0, 4, (filters, 12))
    if rng.random() < 0.25:
        merged_clip[:] = 0
    mapping = np.sort(np.concatenate([np.arange(filters), rng.integers(0, filters, NUM_CLASSES - filters)]))
    aps.luma_coeff = merged_coeff[mapping]
    aps.luma_clip = merged_clip[mapping].astype(np.int64)
    aps.chroma_coeff = random_coefficients(rng, (8, 6), typical=32)
    aps.chroma_clip = rng.integers(0, 4, (8, 6)).astype(np.int64)
    magnitude = rng.integers(0, 8, (2, 4, 7))
    sign = rng.integers(0, 2, (2, 4, 7))
    aps.cc_codes = (magnitude | (sign << 3)).astype(np.int64)
    return aps


def random_picture(rng, layout, alf_on=True, tag=0, aps_ids=tuple(range(8)), busy=1.0, luma_sets=None):
    height = layout.luma_height
    width = layout.luma_width
    luma = deblocked_plane(rng, height, width, 16, busy=busy)
    cb = deblocked_plane(rng, height // 2, width // 2, 8, spread=150, busy=0.6 * busy)
    cr = deblocked_plane(rng, height // 2, width // 2, 8, spread=150, busy=0.6 * busy)
    aps = [random_aps(rng) for _ in range(8)]
    ctus = []
    for ctu_y in range(layout.height):
        row = []
        for ctu_x in range(layout.width):
            luma_mean = luma[ctu_y * CTU:(ctu_y + 1) * CTU, ctu_x * CTU:(ctu_x + 1) * CTU].mean()
            chroma_window = (slice(ctu_y * CTU_C, (ctu_y + 1) * CTU_C), slice(ctu_x * CTU_C, (ctu_x + 1) * CTU_C))
            chroma_mean = (cb[chroma_window].mean(), cr[chroma_window].mean())
            row.append(random_ctu_params(rng, luma_mean, chroma_mean, list(aps_ids), luma_sets))
        ctus.append(row)
    return Picture(layout, luma, cb, cr, ctus, aps, int(alf_on), tag)
