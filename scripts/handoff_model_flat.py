#!/usr/bin/env python3
"""Liberty models of mru against flat timing of the layout, arc by arc (make handoff, make handoff-check)."""

import argparse
import collections
import re
import sys

# Largest difference allowed between a model arc and its flat figure, ps.
# The models are read at the SDC's slews and loads, their tables rounded to
# 0.01 ps, and only the clock-to-output tables are interpolated (at 4 fF,
# between load points); the delay calculation is otherwise the same as the
# layout tool's flat timing. 2 ps is a fifth of the 10 ps hold uncertainty
# that the top adds, so an error within it leaves most of that margin.
BOUND = 2.0

# Figures kept apart by the clock's edge; a model arc of any other kind has
# no flat figure here and fails
KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "combinational": "combinational",
    "combinational_rise": "combinational",
    "combinational_fall": "combinational",
}
NOT_COMPARED = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
# A later figure is an optimistic model where the model lies below flat
LATE = {"setup", "hold", "output_max", "combinational_max"}


def read_liberty(path):
    """Pins with their direction, the arcs to compare as keys, and a count of the others."""
    pins = {}
    keys = set()
    others = collections.Counter()
    stack = []
    timing = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if opened:
                group, name = opened.groups()
                stack.append((group, name))
                if group == "pin":
                    pins[name] = None
                elif group == "timing":
                    timing = {"pin": pin_of(stack), "tables": set(), "type": "combinational"}
                elif group in TABLES and timing is not None:
                    timing["tables"].add(TABLES[group])
                if text.endswith("}"):
                    stack.pop()
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute and stack:
                key, value = attribute.groups()
                if stack[-1][0] == "pin" and key == "direction":
                    pins[stack[-1][1]] = value
                elif stack[-1][0] == "timing":
                    timing[key if key != "timing_type" else "type"] = value
            for _ in range(text.count("}")):
                if not stack:
                    sys.exit(f"{path}: unbalanced braces at '{text}'")
                group, _name = stack.pop()
                if group == "timing":
                    add_arc(timing, keys, others)
                    timing = None
    if stack:
        sys.exit(f"{path}: {len(stack)} groups left open")
    return pins, keys, others


def pin_of(stack):
    for group, name in reversed(stack):
        if group == "pin":
            return name
    return None


def add_arc(timing, keys, others):
    kind = timing["type"]
    if kind in NOT_COMPARED:
        others[kind] += 1
        return
    if kind == "rising_edge":
        # The layout tool writes the early clock-to-output times in a group
        # with an sdf_cond and the late ones in a group without
        kind = "output_min" if "sdf_cond" in timing else "output_max"
        clock = timing.get("related_pin", "?")
        names = [kind]
    elif KINDS.get(kind) == "combinational":
        clock = "through"
        names = ["combinational_max", "combinational_min"]
    elif kind in KINDS:
        clock = timing.get("related_pin", "?")
        names = [KINDS[kind]]
    else:
        clock = timing.get("related_pin", "?")
        names = [kind]
    for name in names:
        for transition in sorted(timing["tables"]) or ["none"]:
            keys.add((timing["pin"], clock, name, transition))


def read_table(path):
    """Ports, ports held by case analysis, and the figures of a port timing session."""
    ports = {}
    static = set()
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == "static" and len(fields) == 2:
                static.add(fields[1])
            elif len(fields) == 5:
                figures[tuple(fields[:4])] = float(fields[4])
            else:
                sys.exit(f"{path}:{number}: unread line '{line.rstrip()}'")
    if not ports or not figures:
        sys.exit(f"{path}: no ports or no figures")
    return ports, static, figures


def read_report(path):
    """Flat figures of an earlier comparison, by mode and corner."""
    flat = collections.defaultdict(dict)
    signoff = collections.defaultdict(dict)
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 10 and fields[0] == "arc":
                mode, corner, pin, clock, kind, transition = fields[1:7]
                key = (pin, clock, kind, transition)
                flat[mode, corner][key] = float(fields[8])
                if fields[9] != "-":
                    signoff[mode, corner][key] = float(fields[9])
    if not flat:
        sys.exit(f"{path}: no arc lines")
    return flat, signoff


def describe(key):
    pin, clock, kind, transition = key
    return f"{pin} {kind} {transition} ({clock})"


def compare(view, bound, recorded):
    """Failures, a summary row and the arc lines of one mode and corner."""
    mode, corner = view["mode"], view["corner"]
    failures = []
    pins, keys, others = read_liberty(view["lib"])
    _ports, _static, model = read_table(view["model"])
    if recorded is None:
        flat_ports, static, flat = read_table(view["flat"])
        signoff = read_table(view["signoff"])[2]
        for name, direction in pins.items():
            if name not in flat_ports:
                failures.append(f"model pin {name} is no port of the layout")
            elif direction != flat_ports[name]:
                failures.append(f"model pin {name} is an {direction}, the layout's port an {flat_ports[name]}")
        unmodelled = sorted(key for key in flat if key not in keys and key[0] not in static)
        if unmodelled:
            failures.append(f"{len(unmodelled)} flat figures have no arc in the model: "
                            + ", ".join(describe(key) for key in unmodelled[:5]))
    else:
        flat, signoff = recorded
        if set(flat) != keys:
            failures.append(f"the model has {len(keys)} arcs and the recorded flat figures {len(flat)}; "
                            f"model only: {', '.join(describe(key) for key in sorted(keys - set(flat))[:5])}; "
                            f"recorded only: {', '.join(describe(key) for key in sorted(set(flat) - keys)[:5])}")

    no_flat = sorted(key for key in keys if key not in flat)
    no_model = sorted(key for key in keys if key not in model)
    if no_flat:
        failures.append(f"{len(no_flat)} model arcs have no flat counterpart: "
                        + ", ".join(describe(key) for key in no_flat[:5]))
    if no_model:
        failures.append(f"{len(no_model)} model arcs have no figure in the model's own timing: "
                        + ", ".join(describe(key) for key in no_model[:5]))

    lines = []
    differences = []
    optimism = []
    untimed = 0
    for key in sorted(keys):
        if key not in flat or key not in model:
            continue
        difference = model[key] - flat[key]
        differences.append((abs(difference), difference, key))
        second = signoff.get(key)
        untimed += second is None
        if second is not None:
            ahead = second - model[key] if key[2] in LATE else model[key] - second
            optimism.append((ahead, model[key] - second, key))
        lines.append(f"arc {mode} {corner} {' '.join(key)} {model[key]:.3f} {flat[key]:.3f} "
                     + (f"{second:.3f}" if second is not None else "-"))
    if not differences:
        failures.append("no arc compared")
        return failures, None, lines

    largest = max(differences)
    if largest[0] > bound:
        failures.append(f"largest difference {largest[1]:+.2f} ps at {describe(largest[2])}, above {bound} ps")
    row = {
        "mode": mode, "corner": corner, "arcs": len(differences), "largest": largest,
        "mean": sum(item[1] for item in differences) / len(differences),
        "mean_abs": sum(item[0] for item in differences) / len(differences),
        "others": others,
        "untimed": untimed,
    }
    if optimism:
        row["optimism"] = max(optimism)
        row["pessimism"] = min(optimism)
        if row["optimism"][0] > bound:
            failures.append(f"against the sign-off timer the model is {row['optimism'][0]:.2f} ps optimistic at "
                            f"{describe(row['optimism'][2])}, above {bound} ps")
    return failures, row, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bound", type=float, default=BOUND, help="largest difference allowed, ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--recorded", help="an earlier report whose flat figures are taken")
    parser.add_argument("views", nargs="+",
                        help="SET:CORNER:LIB:STEM, SET a constraint set as in constraints/ (func, fast_func), with the port timing in STEM_model.txt, STEM_flat.txt and "
                        "STEM_signoff.txt (the model's alone with --recorded)")
    args = parser.parse_args()

    recorded = read_report(args.recorded) if args.recorded else None
    rows = []
    arc_lines = []
    failed = 0
    for text in args.views:
        fields = text.split(":")
        if len(fields) != 4:
            sys.exit(f"view '{text}' is not SET:CORNER:LIB:STEM")
        view = dict(zip(["mode", "corner", "lib"], fields))
        for side in ("model", "flat", "signoff"):
            view[side] = f"{fields[3]}_{side}.txt"
        mode_recorded = None
        if recorded is not None:
            if (view["mode"], view["corner"]) not in recorded[0]:
                sys.exit(f"{args.recorded}: no flat figures of {view['mode']} {view['corner']}")
            mode_recorded = (recorded[0][view["mode"], view["corner"]], recorded[1][view["mode"], view["corner"]])
        failures, row, lines = compare(view, args.bound, mode_recorded)
        arc_lines += lines
        if row:
            rows.append(row)
        for failure in failures:
            print(f"FAIL model {view['mode']} {view['corner']}: {failure}")
        failed += bool(failures)
        if not failures:
            print(f"PASS model {view['mode']} {view['corner']}: {row['arcs']} arcs within {args.bound} ps of flat")

    header = (f"  | {'set':<12}{'corner':<8}{'arcs':>6}  {'largest':>8}  {'at':<44}{'mean':>7}{'mean |d|':>10}"
              f"  {'sign-off timer: most optimistic, most pessimistic':<50}")
    table = [header]
    for row in rows:
        magnitude, difference, key = row["largest"]
        second = "-"
        if "optimism" in row:
            second = (f"{row['optimism'][0]:+.2f} at {describe(row['optimism'][2])}, "
                      f"{row['pessimism'][0]:+.2f} at {describe(row['pessimism'][2])}")
        if row["untimed"]:
            second += f"; {row['untimed']} arcs untimed there"
        table.append(f"  | {row['mode']:<12}{row['corner']:<8}{row['arcs']:>6}  {difference:>+8.2f}  "
                     f"{describe(key):<44}{row['mean']:>+7.2f}{row['mean_abs']:>10.2f}  {second}")
    print("\n".join(table))

    others = collections.Counter()
    for row in rows:
        others.update(row["others"])
    with open(args.out, "w") as file:
        file.write("mru Liberty models against flat timing of the layout (ps)\n")
        file.write("Written by scripts/handoff_model_flat.py from the port timing of scripts/handoff_port_timing.tcl.\n")
        file.write(f"A difference is model minus flat, and none may exceed {args.bound} ps. The sign-off timer's column\n")
        file.write("gives how far the model is optimistic (positive) or pessimistic against OpenROAD's flat timing,\n")
        file.write("and how many arcs OpenROAD leaves untimed ('-' in the last column below).\n\n")
        file.write("\n".join(line[4:] for line in table) + "\n\n")
        file.write("Not compared: " + (", ".join(f"{count} {kind}" for kind, count in sorted(others.items())) or "none")
                   + "\n\n")
        file.write("# arc set corner pin clock kind transition model flat sign-off-flat\n")
        file.write("\n".join(arc_lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
