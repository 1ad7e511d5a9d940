#!/usr/bin/env python3
"""Hold slack of the same endpoints from the flow's estimates and from sign-off, by kind of path.

    hold_correlation.py FUNC.tsv SHIFT.tsv NAME=ESTIMATE.tsv ...

FUNC.tsv and SHIFT.tsv hold sign-off's view of each mode, ESTIMATE.tsv the
flow's (hold_slack.tcl writes all of them). An endpoint's reference is its
worse slack of the two modes; output ports take func alone, since shift
times them against budgets of its own. Only endpoints whose estimate lies
under the window (--window, 45 ps) count, as only those are near a repair
margin. "over" is the estimate less the reference: positive where the flow
saw more slack than sign-off.
"""
import argparse
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "slack_ps" not in rows[0]:
        sys.exit(f"FAIL hold correlation: no endpoints in {path}")
    return {row["endpoint"]: (row["kind"], float(row["slack_ps"])) for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("func")
    parser.add_argument("shift")
    parser.add_argument("estimates", nargs="+")
    parser.add_argument("--window", type=float, default=45.0)
    parser.add_argument("--allowance", type=float, default=2.0)
    arguments = parser.parse_args()

    func = read(arguments.func)
    shift = read(arguments.shift)
    reference = {}
    for endpoint, (kind, slack) in func.items():
        if kind != "output_port" and endpoint in shift:
            slack = min(slack, shift[endpoint][1])
        reference[endpoint] = slack

    print(f"{'estimate':<10} {'kind':<15} {'paths':>6} {'mean':>6} {'p95':>6} {'worst':>6} "
          f"{'margin':>6} {'least ref':>9}")
    for argument in arguments.estimates:
        name, _, path = argument.partition("=")
        if not path:
            sys.exit(f"FAIL hold correlation: {argument} is not NAME=FILE")
        by_kind = {}
        for endpoint, (kind, slack) in read(path).items():
            if endpoint in reference and slack < arguments.window:
                by_kind.setdefault(kind, []).append((slack - reference[endpoint], reference[endpoint]))
        if not by_kind:
            sys.exit(f"FAIL hold correlation: no endpoint of {path} within the window")
        for kind in sorted(by_kind):
            pairs = by_kind[kind]
            over = sorted(pair[0] for pair in pairs)
            high = over[min(len(over) - 1, len(over) * 19 // 20)]
            print(f"{name:<10} {kind:<15} {len(pairs):6d} {sum(over) / len(over):6.1f} {high:6.1f} "
                  f"{over[-1]:6.1f} {over[-1] + arguments.allowance:6.1f} {min(p[1] for p in pairs):9.1f}")


if __name__ == "__main__":
    main()
