#!/usr/bin/env python3
"""MANIFEST.txt of the mru hand-off: the commit, the sign-off run and the source of every view."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

VIEWS = [
    ("mru.gds", "copy of build/flow/6_final.gds", "build/flow/6_final.gds"),
    ("mru.def", "copy of build/flow/6_final.def", "build/flow/6_final.def"),
    ("mru.odb", "copy of build/flow/6_final.odb", "build/flow/6_final.odb"),
    ("mru.v", "copy of the flow's final netlist", None),
    ("mru_func.sdc", "copy of constraints/mru_func.sdc", "constraints/mru_func.sdc"),
    ("mru_shift.sdc", "copy of constraints/mru_shift.sdc", "constraints/mru_shift.sdc"),
    ("mru_func_resolved.sdc", "scripts/handoff_views.tcl, func SDC as the timer holds it, mru_slow.spef, SS", None),
    ("mru_shift_resolved.sdc", "scripts/handoff_views.tcl, shift SDC as the timer holds it, mru_slow.spef, SS", None),
    ("mru_slow.spef", None, None),
    ("mru_fast.spef", None, None),
    ("mru.lef", "scripts/handoff_views.tcl, from build/flow/6_final.odb", None),
    ("mru_func_slow.lib", "scripts/handoff_views.tcl, func SDC without driving cell, mru_slow.spef, SS", None),
    ("mru_func_fast.lib", "scripts/handoff_views.tcl, func SDC without driving cell, mru_fast.spef, FF", None),
    ("mru_shift_slow.lib", "scripts/handoff_views.tcl, shift SDC without driving cell, mru_slow.spef, SS", None),
    ("mru_shift_fast.lib", "scripts/handoff_views.tcl, shift SDC without driving cell, mru_fast.spef, FF", None),
    ("passthrough_timing.txt", "scripts/passthrough_timing.tcl with mru_slow.spef and mru_fast.spef", None),
    ("clock_tree.txt", "scripts/clock_report.tcl with mru_slow.spef and mru_fast.spef", None),
]


def git(root, *args):
    return subprocess.run(["git", "-C", root, *args], check=True, capture_output=True, text=True).stdout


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


def signoff_run(root, signoff_dir, database, commit):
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

    # A report older than the database judged an earlier layout
    report_time = os.path.getmtime(report_path)
    database_time = os.path.getmtime(database)
    if report_time < database_time:
        refuse(f"the sign-off report {report_path} ({utc(report_time)}) is older than "
               f"the final database {database} ({utc(database_time)}); run sign-off on this layout, "
               "or point HANDOFF_SIGNOFF at an empty folder for views without a sign-off run")

    # Its inputs must be the files of this commit and this build
    tracked = set(git(root, "ls-tree", "-r", "--name-only", commit).splitlines())
    differ = []
    for path, digest in sorted(inputs.items()):
        if path in tracked:
            content = subprocess.run(["git", "-C", root, "show", f"{commit}:{path}"],
                                     check=True, capture_output=True).stdout
            actual = hashlib.sha256(content).hexdigest()
        elif os.path.exists(os.path.join(root, path)):
            actual = sha256_file(os.path.join(root, path))
        else:
            actual = None
        if actual != digest:
            differ.append(path)
    if differ:
        refuse(f"the sign-off run in {signoff_dir} judged other files than commit {commit[:7]} "
               f"and this build hold: {', '.join(differ)}")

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


def write_manifest(args, commit, changes, run):
    root = args.root
    lines = ["mru hand-off views", ""]
    lines.append(f"written by   make handoff (flow/handoff.mk), {utc(time.time())}")
    if changes:
        lines.append(f"commit       {commit}, NOT CLEAN: {len(changes)} uncommitted changes, so these "
                     "views are not a release")
        lines += [f"             {line.strip()}" for line in changes]
    else:
        lines.append(f"commit       {commit}, working tree clean")
    lines.append(f"layout       build/flow/6_final.odb, {utc(os.path.getmtime(args.database))}")
    if run is None:
        lines.append(f"sign-off run none: {os.path.relpath(os.path.join(args.signoff, 'report.json'), root)} "
                     "does not exist, so no sign-off run covers these views")
    else:
        lines.append(f"sign-off run {os.path.relpath(run['report'], root)}, {run['time']}, "
                     f"sha256 {run['sha256'][:16]}")
        lines.append(f"             verdict {run['verdict']}")
        lines.append(f"             checks run: {run['checks']}")
        if run["tracked"]:
            span = f"commit {commit[:7]}" if run["first"] == commit else \
                f"any commit from {run['first'][:7]} to {commit[:7]}"
            lines.append(f"             ran on the files of {span}: its {len(run['tracked'])} committed "
                         "inputs are the same in each")
        else:
            lines.append("             its inputs hold no committed file, so its commit is not known")
    lines += ["", f"{'view':<24}{'bytes':>11}  {'sha256':<18}{'sign-off run':<22}written by"]

    for name, written_by, source in VIEWS:
        path = os.path.join(args.handoff, name)
        if not os.path.exists(path):
            refuse(f"{path} is missing")
        if written_by is None:
            with open(os.path.join(args.handoff, "work", f"spef_{name[4:-5]}.source")) as file:
                written_by = file.read().split(": ", 1)[1].strip()
        if run is None:
            relation = "no run"
        elif source in run["inputs"]:
            relation = "judged this file"
        elif "sign-off run" in written_by:
            relation = "its parasitics"
        else:
            relation = "not an input"
        lines.append(f"{name:<24}{os.path.getsize(path):>11}  {sha256_file(path)[:16]:<18}"
                     f"{relation:<22}{written_by}")

    with open(os.path.join(args.handoff, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("--root", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--allow-dirty", action="store_true")
    args = parser.parse_args()

    commit, changes = working_tree(args.root, args.allow_dirty)
    run = signoff_run(args.root, args.signoff, args.database, commit)
    if args.action == "write":
        write_manifest(args, commit, changes, run)


if __name__ == "__main__":
    main()
