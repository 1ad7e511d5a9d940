#!/usr/bin/env python3
"""The sign-off power check's per-instance table split between core_clk,
lnk_clk and leakage.

    power_domains.py INSTANCES.tsv FINAL.def [--total-mw POWER_MW]

A cell belongs to lnk_clk if it lies on that clock's tree (from the lnk_clk
pin to the registers) or in the data cone of a lnk_clk register or a
pass-through output (back from D, SI and the pt_out pins to the first
register, port or macro). Everything else, the SRAMs included, belongs to
core_clk. Leakage is a line of its own. With --total-mw, the sign-off
figure's part beyond the table (the SRAM power that the specification adds
to their views) goes to core_clk.
"""
import argparse
import importlib.util
import sys
from collections import defaultdict
from pathlib import Path

spec = importlib.util.spec_from_file_location("power_split", Path(__file__).with_name("power_split.py"))
power_split = importlib.util.module_from_spec(spec)
spec.loader.exec_module(power_split)

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
DATA_PINS = {"D", "SI"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("def_file")
    parser.add_argument("--total-mw", type=float)
    args = parser.parse_args()
    try:
        powers = power_split.read_table(args.table)
        masters, nets = power_split.read_def(args.def_file)
    except power_split.Failure as failure:
        print(f"FAIL power domains: {failure}")
        return 1

    unplaced = sorted(inst for inst in powers if inst not in masters)
    if unplaced:
        print(f"FAIL power domains: {len(unplaced)} instances of the table are not in the DEF, such as {unplaced[0]}")
        return 1

    pins = defaultdict(dict)
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pins[inst][pin] = net
            if pin in OUTPUTS or pin.startswith("rd_out"):
                driver[net] = inst
    loads = defaultdict(list)
    port_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            elif net not in driver or driver[net] != inst:
                loads[net].append((inst, pin))

    def kind(inst):
        return power_split.kind_of(masters[inst])

    # lnk_clk tree and registers
    if "lnk_clk" not in port_net:
        print("FAIL power domains: no lnk_clk pin in the DEF")
        return 1
    tree, registers = set(), set()
    queue = [port_net["lnk_clk"]]
    while queue:
        net = queue.pop()
        for inst, pin in loads[net]:
            if kind(inst) == "register":
                registers.add(inst)
            elif kind(inst) != "macro" and inst not in tree:
                tree.add(inst)
                queue.extend(pins[inst][p] for p in pins[inst] if p in OUTPUTS)
    if not registers:
        print("FAIL power domains: lnk_clk reaches no register")
        return 1

    # Data cones of the lnk_clk registers and of the pass-through outputs
    data = set()
    queue = [pins[r][p] for r in registers for p in DATA_PINS if p in pins[r]]
    queue += [net for name, net in port_net.items() if name.startswith("pt_out")]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        inst = driver[net]
        if kind(inst) in ("register", "macro") or inst in tree or inst in data:
            continue
        data.add(inst)
        queue.extend(n for p, n in pins[inst].items() if p not in OUTPUTS)

    sums = {"core_clk": [0.0, 0.0], "lnk_clk": [0.0, 0.0]}
    counts = {"core_clk": 0, "lnk_clk": 0}
    leakage = 0.0
    for inst, (cell, values) in powers.items():
        internal, switching, leak = (value * 1000.0 for value in values[:3])
        domain = "lnk_clk" if inst in tree or inst in registers or inst in data else "core_clk"
        sums[domain][0] += internal
        sums[domain][1] += switching
        counts[domain] += 1
        leakage += leak
    table = sum(sum(values) for values in sums.values()) + leakage

    print(f"Power by clock from {args.table}")
    print(f"{'part':<34} {'cells':>7} {'internal':>9} {'switching':>9} {'total mW':>9}")
    for domain in ("core_clk", "lnk_clk"):
        internal, switching = sums[domain]
        print(f"{domain + ' dynamic':<34} {counts[domain]:>7d} {internal:>9.3f} {switching:>9.3f} {internal + switching:>9.3f}")
    print(f"{'leakage, every cell and SRAM':<34} {len(powers):>7d} {'':>9} {'':>9} {leakage:>9.3f}")
    print(f"{'table total':<34} {'':>7} {'':>9} {'':>9} {table:>9.3f}")
    if args.total_mw is not None:
        extra = args.total_mw - table
        print(f"{'SRAM power added by the spec':<34} {'':>7} {'':>9} {'':>9} {extra:>9.3f}")
        print(f"{'sign-off total, core_clk part':<34} {'':>7} {'':>9} {'':>9} {sum(sums['core_clk']) + extra:>9.3f}")
        print(f"{'sign-off total':<34} {'':>7} {'':>9} {'':>9} {args.total_mw:>9.3f}")
    print(f"lnk_clk: {len(registers)} registers, {len(tree)} tree cells, {len(data)} data cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
