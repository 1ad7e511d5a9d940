#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a mru DEF; exits 1 on FAIL.

    python3 scripts/vt_mix.py build/flow/6_final.def [--slvt-limit 28]
"""

import argparse
import gzip
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
CELL = re.compile(r"_ASAP7_75t_(SRAM|SL|R|L)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    opener = gzip.open if path.endswith(".gz") else open
    inside = False
    with opener(path, "rt") as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    yield match.group(2)
    if not inside:
        raise ValueError("no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of cells")
    args = parser.parse_args()

    # Cells with a function count; taps, fillers, decaps and SRAMs do not
    counts = {name: 0 for name in FLAVOURS.values()}
    unknown = set()
    try:
        for master in components(args.def_file):
            if PHYSICAL.match(master) or MACRO.match(master):
                continue
            match = CELL.search(master)
            if match:
                counts[FLAVOURS[match.group(1)]] += 1
            else:
                unknown.add(master)
    except (OSError, ValueError) as error:
        print(f"FAIL vt mix: {args.def_file}: {error}")
        return 1
    total = sum(counts.values())
    if unknown or total == 0:
        detail = f"masters of no known flavour: {', '.join(sorted(unknown)[:5])}" if unknown else "no cells"
        print(f"FAIL vt mix: {detail}")
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name, count in counts.items():
        print(f"{name:8} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"{'all':8} {total:8d}")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.slvt_limit else "FAIL"
    print(f"{verdict} vt mix: SLVT {share:.1f}% of {total} cells, limit {args.slvt_limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
