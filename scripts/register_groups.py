#!/usr/bin/env python3
"""Register groups of a synthesized mru netlist: width, clock branch and load.

    python3 scripts/register_groups.py build/synth [--min-width 32]

Reads registers.tsv and mru.v of a synthesis folder and prints one line per
register group (the register's name without its bit index), then the totals
that the plan's size table uses.
"""
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL register groups: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("synth", help="synthesis folder with registers.tsv, mru.v and results.txt")
parser.add_argument("--min-width", type=int, default=32)
args = parser.parse_args()

# Netlist: each instance's cell and pin nets
instances = {}
try:
    text = open(f"{args.synth}/mru.v").read()
except OSError as error:
    fail(str(error))
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
    instances[name.lstrip("\\")] = (cell, pins)
if not instances:
    fail("no instances in the netlist")

# Clock gates by the net they drive
gate_of = {}
for name, (cell, pins) in instances.items():
    if cell.startswith("ICG"):
        gate_of[pins["GCLK"]] = name

def clock_of(instance):
    """The gate behind a flop's clock, and whether that gate is local."""
    net = instances[instance][1].get("CLK")
    gate = gate_of.get(net, "")
    if not gate:
        return "ungated", ""
    if ".u_clocks." in f".{gate}" or gate.startswith("u_clocks."):
        return gate.split(".")[1].replace("u_gate_", ""), ""
    upstream = gate_of.get(instances[gate][1]["CLK"], "")
    region = upstream.split(".")[1].replace("u_gate_", "") if upstream else "ungated"
    return region, gate


# Register record: source bit, fate, instance
groups = defaultdict(list)
try:
    lines = open(f"{args.synth}/registers.tsv").read().splitlines()
except OSError as error:
    fail(str(error))
for line in lines:
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"unparsed register line: {line}")
    source, fate, instance = fields[:3]
    if fate != "kept":
        continue
    if instance not in instances:
        fail(f"register {instance} is not in the netlist")
    group = re.sub(r"\[\d+\]$", "", source)
    groups[(group, clock_of(instance))].append(instance)


rows = []
totals = defaultdict(int)
units = defaultdict(lambda: defaultdict(int))
for (group, (region, local_gate)), members in sorted(groups.items()):
    kinds = {re.sub(r".*\$", "", member) for member in members}
    enabled = any("E" in kind.split("_")[1] for kind in kinds)
    width = len(members)
    unit = re.sub(r"\d+$", "", group.split(".")[0])
    units[unit]["registers"] += width
    if enabled:
        units[unit]["with enable"] += width
    if local_gate:
        units[unit]["behind a local gate"] += width
    totals["registers"] += width
    if enabled:
        totals["with enable"] += width
    if local_gate:
        totals["behind a local gate"] += width
    load = "local gate" if local_gate else ("multiplexer" if enabled else "every cycle")
    if width >= args.min_width and (enabled or local_gate):
        rows.append((group, width, region, load, local_gate))

print(f"{'register':36} {'width':>5}  {'branch':8} {'load':12} gate")
for group, width, region, load, gate in rows:
    print(f"{group:36} {width:5d}  {region:8} {load:12} {gate}")
print()

print(f"{'unit':14} {'registers':>9} {'with enable':>11} {'behind a local gate':>19}")
for unit, counts in sorted(units.items()):
    print(f"{unit:14} {counts['registers']:9d} {counts['with enable']:11d} {counts['behind a local gate']:19d}")
print()

cells = re.search(r"^cells (\d+)", open(f"{args.synth}/results.txt").read(), re.M)
if not cells:
    fail("no cell count in results.txt")
local_gates = {gate for net, gate in gate_of.items() if not gate.startswith("u_clocks.")}
print(f"registers {totals['registers']}, with enable {totals['with enable']}, "
      f"behind a local gate {totals['behind a local gate']}, local gates {len(local_gates)}, "
      f"cells {cells.group(1)}")
