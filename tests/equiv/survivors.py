#!/usr/bin/env python3
"""usage: survivors.py [--build DIR] [--only NAME] [--mutation FILE MODULE OLD NEW]

Tries to prove, with Yosys, that each mutant that survives the bench is equivalent to the design. The mutant is the
design's module with one expression replaced; Yosys matches the registers of the two by name (equiv_make) and proves
every matched signal equal by induction over eight cycles (equiv_simple, equiv_induct). Both copies are taken to start
in the same state, as they do after reset.

Yosys's equivalence passes take every flip-flop as clocked each cycle, so a module with its own clock gate is proved on
a model of the gate, made the same way in both copies: the gate's instance is removed and each block clocked by the
gated clock is clocked by the root clock and written only when the gate's enable is set. This is what the integrated
clock gate does from one rising edge to the next, since its latch holds the enable through the high phase.

A survivor marked 'proved' must be proved, or the check fails. A survivor marked 'open' is tried and reported, and its
reason is printed; it stays judged by reading the RTL. --mutation tries one replacement of your own, which must be
proved; it is how the check is seen to fail on a mutant that is not equivalent.
"""
import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# the survivors of the sign-off command's mutants check, as it names them, with the one replacement that makes each
SURVIVORS = [
    {
        "name": "control-running",
        "survivor": "u_control.running stuck at 0 in '~running', in the logic of u_control.start",
        "file": "rtl/zm_control.v",
        "module": "zm_control",
        "old": "wire start = enable_sync & ~running & idle;",
        "new": "wire start = enable_sync & ~1'b0 & idle;",
        "expect": "proved",
        "reason": "idle is set only in a cycle where running is clear and start is low, so running is clear whenever idle is set",
    },
    {
        "name": "record-hold",
        "survivor": "u_record_out.hold_valid stuck at 1 in 'hold_valid || any_in', in the logic of u_record_out.one_or_more",
        "file": "rtl/zm_record_out.v",
        "module": "zm_record_out",
        "old": "wire        one_or_more = hold_valid || any_in;",
        "new": "wire        one_or_more = 1'b1 || any_in;",
        "expect": "open",
        "reason": "equal only if the verify never sends a close with nothing held and nothing else in the same record; "
                  "that is the verify's behaviour, outside this module, so the module alone cannot be proved",
    },
    {
        "name": "builder-handover",
        "survivor": "'|table_handover' stuck at 0, in the logic of u_builder.clock_enable",
        "file": "rtl/zm_builder.v",
        "module": "zm_builder",
        "old": "| |table_handover\n",
        "new": "| 1'b0\n",
        "gated": {"instance": "zm_clock_gate clock_gate", "clock": "gclk", "root": "clk",
                  "enable": "clock_enable | test_enable"},
        "expect": "open",
        "reason": "every matched signal is proved equal so long as the enable is; the enable differs where a hand-over "
                  "bit, an input from the prefetch unit, comes while no other term is set, and whether that happens or "
                  "matters rests on the prefetch unit and the queues, outside what a proof of this module decides",
    },
]


def submodules(module_file, files):
    """the design's files that define the modules which module_file instantiates, recursively"""
    defined = {}
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                defined[name] = path
    needed, queue = [], [module_file]
    while queue:
        with open(os.path.join(ROOT, queue.pop())) as handle:
            text = handle.read()
        for name in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M):
            path = defined.get(name)
            if path and path != module_file and path not in needed:
                needed.append(path)
                queue.append(path)
    return needed


def gate_model(text, gated):
    """the module's text with its clock gate replaced by enables on the blocks that the gated clock drives"""
    text, removed = re.subn(rf"^\s*{gated['instance']}\s*\(.*?\);\n", "", text, flags=re.M | re.S)
    blocks = len(re.findall(rf"posedge\s+{gated['clock']}\b", text))
    text, replaced = re.subn(rf"always\s*@\(posedge\s+{gated['clock']}\)\s*begin",
                             f"always @(posedge {gated['root']}) if ({gated['enable']}) begin", text)
    if removed != 1 or replaced != blocks or blocks == 0:
        return None
    return text


def prove(entry, build, files, sketch_k):
    with open(os.path.join(ROOT, entry["file"])) as handle:
        text = handle.read()
    count = text.count(entry["old"])
    if count != 1:
        return "error", f"the expression to replace is found {count} times in {entry['file']}, not once"
    module = entry["module"]
    mutant = text.replace(entry["old"], entry["new"])
    mutant, renamed = re.subn(rf"^(\s*module\s+){module}\b", rf"\g<1>{module}_mutant", mutant, flags=re.M)
    if renamed != 1:
        return "error", f"module {module} is not defined once in {entry['file']}"
    folder = os.path.join(build, entry["name"])
    os.makedirs(folder, exist_ok=True)
    gold_file = os.path.join(ROOT, entry["file"])
    if "gated" in entry:
        gold, mutant = gate_model(text, entry["gated"]), gate_model(mutant, entry["gated"])
        if gold is None or mutant is None:
            return "error", "the clock gate model could not be made: instance or gated blocks not found as expected"
        gold_file = os.path.join(folder, "gold.v")
        with open(gold_file, "w") as handle:
            handle.write(gold)
        files = [path for path in files if path != "rtl/zm_clock_gate.v"]
    mutant_file = os.path.join(folder, "mutant.v")
    with open(mutant_file, "w") as handle:
        handle.write(mutant)
    reads = [os.path.join(ROOT, path) for path in submodules(entry["file"], files)] + [gold_file, mutant_file]
    parameter = ""
    if re.search(r"parameter\s+SKETCH_K\b", text):
        parameter = f"chparam -set SKETCH_K {sketch_k} {module} {module}_mutant\n"
    script = "".join(f"read_verilog -sv {path}\n" for path in reads) + parameter + (
        f"hierarchy -check\n"
        f"proc\nflatten\nopt_clean\nmemory -nomap\nopt_clean\n"
        f"rename {module} gold\nrename {module}_mutant gate\n"
        f"equiv_make gold gate equiv\nhierarchy -top equiv\n"
        f"equiv_simple -seq 8\nequiv_induct -seq 8\nequiv_status\n")
    script_file = os.path.join(folder, "prove.ys")
    with open(script_file, "w") as handle:
        handle.write(script)
    try:
        run = subprocess.run(["yosys", "-s", script_file], capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        return "error", "yosys is not on PATH"
    except subprocess.TimeoutExpired:
        return "error", "yosys took more than 900 s"
    with open(os.path.join(folder, "yosys.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", run.stdout)
    if run.returncode != 0 or not status:
        error = re.findall(r"^ERROR: (.*)$", run.stdout + run.stderr, re.M)
        return "not proved", "Yosys stopped: " + (error[-1] if error else f"exit {run.returncode}, no equiv_status")
    proven, unproven = int(status.group(1)), int(status.group(2))
    if unproven == 0 and proven > 0 and "Equivalence successfully proven!" in run.stdout:
        return "proved", f"{proven} matched signals proved equal"
    return "not proved", f"{unproven} of {proven + unproven} matched signals not proved equal"


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of the surviving mutants.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "equiv", "survivors"))
    parser.add_argument("--only", help="one survivor by name")
    parser.add_argument("--mutation", nargs=4, metavar=("FILE", "MODULE", "OLD", "NEW"),
                        help="one replacement of your own, which must be proved")
    args = parser.parse_args()
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    with open(os.path.join(ROOT, "rtl", "zumaia_mf.v")) as handle:
        match = re.search(r"parameter\s+SKETCH_K\s*=\s*(\d+)", handle.read())
    if not match:
        print("survivors FAIL: SKETCH_K not found in rtl/zumaia_mf.v")
        return 1
    sketch_k = match.group(1)

    entries = SURVIVORS
    if args.mutation:
        path, module, old, new = args.mutation
        entries = [{"name": "given", "survivor": "the given replacement", "file": path, "module": module,
                    "old": old, "new": new, "expect": "proved", "reason": "given on the command line"}]
    elif args.only:
        entries = [entry for entry in SURVIVORS if entry["name"] == args.only]
        if not entries:
            print(f"survivors FAIL: no survivor named {args.only}")
            return 1

    failed = opened = 0
    for entry in entries:
        result, detail = prove(entry, args.build, files, sketch_k)
        if entry["expect"] == "proved":
            word = "pass" if result == "proved" else "FAIL"
            failed += result != "proved"
        else:
            word = "open" if result == "not proved" else "FAIL"
            failed += result != "not proved"
            opened += result == "not proved"
        print(f"{word}: {entry['name']}: {result}, {detail}")
        print(f"      {entry['survivor']}")
        print(f"      {entry['reason']}")
    print(f"survivors: {len(entries)} tried, {failed} failed, {opened} open (judged by reading the RTL, not proved)")
    print("survivors " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
