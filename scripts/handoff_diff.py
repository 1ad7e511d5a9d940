#!/usr/bin/env python3
"""Differences of the mru abstract and constraints against a baseline hand-off, and of the fast grade's
constraints against the mission grade's, each with its kind (make handoff-diff, make handoff-check)."""

import argparse
import difflib
import os
import re
import sys

SETS = ["func", "shift", "fast_func", "fast_shift"]
SDC_FILES = [f"mru_{name}{suffix}.sdc" for suffix in ("", "_resolved") for name in SETS]
FAST = "mru_fast_"

# Every difference gets one of these kinds. The LEF must not change, so any
# difference in it is unexplained.
KINDS = {
    "comment": "comment or blank line (the SDC sources are generated from constraints/parts, with a header)",
    "period variable": "core_clk's period given by the grade's variable core_clk_period, at the same value",
    "reference pin": "reference pin of a port budget, the register nearest the mean clock arrival of this layout",
    "grade period": "core_clk's period of the fast grade, in its file against the mission grade's",
    "new file": "a file of the fast grade, new in this hand-off; its lines are compared with the mission grade's",
    "unexplained": "none of the kinds above",
}
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY"}


class LefError(Exception):
    pass


def read_lef(path):
    """The header, the macro's own statements, its pins and its obstructions."""
    with open(path) as file:
        text = "\n".join(line.split("#", 1)[0] for line in file)
    tokens = text.replace(";", " ; ").split()
    header = {}
    macro = {}
    pins = {}
    obstructions = set()
    stack = []
    pin = None
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        context = stack[-1] if stack else "library"

        # Groups: PORT and OBS end with a bare END, the others with END NAME
        if token == "END":
            closed = stack.pop() if stack else "library"
            index += 1 if closed in {"port", "obs"} else 2
            continue
        if token in {"UNITS", "PORT", "OBS"} or (token in {"MACRO", "PIN"} and index + 1 < len(tokens)):
            group = token.lower()
            if group == "macro":
                macro["MACRO"] = tokens[index + 1]
            elif group == "pin":
                if context != "macro":
                    raise LefError(f"PIN outside the macro at token {index}")
                pin = tokens[index + 1]
                if pin in pins:
                    raise LefError(f"pin {pin} twice")
                pins[pin] = {"statements": {}, "shapes": set()}
            stack.append(group)
            layer = None
            index += 2 if group in {"macro", "pin"} else 1
            continue

        end = tokens.index(";", index) if ";" in tokens[index:] else -1
        if end < 0:
            raise LefError(f"statement without ';' at '{' '.join(tokens[index:index + 5])}'")
        words = tokens[index:end]
        index = end + 1
        keyword = words[0]
        value = " ".join(words[1:])
        if context in {"library", "units"}:
            header[f"{context} {keyword}"] = value
        elif context == "macro" and keyword in MACRO_STATEMENTS:
            macro[keyword] = value
        elif context == "pin" and (keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA")):
            pins[pin]["statements"][keyword] = value
        elif context in {"port", "obs"} and keyword == "LAYER":
            layer = " ".join(words[1:])
        elif context in {"port", "obs"} and keyword in {"RECT", "POLYGON", "VIA", "WIDTH"}:
            shape = (layer, keyword, " ".join(f"{float(word):g}" if is_number(word) else word for word in words[1:]))
            if context == "port":
                pins[pin]["shapes"].add(shape)
            else:
                obstructions.add(shape)
        else:
            raise LefError(f"{keyword} not understood in {context}: {' '.join(words)}")
    if stack:
        raise LefError(f"{len(stack)} groups left open")
    if "MACRO" not in macro:
        raise LefError("no macro")
    return header, macro, pins, obstructions


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} {coordinates}"


def lef_differences(baseline_path, views_path):
    base_header, base_macro, base_pins, base_obs = read_lef(baseline_path)
    header, macro, pins, obs = read_lef(views_path)
    found = []
    for key in sorted(set(base_header) | set(header)):
        if base_header.get(key) != header.get(key):
            found.append(("header", key, base_header.get(key, "none"), header.get(key, "none")))
    for key in sorted(set(base_macro) | set(macro)):
        if base_macro.get(key) != macro.get(key):
            found.append(("macro", key, base_macro.get(key, "none"), macro.get(key, "none")))
    for name in sorted(set(base_pins) | set(pins)):
        base = base_pins.get(name)
        new = pins.get(name)
        kind = "supply" if (base or new)["statements"].get("USE") in {"POWER", "GROUND"} else "pin"
        if base is None or new is None:
            found.append((f"{kind} {name}", "pin", "present" if base else "none", "present" if new else "none"))
            continue
        for key in sorted(set(base["statements"]) | set(new["statements"])):
            if base["statements"].get(key) != new["statements"].get(key):
                found.append((f"{kind} {name}", key, base["statements"].get(key, "none"),
                              new["statements"].get(key, "none")))
        for shape in sorted(base["shapes"] - new["shapes"]):
            found.append((f"{kind} {name}", "shape", shape_text(shape), "none"))
        for shape in sorted(new["shapes"] - base["shapes"]):
            found.append((f"{kind} {name}", "shape", "none", shape_text(shape)))
    for shape in sorted(base_obs - obs):
        found.append(("obstruction", shape[0], shape_text(shape), "none"))
    for shape in sorted(obs - base_obs):
        found.append(("obstruction", shape[0], "none", shape_text(shape)))
    summary = f"{len(pins)} pins, {len(obs)} obstruction shapes"
    return [("mru.lef",) + item + ("unexplained",) for item in found], summary


def sdc_lines(path):
    with open(path) as file:
        return [" ".join(line.split()) for line in file]


def variables(lines):
    found = {}
    for line in lines:
        match = re.fullmatch(r"set (\w+) (\S+)", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def is_comment(line):
    return line == "" or line.startswith("#")


def substituted(line, values):
    return re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), line)


def without_reference(line):
    return re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin PIN", line)


def without_period(line):
    line = re.sub(r"^set core_clk_period \S+$", "set core_clk_period P", line)
    return re.sub(r"(create_clock -name core_clk -period )\S+", r"\1P", line)


def classify(removed, added, old_values, new_values, grades):
    """Rows of one changed block: comments alone, the other lines paired by the first rule that makes them equal."""
    rows = []
    old = [(number, line) for number, line in removed if not is_comment(line)]
    new = [(number, line) for number, line in added if not is_comment(line)]
    rows += [(f"line {number}", line or "(blank)", "none", "comment") for number, line in removed if is_comment(line)]
    rows += [(f"new line {number}", "none", line or "(blank)", "comment") for number, line in added if is_comment(line)]

    # The grade's variable, new against a literal period
    if not grades:
        for number, line in list(new):
            if re.fullmatch(r"set core_clk_period \S+", line) and "core_clk_period" not in old_values:
                rows.append((f"new line {number}", "none", line, "period variable"))
                new.remove((number, line))

    rules = [("period variable", lambda line, values: substituted(line, values)),
             ("reference pin", lambda line, values: without_reference(substituted(line, values)))]
    if grades:
        rules.append(("grade period", lambda line, values: without_period(without_reference(substituted(line, values)))))
    for kind, key in rules:
        for entry in list(old):
            number, line = entry
            match = next((other for other in new if key(other[1], new_values) == key(line, old_values)), None)
            if match:
                rows.append((f"line {number}, new line {match[0]}", line, match[1], kind))
                old.remove(entry)
                new.remove(match)
    rows += [(f"line {number}", line, "none", "unexplained") for number, line in old]
    rows += [(f"new line {number}", "none", line, "unexplained") for number, line in new]
    return sorted(rows, key=lambda row: int(re.search(r"\d+", row[0]).group()))


def sdc_differences(name, baseline_path, views_path, grades=False):
    base = sdc_lines(baseline_path)
    new = sdc_lines(views_path)
    old_values, new_values = variables(base), variables(new)
    found = []
    matcher = difflib.SequenceMatcher(None, base, new, autojunk=False)
    for tag, first, last, new_first, new_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        removed = [(number + 1, base[number]) for number in range(first, last)]
        added = [(number + 1, new[number]) for number in range(new_first, new_last)]
        for where, old_line, new_line, kind in classify(removed, added, old_values, new_values, grades):
            found.append((name, where, "line", old_line, new_line, kind))
    return found, f"{len(new)} lines"


def grade_differences(views, name):
    """A fast grade's file against the mission grade's of the same hand-off."""
    mission = "mru_" + name[len(FAST):]
    mission_path = os.path.join(views, mission)
    if not os.path.exists(mission_path):
        return [(name, "file", "against", f"no {mission}", "present", "unexplained")], f"{name} against none"
    items, summary = sdc_differences(f"{name} against {mission}", mission_path, os.path.join(views, name),
                                     grades=True)
    return items, f"{name} against {mission} ({summary})"


def compare(baseline, views):
    """Differences against the baseline, or of the grades alone without one."""
    found = []
    summaries = []
    if baseline is None:
        for name in SDC_FILES:
            if name.startswith(FAST):
                if not os.path.exists(os.path.join(views, name)):
                    raise ValueError(f"{name} is not in {views}")
                items, summary = grade_differences(views, name)
                found += items
                summaries.append(summary)
        return found, summaries

    for name in ["mru.lef"] + SDC_FILES:
        paths = [os.path.join(folder, name) for folder in (baseline, views)]
        present = [os.path.exists(path) for path in paths]
        if not any(present):
            raise ValueError(f"{name} is in neither folder")
        if present == [False, True] and name.startswith(FAST):
            found.append((name, "file", "present", "none", "present", "new file"))
            items, summary = grade_differences(views, name)
            found += items
            summaries.append(summary)
            continue
        if not all(present):
            found.append((name, "file", "present", "present" if present[0] else "none",
                          "present" if present[1] else "none", "unexplained"))
            continue
        if name == "mru.lef":
            items, summary = lef_differences(*paths)
        else:
            items, summary = sdc_differences(name, *paths)
        found += items
        summaries.append(f"{name} ({summary})")
    return found, summaries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--baseline", help="folder of the baseline hand-off; without it the grades alone are compared")
    parser.add_argument("--views", required=True, help="folder of the hand-off to compare")
    parser.add_argument("--out", required=True)
    failing = parser.add_mutually_exclusive_group()
    failing.add_argument("--fail-on-difference", action="store_true")
    failing.add_argument("--fail-on-unexplained", action="store_true")
    args = parser.parse_args()
    label = "baseline" if args.baseline else "grades"

    try:
        found, summaries = compare(args.baseline, args.views)
    except (LefError, ValueError, IndexError, OSError) as error:
        print(f"FAIL {label}: not read: {error}")
        sys.exit(1)

    kinds = {}
    files = {}
    for item in found:
        kinds[item[-1]] = kinds.get(item[-1], 0) + 1
        files[item[0]] = files.get(item[0], 0) + 1
    with open(args.out, "w") as file:
        if args.baseline:
            file.write(f"# mru hand-off in {os.path.abspath(args.views)} against the baseline in "
                       f"{os.path.abspath(args.baseline)}, written by scripts/handoff_diff.py\n")
        else:
            file.write(f"# fast grade's constraints against the mission grade's in the mru hand-off in "
                       f"{os.path.abspath(args.views)}, written by scripts/handoff_diff.py\n")
        file.write("# file, item, what, baseline, hand-off, kind; 'none' where one side lacks it\n")
        for item in found:
            file.write("\t".join(item) + "\n")
        file.write(f"# {len(found)} differences\n")
        for kind, meaning in KINDS.items():
            file.write(f"# {kinds.get(kind, 0):>7} {kind}: {meaning}\n")

    unexplained = kinds.get("unexplained", 0)
    if args.fail_on_difference:
        verdict = "FAIL" if found else "PASS"
    elif args.fail_on_unexplained:
        verdict = "FAIL" if unexplained else "PASS"
    else:
        verdict = "NOTE" if found else "PASS"
    detail = ", ".join(f"{name} {count}" for name, count in files.items()) or "none"
    by_kind = ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS if kind in kinds) or "none"
    print(f"{verdict} {label}: {len(found)} differences ({detail}); by kind: {by_kind}; "
          f"compared {', '.join(summaries)}")
    shown = [item for item in found if item[-1] == "unexplained"] or found
    for item in shown[:10]:
        print("  | " + "  ".join(item))
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
