#!/usr/bin/env python3
import json
import re
import sys

UNITS = {
    "zc_request": "zc_request",
    "zc_tags": "zc_tags",
    "zc_bank_pair": "zc_bank_pair",
    "zc_read_xbar": "zc_read_xbar",
    "zc_fill": "zc_fill",
    "zc_writeback": "zc_writeback",
    "zc_ring_node": "zc_ring_node+zc_counters",
    "zc_counters": "zc_ring_node+zc_counters",
}
WRAPPERS = {"zc_tag_ram", "zc_data_ram", "zc_clock_gate", "zc_sync", "zc_reset_sync"}
TOP = "girvan_zc"
ROWS = ["zc_request", "zc_tags"] + [f"zc_bank_pair[{pair}]" for pair in range(4)] + [
    "zc_read_xbar", "zc_fill", "zc_writeback", "zc_ring_node+zc_counters", "wrappers", TOP]


def fail(message):
    print(f"unit-cells: {message}", file=sys.stderr)
    sys.exit(1)


def module_name(variant):
    # synthesis names the variants of a module m__hash, m$1 or m$v1
    return re.sub(r"(__[0-9a-f]+|\$v?[0-9]+)+$", "", variant)


def read_counts(path):
    counts = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(cells|registers) ([0-9]+)$", line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
    if set(counts) != {"cells", "registers"}:
        fail(f"no cell or register count in {path}")
    return counts


netlist_path, types_path, run_path, flat_path, limit_text, out_path = sys.argv[1:]
limit = float(limit_text)

with open(netlist_path) as netlist_file:
    modules = json.load(netlist_file)["modules"]
with open(types_path) as types_file:
    register_types = set(types_file.read().split())
if not register_types:
    fail(f"no register type in {types_path}")
if TOP not in modules:
    fail(f"no module {TOP} in {netlist_path}")

cells = {row: 0 for row in ROWS}
registers = {row: 0 for row in ROWS}


def count(module, row, depth):
    for instance, cell in modules[module]["cells"].items():
        kind = cell["type"]
        if kind in modules and "blackbox" not in modules[kind].get("attributes", {}):
            name = module_name(kind)
            if name in WRAPPERS:
                count(kind, "wrappers", depth + 1)
            elif depth > 0:
                count(kind, row, depth + 1)
            elif name in UNITS:
                index = re.search(r"\[([0-9]+)\]", instance)
                unit = UNITS[name] + (f"[{index.group(1)}]" if index else "")
                if unit not in cells:
                    fail(f"instance {instance} of {name} is no unit of the table")
                count(kind, unit, depth + 1)
            else:
                fail(f"instance {instance} of {name} belongs to no unit")
        else:
            cells[row] += 1
            registers[row] += kind in register_types


count(TOP, TOP, 0)

total = {"cells": sum(cells.values()), "registers": sum(registers.values())}
run = read_counts(run_path)
flat = read_counts(flat_path)
lines = [f"{'unit':26} {'cells':>7} {'registers':>9}"]
lines += [f"{row:26} {cells[row]:7} {registers[row]:9}" for row in ROWS]
lines.append(f"{'sum':26} {total['cells']:7} {total['registers']:9}")
lines.append(f"{'flat':26} {flat['cells']:7} {flat['registers']:9}")
share = {key: 100.0 * (total[key] - flat[key]) / flat[key] for key in total}
lines.append(f"{'difference':26} {share['cells']:+6.2f}% {share['registers']:+8.2f}%")
print("\n".join(lines))

# the walk must find every cell of the run, or a module was passed over
if total != run:
    fail(f"the units add up to {total['cells']} cells and {total['registers']} registers, "
         f"the run counts {run['cells']} and {run['registers']}")
missing = [row for row in ROWS if cells[row] == 0]
if missing:
    fail(f"no cells in {', '.join(missing)}")
for key in total:
    if abs(share[key]) > limit:
        fail(f"the units' {key} differ from the flat netlist's by {share[key]:+.2f}%, more than {limit}%")

with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
