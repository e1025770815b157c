#!/usr/bin/env python3
# ============================================================================
# fault_check.py : named one-line RTL faults that the testbench must catch
# ============================================================================
"""Build the testbench once on the RTL as it stands and once with each fault
of a list applied to a copy, and run the named bench runs on each build.

    fault_check.py LIST DESIGN_JSON OUT_DIR MODEL.v [MODEL.v ...]

LIST gives each fault in three lines (blank lines and lines starting with
'#' aside):

    fault FILE:LINE RUN[,RUN...]
    old: TEXT
    new: TEXT

The old text must occur exactly once on that line of FILE, and is replaced
by the new text in a copy of the sources under OUT_DIR. DESIGN_JSON gives the RTL
files, the bench top, its files and defines, and the first clock's period.
The MODEL files are the kit cells' and memories' simulation models.

The check passes when every run of the unchanged build ends with BENCH PASS
and, for every fault, at least one of its runs prints BENCH FAIL. A fault
whose runs all pass is a survivor. A line that can't be parsed, an OLD TEXT
that is not on its line once, a build that fails, or a run that ends with
neither BENCH PASS nor BENCH FAIL (a crash or a time-out) fails the check.
"""

import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

RUN_SECONDS = 120


def parse(path):
    faults = []
    with open(path) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1)]
    lines = [(number, text) for number, text in lines if text.strip() and not text.lstrip().startswith("#")]
    if len(lines) % 3:
        raise SystemExit(f"ERROR: {path}: {len(lines)} lines, not three for each fault")
    for first in range(0, len(lines), 3):
        (number, head), (_, old_line), (_, new_line) = lines[first:first + 3]
        words = head.split()
        if len(words) != 3 or words[0] != "fault" or ":" not in words[1] \
                or not old_line.startswith("old: ") or not new_line.startswith("new: "):
            raise SystemExit(f"ERROR: {path}:{number}: not 'fault FILE:LINE RUNS', 'old: TEXT', 'new: TEXT'")
        source, _, line_text = words[1].rpartition(":")
        old, new = old_line[5:].strip(), new_line[5:].strip()
        if not line_text.isdigit() or not source or not old or old == new:
            raise SystemExit(f"ERROR: {path}:{number}: bad fault: {head}")
        faults.append({"name": words[1], "file": source, "line": int(line_text),
                       "runs": words[2].split(","), "old": old, "new": new})
    if not faults:
        raise SystemExit(f"ERROR: {path} lists no fault")
    return faults


def make_tree(root, design, fault):
    """Copy the RTL, bench and case folders under root and apply the fault."""
    if os.path.exists(root):
        shutil.rmtree(root)
    os.makedirs(root)
    for folder in ["rtl", "tb", "tests"]:
        shutil.copytree(folder, os.path.join(root, folder))
    if fault is None:
        return
    path = os.path.join(root, fault["file"])
    if not os.path.isfile(path):
        raise SystemExit(f"ERROR: {fault['name']}: no file {fault['file']}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = fault["line"] - 1
    if index >= len(lines) or lines[index].count(fault["old"]) != 1:
        raise SystemExit(f"ERROR: {fault['name']}: '{fault['old']}' is not on that line once")
    lines[index] = lines[index].replace(fault["old"], fault["new"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def build(root, design, models):
    bench = design["bench"]
    defines = dict(design.get("defines") or {})
    defines.update(bench.get("defines") or {})
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", "obj", "-o", "bench", "-j", "2"]
    command += [f"-D{key}={value}" for key, value in defines.items()]
    command += [os.path.abspath(model) for model in models] + design["files"] + bench["files"]
    with open(os.path.join(root, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"ERROR: the bench did not build in {root} (see build.log)")


def run(root, name, period_ns):
    """Return 'pass', 'fail' or a reason why the run has no verdict."""
    log_path = os.path.join(root, f"run.{name}.log")
    command = [os.path.join(root, "obj", "bench"), f"+test={name}", f"+period_ns={period_ns}"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return f"timed out after {RUN_SECONDS} s"
    # Verilator's own report after $finish starts each line with "- "
    with open(log_path) as log:
        lines = [line.strip() for line in log if line.strip() and not line.startswith("- ")]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail"
    if result.returncode == 0 and lines and lines[-1] == "BENCH PASS":
        return "pass"
    return f"ended with exit code {result.returncode} and no verdict"


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    list_path, design_path = sys.argv[1:3]
    out_dir = os.path.abspath(sys.argv[3])
    models = sys.argv[4:]
    for model in models:
        if not os.path.isfile(model):
            raise SystemExit(f"ERROR: no model file {model}")
    faults = parse(list_path)
    with open(design_path) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]

    control_runs = sorted({name for fault in faults for name in fault["runs"]})
    builds = [("unchanged", None)] + [(f"fault{index}", fault) for index, fault in enumerate(faults, 1)]
    for label, fault in builds:
        make_tree(os.path.join(out_dir, label), design, fault)

    def build_and_run(item):
        label, fault = item
        root = os.path.join(out_dir, label)
        build(root, design, models)
        names = control_runs if fault is None else fault["runs"]
        return {name: run(root, name, period_ns) for name in names}

    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(build_and_run, builds))

    failed = False
    for name, verdict in results[0].items():
        if verdict != "pass":
            print(f"ERROR: run {name} of the unchanged RTL: {verdict}")
            failed = True
    for (label, fault), verdicts in zip(builds[1:], results[1:]):
        odd = {name: verdict for name, verdict in verdicts.items() if verdict not in ("pass", "fail")}
        caught = [name for name, verdict in verdicts.items() if verdict == "fail"]
        if odd:
            for name, verdict in odd.items():
                print(f"ERROR: {fault['name']} ({label}), run {name}: {verdict}")
            failed = True
        elif caught:
            print(f"caught    {fault['name']}: '{fault['old']}' -> '{fault['new']}' by {','.join(caught)}")
        else:
            print(f"survives  {fault['name']}: '{fault['old']}' -> '{fault['new']}' "
                  f"passes {','.join(fault['runs'])}")
            failed = True
    print(f"FAULTS {'FAIL' if failed else 'PASS'}: {len(faults)} listed in {list_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
