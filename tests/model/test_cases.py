import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import case_check  # noqa: E402
import gen_cases  # noqa: E402


def read(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_case_files_agree():
    run = next(run for run in gen_cases.RUNS if run.name == "twopics")
    with tempfile.TemporaryDirectory() as folder:
        case = pathlib.Path(folder) / run.name
        gen_cases.generate(run, case)
        counts = read(case / "counts.hex")
        links = [read(case / f"link{k}.hex") for k in range(8)]
        expect = read(case / "expect.hex")
        registers = read(case / "regs.hex")

    assert counts == [len(words) for words in links] + [len(expect)]
    assert [len(words) for words in links] == [2 * 2 * 259] * 4 + [0] * 4
    headers = [word for word in links[0] if word >> 124 == 1]
    assert [(header & 0x3FF, (header >> 10) & 1) for header in headers] == [(0, 0), (1, 0), (0, 1), (1, 1)]

    addresses = [line >> 16 for line in expect]
    assert addresses == sorted(set(addresses))
    assert all(address % 2 == 0 and line & 0xFC00 == 0 for address, line in zip(addresses, expect))

    assert [register >> 32 for register in registers[-3:]] == [0x01A0, 0x0100, 0x0104]
    assert [register & 0xFFFFFFFF for register in registers[-3:]] == [3, 1, 0xF]
    assert {register >> 32 for register in registers} >= {0x0190, 0x0194, 0x0170, 0x0180}
    assert all(register & 0x1F == 0 for register in registers if register >> 32 in (0x0160, 0x0170, 0x0178, 0x0180, 0x0188))


def test_cases_rebuild_from_their_own_files():
    # Only the band rows, the parameter words and the loaded coefficient words reach the rebuilt pictures.
    with tempfile.TemporaryDirectory() as folder:
        for run in gen_cases.RUNS:
            if run.name in ("corners", "horiz", "aps"):
                gen_cases.generate(run, pathlib.Path(folder) / run.name)
                assert case_check.check_case(pathlib.Path(folder) / run.name) == []


def test_smoke_case_filters_every_component():
    # The smoke run compares the rows at the bottom CTU row's virtual boundary, which needs every filter on.
    case = pathlib.Path(__file__).resolve().parents[1] / "cases" / "smoke"
    links = [read(case / f"link{k}.hex") for k in range(8)]
    registers = {register >> 32: register & 0xFFFFFFFF for register in read(case / "regs.hex")}

    alf_words = [word for words in links for word in words if word >> 124 == 3]
    assert len(alf_words) == 2
    for word in alf_words:
        assert word & 1 and (word >> 6) & 1 and (word >> 10) & 1
        assert (word >> 14) & 7 and (word >> 17) & 7
    assert registers[0x010C] == 0x0001_0002 and registers[0x0110] == 0x01 and registers[0x0120] == 1
    assert registers[0x0190] == 1
