#!/usr/bin/env python3
"""Sequential miter proofs of single RTL changes at the scope of a few units.

For one entry of tests/formal/proofs.toml this script
  1. reads the RTL, the kit-cell and memory models and the entry's scope and harness with Yosys,
  2. copies every module on the path to the changed instance, so that only that instance changes,
  3. applies the change to the copy (one bit of one cell port inverted or stuck),
  4. builds a miter of the original and the changed harness (shared inputs, every output
     compared in every step) and lowers it to one global clock (clk2fflogic), with every
     flip-flop and memory word starting at zero in both copies,
  5. runs ABC on the AIGER model: constraints folded, signal correspondence, then PDR, which
     either proves the miter's output never rises (an unbounded proof, with an inductive
     invariant) or returns a counterexample; a counterexample is replayed from the unreduced
     model by BMC and decoded into named inputs per step.

The verdict is one of PROVEN, COUNTEREXAMPLE or UNDECIDED (time-out, crash, or any output that
is not parsed). An entry states what it expects; the script exits 0 only if the verdict is
exactly that, so an undecided proof fails.

Usage: prove.py NAME [--build DIR] [--timeout SECONDS]
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "formal")

COMB_MODELS = ["AO22x2_ASAP7_75t_L.v", "INVx1_ASAP7_75t_L.v"]
MEMORY_MODELS = ["fakeram7_256x256.v", "fakeram_32x46.v", "fakeram7_2048x39.v"]


def run(cmd, log, timeout=None, cwd=None):
    """Run a command with its output in a log; return (exit code or None on time-out, seconds)."""
    start = time.time()
    with open(log, "w") as out:
        try:
            proc = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=cwd, env=dict(os.environ, TMPDIR="/tmp"))
            code = proc.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - start


def read_script(entry):
    rtl = [os.path.join(ROOT, f.strip()) for f in open(os.path.join(ROOT, "rtl", "files.f"))
           if f.strip()]
    comb = [os.path.join(ROOT, "tb", "models", m) for m in COMB_MODELS]
    # memories with a model; the others stay cells (the state-sharing miter cuts them out)
    modelled = entry.get("memory_models", [m[:-2] for m in MEMORY_MODELS])
    memories = [os.path.join(ROOT, "tb", "models", m + ".v") for m in modelled]
    scope = os.path.join(HERE, entry["scope_file"])
    return "\n".join([
        "read_slang " + " ".join([os.path.join(HERE, "blackboxes.v")] + rtl + comb + [scope])
        + " --unroll-limit=100000 --top " + entry["scope_top"],
        ("read_verilog -overwrite " + " ".join(memories)) if memories else "",
        "hierarchy -top " + entry["scope_top"],
        "proc",
        "opt_clean",
    ]) + "\n"


def find_cell(design, module, change):
    """Name of the one cell of MODULE that matches the change's type, source and connections."""
    mod = design["modules"][module]
    names = {}
    for net, info in mod["netnames"].items():
        for i, bit in enumerate(info["bits"]):
            names.setdefault(str(bit), []).append(net)
            if len(info["bits"]) > 1:
                names[str(bit)].append(f"{net}[{i}]")
    found = []
    for name, cell in mod["cells"].items():
        if "cell" in change:
            if name != change["cell"]:
                continue
        else:
            if cell["type"] != change["type"]:
                continue
            if "src" in change and change["src"] not in cell.get("attributes", {}).get("src", ""):
                continue
            if "memory" in change and cell["parameters"].get("MEMID") != "\\" + change["memory"]:
                continue
        ok = True
        for port, want in change.get("connected", {}).items():
            bits = cell["connections"].get(port)
            if bits is None:
                ok = False
                break
            if isinstance(want, str) and re.fullmatch(r"[01]+", want):
                # a constant, most significant bit first
                if [str(b) for b in reversed(bits)] != list(want):
                    ok = False
            else:
                if not any(want in names.get(str(b), []) for b in bits):
                    ok = False
        if ok:
            found.append(name)
    return found


def change_script(design, entry):
    """Yosys commands that copy the scope and change the copy.

    The SystemVerilog front end elaborates the scope flat, with hierarchical wire names, so the
    changed cell is found in the scope's module by its type, its source position and what its
    ports connect to (a wire of the changed instance, or a constant), or by its name for a kit
    cell or memory, which stay cells."""
    change = entry["change"]
    scope = entry["scope_top"]
    found = find_cell(design, scope, change)
    if len(found) != 1:
        raise SystemExit(f"change of {entry['name']}: {len(found)} cells of {scope} match "
                         f"({', '.join(found[:5])})")
    cell = found[0]
    lines = [f"copy {scope} formal_changed",
             f"mutate -mode {change['mode']} -module formal_changed -cell {cell} "
             f"-port {change['port']} -portbit {change['bit']}"]
    return lines, f"{scope}/{cell}"


def lower_script(top):
    return [
        f"hierarchy -top {top}",
        "chformal -lower",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "setundef -undriven -anyseq",
        "setundef -zero -init",
        "formalff -clk2ff",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "setundef -zero",
        "opt_clean",
        "stat",
        "write_rtlil lowered.il",
        "write_aiger -zinit -map miter.aim -ywmap miter.ywa miter.aig",
    ]


def parse_map(path):
    inputs = {}
    for line in open(path):
        f = line.split()
        if f and f[0] == "input":
            inputs[int(f[1])] = (f[3], int(f[2]))
    return inputs


def decode_cex(cex_path, map_path, report_path):
    """Named inputs per step of an AIGER witness, as a table of the bits that are set."""
    inputs = parse_map(map_path)
    lines = [l.strip() for l in open(cex_path) if l.strip() and not l.startswith("c")]
    # witness: '1', 'bN', initial latches, then one line of input bits per step, then '.'
    frames = []
    started = False
    for l in lines:
        if l in ("1", ".") or l.startswith("b") or l.startswith("#"):
            continue
        if not started:
            started = True  # the initial latch line
            continue
        frames.append(l)
    with open(report_path, "w") as out:
        out.write("# step: inputs that are 1 (bits of a vector as name[bit]); all others are 0\n")
        for step, bits in enumerate(frames):
            high = {}
            for i, v in enumerate(bits):
                if v == "1" and i in inputs:
                    name, bit = inputs[i]
                    high.setdefault(name, []).append(bit)
            words = []
            for name in sorted(high):
                b = sorted(high[name])
                words.append(name if b == [0] else f"{name}{b}")
            out.write(f"{step}: {' '.join(words)}\n")
    return len(frames)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("name")
    ap.add_argument("--build", default=os.path.join(ROOT, "build", "formal"))
    ap.add_argument("--timeout", type=int, default=None)
    args = ap.parse_args()

    proofs = tomllib.load(open(os.path.join(HERE, "proofs.toml", ), "rb"))
    scopes = {s["name"]: s for s in proofs["scope"]}
    entries = {p["name"]: p for p in proofs["proof"]}
    if args.name not in entries:
        raise SystemExit(f"no proof {args.name}; known: {', '.join(entries)}")
    # the scope's keys are defaults that the entry may override
    entry = {k: v for k, v in scopes[entries[args.name]["scope"]].items() if k != "name"}
    entry.update(entries[args.name])
    timeout = entry.get("timeout") or args.timeout or 1800
    work = os.path.join(args.build, args.name)
    os.makedirs(work, exist_ok=True)
    for f in os.listdir(work):
        os.remove(os.path.join(work, f))

    def verdict(word, detail, seconds):
        expected = entry["expect"]
        line = (f"{word} {args.name}: {detail} ({seconds:.0f} s; expected {expected}; "
                f"scope {entry['scope']}; change {entry['change']['text']})")
        open(os.path.join(work, "verdict.txt"), "w").write(line + "\n")
        print(line)
        sys.exit(0 if word == expected else 1)

    total = time.time()
    # 1. read and elaborate, and keep the design for the change's lookup
    with open(os.path.join(work, "read.ys"), "w") as f:
        f.write(read_script(entry) + "write_json design.json\nwrite_rtlil design.il\n")
    code, _ = run(["yosys", "-q", "-l", "read.log", "read.ys"], os.path.join(work, "read.out"),
                  cwd=work)
    if code != 0:
        verdict("UNDECIDED", "the design could not be read (read.log)", time.time() - total)
    design = json.load(open(os.path.join(work, "design.json")))

    # 2. change and flatten
    change_lines, where = change_script(design, entry)
    with open(os.path.join(work, "change.ys"), "w") as f:
        f.write("read_rtlil design.il\n")
        # inputs that the scope holds low, in both copies
        scope = entry["scope_top"]
        for port in entry.get("held_low", []):
            if port not in design["modules"][scope]["ports"]:
                verdict("UNDECIDED", f"no input {port} to hold low", time.time() - total)
            f.write(f"delete -input {scope}/w:{port}\nconnect -set {port} 1'b0 {scope}\n")
        f.write("\n".join(change_lines) + "\n")
        f.write("setattr -mod -unset top\nflatten\n")
        # keep only the two flat copies (and the clock gate's interface)
        modelled = entry.get("memory_models", [m[:-2] for m in MEMORY_MODELS])
        if modelled:
            f.write("delete " + " ".join(modelled) + "\n")
        # an undefined multiplexer input from proc's encoding takes the other input
        f.write("opt_expr -mux_undef\nopt_clean\nwrite_json flat.json\n")
    code, _ = run(["yosys", "-q", "-l", "change.log", "change.ys"],
                  os.path.join(work, "change.out"), cwd=work)
    if code != 0:
        verdict("UNDECIDED", "the change could not be made (change.log)", time.time() - total)

    # 3. clock gates as enables, in both copies alike
    code, _ = run([sys.executable, os.path.join(HERE, "clock_enables.py"), "flat.json",
                   "enables.json", entry["scope_top"], "formal_changed"],
                  os.path.join(work, "enables.log"), cwd=work)
    if code != 0:
        verdict("UNDECIDED", "the clock gates could not be rewritten (enables.log)",
                time.time() - total)

    # the reset fan-out starts high, so the first edges act as a core reset in both copies
    if entry.get("start_in_reset"):
        data = json.load(open(os.path.join(work, "enables.json")))
        count = 0
        for name in (entry["scope_top"], "formal_changed"):
            mod = data["modules"][name]
            q_bits = {b for c in mod["cells"].values() if c["type"] == "$dff"
                      for b in c["connections"]["Q"]}
            for net, info in mod["netnames"].items():
                if re.fullmatch(r"u_resets\.(core_reset_pin|reset_(?!link)\w+)", net) and \
                        all(b in q_bits for b in info["bits"]):
                    info.setdefault("attributes", {})["init"] = "1" * len(info["bits"])
                    count += 1
        if count == 0:
            verdict("UNDECIDED", "no reset flip-flops to start in reset", time.time() - total)
        json.dump(data, open(os.path.join(work, "enables.json"), "w"))

    # 4. miter and lowering
    method = entry.get("method", "miter")
    with open(os.path.join(work, "miter.ys"), "w") as f:
        if method == "miter":
            f.write("read_json enables.json\n")
            f.write(f"miter -equiv -flatten -make_assert {entry['scope_top']} formal_changed "
                    "miter\n")
            f.write("\n".join(lower_script("miter")) + "\n")
        elif method == "step":
            f.write("read_json enables.json\nmemory_collect\n"
                    # register arrays become flip-flops, whose next values are compared; a
                    # memory of more than 64 words stays one, whose writes are compared
                    "memory_map t:$mem_v2 r:SIZE<=64 %i\nwrite_json mapped.json\n")
        else:
            raise SystemExit(f"unknown method {method}")
    code, _ = run(["yosys", "-q", "-l", "miter.log", "miter.ys"], os.path.join(work, "miter.out"),
                  cwd=work)
    if code == 0 and method == "step":
        code, _ = run([sys.executable, os.path.join(HERE, "step_miter.py"), "mapped.json",
                       "step.json", entry["scope_top"], "formal_changed", "formal_step"]
                      + (["--separate"] + entry["separate"] if entry.get("separate") else [])
                      + (["--free-reads"] + entry["free_reads"] if entry.get("free_reads") else [])
                      + (["--stale-reads"] + entry["stale_reads"] if entry.get("stale_reads")
                         else []),
                      os.path.join(work, "step.log"), cwd=work)
        if code == 0:
            with open(os.path.join(work, "step.ys"), "w") as f:
                f.write("read_json step.json\n" + "\n".join(lower_script("formal_step")) + "\n")
            code, _ = run(["yosys", "-q", "-l", "lower.log", "step.ys"],
                          os.path.join(work, "lower.out"), cwd=work)
    if code != 0:
        verdict("UNDECIDED", "the miter could not be built (miter.log, step.log, lower.log)",
                time.time() - total)

    # 5. proof
    # the two-copy miter first merges what signal correspondence proves equal; the
    # state-sharing miter has one copy of the state and goes to PDR at once. An entry with
    # engine = "bmc" only searches for a difference up to its depth: a bounded result.
    engine = entry.get("engine", "pdr")
    if engine == "bmc":
        depth = int(entry["depth"])
        abc = ("read_aiger miter.aig; print_stats; fold; strash; print_stats; "
               f"bmc3 -F {depth} -T {timeout} -v; write_cex -a cex_reduced.aiw")
    else:
        reduce = "&get; &scorr; &put; print_stats; " if method == "miter" else ""
        abc = ("read_aiger miter.aig; print_stats; fold; strash; print_stats; " + reduce +
               f"pdr -v -T {timeout}; write_cex -a cex_reduced.aiw")
    code, seconds = run(["yosys-abc", "-c", abc], os.path.join(work, "abc.log"),
                        timeout=timeout + 120, cwd=work)
    text = open(os.path.join(work, "abc.log")).read()
    if code is None:
        verdict("UNDECIDED", f"time-out after {timeout} s (abc.log)", time.time() - total)
    if code != 0:
        verdict("UNDECIDED", f"the prover stopped with exit {code} (abc.log)", time.time() - total)
    if re.search(r"Property proved", text):
        inv = re.search(r"Verification of invariant with (\d+) clauses was successful", text)
        detail = "miter output never rises" + (f"; inductive invariant of {inv.group(1)} clauses"
                                               if inv else "")
        verdict("PROVEN", detail, time.time() - total)
    if engine == "bmc":
        bound = re.search(r"No output asserted in (\d+) frames", text)
        if bound:
            verdict("UNDECIDED", f"bounded: no difference within {bound.group(1)} steps "
                    "(BMC, not a proof)", time.time() - total)
    fail = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if fail:
        frame = int(fail.group(2))
        # replay on the unreduced model so that the witness names its inputs
        replay = (f"read_aiger miter.aig; fold; strash; bmc3 -F {frame + 2}; write_cex -a cex.aiw")
        code, _ = run(["yosys-abc", "-c", replay], os.path.join(work, "replay.log"),
                      timeout=timeout, cwd=work)
        rtext = open(os.path.join(work, "replay.log")).read()
        if code != 0 or not re.search(r"was asserted in frame", rtext):
            verdict("UNDECIDED", f"PDR reports a failure in step {frame} that BMC does not "
                    "repeat (replay.log)", time.time() - total)
        steps = decode_cex(os.path.join(work, "cex.aiw"), os.path.join(work, "miter.aim"),
                           os.path.join(work, "cex.txt"))
        # replay on the lowered model and name what differs
        run(["yosys-witness", "aiw2yw", "cex.aiw", "miter.ywa", "cex.yw"],
            os.path.join(work, "witness.log"), cwd=work)
        run(["yosys", "-q", "-p", "read_rtlil lowered.il; sim -r cex.yw -vcd cex.vcd"],
            os.path.join(work, "replay_sim.log"), timeout=timeout, cwd=work)
        run([sys.executable, os.path.join(HERE, "explain.py"), "cex.vcd"],
            os.path.join(work, "differ.txt"), cwd=work)
        first = open(os.path.join(work, "differ.txt")).readline().strip()[:300]
        verdict("COUNTEREXAMPLE", f"a difference in step {frame} ({steps} steps of inputs in "
                f"cex.txt; differ.txt: {first})", time.time() - total)
    stopped = re.search(r"Reached timeout \((\d+) seconds\) in frame (\d+)", text)
    if stopped and "Property UNDECIDED" in text:
        verdict("UNDECIDED", f"PDR stopped at its time limit of {stopped.group(1)} s in frame "
                f"{stopped.group(2)} (abc.log)", time.time() - total)
    verdict("UNDECIDED", "no verdict in the prover's output (abc.log)", time.time() - total)


if __name__ == "__main__":
    main()
