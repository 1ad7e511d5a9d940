#!/usr/bin/env python3
"""Write a proof scope: some instances of the top level, copied as they stand, in a wrapper.

A net that the chosen instances use and none of them drives becomes an input of the wrapper. A
net that they drive is an output if the rest of the top level reads it (another instance, an
assignment or an output pin), and stays inside otherwise. A net that they drive in part (some
bits or elements) is kept inside, its other part comes from an input named ext_NET, and if the
rest of the top level reads it the whole net leaves as the output out_NET. The wrapper's text is
generated; the instances are the top level's own.

Usage: make_scope.py NAME OUT.sv INSTANCE... [--rules FILE]
The optional rules file holds lines that are pasted into the wrapper (assumptions that the
interface specification states for the block's ports).
"""

import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOP = os.path.join(ROOT, "rtl", "mru.sv")
CONSTANTS = {"FLOWS": 16, "BEAT_BITS": 256, "FLOW_BITS": 5, "SEQ_BITS": 10, "PLANES": 4,
             "WINDOW": 4}


def value(text):
    return int(eval(text, {"__builtins__": {}}, dict(CONSTANTS)))


def module_ports():
    """Port directions of every module of the RTL."""
    ports = {}
    for line in open(os.path.join(ROOT, "rtl", "files.f")):
        text = open(os.path.join(ROOT, line.strip())).read()
        for m in re.finditer(r"\bmodule\s+(\w+)(.*?)\);", text, re.S):
            dirs = {}
            for p in re.finditer(r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", m.group(2)):
                dirs[p.group(3)] = p.group(1)
            ports[m.group(1)] = dirs
    return ports


def declarations(text):
    """name -> (direction or None, packed range text, unpacked range text) in the top level."""
    decls = {}
    for m in re.finditer(r"^\s*(input|output)?\s*logic\s*(\[[^\]]*\])?\s*(\w+)\s*(\[[^\]]*\])?\s*[;,]",
                         text, re.M):
        decls[m.group(3)] = (m.group(1), m.group(2) or "", m.group(4) or "")
    return decls


def width(rng):
    if not rng:
        return 1
    inner = rng.strip()[1:-1]
    if ":" in inner:
        hi, lo = inner.split(":")
        return value(hi) - value(lo) + 1
    return value(inner)


def pieces(expr):
    """(net, first bit or element, count or None for all) for each part of a connection."""
    expr = expr.strip()
    if expr.startswith("{"):
        out = []
        for part in expr[1:-1].split(","):
            out += pieces(part)
        return out
    m = re.fullmatch(r"(\w+)\s*\[\s*([^\]+:]+?)\s*\+:\s*([^\]]+)\]", expr)
    if m:
        return [(m.group(1), value(m.group(2)), value(m.group(3)))]
    m = re.fullmatch(r"(\w+)\s*\[\s*([^\]:]+)\]", expr)
    if m:
        return [(m.group(1), value(m.group(2)), 1)]
    m = re.fullmatch(r"(\w+)", expr)
    if m:
        return [(m.group(1), 0, None)]
    raise SystemExit(f"connection not read: {expr}")


def main():
    args = sys.argv[1:]
    rules = ""
    if "--rules" in args:
        i = args.index("--rules")
        rules = open(args[i + 1]).read()
        del args[i:i + 2]
    name, out, instances = args[0], args[1], args[2:]
    text = open(TOP).read()
    ports = module_ports()
    decls = declarations(text)
    blocks = []
    driven = {}
    used = {}
    # what the rest of the top level reads: other instances, assignments and output pins
    outside = {n for n, d in decls.items() if d[0] == "output"}
    for m in re.finditer(r"^  (\w+)(\s*#\([^;]*?\))?\s+(u_\w+)\s*\((.*?)^  \);\n", text, re.S | re.M):
        if m.group(3) in instances:
            continue
        for c in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", m.group(4)):
            if ports[m.group(1)][c.group(1)] == "input":
                outside.update(net for net, _, _ in pieces(c.group(2)))
    for m in re.finditer(r"^\s*assign\s+\w+\s*=\s*([^;]*);", text, re.M):
        outside.update(re.findall(r"\b([a-z]\w*)\b", m.group(1)))
    for inst in instances:
        m = re.search(r"^  (\w+)(\s*#\([^;]*?\))?\s+" + inst + r"\s*\((.*?)^  \);\n", text, re.S | re.M)
        if not m:
            raise SystemExit(f"no instance {inst} in the top level")
        module = m.group(1)
        blocks.append(m.group(0))
        for c in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", m.group(3)):
            direction = ports[module][c.group(1)]
            for net, first, count in pieces(c.group(2)):
                if net not in decls:
                    raise SystemExit(f"{inst}.{c.group(1)}: net {net} not declared in the top level")
                size = width(decls[net][2]) if decls[net][2] else width(decls[net][1])
                bits = set(range(size)) if count is None else set(range(first, first + count))
                used.setdefault(net, set()).update(bits)
                if direction == "output":
                    driven.setdefault(net, set()).update(bits)

    port_lines, body = [], []
    for net in sorted(used, key=lambda n: list(decls).index(n)):
        _, packed, unpacked = decls[net]
        size = width(unpacked) if unpacked else width(packed)
        d = driven.get(net, set())
        decl = f"logic {packed + ' ' if packed else ''}"
        tail = f" {unpacked}" if unpacked else ""
        if not d:
            port_lines.append(f"  input  {decl}{net}{tail}")
        elif d == set(range(size)):
            if net in outside:
                port_lines.append(f"  output {decl}{net}{tail}")
            else:
                body.append(f"  {decl}{net}{tail};")
        else:
            port_lines.append(f"  input  {decl}ext_{net}{tail}")
            if net in outside:
                port_lines.append(f"  output {decl}out_{net}{tail}")
            body.append(f"  {decl}{net}{tail};")
            rest = sorted(set(range(size)) - d)
            runs = []
            for b in rest:
                if runs and runs[-1][1] == b - 1:
                    runs[-1][1] = b
                else:
                    runs.append([b, b])
            for lo, hi in runs:
                sel = f"[{lo}]" if lo == hi else f"[{hi}:{lo}]"
                if unpacked:
                    for e in range(lo, hi + 1):
                        body.append(f"  assign {net}[{e}] = ext_{net}[{e}];")
                else:
                    body.append(f"  assign {net}{sel} = ext_{net}{sel};")
            if net in outside:
                body.append(f"  assign out_{net} = {net};")

    with open(out, "w") as f:
        f.write(f"// Proof scope \"{name}\": {', '.join(instances)} of the top level.\n")
        f.write("// Generated by tests/formal/make_scope.py from rtl/mru.sv; do not edit.\n")
        f.write(f"module formal_{name}\n  import mru_pkg::*;\n#(\n  parameter int FLOWS = 16\n) (\n")
        f.write(",\n".join(port_lines) + "\n);\n\n")
        if body:
            f.write("\n".join(body) + "\n\n")
        if rules:
            f.write(rules.rstrip() + "\n\n")
        f.write("\n".join(b.rstrip() for b in blocks) + "\n\nendmodule\n")


if __name__ == "__main__":
    main()
