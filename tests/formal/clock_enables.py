#!/usr/bin/env python3
"""Rewrite the kit clock gates of a flat Yosys JSON netlist, regional and local, as clock enables.

Each kit clock gate (ICGx1_ASAP7_75t_L, a blackbox here) passes a rising edge of CLK when ENA or
SE was high while CLK was low before it. In a design whose every flip-flop is clocked by one
root, directly or through such gates, a flip-flop behind a gate on the root therefore takes D at
the root's edge exactly when ENA | SE is high before that edge, and keeps Q otherwise. A local
gate whose CLK is a regional gate's output passes an edge only when the regional gate does, and
its own enable has been settled while that gated clock was low, so a flip-flop behind it takes D
exactly when both enables are high; the rewrite follows such chains to the root and uses the AND
of the enables along them. This script moves each such flip-flop ($dff) and memory write port
($memwr_v2) onto the root and adds that enable: a multiplexer in front of D, an AND on the write
enable. Each gate itself is replaced by CLK & (ENA | SE), so that a gated clock that leaves the
scope stays driven.

A memory kept as a cell (a blackbox, cut out of the proof) is not rewritten: its clock pin's
enable is noted in the cell's attribute formal_enable (the gate's name, whose enable at the root
is the net formal_enable.GATE, or 1 for an ungated clock) for the miter, which compares what the
memory is asked to do.

Any other cell whose clock input is a gated clock, a flip-flop on a falling edge, or gates that
clock each other in a loop stop the script with an error: the rewrite would not hold for them.

Usage: clock_enables.py IN.json OUT.json MODULE...
"""

import json
import sys

GATE = "ICGx1_ASAP7_75t_L"
MEMORIES = ("fakeram7_256x256", "fakeram_32x46", "fakeram7_2048x39")


def binary(value, width=32):
    return format(value, f"0{width}b")


def logic_cell(kind, a, b, y):
    return {"hide_name": 1, "type": kind,
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]}}


def main():
    src, dst, modules = sys.argv[1], sys.argv[2], sys.argv[3:]
    design = json.load(open(src))
    next_bit = 2 + max(b for m in design["modules"].values() for n in m.get("netnames", {}).values()
                       for b in n["bits"] if isinstance(b, int))
    report = []

    def new_bits(n):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + n))
        next_bit += n
        return bits

    for name in modules:
        mod = design["modules"][name]
        cells = mod["cells"]
        gates = {n: c for n, c in cells.items() if c["type"] == GATE}
        # each gate's own enable, ENA | SE
        own = {}
        for gname, gate in gates.items():
            conn = gate["connections"]
            (gclk,), (clk,), (ena,), (se,) = conn["GCLK"], conn["CLK"], conn["ENA"], conn["SE"]
            enable = new_bits(1)[0]
            cells[f"$formal_own${gname}"] = logic_cell("$or", ena, se, enable)
            own[gclk] = (clk, enable, gname)

        # enables at the root, through the chain of gates above each one
        gated = {}

        def resolve(gclk, seen):
            if gclk in gated:
                return gated[gclk]
            clk, enable, gname = own[gclk]
            if gname in seen:
                raise SystemExit(f"{name}: gates {', '.join(sorted(seen))} clock each other")
            if clk not in own:
                gated[gclk] = (clk, enable, gname, None)
                return gated[gclk]
            root, upper, _, _ = resolve(clk, seen | {gname})
            combined = new_bits(1)[0]
            cells[f"$formal_enable${gname}"] = logic_cell("$and", upper, enable, combined)
            gated[gclk] = (root, combined, gname, own[clk][2])
            return gated[gclk]

        for gclk in own:
            resolve(gclk, set())
        for gclk, (root, enable, gname, _) in gated.items():
            mod["netnames"][f"formal_enable.{gname}"] = {"hide_name": 0, "bits": [enable],
                                                        "attributes": {}}
        counts = {g: [0, 0] for g in gates}
        for cname, cell in list(cells.items()):
            conn = cell["connections"]
            if cell["type"] in MEMORIES:
                (clk,) = conn["clk"]
                cell.setdefault("attributes", {})["formal_enable"] = \
                    gated[clk][2] if clk in gated else "1"
                continue
            clock = conn.get("CLK") or conn.get("C")
            if cell["type"] == GATE or not clock:
                continue
            gated_bits = [b for b in clock if b in gated]
            if not gated_bits:
                continue
            (gclk,) = clock
            clk, enable, gname, _ = gated[gclk]
            if cell["type"] == "$dff":
                if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                    raise SystemExit(f"{name}: {cname} takes a falling edge of gate {gname}")
                width = len(conn["D"])
                d = new_bits(width)
                cells[f"$formal_hold${cname}"] = {
                    "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": binary(width)},
                    "attributes": {}, "port_directions": {"A": "input", "B": "input", "S": "input",
                                                          "Y": "output"},
                    "connections": {"A": conn["Q"], "B": conn["D"], "S": [enable], "Y": d}}
                conn["D"] = d
                conn["CLK"] = [clk]
                counts[gname][0] += width
            elif cell["type"] == "$memwr_v2":
                if int(cell["parameters"]["CLK_ENABLE"], 2) != 1 or \
                        int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                    raise SystemExit(f"{name}: write port {cname} is not on a rising edge")
                width = len(conn["EN"])
                en = new_bits(width)
                cells[f"$formal_write${cname}"] = {
                    "hide_name": 1, "type": "$and",
                    "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0),
                                   "A_WIDTH": binary(width), "B_WIDTH": binary(width),
                                   "Y_WIDTH": binary(width)},
                    "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": conn["EN"], "B": [enable] * width, "Y": en}}
                conn["EN"] = en
                conn["CLK"] = [clk]
                counts[gname][1] += 1
            elif cell["type"] == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2) == 0:
                continue
            else:
                raise SystemExit(f"{name}: {cname} ({cell['type']}) is clocked by gate {gname}")
        for gname, gate in gates.items():
            conn = gate["connections"]
            clk, enable, _ = own[conn["GCLK"][0]]
            upper = gated[conn["GCLK"][0]][3]
            cells[gname] = dict(logic_cell("$and", clk, enable, conn["GCLK"][0]), hide_name=0,
                                attributes=gate.get("attributes", {}))
            where = f" under {upper}" if upper else ""
            report.append(f"{name}: gate {gname}{where}: {counts[gname][0]} flip-flop bits and "
                          f"{counts[gname][1]} memory write ports take its enable")
    design["modules"].pop(GATE, None)
    json.dump(design, open(dst, "w"))
    print("\n".join(report))


if __name__ == "__main__":
    main()
