#!/usr/bin/env python3
"""Hold the last layout stage of each level to its timing, constraint, macro and supply figures."""
import argparse
import fnmatch
import sys

# Item, figures it reads, and whether "-" (not known at this stage) passes
ITEMS = [
    ("setup", ["wns_ps", "tns_ps"], False),
    ("hold", ["hold_ps"], False),
    ("unconstrained", ["unconstrained_endpoints"], False),
    ("unmatched", ["unmatched_constraints"], False),
    ("macros", ["unplaced_macros", "illegal_macros"], False),
    ("placement", ["placement_violations"], False),
    ("supply", ["unconnected_supply_pins"], False),
    ("unrouted", ["unrouted_nets"], True),
    ("drc", ["drc_violations"], True),
]


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError("cannot read %s (%s)" % (path, error.strerror))
    figures = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise ReportError("%s:%d: expected 'name value', got '%s'" % (path, number, line))
        name, value = words
        if value == "-":
            figures[name] = None
            continue
        try:
            figures[name] = float(value)
        except ValueError:
            raise ReportError("%s:%d: %s is not a number" % (path, number, value))
    return figures


def read_pending(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return rows
    for line in lines:
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        if words[0].count("/") != 2 or words[0].split("/")[1] != "flow":
            continue
        rows.append((words[0], words[1] if len(words) > 1 else ""))
    return rows


def judge(item, figures, may_be_unknown):
    """Return (missed, unknown, text) for one item."""
    values = [figures[name] for name in figures]
    if any(value is None for value in values):
        if may_be_unknown:
            return False, True, "not routed yet"
        raise ReportError("%s is '-'" % ", ".join(figures))
    if item in ("setup", "hold"):
        worst = values[0]
        text = "%.1f ps" % worst
        if item == "setup":
            text += " (total %.1f ps)" % values[1]
        return worst < 0, False, text
    total = sum(values)
    return total > 0, False, "%d" % total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    used_rows = set()
    failed = 0
    opened = 0
    checked = 0

    for pair in arguments.reports:
        level, _, path = pair.partition("=")
        if not path:
            sys.exit("check_slack.py: expected LEVEL=REPORT, got %s" % pair)
        try:
            figures = read_report(path)
            missing = [name for _, names, _ in ITEMS for name in names if name not in figures]
            if missing:
                raise ReportError("%s lacks %s" % (path, ", ".join(missing)))
        except ReportError as error:
            print("%-14s %-14s FAIL  %s" % (level, "report", error))
            failed += 1
            continue

        for item, names, may_be_unknown in ITEMS:
            checked += 1
            try:
                missed, unknown, text = judge(item, {name: figures[name] for name in names}, may_be_unknown)
            except ReportError as error:
                print("%-14s %-14s FAIL  %s" % (level, item, error))
                failed += 1
                continue
            key = "%s/flow/%s" % (level, item)
            rows = [row for row in pending if fnmatch.fnmatchcase(key, row[0])]
            if not missed:
                verdict = "note" if unknown else "pass"
                print("%-14s %-14s %-5s %s" % (level, item, verdict, text))
                continue
            if rows:
                used_rows.update(row[0] for row in rows)
                opened += 1
                print("%-14s %-14s OPEN  %s; pending %s: %s" % (level, item, text, rows[0][0], rows[0][1]))
            else:
                failed += 1
                print("%-14s %-14s FAIL  %s" % (level, item, text))

    # A pending row of a checked level must still cover a miss.
    levels = [pair.partition("=")[0] for pair in arguments.reports]
    for key, reason in pending:
        if key in used_rows:
            continue
        if any(fnmatch.fnmatchcase(level, key.split("/")[0]) for level in levels):
            failed += 1
            print("%-14s %-14s FAIL  pending row %s covers nothing that misses; remove it" % (key.split("/")[0], "pending", key))

    print("slack check: %d items, %d open, %d failing" % (checked, opened, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
