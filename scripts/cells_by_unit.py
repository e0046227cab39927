#!/usr/bin/env python3
"""Cells and cell area of a flat synthesized netlist by unit.

usage: cells_by_unit.py NETLIST LIBERTY...

A register, clock gate or macro belongs to the unit named by the first part
of its instance name (u_staging, u_issue, ...), and the free lists to their
own row. Each other cell belongs to the first unit, in table order, whose
register or macro inputs its output reaches through logic alone; cells that
reach only output ports are counted under ports. The netlist's pin
directions and cell areas are read from the Liberty files given.
"""
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_liberty(files):
    outputs = {}
    areas = {}
    for path in map(Path, files):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            areas[cell] = float(area.group(1)) if area else 0.0
            pins = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*\"?output", body):
                pins.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*\"?output", body):
                pins.add(bus.group(1))
            outputs[cell] = pins
    return outputs, areas


def read_netlist(path):
    text = Path(path).read_text()
    module = text[text.index("module "):]
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(module):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*)\s*\)", body):
            nets = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*|1'b[01]", pin.group(2))
            pins[pin.group(1)] = nets
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def unit_of(name):
    if ".u_free_list." in name:
        return "free lists"
    return name.split(".")[0] if "." in name else "top"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip().splitlines()[2])
    outputs, areas = read_liberty(sys.argv[2:])
    instances = read_netlist(sys.argv[1])
    if not instances:
        sys.exit("cells by unit: FAIL, no cell instances in " + sys.argv[1])
    driver = {}
    unknown = set()
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    driver[net] = index
    if unknown:
        sys.exit("cells by unit: FAIL, cells without Liberty: " + ", ".join(sorted(unknown)))

    def is_anchor(cell):
        return cell.startswith(("DFF", "SDF", "ICG")) or cell == "fakeregfile_128x64"

    owner = {}
    anchors = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        if is_anchor(cell):
            owner[index] = unit_of(name)
            anchors[owner[index]].append(index)
    order = sorted(anchors, key=lambda unit: (unit == "top", unit))
    for unit in order:
        stack = []
        for index in anchors[unit]:
            cell, name, pins = instances[index]
            for pin, nets in pins.items():
                if pin not in outputs[cell]:
                    stack.extend(nets)
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in owner:
                continue
            owner[source] = unit
            cell, name, pins = instances[source]
            for pin, nets in pins.items():
                if pin not in outputs[cell]:
                    stack.extend(nets)
    counts = defaultdict(int)
    area = defaultdict(float)
    for index, (cell, name, pins) in enumerate(instances):
        unit = owner.get(index, "ports")
        counts[unit] += 1
        area[unit] += areas[cell]
    print("unit                cells   area um2")
    for unit in order + (["ports"] if "ports" in counts else []):
        print(f"{unit:18s} {counts[unit]:6d} {area[unit]:9.1f}")
    print(f"{'all':18s} {sum(counts.values()):6d} {sum(area.values()):9.1f}")


if __name__ == "__main__":
    main()
