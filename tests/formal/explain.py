#!/usr/bin/env python3
"""Name what differs in a counterexample of a miter.

Reads the waveform that Yosys's simulator wrote when it replayed the counterexample on the
lowered model, and prints, for each time at which something changes, the compared flip-flops,
memory requests and outputs whose two values differ (the nets formal_differ.* of the
state-sharing miter; for the two-copy miter, the outputs whose gold and changed values differ).

Usage: explain.py CEX.vcd
"""

import re
import sys


def main():
    ids, t, changes = {}, 0, []
    for line in open(sys.argv[1]):
        m = re.match(r"\$var \S+ \d+ (\S+) (\S+)", line)
        if m:
            ids.setdefault(m.group(1), []).append(m.group(2))
            continue
        if line.startswith("#"):
            t = int(line[1:])
            continue
        m = re.match(r"^b?([01xz]+) ?(\S+)$", line.strip())
        if m and m.group(2) in ids:
            for name in ids[m.group(2)]:
                changes.append((t, name, m.group(1)))
    value = {}
    times = sorted({c[0] for c in changes})
    found = False
    for time in times:
        for t, name, v in changes:
            if t == time:
                value[name] = v
        differ = sorted(n[len("formal_differ."):] for n, v in value.items()
                        if n.startswith("formal_differ.") and v == "1")
        gold = {n[len("gold_"):]: v for n, v in value.items() if n.startswith("gold_")}
        differ += sorted(n for n, v in gold.items() if value.get("gate_" + n, v) != v)
        if differ:
            found = True
            print(f"time {time}: {len(differ)} differ: " + ", ".join(differ))
    if not found:
        print("nothing compared differs in the waveform")
        sys.exit(1)


if __name__ == "__main__":
    main()
