#!/usr/bin/env python3
"""Results and times of the CI steps, from the markers and the recipe line log."""

import argparse
import os
import sys
from pathlib import Path


def read_lines(path):
    lines = []
    if not path.exists():
        return lines
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split("\t")
        if len(fields) != 7:
            raise SystemExit(f"FAIL ci steps: {path}:{number} is not a line of the recipe log: {text!r}")
        step, target, depth, start, end, ticks, status = fields
        lines.append({"step": step, "target": target, "depth": int(depth), "start": float(start),
                      "end": float(end), "ticks": int(ticks), "status": int(status)})
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="CI folder with start, lines.tsv and passed/")
    parser.add_argument("steps", nargs="+")
    arguments = parser.parse_args()
    folder = arguments.folder

    start_file = folder / "start"
    if not start_file.exists():
        raise SystemExit(f"FAIL ci steps: {start_file} is missing")
    begin = float(start_file.read_text())
    lines = read_lines(folder / "lines.tsv")
    tick = os.sysconf("SC_CLK_TCK")

    # Steps
    rows = []
    for step in arguments.steps:
        own = [line for line in lines if line["step"] == step]
        marker = folder / "passed" / step
        if marker.exists():
            # The marker can wait for a free slot, so the step ends with its
            # last line where it has one.
            result, note = "passed", ""
            end = max([line["end"] for line in own], default=float(marker.read_text()))
        else:
            result = "failed"
            broken = [line["target"] for line in own if line["status"] and line["depth"] == 0]
            note = f"failed at {broken[0]}" if broken else "not run: a prerequisite failed, or no rule"
            end = max([line["end"] for line in own], default=begin)
        start = min([line["start"] for line in own], default=end)
        cpu = sum(line["ticks"] for line in own if line["depth"] == 0) / tick
        rows.append((step, result, end - start, start - begin, end - begin, cpu, note))

    with open(folder / "steps.tsv", "w") as table:
        for step, result, seconds, start, end, cpu, note in rows:
            table.write(f"{step}\t{result}\t{seconds:.0f}\t{start:.0f}\t{end:.0f}\t{cpu:.0f}\t{note}\n")

    # Summary
    width = max(len(row[0]) for row in rows)
    print("=== steps")
    print(f"{'step':<{width}}  result  {'start':>6}  {'end':>6}  {'time':>6}  {'cpu':>7}")
    for step, result, seconds, start, end, cpu, note in rows:
        print(f"{step:<{width}}  {result:<6}  {start:6.0f}  {end:6.0f}  {seconds:6.0f}  {cpu:7.0f}  {note}".rstrip())
    finish = max([line["end"] for line in lines] + [begin])
    total_cpu = sum(line["ticks"] for line in lines if line["depth"] == 0) / tick
    print(f"wall {finish - begin:.0f} s, cpu {total_cpu:.0f} s (seconds from the start of CI)")
    return 1 if any(row[1] != "passed" for row in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
