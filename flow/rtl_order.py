#!/usr/bin/env python3
import json
import re
from pathlib import Path

modules = {}
for path in sorted(Path("rtl").glob("*.sv")):
    found = re.search(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    if found:
        modules[found.group(1)] = path

needs = {}
for name, path in modules.items():
    text = path.read_text()
    used = re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M)
    needs[name] = sorted({other for other in used if other in modules and other != name})

order = []


def visit(name):
    if name in order:
        return
    for other in needs[name]:
        visit(other)
    order.append(name)


for name in sorted(modules):
    visit(name)

design = Path("design.json")
text = design.read_text()
files = ",\n".join(f'    "{modules[name].as_posix()}"' for name in order)
text = re.sub(r'"files": \[[^\]]*\],\n  "inc"', '"files": [\n' + files + '\n  ],\n  "inc"', text, count=1)
json.loads(text)
design.write_text(text)
print(f"rtl_order: {len(order)} files, top last: {modules[order[-1]].as_posix()}")
