#!/usr/bin/env python3
"""Input cone of the width register in a final netlist, before and after a metal patch.

Reads a flat netlist, the cell functions from the kit's Liberty files and,
optionally, a metal patch (the format of eco/README.rst). It prints the cone
of u_width_select.next_wave64's D pin back to registers and ports, names the
nets of the cone that equal a comparison of the width selector, and holds
the D function, before and after the patch, to the base or the changed
function of width mode 3 by simulation of the cone on sampled register
values, with rows at the comparators' edges added to the random ones. A
patch may move no pin of a cell that is not a spare other than the
register's D. It exits 1 if the function asked for by --expect is not met.
This is a check of the patch before the route, by simulation; the proof of
the whole netlist is the equivalence check.

usage: cone_analysis.py NETLIST LIB_DIR [--patch PATCH] [--expect base|changed]
                        [--samples N] [--seed S]
"""

import argparse
import glob
import gzip
import random
import re
import sys

TARGET = "u_width_select.next_wave64"
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile)")


# cell functions

def liberty_functions(lib_dir):
    functions = {}
    files = [f for vt in ("LVT", "RVT", "SLVT") for f in glob.glob(f"{lib_dir}/asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")]
    if not files:
        sys.exit(f"cone: FAIL, no Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[cell.end():cell.end() + 200000]
            end = re.search(r"\n\s*cell\s*\(", body)
            body = body[:end.start()] if end else body
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)function\s*:\s*\"([^\"]+)\"", body, re.S):
                if "pin" in pin.group(2):
                    continue
                pins[pin.group(1)] = pin.group(3)
            if pins:
                functions[cell.group(1)] = pins
    return functions


def to_python(expression):
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"(?<![\w])(\w+)'", r"~\1", expression)
    return re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)


# netlist

def parse_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$']+)?\s*\)", body):
            pins[pin.group(1)] = (pin.group(2) or "").strip()
        instances[name.strip().lstrip("\\")] = [cell, pins]
    return instances


def clean(name):
    return name.lstrip("\\").strip()


# the patch, applied to the netlist model

def apply_patch(instances, path, functions, target):
    """Applies the patch to the netlist model. Of the cells that are not
    spares, only the width register's D pin may move."""
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("use", "net"):
            continue
        if keyword in ("disconnect", "connect") and not words[1].startswith("spare_") and (words[1], words[2]) != (target, "D"):
            sys.exit(f"cone: FAIL, line {number} of {path} moves {words[1]}/{words[2]}, which is not the D pin of {target}")
        if keyword == "untie":
            instances[words[1]][1][words[2]] = ""
        elif keyword == "disconnect":
            instances[words[1]][1][words[2]] = ""
        elif keyword == "connect":
            instances[words[1]][1][words[2]] = words[3]
        else:
            sys.exit(f"cone: FAIL, line {number} of {path}: unknown statement {keyword}")


def drivers(instances, functions):
    driver = {}
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if net and (pin in outputs or pin in ("QN", "Q") and SEQUENTIAL.match(cell)):
                driver[net] = (name, pin)
    return driver


def cone(instances, driver, functions, net, seen, order):
    if net in seen:
        return
    seen.add(net)
    if net not in driver:
        return
    name, pin = driver[net]
    cell, pins = instances[name]
    if SEQUENTIAL.match(cell):
        return
    if cell not in functions:
        sys.exit(f"cone: FAIL, no function for cell {cell} of {name}")
    for input_pin, input_net in pins.items():
        if input_pin not in functions[cell]:
            if not input_net:
                sys.exit(f"cone: FAIL, input {name}/{input_pin} is unconnected")
            cone(instances, driver, functions, input_net, seen, order)
    order.append(net)


# sampled register values, with thresholds near the feedback so that
# equal high bits are common

def corner_rows():
    """Rows at the comparators' edges: bit 15 apart with the low bits equal,
    and the ends of the range, in every mode."""
    pairs = [(0, 0), (0, 0xFFFF), (0xFFFF, 0), (0xFFFF, 0xFFFF), (0x8000, 0x7FFF), (0x7FFF, 0x8000)]
    for low in (0x0000, 0x0001, 0x4000, 0x7FFF, 0x2A5A):
        pairs += [(low, low | 0x8000), (low | 0x8000, low)]
    rows = []
    for mode in range(4):
        for div, div_t in pairs:
            for occ, occ_t in pairs:
                rows.append({"reset": 0, "mode": mode, "div": div, "div_t": div_t, "occ": occ, "occ_t": occ_t})
    return rows


def samples(count, seed):
    rng = random.Random(seed)
    rows = corner_rows()
    for index in range(count):
        row = {"reset": int(rng.random() < 0.05), "mode": rng.randrange(4)}
        for value, threshold in (("div", "div_t"), ("occ", "occ_t")):
            t = rng.randrange(1 << 16)
            kind = rng.randrange(4)
            if kind == 0:
                d = rng.randrange(1 << 16)
            elif kind == 1:
                d = t
            else:
                bit = rng.randrange(16)
                d = (t & ~((1 << (bit + 1)) - 1)) | rng.randrange(1 << (bit + 1))
            row[value], row[threshold] = d, t
        rows.append(row)
    return rows


def register_value(name, row):
    """Value of the register behind a leaf, or None if it is not one of the selector's."""
    match = re.match(r"(u_width_select\.divergence|u_ring_bridge\.divergence_threshold_q|u_width_select\.occupancy|"
                     r"u_ring_bridge\.occupancy_threshold_q|u_ring_bridge\.width_mode_q)\[(\d+)\]", name)
    if match:
        field = {"u_width_select.divergence": "div", "u_ring_bridge.divergence_threshold_q": "div_t",
                 "u_width_select.occupancy": "occ", "u_ring_bridge.occupancy_threshold_q": "occ_t",
                 "u_ring_bridge.width_mode_q": "mode"}[match.group(1)]
        return (row[field] >> int(match.group(2))) & 1
    if name.startswith("u_core_reset_sync.stage2_q"):
        return 1 - row["reset"]  # the synchronized rst_n
    return None


def evaluate(instances, driver, functions, order, leaves, rows):
    count = len(rows)
    mask = (1 << count) - 1
    values = {}
    for net, (name, pin) in leaves.items():
        word = 0
        for index, row in enumerate(rows):
            bit = register_value(name, row)
            if bit is None:
                sys.exit(f"cone: FAIL, leaf {net} from {name} is not a register of the width selector")
            word |= bit << index
        values[net] = word ^ mask if pin == "QN" else word
    for net in order:
        name, pin = driver[net]
        cell, pins = instances[name]
        v = {p: values[n] for p, n in pins.items() if p not in functions[cell] and n}
        values[net] = eval(to_python(functions[cell][pin]), {}, {"v": v}) & mask
    return values


def reference(rows, function):
    words = {}
    definitions = {
        "divergence >= threshold": lambda r: r["div"] >= r["div_t"],
        "occupancy >= threshold": lambda r: r["occ"] >= r["occ_t"],
        "divergence[14:0] >= threshold[14:0]": lambda r: (r["div"] & 0x7FFF) >= (r["div_t"] & 0x7FFF),
        "occupancy[14:0] >= threshold[14:0]": lambda r: (r["occ"] & 0x7FFF) >= (r["occ_t"] & 0x7FFF),
        "mode == 3": lambda r: r["mode"] == 3,
        "mode == 1": lambda r: r["mode"] == 1,
        "busy": lambda r: r["div"] >= r["div_t"] or r["occ"] >= r["occ_t"],
        "next, base": lambda r: r["reset"] or r["mode"] == 2 or (
            r["mode"] in (0, 3) and not (r["div"] >= r["div_t"] or r["occ"] >= r["occ_t"])),
        "next, changed": lambda r: r["reset"] or r["mode"] == 2 or (
            r["mode"] == 0 and not (r["div"] >= r["div_t"] or r["occ"] >= r["occ_t"])) or (
            r["mode"] == 3 and not r["div"] >= r["div_t"]),
    }
    for label, rule in definitions.items():
        word = 0
        for index, row in enumerate(rows):
            word |= int(bool(rule(row))) << index
        words[label] = word
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lib_dir")
    parser.add_argument("--patch")
    parser.add_argument("--expect", choices=("base", "changed"))
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    functions = liberty_functions(args.lib_dir)
    instances = parse_netlist(args.netlist)
    flops = [name for name in instances if name.startswith(TARGET + "$") or name == TARGET]
    if len(flops) != 1:
        sys.exit(f"cone: FAIL, {len(flops)} registers named {TARGET}")
    flop = flops[0]
    if args.patch:
        before = dict(instances[flop][1])
        apply_patch(instances, args.patch, functions, flop)
        moved = [pin for pin in set(before) | set(instances[flop][1]) if pin != "D" and before.get(pin) != instances[flop][1].get(pin)]
        if moved:
            sys.exit(f"cone: FAIL, the patch moves {', '.join(sorted(moved))} of {flop}")
    driver = drivers(instances, functions)
    d_net = instances[flop][1].get("D")
    if not d_net:
        sys.exit(f"cone: FAIL, {flop}/D is unconnected")
    order = []
    cone(instances, driver, functions, d_net, set(), order)
    leaves = {}
    for net in order:
        name, pin = driver[net]
        for input_pin, input_net in instances[name][1].items():
            if input_pin not in functions[instances[name][0]] and input_net not in driver.keys() - leaves.keys():
                pass
            if input_pin not in functions[instances[name][0]] and input_net in driver:
                source, source_pin = driver[input_net]
                if SEQUENTIAL.match(instances[source][0]):
                    leaves[input_net] = (re.sub(r"\$.*", "", source), source_pin)
            elif input_pin not in functions[instances[name][0]] and input_net not in driver:
                sys.exit(f"cone: FAIL, {name}/{input_pin} is on {input_net}, which has no driver")

    rows = samples(args.samples, args.seed)
    mask = (1 << len(rows)) - 1
    values = evaluate(instances, driver, functions, order, leaves, rows)
    references = reference(rows, None)

    print(f"cone: {flop}/D is {d_net}, {len(order)} gates, {len(leaves)} register outputs, "
          f"{len(rows)} samples ({len(corner_rows())} of them at the comparators' edges)")
    if not args.quiet:
        for net in order:
            name, pin = driver[net]
            cell, pins = instances[name]
            inputs = " ".join(f"{p}={n}" for p, n in pins.items() if p not in functions[cell])
            matches = [label for label, word in references.items() if values[net] == word]
            matches += ["not " + label for label, word in references.items() if values[net] == word ^ mask]
            note = f"   = {', '.join(matches)}" if matches else ""
            print(f"  {net:<12} {name:<22} {cell:<22} {inputs}{note}")
        for net, (name, pin) in sorted(leaves.items(), key=lambda item: item[1]):
            print(f"  leaf {net:<12} {name}/{pin}")
    found = {label: [net for net in order if values[net] in (word, word ^ mask)] for label, word in references.items()}
    for label in ("divergence >= threshold", "divergence[14:0] >= threshold[14:0]", "occupancy >= threshold"):
        nets = ", ".join(found[label]) or "none"
        print(f"cone: nets equal to '{label}' or its complement: {nets}")
    # nets that give divergence < threshold once divergence[15] <= threshold[15] is known
    less = references["divergence >= threshold"] ^ mask
    bit15 = 0
    for index, row in enumerate(rows):
        bit15 |= int((row["div"] >> 15) <= (row["div_t"] >> 15)) << index
    nets = ", ".join(net for net in order if values[net] & bit15 == less) or "none"
    print(f"cone: nets that AND (!divergence[15] | threshold[15]) makes 'divergence < threshold': {nets}")
    status = 0
    for function in ("base", "changed"):
        word = references[f"next, {function}"]
        wrong = bin(values[d_net] ^ word).count("1")
        print(f"cone: D against the {function} function: {wrong} of {len(rows)} samples differ")
        if args.expect == function and wrong:
            status = 1
    if args.expect:
        print(f"cone: {'PASS' if status == 0 else 'FAIL'}, D {'has' if status == 0 else 'does not have'} the {args.expect} function")
    return status


if __name__ == "__main__":
    sys.exit(main())
