#!/usr/bin/env python3
"""Worst setup and hold paths per clock, mode and corner of a sign-off run, for run records.

Usage: worst_paths.py SIGNOFF_OUTPUT_DIR [PATHS_PER_GROUP]
"""
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def paths(report):
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        start = lines[0].split(": ", 1)[1].split(" (")[0]
        end = next(l for l in lines if l.startswith("Endpoint: ")).split(": ", 1)[1].split(" (")[0]
        group = next(l for l in lines if l.startswith("Path Group: ")).split(": ", 1)[1]
        slack_line = next(l for l in lines if l.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")))
        slack = float(slack_line.split()[0])
        arrival = next(i for i, l in enumerate(lines) if l.rstrip().endswith("data arrival time"))
        launch = next(i for i, l in enumerate(lines[:arrival]) if "/CLK (" in l or "input external delay" in l)
        first = launch + 1
        largest = (0.0, "")
        for line in lines[first:arrival]:
            fields = line.split()
            numbers = []
            for index, field in enumerate(fields):
                if not NUMBER.match(field):
                    description = " ".join(fields[index:]).lstrip("^v ")
                    break
                numbers.append(float(field))
            else:
                continue
            if description == "input external delay":
                continue
            if len(numbers) >= 2 and numbers[-2] > largest[0]:
                largest = (numbers[-2], description)
        budget = next((float(l.split()[0]) for l in lines[:arrival] if l.rstrip().endswith("input external delay")), None)
        yield group, start, end, slack, largest, budget


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    root = Path(sys.argv[1]) / "timing"
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    reports = sorted(root.glob("*/*/setup.rpt")) + sorted(root.glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"worst_paths: no setup.rpt or hold.rpt under {root}")
    for report in reports:
        mode, corner = report.parent.parent.name, report.parent.name
        kind = report.stem
        shown = {}
        for group, start, end, slack, (delay, what), budget in paths(report):
            shown.setdefault(group, [])
            if len(shown[group]) < count:
                outside = "" if budget is None else f"; {budget * 1000:.0f} ps outside"
                shown[group].append(f"  {slack * 1000:+8.1f} ps  {start} -> {end}{outside}; "
                                    f"largest step {delay * 1000:.1f} ps at {what}")
        if not shown:
            sys.exit(f"worst_paths: no path in {report}")
        for group, rows in shown.items():
            print(f"{mode} {corner} {kind}, {group}")
            print("\n".join(rows))


if __name__ == "__main__":
    main()
