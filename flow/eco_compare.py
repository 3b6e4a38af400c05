#!/usr/bin/env python3
import argparse
import sys
from concurrent.futures import ProcessPoolExecutor

from eco_cones import Design, load_cells, parse, register_key

# Every register, SRAM and output of the patched layout is simulated against the revision's
# netlist from the same leaves, with the scan enable low. It is quicker than the proof and names
# each endpoint that differs, but it samples: a pass is not a proof.


def main():
    parser = argparse.ArgumentParser(description="Endpoints of a layout's netlist that differ from the revision's.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    cells = load_cells(args.lib)
    outputs = {}
    for name, cell in cells.items():
        outputs[name.replace("_ASAP7_75t_SL", "_ASAP7_75t_R").replace("_ASAP7_75t_L", "_ASAP7_75t_R")] = set(cell.outputs)
    with ProcessPoolExecutor(max_workers=2) as pool:
        revision_net, layout_net = pool.map(parse, [(args.revision, args.top, outputs), (args.layout, args.top, outputs)])
    revision = Design(revision_net, cells, {"scan_en": 0})
    layout = Design(layout_net, cells, {"scan_en": 0})

    layout_ends = layout.endpoints()
    differ = []
    missing = []
    for end, bit in revision.endpoints().items():
        if end.startswith("port scan_out"):
            continue
        if end not in layout_ends:
            missing.append(end)
            continue
        if layout.evaluate(layout_ends[end]) != revision.evaluate(bit):
            differ.append(end)
    print(f"eco_compare: {len(differ)} endpoints differ, {len(missing)} missing from the layout")
    for end in (differ + missing)[:20]:
        print(f"  {end}")
    sys.exit(1 if differ or missing else 0)


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    main()
