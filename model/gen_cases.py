import argparse
import dataclasses
import pathlib
import shutil

import numpy as np

import stimulus
from ilf_model import (
    CTU,
    NUM_FIXED_SETS,
    REG_COEF_STATE,
    REG_CTRL,
    REG_LINK_EN,
    FrameBuffer,
    Layout,
    coef_load_writes,
    expected_writes,
    filter_picture,
    link_streams,
    picture_config_writes,
    segments,
    tag_config_writes,
    used_coef_addresses,
    used_links,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
BASE_ADDRESS = 0x12_0000_0000


@dataclasses.dataclass
class Run:
    name: str
    layout: Layout
    seed: int
    purpose: str
    pictures: int = 1
    credit_init: int = None
    shape: str = "random"
    alf_tags: tuple = (0,)


RUNS = (
    Run("smoke", Layout(2, 1, (1,), ()), 101,
        "Two tiles side by side, one vertical segment, every CTU with luma, Cb and Cr ALF and "
        "both CCALF filters on.", shape="all_on"),
    Run("corners", Layout(3, 2, (1,), (1,)), 102,
        "2 x 2 tiles with a four-tile corner at CTU (1, 1), random parameters."),
    Run("horiz", Layout(3, 2, (), (1,)), 103,
        "One tile column, two tile rows: three horizontal segments along one strip, "
        "each CTU with its own SAO type and ALF set.", shape="horiz"),
    Run("aps", Layout(2, 4, (1,), ()), 104,
        "Two tiles side by side, eight CTUs along the boundary using luma APS ids 0 to 7, "
        "chroma APS ids 0 to 7, chroma alternatives 0 to 7 and CCALF filters 0 to 3 of both components.",
        shape="aps"),
    Run("backpressure", Layout(3, 2, (1,), (1,)), 105,
        "Corners layout with other content, for AW, W and B back-pressure."),
    Run("skew", Layout(8, 2, (2, 4, 6), (1,)), 106,
        "4 x 2 tiles, 14 segments, CREDIT_INIT = 1, enough segments to fill the slot table.",
        credit_init=1, shape="fixed"),
    Run("twopics", Layout(2, 2, (1,), (1,)), 107,
        "Two pictures of 2 x 2 tiles: tag 0 with ALF on (coefficient copy 0), "
        "tag 1 with PIC_CTRL1.ALF_ON = 0, separate frame buffers.", pictures=2),
    Run("twopics_back", Layout(2, 2, (1,), (1,)), 114,
        "Two pictures of 2 x 2 tiles in the other order: tag 0 with PIC_CTRL0.ALF_ON = 0, "
        "tag 1 with ALF on (coefficient copy 1), separate frame buffers.", pictures=2, alf_tags=(1,)),
    Run("rst_core", Layout(3, 2, (1,), (1,)), 108,
        "Corners layout; the testbench resets the core domain mid-traffic and sends the picture again."),
    Run("rst_reg", Layout(2, 1, (1,), ()), 109, "Smoke layout, for register-domain resets."),
    Run("rst_min", Layout(2, 1, (1,), ()), 110, "Smoke layout, for the minimum-length resets."),
    Run("regs", Layout(2, 1, (1,), ()), 111, "Smoke layout, for the register map test."),
    Run("workload", Layout(8, 2, (2, 4, 6), (1,)), 112,
        "4 x 2 tiles, 14 segments, mostly fixed filter sets and one APS, for throughput and latency.",
        shape="fixed"),
    Run("strips", Layout(8, 3, (1, 2, 3, 4, 5, 6, 7), ()), 113,
        "Eight tile columns one CTU wide, 21 vertical segments on all seven strips, more than the "
        "reservation window holds.", shape="fixed"),
    Run("geometry", Layout(4, 2, (1, 3), (1,)), 115,
        "3 x 2 tiles on 4 x 2 CTUs, 8 segments on three strips, PIC_CTRL0.ALF_ON = 0, sent between "
        "smoke pictures without a reset, so that strips 1 and 2 follow pictures that do not use them.",
        alf_tags=()),
)


# PICTURE SHAPES

def shape_horiz(rng, picture):
    sao_plan = ((1, None), (2, 0), (2, 2), (2, 1), (0, None), (2, 3))
    alf_plan = ((1, 3), (1, 17), (1, 9), (1, 20), (0, 0), (1, 15))
    chroma_plan = ((1, 1), (0, 1), (1, 0), (1, 1), (1, 1), (0, 0))
    for index in range(6):
        params = picture.ctus[index // 3][index % 3]
        luma_type, edge_class = sao_plan[index]
        mean = picture.luma[(index // 3) * CTU:(index // 3 + 1) * CTU, (index % 3) * CTU:(index % 3 + 1) * CTU].mean()
        params.sao[0] = stimulus.random_sao(rng, luma_type, mean, edge_class)
        params.luma_on, params.luma_set = alf_plan[index]
        params.cb_on, params.cr_on = chroma_plan[index]
        params.cc_cb = index % 5
        params.cc_cr = (index + 2) % 5


def shape_aps(rng, picture):
    for index in range(8):
        params = picture.ctus[index // 2][index % 2]
        params.luma_on = 1
        params.luma_set = NUM_FIXED_SETS + index
        params.cb_on = params.cr_on = 1
        params.chroma_aps = index
        params.cb_alt = index
        params.cr_alt = 7 - index
        params.cc_cb = 1 + index % 4
        params.cc_cr = 1 + (index + 1) % 4
        params.cc_cb_aps = index
        params.cc_cr_aps = (index + 3) % 8


def shape_fixed(rng, picture):
    for row in picture.ctus:
        for params in row:
            if params.luma_set >= NUM_FIXED_SETS:
                params.luma_set = NUM_FIXED_SETS + 2 if rng.random() < 0.2 else int(rng.integers(0, NUM_FIXED_SETS))
            params.chroma_aps = params.cc_cb_aps = params.cc_cr_aps = 2


def shape_all_on(rng, picture):
    for row in picture.ctus:
        for params in row:
            params.luma_on = params.cb_on = params.cr_on = 1
            params.cc_cb = params.cc_cb or int(rng.integers(1, 5))
            params.cc_cr = params.cc_cr or int(rng.integers(1, 5))


def make_picture(rng, run, tag):
    busy = 0.35 if run.shape == "aps" else 1.0
    picture = stimulus.random_picture(rng, run.layout, alf_on=(tag in run.alf_tags), tag=tag, busy=busy)
    if run.shape == "horiz":
        shape_horiz(rng, picture)
    elif run.shape == "aps":
        shape_aps(rng, picture)
    elif run.shape == "fixed":
        shape_fixed(rng, picture)
    elif run.shape == "all_on":
        shape_all_on(rng, picture)
    return picture


def frame_buffers(layout):
    stride = 2 * layout.luma_width + 64
    plane = -(-(stride * layout.luma_height) // 0x10000) * 0x10000
    return [FrameBuffer(BASE_ADDRESS + 2 * tag * plane, BASE_ADDRESS + (2 * tag + 1) * plane, stride) for tag in (0, 1)]


# FILES

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def generate(run, folder):
    rng = np.random.default_rng(run.seed)
    pictures = [make_picture(rng, run, tag) for tag in range(run.pictures)]
    frames = frame_buffers(run.layout)

    registers = picture_config_writes(run.layout, frames[0].stride, run.credit_init)
    writes = {}
    loaded = 0
    coefficient_words = []
    for picture in pictures:
        registers += tag_config_writes(picture.tag, frames[picture.tag], picture.alf_on)
    for picture in pictures:
        filtered = filter_picture(picture)
        addresses = used_coef_addresses(picture, filtered)
        registers += coef_load_writes(picture, addresses)
        coefficient_words.append(len(addresses))
        loaded |= 1 << picture.tag
        overlap = set(writes).intersection(expected_writes(picture, frames[picture.tag], filtered))
        if overlap:
            raise RuntimeError(f"{run.name}: pictures overlap in the frame buffer")
        writes.update(expected_writes(picture, frames[picture.tag], filtered))
    registers += [(REG_COEF_STATE, loaded), (REG_CTRL, 1), (REG_LINK_EN, used_links(run.layout))]

    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    write_lines(folder / "regs.hex", [(address << 32) | data for address, data in registers], 12)
    streams = link_streams(pictures)
    for link, stream in enumerate(streams):
        write_lines(folder / f"link{link}.hex", stream, 32)
    ordered = sorted(writes.items())
    write_lines(folder / "expect.hex", [(address << 16) | value for address, value in ordered], 14)
    write_lines(folder / "counts.hex", [len(stream) for stream in streams] + [len(ordered)], 8)
    (folder / "info.txt").write_text(describe(run, pictures, frames, streams, registers, coefficient_words, len(ordered)))
    return sum(path.stat().st_size for path in folder.iterdir())


def describe(run, pictures, frames, streams, registers, coefficient_words, expect_lines):
    layout = run.layout
    lines = [
        f"run: {run.name}",
        run.purpose,
        f"seed: {run.seed}",
        f"picture: {layout.width} x {layout.height} CTUs ({layout.luma_width} x {layout.luma_height} luma samples)",
        f"tiles: {layout.tile_cols} x {layout.tile_rows}, COL_BD {list(layout.col_bd)}, ROW_BD {list(layout.row_bd)}",
        f"links used: {', '.join(str(k) for k in range(layout.tiles))}",
        f"CREDIT_INIT: {run.credit_init if run.credit_init is not None else 'reset value (8)'}",
        f"STRIDE: {frames[0].stride}",
    ]
    for picture, words in zip(pictures, coefficient_words):
        frame = frames[picture.tag]
        lines.append(f"picture tag {picture.tag}: ALF_ON {picture.alf_on}, Y_BASE 0x{frame.y_base:010x}, "
                     f"C_BASE 0x{frame.c_base:010x}, {words} coefficient words loaded into copy {picture.tag}")
    lines.append(f"segments per picture: {len(segments(layout))}")
    for segment in segments(layout):
        lines.append(f"  seq {segment.seq}: {segment.name}, strip {segment.strip}, "
                     f"cores {segment.core(0)} and {segment.core(1)}"
                     f"{', first' if segment.first else ''}{', last' if segment.last else ''}")
    lines.append(f"link words: {' '.join(str(len(stream)) for stream in streams)}")
    lines.append(f"register writes: {len(registers)}")
    lines.append(f"expected byte pairs: {expect_lines}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--output", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    arguments = parser.parse_args()
    output = pathlib.Path(arguments.output)
    total = 0
    for run in RUNS:
        if arguments.runs and run.name not in arguments.runs:
            continue
        size = generate(run, output / run.name)
        total += size
        print(f"{run.name:13s} {size / 1024:8.0f} KiB")
    print(f"{'total':13s} {total / 1024:8.0f} KiB")


if __name__ == "__main__":
    main()
