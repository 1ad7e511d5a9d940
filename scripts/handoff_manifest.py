#!/usr/bin/env python3
"""MANIFEST.txt of the mru hand-off: the commit, the sign-off run of each grade and the source of every view."""

import argparse
import functools
import hashlib
import json
import os
import subprocess
import sys
import time

# Sign-off configurations by name, one for each grade of the one layout
GRADES = {"mru_fast": "fast grade (signoff/mru_fast.toml, core_clk 0.800 ns)",
          "mru": "mission grade (signoff/mru.toml, core_clk 0.941 ns)"}


def views(sets):
    """Each view with what wrote it; the SPEF's writer is read from its .source file."""
    sdc = [(f"mru_{name}.sdc", f"copy of constraints/mru_{name}.sdc") for name in sets]
    resolved = [(f"mru_{name}_resolved.sdc",
                 f"scripts/handoff_views.tcl, {name} SDC as the timer holds it, mru_slow.spef, SS") for name in sets]
    liberty = [(f"mru_{name}_{corner}.lib",
                f"scripts/handoff_views.tcl, {name} SDC without driving cell, mru_{corner}.spef, {tag}")
               for name in sets for corner, tag in (("slow", "SS"), ("fast", "FF"))]
    return [
        ("mru.gds", "copy of {gds}"),
        ("mru.def", "copy of {def}"),
        ("mru.odb", "{odb}"),
        ("mru.v", "{netlist}"),
        *sdc,
        *resolved,
        ("mru_slow.spef", None),
        ("mru_fast.spef", None),
        ("mru.lef", "scripts/handoff_views.tcl, from mru.odb"),
        *liberty,
        ("passthrough_timing.txt", "scripts/passthrough_timing.tcl with mru_slow.spef and mru_fast.spef"),
        ("clock_tree.txt", "scripts/clock_report.tcl with mru_slow.spef and mru_fast.spef"),
        ("scan_chains.txt", "scripts/handoff_scan_chains.tcl, traced in mru.odb"),
        ("model_vs_flat.txt",
         f"scripts/handoff_model_flat.py, the {2 * len(sets)} models against flat timing of mru.v"),
    ]


BASELINE_VIEW = ("baseline_diff.txt", "scripts/handoff_diff.py, LEF and SDC against {baseline}")


def git(root, *args):
    return subprocess.run(["git", "-C", root, *args], check=True, capture_output=True, text=True).stdout


@functools.lru_cache(maxsize=None)
def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(seconds))


def refuse(message):
    print(f"make handoff: refused: {message}", file=sys.stderr)
    sys.exit(1)


def working_tree(root, allow_dirty):
    commit = git(root, "rev-parse", "HEAD").strip()
    changes = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    if changes and not allow_dirty:
        # Views of uncommitted files can never be rebuilt or traced, so a
        # release is refused; HANDOFF_ALLOW_DIRTY=1 writes scratch views and
        # says so in the manifest
        refuse(f"the working tree of {commit[:7]} has {len(changes)} uncommitted changes "
               f"({', '.join(line[3:] for line in changes[:5])}); commit them, or set "
               "HANDOFF_ALLOW_DIRTY=1 for views that are not a release")
    return commit, changes


def signoff_run(root, name, signoff_dir, layout_def, commit):
    """The run's identity, or None when the folder holds no report."""
    report_path = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(report_path):
        return None
    try:
        with open(report_path) as file:
            report = json.load(file)
        verdict = report["verdict"]
        checks = report["checks"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        refuse(f"{report_path} cannot be read as a sign-off report ({error})")
    if report.get("name") != name:
        refuse(f"{report_path} is a report of {report.get('name')}, not of {name}")

    # A report older than the layout judged an earlier one
    report_time = os.path.getmtime(report_path)
    layout_time = os.path.getmtime(layout_def)
    if report_time < layout_time:
        refuse(f"the sign-off report {report_path} ({utc(report_time)}) is older than "
               f"the layout {layout_def} ({utc(layout_time)}); run sign-off on this layout, "
               "or point HANDOFF_SIGNOFF (mission grade) or HANDOFF_SIGNOFF_FAST at an empty folder "
               "for views without that grade's run")

    # Its inputs must be the files of this commit and of the build that the
    # run belongs to (the folder two above its own, build/ for
    # build/signoff/mru, or else the project's build), and its DEF the
    # layout handed over
    build = os.path.dirname(os.path.dirname(os.path.abspath(signoff_dir)))
    tracked = set(git(root, "ls-tree", "-r", "--name-only", commit).splitlines())
    differ = []
    for path, digest in sorted(inputs.items()):
        places = [os.path.join(build, path[len("build/"):])] if path.startswith("build/") else []
        places = [place for place in places + [os.path.join(root, path)] if os.path.exists(place)]
        if path in tracked:
            content = subprocess.run(["git", "-C", root, "show", f"{commit}:{path}"],
                                     check=True, capture_output=True).stdout
            actual = hashlib.sha256(content).hexdigest()
        elif places:
            actual = sha256_file(places[0])
        else:
            actual = None
        if actual != digest:
            differ.append(path)
    if differ:
        refuse(f"the sign-off run in {signoff_dir} judged other files than commit {commit[:7]} "
               f"and its build {build} hold: {', '.join(differ)}")
    layout_digest = sha256_file(layout_def)
    judged = [path for path in inputs if path.endswith(".def")]
    if not any(inputs[path] == layout_digest for path in judged):
        refuse(f"the sign-off run in {signoff_dir} judged {', '.join(judged) or 'no DEF'}, not the layout "
               f"{layout_def}; point HANDOFF_SIGNOFF or HANDOFF_SIGNOFF_FAST at the run that judged "
               "it, or at an empty folder")

    # The report holds no commit: name the commits whose tracked inputs are
    # the ones it read, back from this one
    paths = sorted(path for path in inputs if path in tracked)
    first = commit
    if paths:
        blobs = git(root, "ls-tree", commit, "--", *paths)
        for older in git(root, "rev-list", "--first-parent", commit).split()[1:]:
            if git(root, "ls-tree", older, "--", *paths) != blobs:
                break
            first = older

    statuses = {}
    for check in checks.values():
        statuses[check["status"]] = statuses.get(check["status"], 0) + 1
    counts = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
    not_run = report.get("not_run", [])
    return {
        "report": report_path,
        "time": utc(report_time),
        "sha256": sha256_file(report_path),
        "verdict": f"SIGNOFF {verdict} {report.get('name', '?')}: {counts}"
                   + (f"; not run: {len(not_run)} checks" if not_run else ""),
        "checks": ", ".join(sorted(checks)),
        "inputs": inputs,
        "tracked": paths,
        "first": first,
    }


def parasitics_against(signoff_dir, handoff):
    """Whether the run's SS and FF parasitics are the files handed over."""
    found = []
    for tag, view in (("SS", "mru_slow.spef"), ("FF", "mru_fast.spef")):
        spef = os.path.join(signoff_dir, "parasitics", f"{tag}.spef")
        if not os.path.exists(spef):
            found.append(f"no {tag}.spef")
        elif sha256_file(spef) == sha256_file(os.path.join(handoff, view)):
            found.append(f"{tag}.spef is {view}")
        else:
            found.append(f"{tag}.spef differs from {view}")
    return ", ".join(found)


def shown(path, root):
    """A path inside the project relative to it, any other in full."""
    path = os.path.abspath(path)
    inside = os.path.relpath(path, root)
    return path if inside.startswith("..") else inside


def write_manifest(args, commit, changes, runs):
    root = args.root
    work = os.path.join(os.path.abspath(args.handoff), "work")
    written_here = {
        "odb": f"scripts/handoff_views.tcl, from {shown(args.layout_def, root)}",
        "netlist": f"scripts/handoff_views.tcl, from {shown(args.layout_odb, root)}",
    }
    sources = {
        "gds": shown(args.layout_gds, root),
        "def": shown(args.layout_def, root),
        "odb": written_here["odb"] if os.path.abspath(args.layout_odb).startswith(work)
        else f"copy of {shown(args.layout_odb, root)}",
        "netlist": written_here["netlist"] if os.path.abspath(args.layout_netlist).startswith(work)
        else f"copy of {shown(args.layout_netlist, root)}",
        "baseline": shown(args.baseline, root) if args.baseline else "",
    }
    lines = ["mru hand-off views", ""]
    lines.append(f"written by   make handoff (flow/handoff.mk), {utc(time.time())}")
    if changes:
        lines.append(f"commit       {commit}, NOT CLEAN: {len(changes)} uncommitted changes, so these "
                     "views are not a release")
        lines += [f"             {line.strip()}" for line in changes]
    else:
        lines.append(f"commit       {commit}, working tree clean")
    lines.append(f"layout       {shown(args.layout_def, root)}, {utc(os.path.getmtime(args.layout_def))}")
    lines.append("")
    for grade, signoff_dir, run in runs:
        lines.append(f"sign-off run {grade}, {GRADES.get(grade, 'a grade of its own')}")
        if run is None:
            lines.append(f"             none: {shown(os.path.join(signoff_dir, 'report.json'), root)} "
                         "does not exist, so no sign-off run at this grade covers these views")
            continue
        lines.append(f"             {shown(run['report'], root)}, {run['time']}, sha256 {run['sha256'][:16]}")
        lines.append(f"             verdict {run['verdict']}")
        lines.append(f"             checks run: {run['checks']}")
        if run["tracked"]:
            span = f"commit {commit[:7]}" if run["first"] == commit else \
                f"any commit from {run['first'][:7]} to {commit[:7]}"
            lines.append(f"             ran on the files of {span}: its {len(run['tracked'])} committed "
                         "inputs are the same in each")
        else:
            lines.append("             its inputs hold no committed file, so its commit is not known")
        lines.append(f"             parasitics: {parasitics_against(signoff_dir, args.handoff)}")
    lines += ["", f"{'view':<28}{'bytes':>11}  {'sha256':<18}{'sign-off run':<24}written by"]

    judged = {}
    for grade, _signoff_dir, run in runs:
        for digest in (run["inputs"].values() if run else []):
            judged.setdefault(digest, []).append(grade)
    listed = views(args.sets.split()) + ([BASELINE_VIEW] if args.baseline else [])
    for name, written_by in listed:
        path = os.path.join(args.handoff, name)
        if not os.path.exists(path):
            refuse(f"{path} is missing")
        if written_by is None:
            with open(os.path.join(args.handoff, "work", f"spef_{name[4:-5]}.source")) as file:
                written_by = file.read().split(": ", 1)[1].strip()
        written_by = written_by.format(**sources)
        digest = sha256_file(path)
        if not any(run for _grade, _dir, run in runs):
            relation = "no run"
        elif digest in judged:
            relation = "judged: " + ", ".join(judged[digest])
        elif "sign-off run" in written_by:
            relation = "its parasitics"
        else:
            relation = "not an input"
        lines.append(f"{name:<28}{os.path.getsize(path):>11}  {digest[:16]:<18}"
                     f"{relation:<24}{written_by}")

    with open(os.path.join(args.handoff, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("--root", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--layout-odb", required=True)
    parser.add_argument("--layout-gds", required=True)
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--signoff", action="append", required=True,
                        help="NAME=FOLDER of a sign-off run, NAME its configuration's, once for each grade")
    parser.add_argument("--sets", default="func shift", help="constraint sets handed over, as in constraints/")
    parser.add_argument("--baseline")
    parser.add_argument("--allow-dirty", action="store_true")
    args = parser.parse_args()

    commit, changes = working_tree(args.root, args.allow_dirty)
    if not os.path.exists(args.layout_def):
        # Before make has built the layout there is nothing to check it against
        if args.action == "write":
            refuse(f"no layout DEF at {args.layout_def}")
        return
    runs = []
    for entry in args.signoff:
        grade, separator, signoff_dir = entry.partition("=")
        if not separator or not signoff_dir:
            refuse(f"--signoff {entry} is not NAME=FOLDER")
        runs.append((grade, signoff_dir, signoff_run(args.root, grade, signoff_dir, args.layout_def, commit)))
    if args.action == "write":
        write_manifest(args, commit, changes, runs)


if __name__ == "__main__":
    main()
