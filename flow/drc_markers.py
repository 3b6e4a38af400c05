#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import random
import re
import sys

import klayout.db as db

LAYERS = {"ACTIVE": 11, "GATE": 7, "GCUT": 10, "LIG": 16, "LISD": 17, "SDT": 88, "V0": 18,
          "M1": 19, "V1": 21, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)} | {f"V{n}": 10 * n + 5 for n in range(2, 10)}
PIN = 251
KIT_FILLERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ROUTER_VIA = re.compile(r"^VIA_VIA\d\d$")
REPORT = re.compile(r"violation type: (.*)\s+srcs:(.*)\s+(?:comment:.*\s+)?bbox = \((.*?),(.*?)\) - \((.*?),(.*?)\) on Layer (\S+)")
SUPPLIES = {"VDD", "VSS"}


def supply_shapes(def_path):
    """Straps, patches and via places of the special nets, in um."""
    wires, vias = collections.defaultdict(list), set()
    units, inside = 1000, False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside and ("ROUTED" in line or "NEW" in line):
                words = line.replace("+ ROUTED", "NEW").split()
                layer, width = words[1], int(words[2])
                points = point.findall(line)
                name = line.rsplit(")", 1)[-1].split()
                if not points:
                    continue
                x, y = (float(value) for value in points[0])
                if name:
                    vias.add((name[0], round(x), round(y)))
                if len(points) == 2 and width:
                    x1 = x if points[1][0] == "*" else float(points[1][0])
                    y1 = y if points[1][1] == "*" else float(points[1][1])
                    half = width / 2
                    if x == x1:
                        box = (x - half, min(y, y1), x + half, max(y, y1))
                    else:
                        box = (min(x, x1), y - half, max(x, x1), y + half)
                    wires[layer].append(db.DBox(*(value / units for value in box)))
    return wires, vias, units


class Classifier:
    def __init__(self, gds, def_path):
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.top_cell()
        self.dbu = self.layout.dbu
        wires, self.supply_vias, self.def_units = supply_shapes(def_path)
        self.supply = db.Layout()
        self.supply.dbu = self.dbu
        cell = self.supply_cell = self.supply.create_cell("supply")
        self.supply_layer = {}
        for layer, boxes in wires.items():
            index = self.supply.layer(LAYERS.get(layer, 0), 0)
            self.supply_layer[layer] = index
            for box in boxes:
                cell.shapes(index).insert(box)
        self.index = {(info.layer, info.datatype): index for index in self.layout.layer_indexes()
                      for info in [self.layout.get_info(index)]}

    def is_supply_wire(self, name, box):
        index = self.supply_layer.get(name)
        if index is None:
            return False
        probe = box.enlarged(-1, -1) if box.width() > 2 and box.height() > 2 else box
        return any(True for _ in self.supply_cell.begin_shapes_rec_overlapping(index, probe.to_dtype(self.dbu)))

    def owners(self, box_um, layer_names):
        """(category, owner name) of every shape on these layers that touches the box."""
        box = db.DBox(*box_um).enlarged(0.001, 0.001).to_itype(self.dbu)
        found = set()
        for name in layer_names:
            for datatype in (0, PIN):
                index = self.index.get((LAYERS[name], datatype))
                if index is None:
                    continue
                shapes = self.top.begin_shapes_rec_touching(index, box)
                while not shapes.at_end():
                    path = shapes.path()
                    if datatype == PIN and not path:
                        found.add(("pin", name))
                    elif not path:
                        shape = shapes.shape().bbox().transformed(shapes.trans())
                        found.add(("grid wire" if self.is_supply_wire(name, shape) else "signal wire", name))
                    else:
                        instance = path[0].inst()
                        master = instance.cell.name
                        if master.startswith("VIA_"):
                            x, y = instance.dcplx_trans.disp.x, instance.dcplx_trans.disp.y
                            key = (master[4:], round(x * self.def_units), round(y * self.def_units))
                            found.add(("grid via" if key in self.supply_vias else "router via", master[4:]))
                        elif master.startswith("fakeram"):
                            found.add(("macro", master))
                        elif KIT_FILLERS.match(master):
                            found.add(("filler", master))
                        else:
                            found.add(("cell", master))
                    shapes.next()
        return found

    def instances(self, box_um):
        """Standard cells whose outline holds the box, for device-layer rules."""
        box = db.DBox(*box_um).enlarged(0.001, 0.001).to_itype(self.dbu)
        found = set()
        for instance in self.top.each_overlapping_inst(box):
            master = instance.cell.name
            if master.startswith("VIA_"):
                continue
            category = "macro" if master.startswith("fakeram") else "filler" if KIT_FILLERS.match(master) else "cell"
            found.add((category, master, instance.dcplx_trans.disp.x, instance.dcplx_trans.disp.y))
        return found


def rule_layers(rule):
    return [word for word in re.findall(r"[A-Z]+\d?", rule.split(":")[0]) if word in LAYERS]


def place(categories):
    """One class for a marker from the categories of what it touches."""
    own = {"signal wire", "router via", "grid wire", "grid via", "pin"}
    kinds = set(categories)
    if not kinds:
        return "nothing found"
    if kinds <= own:
        return " + ".join(sorted(kinds))
    if kinds <= {"cell", "filler"}:
        return "cells"
    return " + ".join(sorted(kinds))


def drc_markers(folder):
    markers = []
    with open(os.path.join(folder, "violations.txt")) as text:
        for line in text:
            rule, *box = line.split()
            markers.append((rule, tuple(map(float, box))))
    return markers


def lyrdb_counts(folder):
    import klayout.rdb as rdb
    counts = collections.Counter()
    for path in glob.glob(os.path.join(folder, "window*.lyrdb")):
        report = rdb.ReportDatabase("")
        report.load(path)
        for category in report.each_category():
            counts[category.name().split(" :")[0].strip() or "M1.S.2"] += category.num_items()
    return counts


def routing_markers(folder):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "tile*.rpt"))):
        size = re.match(r"tile(\d+)", os.path.basename(path)).group(1)
        for rule, sources, *box, layer in REPORT.findall(open(path).read()):
            nets = " ".join(sorted(sources.replace("net:", "").replace("\\", "").split()))
            found.setdefault((size, rule.strip(), layer, nets, *map(float, box)), None)
    return list(found)


def summarise(rows, out):
    table = collections.defaultdict(collections.Counter)
    owners = collections.defaultdict(collections.Counter)
    for key, where, names in rows:
        table[key][where] += 1
        owners[key].update(names)
    for key in sorted(table, key=lambda key: -sum(table[key].values())):
        print(f"{' '.join(key)}\t{sum(table[key].values())}", file=out)
        for where, count in table[key].most_common():
            print(f"    {count:7d}  {where}", file=out)
        print("    owners: " + ", ".join(f"{name} {count}" for name, count in owners[key].most_common(6)), file=out)


def main():
    parser = argparse.ArgumentParser(description="Sort DRC and router markers by what they lie in.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--drc", help="the sign-off's drc folder (violations.txt, window*.lyrdb)")
    parser.add_argument("--routing", help="the sign-off's routing folder (tile*.rpt)")
    parser.add_argument("--sample", type=int, default=0, help="markers of each rule to look at; 0 for all")
    parser.add_argument("--lyrdb", action="store_true", help="also count the raw markers of every window")
    parser.add_argument("--markers", help="write each marker and its class to this TSV")
    args = parser.parse_args()

    classifier = Classifier(args.gds, args.def_path)
    rows, dump = [], open(args.markers, "w") if args.markers else None
    random.seed(7)

    # DRC WINDOWS
    if args.drc:
        by_rule = collections.defaultdict(list)
        for rule, box in drc_markers(args.drc):
            by_rule[rule].append(box)
        print("drc markers by rule:", {rule: len(boxes) for rule, boxes in by_rule.items()})
        if args.lyrdb:
            print("raw lyrdb markers by rule:", dict(lyrdb_counts(args.drc)))
        for rule, boxes in by_rule.items():
            chosen = random.sample(boxes, args.sample) if args.sample and len(boxes) > args.sample else boxes
            layers = rule_layers(rule)
            for box in chosen:
                metal = [name for name in layers if name[0] in "MV" and name != "V0"]
                if metal:
                    found = classifier.owners(box, metal)
                    where = place(category for category, _ in found)
                    names = [name for _, name in found]
                else:
                    found = classifier.instances(box)
                    where = "cells" if found and all(category != "macro" for category, *_ in found) else place(c for c, *_ in found)
                    where += " (abutment)" if len(found) > 1 else ""
                    names = [name for _, name, *_ in found]
                rows.append(((rule, "+".join(layers), f"of {len(boxes)}" if len(chosen) < len(boxes) else "all"), where, names))
                if dump:
                    print(rule, *box, where, ",".join(sorted(set(names))), sep="\t", file=dump)

    # ROUTER STRIPS
    if args.routing:
        for size, rule, layer, nets, *box in routing_markers(args.routing):
            found = classifier.owners(box, [layer])
            kind = "supply" if set(nets.split()) & SUPPLIES else "signal"
            rows.append(((f"tile{size}", rule, layer), f"{kind} net; " + place(category for category, _ in found), [name for _, name in found]))
            if dump:
                print(f"tile{size}:{rule}", *box, layer, nets, place(category for category, _ in found),
                      ",".join(sorted({name for _, name in found})), sep="\t", file=dump)

    summarise(rows, sys.stdout)


if __name__ == "__main__":
    main()
