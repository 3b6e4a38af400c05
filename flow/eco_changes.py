#!/usr/bin/env python3
import argparse
import re

# Taps, fillers and decaps carry no logic and are laid again after every placement.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:;|$)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(path):
    """{instance: (master, place)} of the DEF's COMPONENTS section."""
    components = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            match = COMPONENT.match(pending.replace("\n", " "))
            pending = ""
            if not match:
                continue
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            components[name.replace("\\", "")] = (master, place.groups()[1:] if place else None)
    return components


def main():
    parser = argparse.ArgumentParser(description="Cells added, removed, resized and moved between two DEFs.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True, help="prefix of the lists and the summary")
    args = parser.parse_args()

    start = read_components(args.start)
    final = read_components(args.final)
    logic_start = {name: entry for name, entry in start.items() if not PHYSICAL.match(entry[0])}
    logic_final = {name: entry for name, entry in final.items() if not PHYSICAL.match(entry[0])}

    added = sorted(logic_final.keys() - logic_start.keys())
    removed = sorted(logic_start.keys() - logic_final.keys())
    kept = logic_start.keys() & logic_final.keys()
    resized = sorted(name for name in kept if logic_start[name][0] != logic_final[name][0])
    moved = sorted(name for name in kept if logic_start[name][1] != logic_final[name][1])

    lists = {"added": added, "removed": removed, "resized": resized, "moved": moved}
    for kind, names in lists.items():
        with open(f"{args.out}_{kind}.txt", "w") as out:
            for name in names:
                before = logic_start.get(name)
                after = logic_final.get(name)
                out.write(f"{name} {before[0] if before else '-'} {after[0] if after else '-'}\n")

    limit = len(logic_start) // 100
    summary = (f"start {args.start}: {len(logic_start)} cells, {len(start)} instances with taps and fillers\n"
               f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)} "
               f"(1% of the start's cells is {limit})\n")
    with open(f"{args.out}.txt", "w") as out:
        out.write(summary)
    print(summary, end="")


if __name__ == "__main__":
    main()
