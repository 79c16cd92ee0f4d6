#!/usr/bin/env python3
"""Checks the hand-off folder and writes its manifest, which sha256sum -c reads."""
import argparse
import hashlib
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "mbist")
POWER_FILES = ("workload.rpt", "idle.rpt", "degraded.rpt", "summary.txt", "breakdown.txt")
TIMING_COLUMNS = ("setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints",
                  "hold_wns_ps", "hold_tns_ps", "hold_failing_endpoints")

# Folders of the sessions' own files, which are not handed over
WORK_FOLDERS = ("stamps", "liberty")


class HandoffError(Exception):
    pass


def expected_files(levels):
    files = ["power/" + name for name in POWER_FILES]
    for level in levels:
        files += ["gds/%s.gds" % level, "netlist/%s.v" % level, "lef/%s.lef" % level]
        for corner in CORNERS:
            files += ["lib/%s_%s.lib" % (level, corner), "spef/%s_%s.spef" % (level, corner)]
        for mode in MODES:
            files.append("sdc/%s_%s.sdc" % (level, mode))
            for corner in CORNERS:
                files += ["timing/%s/%s_%s/%s" % (level, mode, corner, name)
                          for name in ("figures.txt", "setup.rpt", "hold.rpt")]
    return files


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise HandoffError("cannot read %s (%s)" % (path, error))


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, index) for index in range(low, high + step, step)]


def netlist_ports(path, level):
    """Port bits of the level's module in a written netlist."""
    text = read_text(path)
    match = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(level), text, re.M | re.S)
    if not match:
        raise HandoffError("%s: no module %s" % (path, level))
    ports = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            ports += bits(name.strip(), width)
    if not ports:
        raise HandoffError("%s: module %s has no ports" % (path, level))
    return ports


def lef_pins(path, level):
    text = read_text(path)
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(level), re.escape(level)), text, re.M | re.S)
    if not match:
        raise HandoffError("%s: no macro %s" % (path, level))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = use.group(1) if use else "SIGNAL"
    return pins


def liberty_pins(path, level):
    text = read_text(path)
    if not re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(level), text, re.M):
        raise HandoffError("%s: no cell %s" % (path, level))
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))


def spef_design(path):
    with open(path, errors="replace") as source:
        for line in source:
            match = re.match(r'^\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match.group(1)
            if line.startswith("*D_NET"):
                break
    return None


def spef_capacitance(path):
    """Total net capacitance of a SPEF, with its unit."""
    total = 0.0
    unit = "?"
    with open(path, errors="replace") as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                scale, name = (line.split() + ["", ""])[1:3]
                unit = {"PF": "pF", "FF": "fF"}.get(name, name) if scale == "1" else scale + " " + name
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) >= 3:
                    total += float(words[2])
    return "%.6g %s" % (total, unit)


def file_digest(path):
    with open(path, "rb") as source:
        return hashlib.file_digest(source, "sha256").hexdigest()


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    missing = [name for name in TIMING_COLUMNS if name not in figures]
    if missing:
        raise HandoffError("%s: no %s" % (path, ", ".join(missing)))
    return figures


def check(folder, levels):
    """Faults of the folder, one line each; the notes that are no fault."""
    faults = []
    notes = []
    for name in expected_files(levels):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append("missing %s" % name)
        elif os.path.getsize(path) == 0:
            faults.append("empty %s" % name)

    for level in levels:
        try:
            ports = netlist_ports(os.path.join(folder, "netlist", level + ".v"), level)
        except HandoffError as error:
            faults.append(str(error))
            continue

        # Abstract: every port, and both supplies
        lef = os.path.join(folder, "lef", level + ".lef")
        if os.path.isfile(lef):
            try:
                pins = lef_pins(lef, level)
                absent = [port for port in ports if port not in pins]
                if absent:
                    faults.append("%s: %d ports without a pin: %s" % (lef, len(absent), " ".join(absent[:8])))
                for use in ("POWER", "GROUND"):
                    if use not in pins.values():
                        faults.append("%s: no %s pin" % (lef, use.lower()))
            except HandoffError as error:
                faults.append(str(error))

        # Timing views: every port at every corner
        for corner in CORNERS:
            lib = os.path.join(folder, "lib", "%s_%s.lib" % (level, corner))
            if not os.path.isfile(lib):
                continue
            try:
                pins = liberty_pins(lib, level)
                absent = [port for port in ports if port not in pins]
                if absent:
                    faults.append("%s: %d ports without a pin: %s" % (lib, len(absent), " ".join(absent[:8])))
            except HandoffError as error:
                faults.append(str(error))

        # Parasitics: the level's own, one file a corner
        capacitance = {}
        for corner in CORNERS:
            spef = os.path.join(folder, "spef", "%s_%s.spef" % (level, corner))
            if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
                continue
            design = spef_design(spef)
            if design != level:
                faults.append("%s: design %s, not %s" % (spef, design, level))
            capacitance[corner] = spef_capacitance(spef)
        if capacitance:
            notes.append("%s: total net capacitance %s" % (level, ", ".join(
                "%s %s" % (corner, value) for corner, value in capacitance.items())))
    return faults, notes


def timing_summary(folder, levels):
    lines = ["%-14s %-6s %-8s " % ("level", "mode", "corner") + " ".join("%14s" % name for name in TIMING_COLUMNS)]
    for level in levels:
        for mode in MODES:
            for corner in CORNERS:
                figures = read_figures(os.path.join(folder, "timing", level, "%s_%s" % (mode, corner), "figures.txt"))
                lines.append("%-14s %-6s %-8s " % (level, mode, corner)
                             + " ".join("%14s" % figures[name] for name in TIMING_COLUMNS))
    return "\n".join(lines) + "\n"


def replace_file(path, text):
    """Writes a new file in place of the old, which may be a hard link into another folder."""
    with open(path + ".new", "w") as output:
        output.write(text)
    os.replace(path + ".new", path)


def write_manifest(folder):
    rows = []
    for root, folders, files in os.walk(folder):
        if root == folder:
            folders[:] = [name for name in folders if name not in WORK_FOLDERS]
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative == "MANIFEST":
                continue
            rows.append("%s  %s" % (file_digest(path), relative))
    replace_file(os.path.join(folder, "MANIFEST"), "\n".join(rows) + "\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("levels", nargs="+", help="levels handed over")
    arguments = parser.parse_args()

    folder = arguments.dir
    manifest = os.path.join(folder, "MANIFEST")
    if os.path.exists(manifest):
        os.remove(manifest)

    faults, notes = check(folder, arguments.levels)
    for note in notes:
        print("HANDOFF note: %s" % note)
    if faults:
        for fault in faults:
            print("HANDOFF FAIL: %s" % fault)
        return 1
    try:
        summary = timing_summary(folder, arguments.levels)
    except HandoffError as error:
        print("HANDOFF FAIL: %s" % error)
        return 1
    replace_file(os.path.join(folder, "timing", "summary.txt"), summary)
    print(summary, end="")
    count = write_manifest(folder)
    print("HANDOFF PASS: %d files in %s" % (count, manifest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
