#!/usr/bin/env python3
"""Run bench cases kept outside the sign-off runs and hold them to signoff/pending."""
import argparse
import json
import os
import resource
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def read_pending(path, level):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return rows
    prefix = level + "/bench/"
    for line in lines:
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not words[0].startswith(prefix):
            continue
        rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def stale_sources(design_path, binary):
    design = json.load(open(design_path))
    sources = list(design["files"]) + list(design["bench"]["files"])
    for folder in design["bench"].get("data", []):
        for root, _, names in os.walk(folder):
            sources += [os.path.join(root, name) for name in names]
    built = os.path.getmtime(binary)
    return [path for path in sources if os.path.getmtime(path) > built]


def large_stack():
    resource.setrlimit(resource.RLIMIT_STACK, (1000000000, 1000000000))


def run_case(binary, name, plusargs, log_folder, seconds):
    log_path = os.path.join(log_folder, name + ".log")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=0.709"]
    with open(log_path, "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds, preexec_fn=large_stack)
        except subprocess.TimeoutExpired:
            return None, "no verdict after %d s, see %s" % (seconds, log_path)
    verdict = None
    for line in open(log_path, errors="replace"):
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line.strip()
    if verdict is None:
        return None, "no BENCH line, see %s" % log_path
    return verdict == "BENCH PASS", verdict[:300]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="designs/cinclodes_fec.json")
    parser.add_argument("--level", default="cinclodes_fec")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--case", nargs=2, action="append", required=True, metavar=("NAME", "PLUSARGS"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.bench):
        print("%-24s FAIL  no bench at %s" % ("bench", arguments.bench))
        return 1
    newer = stale_sources(arguments.design, arguments.bench)
    if newer:
        print("%-24s FAIL  %s is older than %s" % ("bench", arguments.bench, ", ".join(newer[:4])))
        return 1

    os.makedirs(arguments.logs, exist_ok=True)
    cases = arguments.case
    with ThreadPoolExecutor(max_workers=len(cases)) as pool:
        results = list(pool.map(lambda case: run_case(arguments.bench, case[0], case[1], arguments.logs,
                                                      arguments.seconds), cases))

    pending = read_pending(arguments.pending, arguments.level)
    failed = 0
    opened = 0
    for (name, _), (passed, text) in zip(cases, results):
        key = "%s/bench/%s" % (arguments.level, name)
        listed = key in pending
        if passed is None:
            failed += 1
            print("%-24s FAIL  %s" % (name, text))
        elif passed and listed:
            failed += 1
            print("%-24s FAIL  passes, but pending row %s is still listed; remove it" % (name, key))
        elif passed:
            print("%-24s pass  %s" % (name, text))
        elif listed:
            opened += 1
            print("%-24s OPEN  %s; pending %s: %s" % (name, text, key, pending[key]))
        else:
            failed += 1
            print("%-24s FAIL  %s" % (name, text))

    # A row of this level must name a case that is run
    names = set(name for name, _ in cases)
    for key in pending:
        if key.split("/")[2] not in names:
            failed += 1
            print("%-24s FAIL  pending row %s names no case that is run; remove it" % ("pending", key))

    print("bench cases: %d run, %d open, %d failing" % (len(cases), opened, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
