#!/usr/bin/env python3
"""The worst setup path of sign-off's slow-corner reports must pass no hold buffer.

Usage: setup_path_holds.py SETUP_REPORT...
"""
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
CELL = re.compile(r"\s[\^v]\s+(\S+)/[^/\s]+\s+\((\S+)\)\s*$")
HOLD = re.compile(r"^hold")


def give_up(message):
    print(f"FAIL worst setup path at SS: {message}")
    sys.exit(1)


def paths(report):
    text = report.read_text()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        give_up(f"no path in {report}")
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split(": ", 1)[1].split(" (")[0]
        end = next((line.split(": ", 1)[1].split(" (")[0] for line in lines if line.startswith("Endpoint: ")), None)
        arrival = next((i for i, line in enumerate(lines) if line.rstrip().endswith("data arrival time")), None)
        slacks = [SLACK.match(line) for line in lines]
        slacks = [match for match in slacks if match]
        if end is None or arrival is None or len(slacks) != 1:
            give_up(f"cannot read the path from {start} in {report}")
        launch = next((i for i in range(arrival) if "input external delay" in lines[i]
                       or (CELL.search(lines[i]) and CELL.search(lines[i]).group(1) == start)), None)
        if launch is None:
            give_up(f"no launch point on the path from {start} to {end} in {report}")
        cells = []
        for line in lines[launch + 1:arrival]:
            match = CELL.search(line)
            if match and match.group(1) not in cells:
                cells.append(match.group(1))
        yield float(slacks[0].group(1)), start, end, cells, report


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    found = []
    for name in sys.argv[1:]:
        report = Path(name)
        if not report.is_file():
            give_up(f"no report {report}")
        found.extend(paths(report))
    slack, start, end, cells, report = min(found, key=lambda path: path[0])
    holds = [cell for cell in cells if HOLD.match(cell)]
    where = f"{slack:+.4f} ns from {start} to {end} ({report})"
    if holds:
        print(f"FAIL worst setup path at SS: {where} passes hold buffers {' '.join(holds)}")
        sys.exit(1)
    print(f"PASS worst setup path at SS: {where}, {len(cells)} cells, no hold buffer")


if __name__ == "__main__":
    main()
