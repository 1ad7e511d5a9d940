#!/usr/bin/env python3
# Workload power of the per-instance table, by the categories of a power review

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ("core_clk", "lnk_clk", "scan_clk")
WIDE_REGISTERS = ("entry_data", "tx_data", "second_beat", "waiting_beat", "entry_beat", "first_beat",
                  "capture_data", "egr_data", "cfg_resp_word", "request_data", "table_flip_data",
                  "cfg_table_rdata", "entry_mask")

# Cell kinds by master name
KINDS = (
    ("fakeram", "macro"),
    ("FILLER", "physical"),
    ("DECAP", "physical"),
    ("TAPCELL", "physical"),
    ("ASYNC_DFF", "register"),
    ("DFF", "register"),
    ("SDF", "register"),
    ("DHL", "register"),
    ("DLL", "register"),
    ("ICG", "gate"),
    ("BUF", "buffer"),
    ("HB", "buffer"),
    ("INV", "inverter"),
    ("CKINVDC", "inverter"),
    ("A2O1A1", "logic"),
    ("O2A1O1", "logic"),
    ("AND", "logic"),
    ("NAND", "logic"),
    ("OR", "logic"),
    ("NOR", "logic"),
    ("XOR", "logic"),
    ("XNOR", "logic"),
    ("AO", "logic"),
    ("OA", "logic"),
    ("FA", "logic"),
    ("HA", "logic"),
    ("MAJ", "logic"),
    ("TIE", "logic"),
)
OUTPUT_PINS = ("Y", "GCLK", "QN", "Q")
HOLD_BUFFER = re.compile(r"hold[0-9]+$")
CLOCK_PINS = {"register": "CLK", "macro": "clk"}
HEADING = "{:<28} {:>7} {:>9} {:>9} {:>9} {:>9} {:>6}"
LINE = "{:<28} {:>7d} {:>9.3f} {:>9.3f} {:>9.3f} {:>9.3f} {:>5.1f}%"


class Failure(Exception):
    pass


def kind_of(master):
    for prefix, kind in KINDS:
        if master.startswith(prefix):
            return kind
    return None


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
            try:
                powers = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power is not a number")
            if fields[0] in rows:
                raise Failure(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], powers)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def section_count(line, path, number):
    tokens = line.split()
    if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
        raise Failure(f"{path} line {number}: cannot read the section count")
    return int(tokens[1])


def read_def(path):
    masters = {}
    nets = {}
    section = None
    net = None
    routing = False
    declared = {}
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    declared[section] = section_count(text, path, number)
                elif text.startswith("NETS "):
                    section = "NETS"
                    declared[section] = section_count(text, path, number)
                continue
            if text == f"END {section}":
                if net is not None:
                    raise Failure(f"{path} line {number}: net {net} has no closing ';'")
                section = None
                continue

            # Components, one per statement
            if section == "COMPONENTS":
                tokens = text.split()
                if tokens[:1] == ["-"] and len(tokens) >= 3:
                    name = tokens[1].replace("\\", "")
                    if name in masters:
                        raise Failure(f"{path} line {number}: component {name} is placed twice")
                    masters[name] = tokens[2]
                elif not text.startswith("+"):
                    raise Failure(f"{path} line {number}: cannot read the component")
                continue

            # Nets: the connections come before the first '+', the routing after it
            if text.startswith("- "):
                if net is not None:
                    raise Failure(f"{path} line {number}: net {net} has no closing ';'")
                tokens = text.split()
                net = tokens[1]
                if net in nets:
                    raise Failure(f"{path} line {number}: net {net} is listed twice")
                nets[net] = []
                tokens = tokens[2:]
                routing = False
            elif net is None:
                raise Failure(f"{path} line {number}: cannot read the net")
            elif routing:
                if not (text.startswith("+") or text.startswith("NEW")):
                    raise Failure(f"{path} line {number}: cannot read the routing of net {net}")
                if text.endswith(";"):
                    net = None
                continue
            else:
                tokens = text.split()
            closed = tokens[-1:] == [";"]
            if closed:
                tokens = tokens[:-1]
            if "+" in tokens:
                routing = True
                tokens = tokens[:tokens.index("+")]
            if len(tokens) % 4 or any(tokens[i] != "(" or tokens[i + 3] != ")" for i in range(0, len(tokens), 4)):
                raise Failure(f"{path} line {number}: cannot read the connections of net {net}")
            for i in range(0, len(tokens), 4):
                nets[net].append((tokens[i + 1].replace("\\", ""), tokens[i + 2]))
            if closed or text.endswith(";"):
                net = None

    for name, found in (("COMPONENTS", masters), ("NETS", nets)):
        if name not in declared:
            raise Failure(f"{path}: no {name} section")
        if declared[name] != len(found):
            raise Failure(f"{path}: {name} declares {declared[name]} entries and holds {len(found)}")
    return masters, nets


def trace_clocks(masters, nets):
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    kinds = {name: kind_of(master) for name, master in masters.items()}

    def follow(instance, pin, queue):
        net = net_of.get((instance, pin))
        if net is not None:
            queue.append(net)

    # Breadth-first from the ports through buffers, inverters, gates and muxes
    queue = []
    for port in CLOCK_PORTS:
        if ("PIN", port) not in net_of:
            raise Failure(f"clock port {port} is on no net of the DEF")
        queue.append(net_of[("PIN", port)])
    roles = {}
    mux_inputs = {}
    sinks = {}
    strays = []
    visited = set()
    while queue:
        net = queue.pop(0)
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN" or pin in OUTPUT_PINS:
                continue
            kind = kinds.get(instance)
            if kind in ("buffer", "inverter") and pin == "A":
                roles[instance] = "tree"
                follow(instance, "Y", queue)
            elif kind == "gate" and pin == "CLK":
                roles[instance] = "gate"
                follow(instance, "GCLK", queue)

            # The test muxes are AND-OR cells with a clock on A1 and B1 and a static select
            elif masters.get(instance, "").startswith("AO22") and pin in ("A1", "B1"):
                mux_inputs.setdefault(instance, set()).add(pin)
                if mux_inputs[instance] == {"A1", "B1"}:
                    roles[instance] = "mux"
                    follow(instance, "Y", queue)
            elif kind in CLOCK_PINS and pin == CLOCK_PINS[kind]:
                sinks.setdefault(net, []).append(instance)
            else:
                strays.append(f"{instance} {pin}")
    strays += [f"{name} {' '.join(sorted(pins))}" for name, pins in mux_inputs.items() if name not in roles]
    if strays:
        raise Failure(f"a clock reaches {len(strays)} pins that are no clock input, first {strays[0]}")

    # The select inverter of each mux belongs to it
    for mux in [name for name, role in roles.items() if role == "mux"]:
        select = nets.get(net_of.get((mux, "A2")), [])
        drivers = [name for name, pin in select if pin in OUTPUT_PINS and kinds.get(name) == "inverter"]
        for name in drivers:
            roles[name] = "mux"

    # Leaves: tree cells whose output reaches register or SRAM clock pins only
    leaves = {}
    for name, role in roles.items():
        net = net_of.get((name, "Y"))
        if role == "tree" and net in sinks and len(sinks[net]) == len(nets[net]) - 1:
            leaves[name] = sinks[net]
    return roles, leaves


def add(sums, key, powers):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for i, power in enumerate(powers):
        entry[i + 1] += power * 1e3


# A bank digit may follow the register name (entry_beat0), other suffixes may not (entry_mask_valid)
def is_wide(name):
    register = name.rsplit(".", 1)[-1].split("[")[0].split("$")[0]
    return register.rstrip("0123456789") in WIDE_REGISTERS


def main():
    parser = argparse.ArgumentParser(description="Workload power by category")
    parser.add_argument("table", nargs="?", default=os.path.join(ROOT, "build/signoff/mru/power/instances.tsv"))
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, "build/flow/6_final.def"))
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        masters, nets = read_def(args.def_file)

        # Same instances and cells on both sides, fillers aside
        for name, (cell, _) in rows.items():
            if name not in masters:
                if kind_of(cell) != "physical":
                    raise Failure(f"{name} ({cell}) of the table is not in the DEF")
            elif masters[name] != cell:
                raise Failure(f"{name} is a {cell} in the table and a {masters[name]} in the DEF")
        for name, master in masters.items():
            if name not in rows and kind_of(master) != "physical":
                raise Failure(f"{name} ({master}) of the DEF is not in the table")

        roles, leaves = trace_clocks(masters, nets)
    except (OSError, Failure) as error:
        print(f"FAIL power split: {error}")
        return 1

    # Categories
    categories = {}
    for name, (cell, powers) in rows.items():
        kind = kind_of(cell)
        role = roles.get(name)
        if kind is None:
            print(f"FAIL power split: cannot classify {name} ({cell})")
            return 1
        if role == "mux":
            category = "test muxes"
        elif role == "gate" or kind == "gate":
            category = "clock gates"
        elif role == "tree":
            category = "tree buffers and inverters"
        elif kind == "buffer" and HOLD_BUFFER.match(name):
            category = "hold buffers"
        else:
            category = {"macro": "macros", "register": "registers", "buffer": "buffers", "inverter": "inverters",
                        "logic": "other logic", "physical": "fillers, taps, decaps"}[kind]
        add(categories, category, powers)

    # Sums against the table, cells and every column
    columns = [sum(powers[i] for _, powers in rows.values()) * 1e3 for i in range(4)]
    total = columns[3]
    summed = [sum(values) for values in zip(*categories.values())]
    if summed[0] != len(rows):
        print(f"FAIL power split: the categories hold {summed[0]} cells and the table {len(rows)}")
        return 1
    for title, category_sum, table_sum in zip(("internal", "switching", "leakage", "total"), summed[1:], columns):
        if abs(category_sum - table_sum) > 0.01:
            print(f"FAIL power split: the categories sum to {category_sum:.3f} mW {title} and the table to {table_sum:.3f} mW")
            return 1

    groups = (
        ("macros", ["macros"]),
        ("clock network", ["test muxes", "tree buffers and inverters", "clock gates"]),
        ("registers", ["registers"]),
        ("combinational logic", ["buffers", "inverters", "other logic"]),
        ("hold buffers", ["hold buffers"]),
        ("fillers, taps, decaps", ["fillers, taps, decaps"]),
    )
    print(HEADING.format("category", "cells", "internal", "switching", "leakage", "total", "share"))
    print(HEADING.format("", "", "mW", "mW", "mW", "mW", ""))
    for title, members in groups:
        entries = [categories.get(member, [0, 0.0, 0.0, 0.0, 0.0]) for member in members]
        sums = [sum(values) for values in zip(*entries)]
        print(LINE.format(title, *sums, 100.0 * sums[4] / total))
        if len(members) > 1:
            for member, entry in zip(members, entries):
                print(LINE.format("  " + member, *entry, 100.0 * entry[4] / total))
    print(LINE.format("total", len(rows), *columns, 100.0))

    # Wide beat registers
    registers = {}
    for name, (cell, powers) in rows.items():
        if kind_of(cell) == "register":
            add(registers, "wide beat registers" if is_wide(name) else "other registers", powers)
    register_power = sum(entry[4] for entry in registers.values())
    print()
    print(HEADING.format("registers", "flops", "", "", "", "", "share"))
    for title in ("wide beat registers", "other registers"):
        entry = registers.get(title, [0, 0.0, 0.0, 0.0, 0.0])
        print(LINE.format(title, *entry, 100.0 * entry[4] / register_power if register_power else 0.0))

    # Leaf buffers by the flops they clock
    leaf_groups = {}
    for name, loads in leaves.items():
        wide = sum(is_wide(load) for load in loads)
        title = "wide beat flops only" if wide == len(loads) else "other loads only" if wide == 0 else "both"
        add(leaf_groups, title, rows[name][1])
    clock_power = sum(categories.get(member, [0, 0.0, 0.0, 0.0, 0.0])[4] for member in groups[1][1])
    print()
    print(HEADING.format("clock leaf buffers driving", "cells", "", "", "", "", "share"))
    for title in ("wide beat flops only", "other loads only", "both"):
        entry = leaf_groups.get(title, [0, 0.0, 0.0, 0.0, 0.0])
        print(LINE.format(title, *entry, 100.0 * entry[4] / clock_power if clock_power else 0.0))
    print("Shares are of the total, of the register power and of the clock network power.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
