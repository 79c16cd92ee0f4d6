#!/usr/bin/env python3
"""Idle and two-lane power of the final netlists against full load."""
import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
KIT_MODELS = os.path.join(PLATFORM_DIR, "verilog", "stdcell")

# Full load first: the other runs are measured against it.
RUNS = ("workload", "idle", "degraded")
LIMITS = {"idle": 0.15, "degraded": 0.60}
PERIOD_NS = 0.709

LEVELS = ("cinclodes_fec", "fec_decoder")
# Layout folder of each level (final/final.v and final/final.def) and the
# testbench folder; --layout and --bench point them at another build.
LAYOUTS = {level: os.path.join(ROOT, "build", level) for level in LEVELS}
BENCH = os.path.join(ROOT, "tb")
BENCH_SCOPE = "cinclodes_fec_tb/cinclodes_fec_tb/dut"
PARTITIONS = ("u_decoder0", "u_decoder1", "u_decoder2", "u_decoder3")
SECTIONS = [("cinclodes_fec", BENCH_SCOPE)] + [
    ("fec_decoder", BENCH_SCOPE + "/" + name) for name in PARTITIONS]

# Power groups of the cells that count; Macro holds the register files and,
# in the top, the partitions, which have sections of their own.
CELL_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")
ALL_GROUPS = CELL_GROUPS + ("Macro", "Total")
MINIMUM_ANNOTATED = 0.95


class MeasureError(Exception):
    pass


def log(message):
    print(message, flush=True)


def run_command(command, log_path, cwd=ROOT, env=None):
    with open(log_path, "w") as output:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def tail(path, count=15):
    try:
        return "".join(open(path).readlines()[-count:])
    except OSError:
        return ""


# ---------------------------------------------------------------------------
# Simulation of the final netlists

def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_files():
    return [os.path.join(LAYOUTS[level], "final", "final." + kind) for level in LEVELS for kind in ("v", "def")]


def netlists():
    return [os.path.join(LAYOUTS[level], "final", "final.v") for level in ("cinclodes_fec", "fec_decoder")]


def write_cell_models(model_dir):
    """Kit models in every threshold voltage, with own sequential cells."""
    os.makedirs(model_dir, exist_ok=True)
    groups = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
    text = "".join(open(os.path.join(KIT_MODELS, name)).read() + "\n" for name in groups)
    text += open(os.path.join(ROOT, "scripts", "power_sequential_cells.v")).read()
    paths = []
    for vt in ("R", "L", "SL"):
        path = os.path.join(model_dir, "cells_%s.v" % vt)
        content = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text)
        if not os.path.exists(path) or open(path).read() != content:
            with open(path, "w") as output:
                output.write(content)
        paths.append(path)
    return paths


def build_simulator(out_dir, verilate, jobs):
    # A folder for each simulator, since their build files differ
    sim_dir = os.path.join(out_dir, "sim_" + os.path.basename(shlex.split(verilate)[0]))
    models = write_cell_models(os.path.join(out_dir, "models"))
    sources = [os.path.join(BENCH, "cinclodes_fec_tb_code.sv"), os.path.join(BENCH, "cinclodes_fec_tb.sv")]
    sources += netlists()
    # Included files are read through the models, not compiled on their own.
    macro_dir = os.path.join(ROOT, "rtl", "macros")
    sources += sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir) if name.endswith(".v"))
    includes = sorted(os.path.join(macro_dir, name) for name in os.listdir(macro_dir) if name.endswith(".vh"))
    sources += models
    harness = os.path.join(ROOT, "scripts", "power_harness.cpp")
    for path in sources + includes + [harness]:
        if not os.path.exists(path):
            raise MeasureError("missing input %s" % path)

    # Rebuild only when a source or an option other than the job count changes
    options = ["--cc", "--exe", "--build", "--timing", "--trace", "--trace-underscore",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "--top-module", "cinclodes_fec_tb", "-I" + ROOT,
               "-Mdir", os.path.join(sim_dir, "obj"), "-o", "power_sim"]
    digest = hashlib.sha256(" ".join([verilate] + options + sources + [harness]).encode())
    for path in sources + includes + [harness]:
        digest.update(file_digest(path).encode())
    command = shlex.split(verilate) + ["-j", str(jobs)] + options + sources + [harness]
    stamp = os.path.join(sim_dir, "inputs.sha256")
    binary = os.path.join(sim_dir, "obj", "power_sim")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        log("simulator: up to date (%s)" % binary)
        return binary

    os.makedirs(sim_dir, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    log("simulator: building %s" % binary)
    start = time.time()
    build_log = os.path.join(sim_dir, "build.log")
    if run_command(command, build_log) != 0 or not os.path.exists(binary):
        raise MeasureError("simulator build failed, see %s\n%s" % (build_log, tail(build_log)))
    with open(stamp, "w") as output:
        output.write(digest.hexdigest())
    log("simulator: built in %.0f s" % (time.time() - start))
    return binary


def bench_arguments(run):
    return ["+verilator+rand+reset+2", "+verilator+seed+1", "+test=" + run, "+period_ns=%g" % PERIOD_NS]


def read_window(log_path, run):
    text = open(log_path).read()
    if re.search(r"^BENCH FAIL", text, re.M) or not re.search(r"^BENCH PASS$", text, re.M):
        raise MeasureError("%s: the bench did not pass, see %s\n%s" % (run, log_path, tail(log_path)))
    window = []
    for edge in ("from", "to"):
        found = re.findall(r"^FIGURE %s_%s_ns (\d+)$" % (run, edge), text, re.M)
        if len(found) != 1:
            raise MeasureError("%s: no single FIGURE %s_%s_ns in %s" % (run, run, edge, log_path))
        window.append(int(found[0]))
    if window[1] <= window[0]:
        raise MeasureError("%s: empty window %d to %d ns" % (run, window[0], window[1]))
    return tuple(window)


def simulate(binary, run, run_dir, window=None):
    """One bench run; with a window, its VCD over that window."""
    name = "window" if window is None else "traced"
    log_path = os.path.join(run_dir, name + ".log")
    command = [binary] + bench_arguments(run)
    vcd = None
    if window is not None:
        vcd = os.path.join(run_dir, "window.vcd")
        command += ["+vcd=" + vcd, "+vcd_from_ns=%d" % window[0], "+vcd_to_ns=%d" % window[1]]
    start = time.time()
    status = run_command(command, log_path)
    seconds = time.time() - start
    if status != 0:
        raise MeasureError("%s: simulator exit %d, see %s\n%s" % (run, status, log_path, tail(log_path)))
    found = read_window(log_path, run)
    if window is not None:
        if found != window:
            raise MeasureError("%s: window %s in %s differs from %s of the first run" % (run, found, log_path, window))

        # The trace may end with the run, inside the last whole ns.
        span = re.findall(r"^POWER VCD from (\d+) to (\d+) ticks", open(log_path).read(), re.M)
        if len(span) != 1 or not os.path.exists(vcd):
            raise MeasureError("%s: no VCD of the window, see %s" % (run, log_path))
        if int(span[0][0]) != window[0] * 1000 or abs(int(span[0][1]) - window[1] * 1000) > 1000:
            raise MeasureError("%s: VCD from %s to %s ps, not the window %s ns" % (run, span[0][0], span[0][1], window))
    return found, vcd, seconds


def measure_activity(binary, out_dir, jobs):
    """VCD of each run's window: a run that prints the window, then a traced one."""
    windows = {}
    vcds = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for run in RUNS:
            os.makedirs(os.path.join(out_dir, run), exist_ok=True)
        first = {run: pool.submit(simulate, binary, run, os.path.join(out_dir, run)) for run in RUNS}
        traced = {}
        for run in RUNS:
            windows[run], _, seconds = first[run].result()
            log("%s: window %d to %d ns, untraced run %.0f s" % (run, windows[run][0], windows[run][1], seconds))
            traced[run] = pool.submit(simulate, binary, run, os.path.join(out_dir, run), windows[run])
        for run in RUNS:
            _, vcds[run], seconds = traced[run].result()
            log("%s: %s, %.0f MB, traced run %.0f s" % (run, vcds[run], os.path.getsize(vcds[run]) / 1e6, seconds))
    return windows, vcds


def bench_figures(out_dir):
    """The bench's own figures of each untraced run, such as the workload's latency, into bench_figures.txt."""
    lines = []
    for run in RUNS:
        text = open(os.path.join(out_dir, run, "window.log")).read()
        for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M):
            if not name.startswith(run + "_"):
                lines.append("%s %s %s" % (run, name, value))
    with open(os.path.join(out_dir, "bench_figures.txt"), "w") as output:
        output.write("".join(line + "\n" for line in lines))
    for line in lines:
        log("bench figure: %s" % line)


# ---------------------------------------------------------------------------
# Power of both levels

def power_session(level, log_path, **settings):
    env = dict(os.environ, POWER_LEVEL=level, **settings)
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
               os.path.join(ROOT, "scripts", "power_report.tcl")]
    status = run_command(command, log_path, ROOT, env)
    if status != 0 or re.search(r"^(\[ERROR|Error)", open(log_path).read(), re.M):
        raise MeasureError("%s failed (exit %d), see %s\n%s" % (os.path.basename(log_path), status, log_path, tail(log_path)))


def report_power(out_dir, vcds, jobs):
    spefs = {level: os.path.join(out_dir, level + ".spef") for level in LEVELS}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        # Parasitics again only for a new DEF
        extractions = {}
        for level in LEVELS:
            stamp = spefs[level] + ".sha256"
            def_file = os.path.join(LAYOUTS[level], "final", "final.def")
            digest = file_digest(def_file)
            if os.path.exists(spefs[level]) and os.path.exists(stamp) and open(stamp).read() == digest:
                continue
            log("%s: extracting parasitics" % level)
            for path in (spefs[level], stamp):
                if os.path.exists(path):
                    os.remove(path)
            extractions[level] = (digest, pool.submit(
                power_session, level, os.path.join(out_dir, "extract_%s.log" % level), POWER_SPEF=spefs[level],
                POWER_DEF=def_file))
        for level, (digest, job) in extractions.items():
            job.result()
            with open(spefs[level] + ".sha256", "w") as output:
                output.write(digest)

        reports = []
        for run in RUNS:
            for level in LEVELS:
                scopes = " ".join(scope for name, scope in SECTIONS if name == level)
                reports.append(pool.submit(
                    power_session, level, os.path.join(out_dir, run, "power_%s.log" % level),
                    POWER_DEF=os.path.join(LAYOUTS[level], "final", "final.def"), POWER_SPEF=spefs[level],
                    POWER_RUN=run, POWER_VCD=vcds[run], POWER_SCOPES=scopes,
                    POWER_REPORT=os.path.join(out_dir, run, level + ".rpt"),
                    POWER_INSTANCES=os.path.join(out_dir, run, level + ".instances")))
        for job in reports:
            job.result()


def combine_reports(out_dir, windows, digests):
    """One report for each run: its window, the layout files, then the sections of both levels."""
    for run in RUNS:
        with open(os.path.join(out_dir, run + ".rpt"), "w") as output:
            output.write("window %s %d %d ns\n" % (run, windows[run][0], windows[run][1]))
            for path in layout_files():
                output.write("file %s sha256 %s\n" % (os.path.relpath(path, ROOT), digests[path][:16]))
            for level in LEVELS:
                output.write(open(os.path.join(out_dir, run, level + ".rpt")).read())


# ---------------------------------------------------------------------------
# Breakdown by clock gate

NETLIST_CELL = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);$", re.M | re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CLOCK_BUFFERS = ("BUF", "INV", "CKINV")


def clock_groups(netlist):
    """The clock root (a port or a clock gate) of every register, gate, macro and tree cell."""
    cells = {}
    driver = {}
    for match in NETLIST_CELL.finditer(open(netlist).read()):
        master, name, body = match.groups()
        if master in ("input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in NETLIST_PIN.findall(body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name

    def root(net):
        for _ in range(64):
            name = driver.get(net)
            if name is None:
                return net
            master, pins = cells[name]
            if master.startswith("ICG"):
                return name
            if not master.startswith(CLOCK_BUFFERS):
                return net
            net = pins.get("A")
        return net

    groups = {}
    for name, (master, pins) in cells.items():
        if "CLK" in pins:
            groups[name] = root(pins["CLK"])
        elif "rclk" in pins:
            groups[name] = root(pins["rclk"])
        elif name.startswith("clk") and "A" in pins:
            groups[name] = root(pins["A"]) + " (tree)"
    return cells, groups


def clock_breakdown(out_dir):
    """Power of the cells under each clock gate, top and one partition, in mW."""
    lines = []
    for level in LEVELS:
        cells, groups = clock_groups(os.path.join(LAYOUTS[level], "final", "final.v"))
        table = {}
        for run in RUNS:
            sums = {}
            for line in open(os.path.join(out_dir, run, level + ".instances")):
                words = line.split()
                if len(words) != 5 or not re.match(r"^[\d.]+e[-+]\d+$", words[3]):
                    continue
                name = words[4].replace("\\", "")
                master = cells.get(name, ("",))[0]
                if master.startswith(("fakeregfile", "fec_decoder")):
                    continue
                group = groups.get(name, "logic")
                sums[group] = sums.get(group, 0.0) + float(words[3]) * 1e3
            table[run] = sums
        scope = [scope for section, scope in SECTIONS if section == level][0]
        lines.append("%s (%s): registers, gates and macros on each clock root, its tree apart, and logic" % (level, scope))
        lines.append("%-56s" % "clock root" + "".join("%10s" % run for run in RUNS))
        order = sorted(set().union(*table.values()), key=lambda group: -table[RUNS[0]].get(group, 0.0))
        for group in order:
            lines.append("%-56s" % group + "".join("%10.3f" % table[run].get(group, 0.0) for run in RUNS))
        lines.append("%-56s" % "total" + "".join("%10.3f" % sum(table[run].values()) for run in RUNS))
        lines.append("")
    with open(os.path.join(out_dir, "breakdown.txt"), "w") as output:
        output.write("\n".join(lines))


# ---------------------------------------------------------------------------
# Ratios from the reports

POWER_ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")


def read_section(lines, path, run, scope):
    """Group figures in W and the share of annotated pins of one section."""
    groups = {}
    counts = {}
    for line in lines:
        match = POWER_ROW.match(line.strip())
        if match and match.group(1) in ALL_GROUPS and match.group(1) not in groups:
            try:
                groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
            except ValueError:
                raise MeasureError("%s: %s %s: unreadable power row '%s'" % (path, run, scope, line.strip()))
            continue
        words = line.split()
        if len(words) == 2 and words[1].isdigit() and not groups:
            counts[words[0]] = int(words[1])
    missing = [group for group in ALL_GROUPS if group not in groups]
    if missing:
        raise MeasureError("%s: %s %s: no power row for %s" % (path, run, scope, ", ".join(missing)))
    total = sum(counts.values())
    if total == 0 or "unannotated" not in counts:
        raise MeasureError("%s: %s %s: no activity annotation summary" % (path, run, scope))
    annotated = 1.0 - counts["unannotated"] / total
    if annotated < MINIMUM_ANNOTATED:
        raise MeasureError("%s: %s %s: activity on %.1f%% of pins, below %.0f%%"
                           % (path, run, scope, 100 * annotated, 100 * MINIMUM_ANNOTATED))
    return groups, annotated


def read_run(report_dir, run):
    path = os.path.join(report_dir, run + ".rpt")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MeasureError("cannot read %s (%s)" % (path, error.strerror))
    window = None
    sections = {}
    current = None
    for line in lines:
        words = line.split()
        if words[:2] == ["window", run] and len(words) == 5:
            window = (int(words[2]), int(words[3]))
        elif words[:1] == ["section"] and len(words) == 4 and words[1] == run:
            current = (words[2], words[3])
            sections[current] = []
        elif words[:1] == ["end"] and current is not None:
            current = None
        elif current is not None:
            sections[current].append(line)
    if window is None or window[1] <= window[0]:
        raise MeasureError("%s: no window of run %s" % (path, run))

    figures = {"window_ns": window[1] - window[0], "window": window, "annotated": 1.0, "levels": {}}
    for name in ("total", "clock", "combinational", "sequential", "leakage", "internal", "switching"):
        figures[name] = 0.0
    for section in SECTIONS:
        if section not in sections:
            raise MeasureError("%s: no section for %s %s" % (path, section[0], section[1]))
        groups, annotated = read_section(sections[section], path, run, section[1])
        figures["annotated"] = min(figures["annotated"], annotated)
        for group in CELL_GROUPS:
            internal, switching, leakage, total = groups[group]
            figures["internal"] += internal * 1e3
            figures["switching"] += switching * 1e3
            figures["leakage"] += leakage * 1e3
            figures["total"] += total * 1e3
        level_total = sum(groups[group][3] for group in CELL_GROUPS) * 1e3
        figures["levels"][section[0]] = figures["levels"].get(section[0], 0.0) + level_total
        figures["clock"] += groups["Clock"][3] * 1e3
        figures["combinational"] += groups["Combinational"][3] * 1e3
        figures["sequential"] += groups["Sequential"][3] * 1e3
    if figures["total"] <= 0:
        raise MeasureError("%s: no standard-cell power in run %s" % (path, run))
    return figures


def check(report_dir, summary_path=None):
    try:
        figures = {run: read_run(report_dir, run) for run in RUNS}
    except MeasureError as error:
        log("POWER FAIL: not measured: %s" % error)
        return 2

    lines = ["Standard-cell power, typical corner (TT, 0.7 V, 25 C), macros excluded, mW",
             "%-9s %11s %8s %8s %13s %10s %8s %9s" % ("run", "window_ns", "total", "clock", "combinational",
                                                      "sequential", "leakage", "annotated")]
    for run in RUNS:
        f = figures[run]
        lines.append("%-9s %5d-%-5d %8.3f %8.3f %13.3f %10.3f %8.3f %8.1f%%"
                     % (run, f["window"][0], f["window"][1], f["total"], f["clock"], f["combinational"],
                        f["sequential"], f["leakage"], 100 * f["annotated"]))
    lines.append("")
    lines.append("%-9s %13s %16s" % ("run", "top", "four partitions"))
    for run in RUNS:
        levels = figures[run]["levels"]
        lines.append("%-9s %13.3f %16.3f" % (run, levels["cinclodes_fec"], levels["fec_decoder"]))
    lines.append("")
    failed = False
    for run, limit in LIMITS.items():
        ratio = figures[run]["total"] / figures["workload"]["total"]
        verdict = "pass" if ratio <= limit else "FAIL"
        failed = failed or ratio > limit
        lines.append("%s_ratio %.3f limit %.2f %s" % (run, ratio, limit, verdict))
    lines.append("POWER %s" % ("FAIL" if failed else "PASS"))
    text = "\n".join(lines)
    print(text)
    if summary_path:
        with open(summary_path, "w") as output:
            output.write(text + "\n")
    return 1 if failed else 0


def main():
    global BENCH
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "power"), help="output folder")
    parser.add_argument("--check", metavar="DIR", help="only read the reports RUN.rpt in DIR")
    parser.add_argument("--verilate", default=os.environ.get("VERILATE", "verilator"),
                        help="Verilator command line that builds the simulation")
    parser.add_argument("--jobs", type=int, default=4, help="threads, at most")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the window VCDs (about 1 GB each)")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DIR",
                        help="layout folder of a level, instead of build/LEVEL")
    parser.add_argument("--bench", help="testbench folder, instead of tb")
    arguments = parser.parse_args()

    for entry in arguments.layout:
        level, _, folder = entry.partition("=")
        if level not in LEVELS or not folder:
            parser.error("--layout wants LEVEL=DIR with LEVEL one of %s" % ", ".join(LEVELS))
        LAYOUTS[level] = os.path.abspath(folder)
    if arguments.bench:
        BENCH = os.path.abspath(arguments.bench)

    if arguments.check:
        return check(arguments.check)

    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    start = time.time()
    try:
        # The layout may be rebuilt meanwhile, which would mix two netlists.
        for path in layout_files():
            if not os.path.exists(path):
                raise MeasureError("missing input %s" % path)
        digests = {path: file_digest(path) for path in layout_files()}
        binary = build_simulator(out_dir, arguments.verilate, arguments.jobs)
        windows, vcds = measure_activity(binary, out_dir, arguments.jobs)
        bench_figures(out_dir)
        report_power(out_dir, vcds, arguments.jobs)
        changed = [path for path in layout_files() if file_digest(path) != digests[path]]
        if changed:
            raise MeasureError("layout files changed during the measurement: %s" % ", ".join(changed))
        combine_reports(out_dir, windows, digests)
        clock_breakdown(out_dir)
        if not arguments.keep_vcd:
            for path in vcds.values():
                os.remove(path)
    except MeasureError as error:
        log("POWER FAIL: not measured: %s" % error)
        return 2
    log("measured in %.0f s" % (time.time() - start))
    return check(out_dir, os.path.join(out_dir, "summary.txt"))


if __name__ == "__main__":
    sys.exit(main())
