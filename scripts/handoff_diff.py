#!/usr/bin/env python3
"""Differences of the mru abstract and constraints against a baseline hand-off (make handoff-diff)."""

import argparse
import difflib
import os
import sys

SDC_FILES = ["mru_func.sdc", "mru_shift.sdc", "mru_func_resolved.sdc", "mru_shift_resolved.sdc"]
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
    return [("mru.lef",) + item for item in found], summary


def sdc_lines(path):
    with open(path) as file:
        return [" ".join(line.split()) for line in file]


def sdc_differences(name, baseline_path, views_path):
    base = sdc_lines(baseline_path)
    new = sdc_lines(views_path)
    found = []
    matcher = difflib.SequenceMatcher(None, base, new, autojunk=False)
    for tag, first, last, new_first, new_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        for offset in range(max(last - first, new_last - new_first)):
            old_line = base[first + offset] if first + offset < last else "none"
            new_line = new[new_first + offset] if new_first + offset < new_last else "none"
            where = f"line {first + offset + 1}" if first + offset < last else f"after line {last}"
            found.append((name, where, "line", old_line or "(blank)", new_line or "(blank)"))
    return found, f"{len(new)} lines"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("baseline", help="folder of the baseline hand-off")
    parser.add_argument("views", help="folder of the hand-off to compare")
    parser.add_argument("output")
    parser.add_argument("--fail-on-difference", action="store_true")
    args = parser.parse_args()

    found = []
    summaries = []
    for name in ["mru.lef"] + SDC_FILES:
        paths = [os.path.join(folder, name) for folder in (args.baseline, args.views)]
        missing = [path for path in paths if not os.path.exists(path)]
        if len(missing) == 2:
            print(f"FAIL baseline: {name} is in neither folder")
            sys.exit(1)
        if missing:
            found.append((name, "file", "present" if missing[0] != paths[0] else "none",
                          "present" if missing[0] != paths[1] else "none"))
            continue
        try:
            if name == "mru.lef":
                items, summary = lef_differences(*paths)
            else:
                items, summary = sdc_differences(name, *paths)
        except (LefError, ValueError, IndexError) as error:
            print(f"FAIL baseline: {name} not read: {error}")
            sys.exit(1)
        found += items
        summaries.append(f"{name} ({summary})")

    with open(args.output, "w") as file:
        file.write(f"# mru hand-off in {os.path.abspath(args.views)} against the baseline in "
                   f"{os.path.abspath(args.baseline)}, written by scripts/handoff_diff.py\n")
        file.write("# file, item, what, baseline, hand-off; 'none' where one side lacks it\n")
        for item in found:
            file.write("\t".join(item) + "\n")
        file.write(f"# {len(found)} differences\n")
    counts = {}
    for item in found:
        counts[item[0]] = counts.get(item[0], 0) + 1
    detail = ", ".join(f"{name} {count}" for name, count in counts.items()) or "none"
    verdict = "FAIL" if found and args.fail_on_difference else "PASS" if not found else "NOTE"
    print(f"{verdict} baseline: {len(found)} differences ({detail}); compared {', '.join(summaries)}")
    for item in found[:10]:
        print("  | " + "  ".join(item))
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
