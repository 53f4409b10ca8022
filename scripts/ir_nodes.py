#!/usr/bin/env python3
"""Worst nodes of sign-off's static drop analysis and the cells around them.

usage: ir_nodes.py SIGNOFF_OUT_DIR [COUNT]
"""
import csv
import re
import sys
from collections import defaultdict

out = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 5

power = {}
with open(f"{out}/power/instances.tsv") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))

for net, supply in (("VDD", 0.63), ("VSS", 0.0)):
    log = open(f"{out}/ir/{net}.log").read()
    total = float(re.search(r"Total power\s*:\s*(\S+)", log).group(1))
    worst = float(re.search(r"Worstcase IR drop:\s*(\S+)", log).group(1))
    average = float(re.search(r"Average IR drop\s*:\s*(\S+)", log).group(1))
    nodes = []
    with open(f"{out}/ir/{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            drop = abs(float(row["Voltage"]) - supply)
            nodes.append((drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"])))
    if not nodes:
        sys.exit(f"ir_nodes: no nodes in {net}.voltage.csv")
    nodes.sort(reverse=True)
    over_half = sum(1 for node in nodes if node[0] > worst / 2)
    print(f"{net}: {total * 1e3:.1f} mW, {total / 0.63 * 1e3:.1f} mA, worst {worst * 1e3:.2f} mV "
          f"({worst / 0.63 * 100:.2f}%), average {average * 1e3:.2f} mV, {len(nodes)} pins, "
          f"{over_half} above half the worst")
    seen = set()
    for drop, inst, x, y in nodes:
        key = (round(x / 5), round(y / 5))
        if key in seen:
            continue
        seen.add(key)
        cell, watts = power.get(inst, ("?", 0.0))
        print(f"  {drop * 1e3:.2f} mV at {x:.1f} {y:.1f} um: {inst} ({cell}, {watts * 1e6:.1f} uW)")
        if len(seen) >= count:
            break

    # Cells within 5 um of the worst node, the clock tree's apart
    _, _, wx, wy = nodes[0]
    cells = {}
    for drop, inst, x, y in nodes:
        if abs(x - wx) <= 5 and abs(y - wy) <= 5 and inst in power:
            cells[inst] = power[inst]
    clock = sum(watts for inst, (cell, watts) in cells.items() if inst.startswith("clkbuf") or "icg" in inst)
    local = sum(watts for _, watts in cells.values())
    print(f"  within 5 um of the worst node: {len(cells)} cells, {local * 1e6:.1f} uW, "
          f"{clock * 1e6:.1f} uW of it in clock buffers and gates")
