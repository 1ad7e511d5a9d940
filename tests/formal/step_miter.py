#!/usr/bin/env python3
"""Build the state-sharing miter of two flat copies of one design (Yosys JSON).

The two copies have the same flip-flops and memories by name (the changed copy differs in its
logic only). The result holds the original copy as it is and, beside it, the changed copy's
logic with every flip-flop and memory taken out: the changed logic reads the original's
flip-flops, inputs and memories (its read ports become further read ports of the original's
memory). One assertion says that in every step both copies give the same next value to every
flip-flop, make the same writes to every memory (per write port: the same enables, and where a
bit is enabled the same data and address), and give the same value to every output.

A kit memory that the proof keeps as a cell (no model read) is cut out: both copies read the
same free value from it in every step, and the assertion compares what each copy asks of it in
that step (chip enable with the clock gate's enable; where enabled, the write enable and the
address; where writing, the data). Equal requests give equal contents and reads, so a free read
value covers whatever the memory returns. Proved for every state that the original reaches, it shows that the
changed design steps through exactly the original's states and outputs from the common start,
so no output can tell them apart.

A proof may name flip-flops that are allowed to differ (--separate REGEX...): the changed
copy then keeps its own of each, their next values are not compared, and the proof has to show
that their difference never reaches any other flip-flop, memory or output.

A memory cell named with --free-reads keeps a read register in each copy instead: it loads one
free word, the same for both copies, in each step in which that copy enables the memory, and where
both copies read in one step their addresses are compared; the chip enables are then not compared.

A memory cell named with --stale-reads keeps the original's read register alone, loaded as for
--free-reads, and a stale flag. The flag clears in a step in which both copies read (their
addresses are compared) and sets in a step in which only one of them reads. While it is set, the
changed copy sees a new free word in every step in place of the original's read data. This
covers whatever the changed copy's own read register could hold then, so a proof holds for the
real pair of read registers too, and the invariant needs one flag rather than a relation between
two words.

Usage: step_miter.py IN.json OUT.json ORIGINAL CHANGED NEW_MODULE [--separate REGEX...]
       [--free-reads CELL...] [--stale-reads CELL...]
"""

import json
import re
import sys

STATE = {"$dff", "$ff"}
MEMORY = "$mem_v2"
CUT = ("fakeram7_256x256", "fakeram_32x46", "fakeram7_2048x39")
REFUSED = {"$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
           "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$memwr", "$memwr_v2",
           "$memrd", "$memrd_v2", "$meminit", "$meminit_v2"}


def binary(value, width=32):
    return format(value, f"0{width}b")


def main():
    src, dst, gold_name, changed_name, new_name = sys.argv[1:6]
    separate, free_reads, stale_reads, key = [], [], [], None
    for arg in sys.argv[6:]:
        if arg in ("--separate", "--free-reads", "--stale-reads"):
            key = arg
        elif key == "--separate":
            separate.append(arg)
        elif key == "--free-reads":
            free_reads.append(arg)
        elif key == "--stale-reads":
            stale_reads.append(arg)
        else:
            raise SystemExit(f"argument not read: {arg}")
    design = json.load(open(src))
    gold = design["modules"][gold_name]
    changed = design["modules"][changed_name]
    for name, mod in ((gold_name, gold), (changed_name, changed)):
        bad = sorted({c["type"] for c in mod["cells"].values() if c["type"] in REFUSED})
        if bad:
            raise SystemExit(f"{name} holds state cells that this miter does not read: {bad}")

    next_bit = 2 + max(b for m in design["modules"].values() for n in m["netnames"].values()
                       for b in n["bits"] if isinstance(b, int))
    mapping = {}

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    # inputs and flip-flop outputs of the changed copy are those of the original
    for pname, port in changed["ports"].items():
        if port["direction"] == "input":
            gbits = gold["ports"][pname]["bits"]
            for cb, gb in zip(port["bits"], gbits):
                if isinstance(cb, int):
                    mapping[cb] = gb
    def by_key(mod, name):
        # flip-flops that Yosys made from memory words carry a serial number at the end
        ffs = {}
        for n, c in mod["cells"].items():
            if c["type"] in STATE:
                key = re.sub(r"\$\d+$", "", n) if n.startswith("$memory") else n
                if key in ffs:
                    raise SystemExit(f"{name}: two flip-flops named {key}")
                ffs[key] = c
        return ffs

    gold_ffs = by_key(gold, gold_name)
    changed_ffs = by_key(changed, changed_name)
    # a flip-flop is named by its cell and by the nets that its output drives
    q_names = {}
    for net, info in changed["netnames"].items():
        for b in info["bits"]:
            q_names.setdefault(b, set()).add(net)

    def label(key):
        bits = changed_ffs[key]["connections"]["Q"]
        return " ".join([key] + sorted({n for b in bits for n in q_names.get(b, ())}))

    own = {k for k in changed_ffs if any(re.search(r, label(k)) for r in separate)}
    own_names = {}
    for n, c in changed["cells"].items():
        if c["type"] in STATE:
            key = re.sub(r"\$\d+$", "", n) if n.startswith("$memory") else n
            if key in own:
                own_names[key] = n
    for r in separate:
        if not any(re.search(r, label(k)) for k in changed_ffs):
            raise SystemExit(f"--separate {r} matches no flip-flop")
    if set(gold_ffs) != set(changed_ffs):
        only = sorted(set(gold_ffs) ^ set(changed_ffs))
        raise SystemExit(f"the copies' flip-flops differ: {only[:10]}")
    for name, cell in changed_ffs.items():
        if name in own:
            continue
        gq = gold_ffs[name]["connections"]["Q"]
        cq = cell["connections"]["Q"]
        if len(gq) != len(cq):
            raise SystemExit(f"flip-flop {name} differs in width")
        for cb, gb in zip(cq, gq):
            if isinstance(cb, int):
                if cb in mapping and mapping[cb] != gb:
                    raise SystemExit(f"flip-flop {name}: a bit is driven twice")
                mapping[cb] = gb

    gold_mems = {n: c for n, c in gold["cells"].items() if c["type"] == MEMORY}
    changed_mems = {n: c for n, c in changed["cells"].items() if c["type"] == MEMORY}
    if set(gold_mems) != set(changed_mems):
        raise SystemExit(f"the copies' memories differ: {sorted(set(gold_mems) ^ set(changed_mems))}")
    for name, cell in changed_mems.items():
        g = gold_mems[name]
        for key in ("WIDTH", "ABITS", "SIZE", "OFFSET", "WR_PORTS", "RD_PORTS"):
            if g["parameters"][key] != cell["parameters"][key]:
                raise SystemExit(f"memory {name} differs in {key}")
        if int(cell["parameters"]["RD_CLK_ENABLE"] or "0", 2) != 0:
            raise SystemExit(f"memory {name} has a clocked read port")

    gold_cut = {n: c for n, c in gold["cells"].items() if c["type"] in CUT}
    changed_cut = {n: c for n, c in changed["cells"].items() if c["type"] in CUT}
    if set(gold_cut) != set(changed_cut):
        raise SystemExit("the copies' memory cells differ")
    for option, names in (("--free-reads", free_reads), ("--stale-reads", stale_reads)):
        for name in names:
            if name not in gold_cut:
                raise SystemExit(f"{option} {name}: no such memory cell")
    if set(free_reads) & set(stale_reads):
        raise SystemExit("a memory cell is named with both --free-reads and --stale-reads")
    own_reads = set(free_reads) | set(stale_reads)
    for name, cell in changed_cut.items():
        if name in own_reads:
            continue
        for cb, gb in zip(cell["connections"]["rd_out"], gold_cut[name]["connections"]["rd_out"]):
            mapping[cb] = gb

    def remap(bits):
        out = []
        for b in bits:
            if isinstance(b, int):
                if b not in mapping:
                    mapping[b] = fresh()
                out.append(mapping[b])
            else:
                out.append(b)
        return out

    cells = dict(gold["cells"])
    # the changed logic, without its flip-flops and without its copies of the harness's checks
    for name, cell in changed["cells"].items():
        if cell["type"] in (MEMORY, "$check") or cell["type"] in CUT:
            continue
        if cell["type"] in STATE and name not in own_names.values():
            continue
        new = dict(cell)
        new["connections"] = {p: remap(b) for p, b in cell["connections"].items()}
        cells[f"changed.{name}"] = new

    differ = []
    netnames_extra = {}

    def compare(a, b, label):
        y = fresh()
        cells[f"$formal_compare${label}"] = {
            "hide_name": 1, "type": "$ne",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(a)),
                           "B_WIDTH": binary(len(b)), "Y_WIDTH": binary(1)},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": a, "B": b, "Y": [y]}}
        netnames_extra[f"formal_differ.{label}"] = {"hide_name": 0, "bits": [y], "attributes": {}}
        differ.append(y)

    for name, cell in gold_ffs.items():
        if name not in own:
            compare(cell["connections"]["D"], remap(changed_ffs[name]["connections"]["D"]),
                    f"next.{name}")
    def make(kind, params, conn, label, width_out):
        out = [fresh() for _ in range(width_out)]
        ports = {k: "input" for k in conn}
        ports["Y"] = "output"
        conn = dict(conn)
        conn["Y"] = out
        cells[f"$formal_{label}"] = {"hide_name": 1, "type": kind, "parameters": params,
                                     "attributes": {}, "port_directions": ports,
                                     "connections": conn}
        return out

    def dff(label, clk, d, q):
        cells[f"$formal_{label}"] = {
            "hide_name": 1, "type": "$dff",
            "parameters": {"CLK_POLARITY": binary(1), "WIDTH": binary(len(q))},
            "attributes": {}, "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": clk, "D": d, "Q": q}}

    def logic(kind, a, b, label):
        return make(kind, {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(a)),
                           "B_WIDTH": binary(len(b)), "Y_WIDTH": binary(len(a))},
                    {"A": a, "B": b}, label, len(a))

    for name, cell in changed_mems.items():
        g = gold_mems[name]
        gp = g["parameters"]
        width = int(gp["WIDTH"], 2)
        abits = int(gp["ABITS"], 2)
        ports = int(gp["WR_PORTS"], 2)
        gc, cc = g["connections"], cell["connections"]
        cc = {p: remap(b) for p, b in cc.items() if p.startswith("WR_") or p.startswith("RD_")}
        for i in range(ports):
            ge, ce = gc["WR_EN"][i * width:(i + 1) * width], cc["WR_EN"][i * width:(i + 1) * width]
            gd, cd = gc["WR_DATA"][i * width:(i + 1) * width], cc["WR_DATA"][i * width:(i + 1) * width]
            ga, ca = gc["WR_ADDR"][i * abits:(i + 1) * abits], cc["WR_ADDR"][i * abits:(i + 1) * abits]
            label = f"{name}.write{i}"
            compare(ge, ce, f"{label}.enable")
            compare(logic("$and", gd, ge, f"{label}.gold_data"),
                    logic("$and", cd, ce, f"{label}.changed_data"), f"{label}.data")
            anyw = make("$reduce_or", {"A_SIGNED": binary(0), "A_WIDTH": binary(width),
                                       "Y_WIDTH": binary(1)}, {"A": ge}, f"{label}.any", 1)
            compare(logic("$and", ga, anyw * abits, f"{label}.gold_address"),
                    logic("$and", ca, anyw * abits, f"{label}.changed_address"), f"{label}.address")
        # the changed copy's read ports become further read ports of the original's memory
        rd_gold = int(gp["RD_PORTS"], 2)
        rd_new = int(cell["parameters"]["RD_PORTS"], 2)
        cp = cell["parameters"]
        new = dict(g)
        new["parameters"] = dict(gp)
        new["connections"] = dict(gc)
        for key in ("RD_CLK_ENABLE", "RD_CLK_POLARITY", "RD_WIDE_CONTINUATION", "RD_CE_OVER_SRST",
                    "RD_TRANSPARENCY_MASK", "RD_COLLISION_X_MASK", "RD_ARST_VALUE",
                    "RD_SRST_VALUE", "RD_INIT_VALUE"):
            new["parameters"][key] = cp[key] + gp[key]
        new["parameters"]["RD_PORTS"] = binary(rd_gold + rd_new)
        for key in ("RD_CLK", "RD_EN", "RD_ARST", "RD_SRST", "RD_ADDR", "RD_DATA"):
            new["connections"][key] = gc[key] + cc[key]
        cells[name] = new

    for name, g in gold_cut.items():
        c = changed_cut[name]
        gc, cc = g["connections"], {p: remap(b) for p, b in c["connections"].items()}
        def enable(cell, mod):
            gate = cell["attributes"].get("formal_enable", "1")
            if gate == "1":
                return ["1"]
            return mod["netnames"]["formal_enable." + gate]["bits"]
        ge = logic("$and", gc["ce_in"], enable(g, gold), f"{name}.gold_enable")
        ce = logic("$and", cc["ce_in"], remap(enable(c, changed)), f"{name}.changed_enable")
        if name in free_reads:
            # Each copy keeps its read register, loaded with one free word per step when it
            # reads; where both read in a step they must ask for the same address, and the
            # writes below must match, so the word they both get is one that the memory gives.
            word = [fresh() for _ in gc["rd_out"]]
            for label, en, q in (("gold", ge, gc["rd_out"]), ("changed", ce, cc["rd_out"])):
                d = make("$mux", {"WIDTH": binary(len(q))}, {"A": q, "B": word, "S": en},
                         f"{name}.{label}_read_next", len(q))
                cells[f"$formal_{name}.{label}_read"] = {
                    "hide_name": 1, "type": "$dff",
                    "parameters": {"CLK_POLARITY": binary(1), "WIDTH": binary(len(q))},
                    "attributes": {}, "port_directions": {"CLK": "input", "D": "input",
                                                          "Q": "output"},
                    "connections": {"CLK": gc["clk"], "D": d, "Q": q}}
        if name in stale_reads:
            word = [fresh() for _ in gc["rd_out"]]
            d = make("$mux", {"WIDTH": binary(len(word))}, {"A": gc["rd_out"], "B": word, "S": ge},
                     f"{name}.gold_read_next", len(word))
            dff(f"{name}.gold_read", gc["clk"], d, gc["rd_out"])

            # stale flag: cleared when both copies read, set when one reads alone
            stale = [fresh()]
            either = logic("$or", ge, ce, f"{name}.either_read")
            both_now = logic("$and", ge, ce, f"{name}.both_read_now")
            not_both = make("$not", {"A_SIGNED": binary(0), "A_WIDTH": binary(1),
                                     "Y_WIDTH": binary(1)}, {"A": both_now},
                            f"{name}.not_both_read", 1)
            stale_next = make("$mux", {"WIDTH": binary(1)}, {"A": stale, "B": not_both,
                                                              "S": either},
                              f"{name}.stale_next", 1)
            dff(f"{name}.stale", gc["clk"], stale_next, stale)
            netnames_extra[f"formal_stale.{name}"] = {"hide_name": 0, "bits": stale,
                                                      "attributes": {}}

            # the changed copy sees the original's word, or any word while stale
            other = [fresh() for _ in gc["rd_out"]]
            cells[f"$formal_{name}.changed_read"] = {
                "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": binary(len(other))},
                "attributes": {}, "port_directions": {"A": "input", "B": "input", "S": "input",
                                                      "Y": "output"},
                "connections": {"A": gc["rd_out"], "B": other, "S": stale, "Y": cc["rd_out"]}}
        if name in own_reads:
            both = logic("$and", ge, ce, f"{name}.both_read")
            n = len(gc["addr_in"])
            compare(logic("$and", gc["addr_in"], both * n, f"{name}.gold_read_address"),
                    logic("$and", cc["addr_in"], both * n, f"{name}.changed_read_address"),
                    f"{name}.read_address")
        else:
            compare(ge, ce, f"{name}.enable")
        gw = logic("$and", gc["we_in"], ge, f"{name}.gold_write")
        cw = logic("$and", cc["we_in"], ce, f"{name}.changed_write")
        compare(gw, cw, f"{name}.write")
        n = len(gc["addr_in"])
        if name in own_reads:
            # reads were compared above; the address counts here only for a write
            ga_mask, ca_mask = gw, cw
        else:
            ga_mask, ca_mask = ge, ce
        compare(logic("$and", gc["addr_in"], ga_mask * n, f"{name}.gold_address"),
                logic("$and", cc["addr_in"], ca_mask * n, f"{name}.changed_address"),
                f"{name}.address")
        n = len(gc["wd_in"])
        compare(logic("$and", gc["wd_in"], gw * n, f"{name}.gold_data"),
                logic("$and", cc["wd_in"], cw * n, f"{name}.changed_data"), f"{name}.data")
        del cells[name]

    outputs = 0
    for pname, port in gold["ports"].items():
        if port["direction"] == "output":
            compare(port["bits"], remap(changed["ports"][pname]["bits"]), f"output.{pname}")
            outputs += 1
    any_differ = fresh()
    cells["$formal_any"] = {
        "hide_name": 1, "type": "$reduce_or",
        "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(len(differ)), "Y_WIDTH": binary(1)},
        "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": differ, "Y": [any_differ]}}
    same = fresh()
    cells["$formal_same"] = {
        "hide_name": 1, "type": "$not",
        "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
        "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": [any_differ], "Y": [same]}}
    cells["$formal_assert"] = {
        "hide_name": 1, "type": "$check",
        "parameters": {"ARGS_WIDTH": binary(0), "FLAVOR": "assert", "FORMAT": " ",
                       "PRIORITY": "1" * 32, "TRG_ENABLE": binary(0), "TRG_POLARITY": "",
                       "TRG_WIDTH": binary(0)},
        "attributes": {"keep": binary(1)},
        "port_directions": {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
        "connections": {"A": [same], "ARGS": [], "EN": ["1"], "TRG": []}}

    netnames = dict(gold["netnames"])
    netnames["formal_differ"] = {"hide_name": 0, "bits": [any_differ], "attributes": {}}
    netnames.update(netnames_extra)
    ports = {p: v for p, v in gold["ports"].items() if v["direction"] == "input"}
    design["modules"][new_name] = {"attributes": {"top": binary(1)}, "ports": ports,
                                   "cells": cells, "netnames": netnames}
    for name in list(design["modules"]):
        if name != new_name and "top" in design["modules"][name].get("attributes", {}):
            del design["modules"][name]["attributes"]["top"]
    json.dump(design, open(dst, "w"))
    print(f"{len(gold_ffs) - len(own)} flip-flops, {len(gold_mems)} memories, "
          f"{len(gold_cut)} memory cells and {outputs} outputs "
          f"compared; {len(own)} flip-flops kept separate: {', '.join(sorted(own))}")


if __name__ == "__main__":
    main()
