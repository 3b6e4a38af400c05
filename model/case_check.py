import pathlib

import numpy as np

from ilf_model import (
    COEF_CCALF_BASE,
    COEF_CHROMA_BASE,
    CTU,
    CTU_C,
    KIND_ALF,
    KIND_CB,
    KIND_CR,
    KIND_HEADER,
    KIND_LUMA,
    KIND_SAO,
    NUM_CLASSES,
    REG_C_BASE,
    REG_COEF_ADDR,
    REG_COEF_DATA,
    REG_COL_BD,
    REG_PIC_CTRL,
    REG_PIC_SIZE,
    REG_ROW_BD,
    REG_STRIDE,
    REG_TILES,
    REG_Y_BASE,
    VERTICAL,
    AlfAps,
    CtuParams,
    FrameBuffer,
    Layout,
    Picture,
    SaoParams,
    Segment,
    expected_writes,
)

# Rebuilds each picture from the case files alone and filters it again. Samples that no link carries are
# left at mid grey, which a correct band geometry never reads.


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def sao_from_payload(payload):
    components = []
    for base in (0, 31, 62):
        offsets = tuple(signed(field(payload, base + 7 + 6 * k, 6), 6) for k in range(4))
        components.append(SaoParams(field(payload, base, 2), field(payload, base + 2, 5), offsets))
    return components


def alf_from_payload(payload, params):
    params.luma_on = field(payload, 0, 1)
    params.luma_set = field(payload, 1, 5)
    params.cb_on = field(payload, 6, 1)
    params.cb_alt = field(payload, 7, 3)
    params.cr_on = field(payload, 10, 1)
    params.cr_alt = field(payload, 11, 3)
    params.cc_cb = field(payload, 14, 3)
    params.cc_cr = field(payload, 17, 3)
    params.chroma_aps = field(payload, 20, 3)
    params.cc_cb_aps = field(payload, 23, 3)
    params.cc_cr_aps = field(payload, 26, 3)


def store_coef_word(aps, address, value):
    if address < COEF_CHROMA_BASE:
        target = aps[address // NUM_CLASSES]
        class_index = address % NUM_CLASSES
        target.luma_coeff[class_index] = [signed(field(value, 8 * k, 8), 8) for k in range(12)]
        target.luma_clip[class_index] = [field(value, 96 + 2 * k, 2) for k in range(12)]
    elif address < COEF_CCALF_BASE:
        offset = address - COEF_CHROMA_BASE
        for half in (0, 1):
            bits = field(value, 64 * half, 64)
            alt = 2 * (offset % 4) + half
            aps[offset // 4].chroma_coeff[alt] = [signed(field(bits, 8 * k, 8), 8) for k in range(6)]
            aps[offset // 4].chroma_clip[alt] = [field(bits, 48 + 2 * k, 2) for k in range(6)]
    else:
        offset = address - COEF_CCALF_BASE
        for filter_index in range(4):
            aps[offset // 2].cc_codes[offset % 2][filter_index] = [
                field(value, 28 * filter_index + 4 * k, 4) for k in range(7)]


def decode_registers(lines):
    state = {"col_bd": {}, "row_bd": {}, "y_base": [0, 0], "c_base": [0, 0], "alf_on": [0, 0]}
    aps = [[AlfAps() for _ in range(8)] for _ in range(2)]
    data = [0, 0, 0, 0]
    coef_address = 0
    for line in lines:
        address, value = line >> 32, line & 0xFFFFFFFF
        if address == REG_PIC_SIZE:
            state["size"] = (field(value, 0, 7), field(value, 16, 7))
        elif address == REG_TILES:
            state["tiles"] = (field(value, 0, 3) + 1, field(value, 4, 3) + 1)
        elif REG_COL_BD <= address < REG_COL_BD + 28:
            state["col_bd"][(address - REG_COL_BD) // 4] = field(value, 0, 6)
        elif REG_ROW_BD <= address < REG_ROW_BD + 28:
            state["row_bd"][(address - REG_ROW_BD) // 4] = field(value, 0, 6)
        elif address == REG_STRIDE:
            state["stride"] = value & 0xFFFE0
        elif address == REG_COEF_ADDR:
            coef_address = value & 0x1FF
        elif address in REG_COEF_DATA:
            data[REG_COEF_DATA.index(address)] = value
            if address == REG_COEF_DATA[3]:
                word_value = sum(part << (32 * k) for k, part in enumerate(data))
                store_coef_word(aps[coef_address >> 8], coef_address & 0xFF, word_value)
        for tag in (0, 1):
            for name, registers in (("y_base", REG_Y_BASE), ("c_base", REG_C_BASE)):
                if address == registers[tag]:
                    state[name][tag] = (state[name][tag] & ~0xFFFFFFFF) | (value & 0xFFFFFFE0)
                elif address == registers[tag] + 4:
                    state[name][tag] = (state[name][tag] & 0xFFFFFFFF) | ((value & 0xFF) << 32)
            if address == REG_PIC_CTRL[tag]:
                state["alf_on"][tag] = value & 1
    columns, rows = state["tiles"]
    layout = Layout(state["size"][0], state["size"][1],
                    tuple(state["col_bd"][i] for i in range(columns - 1)),
                    tuple(state["row_bd"][j] for j in range(rows - 1)))
    return layout, state, aps


def decode_links(folder, layout, state, aps):
    pictures = {}

    def picture_for(tag):
        if tag not in pictures:
            luma = np.full((layout.luma_height, layout.luma_width), 512, np.int64)
            chroma = np.full((layout.luma_height // 2, layout.luma_width // 2), 512, np.int64)
            ctus = [[CtuParams() for _ in range(layout.width)] for _ in range(layout.height)]
            pictures[tag] = Picture(layout, luma, chroma, chroma.copy(), ctus, aps[tag], state["alf_on"][tag], tag)
        return pictures[tag]

    for link in range(8):
        words = read_hex(folder / f"link{link}.hex")
        for start in range(0, len(words), 259):
            packet = words[start:start + 259]
            kinds = [word >> 120 for word in packet]
            expected_kinds = [KIND_HEADER, KIND_SAO, KIND_ALF] + [KIND_LUMA, KIND_LUMA, KIND_CB, KIND_CR] * 64
            if kinds != [kind << 4 for kind in expected_kinds]:
                raise ValueError(f"link {link}: packet at word {start} has the wrong word kinds")
            header = packet[0]
            tag, side, orient = field(header, 10, 1), field(header, 11, 1), field(header, 12, 1)
            ctu_x, ctu_y = field(header, 16, 6), field(header, 22, 6)
            position = ctu_y if orient == VERTICAL else ctu_x
            segment = Segment(orient, field(header, 13, 3), position, field(header, 0, 10), layout)
            if segment.ctu(1) != (ctu_x, ctu_y) or segment.core(side) != link:
                raise ValueError(f"link {link}: header {header:x} names a segment of another core")
            picture = picture_for(tag)
            params = picture.params(*segment.ctu(side))
            params.sao = sao_from_payload(packet[1])
            alf_from_payload(packet[2], params)

            step = 1 if side else -1
            first = segment.boundary if side else segment.boundary - 1
            first_c = segment.boundary // 2 if side else segment.boundary // 2 - 1
            for row in range(64):
                rows = ((2 * row, packet[3 + 4 * row]), (2 * row + 1, packet[4 + 4 * row]))
                for along, luma_word in rows:
                    along += CTU * position
                    for d in range(12):
                        across = first + step * d
                        x, y = (across, along) if orient == VERTICAL else (along, across)
                        picture.luma[y, x] = field(luma_word, 10 * d, 10)
                for plane, chroma_word in ((picture.cb, packet[5 + 4 * row]), (picture.cr, packet[6 + 4 * row])):
                    for d in range(6):
                        across = first_c + step * d
                        along = CTU_C * position + row
                        x, y = (across, along) if orient == VERTICAL else (along, across)
                        plane[y, x] = field(chroma_word, 10 * d, 10)
    return [pictures[tag] for tag in sorted(pictures)]


def check_case(folder):
    """Return a list of mismatches between expect.hex and a model run on what the case files carry."""
    folder = pathlib.Path(folder)
    layout, state, aps = decode_registers(read_hex(folder / "regs.hex"))
    pictures = decode_links(folder, layout, state, aps)
    writes = {}
    for picture in pictures:
        frame = FrameBuffer(state["y_base"][picture.tag], state["c_base"][picture.tag], state["stride"])
        writes.update(expected_writes(picture, frame))
    expected = {line >> 16: line & 0xFFFF for line in read_hex(folder / "expect.hex")}
    counts = read_hex(folder / "counts.hex")
    problems = []
    if counts[8] != len(expected):
        problems.append(f"counts.hex gives {counts[8]} expect lines, expect.hex has {len(expected)}")
    for link in range(8):
        if counts[link] != len(read_hex(folder / f"link{link}.hex")):
            problems.append(f"counts.hex disagrees with link{link}.hex")
    missing = sorted(set(expected) - set(writes))
    extra = sorted(set(writes) - set(expected))
    wrong = sorted(address for address in set(expected) & set(writes) if expected[address] != writes[address])
    for name, addresses in (("absent from expect.hex", extra), ("not written by the rebuilt pictures", missing),
                            ("with other values", wrong)):
        if addresses:
            problems.append(f"{len(addresses)} addresses {name}, first 0x{addresses[0]:010x}")
    return problems
