#!/usr/bin/env python3
"""Clock trees of both levels after clock tree synthesis, and the utilization of the top's core.

Each level is read in openroad by flow/scripts/clock_report.tcl at the slow corner, the top in mode func
and the partition in the flow mode of its constraints.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

from report_log import read_log

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SESSION_TCL = os.path.join(ROOT, "flow", "scripts", "clock_report.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--core-odb", required=True)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--core-spef", default="", help="empty: estimate from placement")
parser.add_argument("--top-spef", default="", help="empty: estimate from placement")
parser.add_argument("--core-sdc", required=True)
parser.add_argument("--top-sdc", required=True)
parser.add_argument("--core-libs", nargs="+", required=True)
parser.add_argument("--top-libs", nargs="+", required=True)
parser.add_argument("--rc", required=True)
parser.add_argument("--fanout-limit", type=int, required=True)
parser.add_argument("--utilization-start", type=float, required=True, help="percent, reported beside the figure")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()


def fail(message, code=2):
    print(f"clock-report: {message}")
    sys.exit(code)


inputs = [("partition database", args.core_odb), ("top database", args.top_odb),
          ("partition SPEF", args.core_spef), ("top SPEF", args.top_spef),
          ("partition constraints", args.core_sdc), ("top constraints", args.top_sdc), ("layer RC", args.rc)]
inputs += [("partition library", lib) for lib in args.core_libs] + [("top library", lib) for lib in args.top_libs]
for what, path in inputs:
    if path and not os.path.isfile(path):
        fail(f"missing {what}: {path}")
if not shutil.which(args.openroad):
    fail(f"missing tool: {args.openroad}")
os.makedirs(args.out, exist_ok=True)
started = time.time()


def session(level, odb, spef, sdc, libs, mode):
    log = os.path.join(args.out, f"{level}.log")
    env = {**os.environ, "REPORT_ODB": odb, "REPORT_SPEF": spef, "REPORT_SDC": sdc,
           "REPORT_LIBS": " ".join(libs), "REPORT_RC": args.rc, "REPORT_MODE": mode}
    with open(log, "w") as handle:
        try:
            result = subprocess.run([args.openroad, "-no_init", "-exit", SESSION_TCL], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return log, f"timed out after {args.timeout} s"
    return log, None if result.returncode == 0 else f"exit code {result.returncode}"


# The banner of openroad, and the clocks' crossings, which are asynchronous
# and carry set_max_delay.
EXPECTED = [
    re.compile(r"^OpenROAD \S+ ?$"),
    re.compile(r"^Features included \(\+\) or not \(-\):"),
    re.compile(r"^This program is licensed under the BSD-3 license\."),
    re.compile(r"^Components of this program may be licensed under more restrictive licenses"),
    re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks clk and hclk\.$"),
]
NUMBER = r"(-?\d+\.\d+)"
PATTERNS = {
    "parasitics": re.compile(r"^parasitics (\S+)$"),
    "insertion": re.compile(rf"^insertion (\S+) (\d+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$"),
    "sram": re.compile(rf"^sram (\S+) {NUMBER} (\d+) {NUMBER} {NUMBER}$"),
    "sram_alone": re.compile(rf"^sram (\S+) {NUMBER} none$"),
    "block_clock": re.compile(rf"^block_clock (\S+) {NUMBER}$"),
    "fanout": re.compile(r"^fanout (\S+) (\d+)$"),
    "diodes": re.compile(r"^diodes (\S+) (\d+)$"),
    "macro": re.compile(rf"^macro (\S+) (\S+) {NUMBER}$"),
    "cells": re.compile(rf"^cells {NUMBER}$"),
    "core": re.compile(rf"^core {NUMBER}$"),
    "done": re.compile(r"^done$"),
}


def parse(level, log):
    found, problems = read_log(log, PATTERNS, EXPECTED)
    required = ["parasitics", "insertion", "fanout", "cells", "core", "done"]
    required += ["sram"] if level == "vdec_core" else ["block_clock"]
    for key in required:
        if not found[key]:
            problems.append(f"no {key} section in {log}")
    for macro, _ in found["sram_alone"]:
        problems.append(f"no register captures the read data of {macro} ({log})")
    return found, problems


# The partition's sign-off modes drive its clk port from a buf_2, whose slow
# edge adds about 0.8 ns at the slow corner. The top already times its own
# buffer up to u_core/clk, so the partition is read in the flow mode, which
# leaves clk undriven as its views do.
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    core_job = pool.submit(session, "vdec_core", args.core_odb, args.core_spef, args.core_sdc, args.core_libs, "flow")
    top_job = pool.submit(session, "vdec", args.top_odb, args.top_spef, args.top_sdc, args.top_libs, "func")
    sessions = {"vdec_core": core_job.result(), "vdec": top_job.result()}

levels = {}
problems = []
for level, (log, error) in sessions.items():
    if error:
        problems.append(f"openroad {error} on {level}, see {log}")
        continue
    found, level_problems = parse(level, log)
    problems += level_problems
    levels[level] = found
for problem in problems[:20]:
    print(f"clock-report: {problem}")
if len(problems) > 20:
    print(f"clock-report: and {len(problems) - 20} more problems")
if problems:
    fail("could not be checked")
core, top = levels["vdec_core"], levels["vdec"]

# insertion delay and skew
lines = [f"parasitics: vdec_core {core['parasitics'][0][0]}, vdec {top['parasitics'][0][0]}", "",
         "Insertion delay at the register clock pins, slow corner, late rising edge (ns)", "",
         f"{'level':10s} {'clock':6s} {'registers':>9s} {'min':>7s} {'mean':>7s} {'max':>7s} {'skew':>7s}"]
insertion = {}
for level, found in levels.items():
    for clock, count, low, mean, high, skew in found["insertion"]:
        insertion[(level, clock)] = float(mean)
        lines.append(f"{level:10s} {clock:6s} {int(count):9d} {float(low):7.3f} {float(mean):7.3f} {float(high):7.3f} {float(skew):7.3f}")
if ("vdec_core", "clk") not in insertion or ("vdec", "clk") not in insertion:
    fail("no clk registers in one of the levels")

lines += ["", "SRAM clock against the mean of its capture registers (ns, lead > 0: the SRAM clock is earlier)", "",
          f"{'macro':40s} {'clock':>7s} {'captures':>8s} {'mean':>7s} {'lead':>7s}"]
for macro, clock, count, mean, lead in core["sram"]:
    lines.append(f"{macro:40s} {float(clock):7.3f} {int(count):8d} {float(mean):7.3f} {float(lead):7.3f}")

pin_arrival = dict((pin, float(value)) for pin, value in top["block_clock"])
if "u_core/clk" not in pin_arrival:
    fail("no arrival at u_core/clk in the top")
strip_mean = insertion[("vdec", "clk")]
core_insertion = insertion[("vdec_core", "clk")]
pin_lead = strip_mean - pin_arrival["u_core/clk"]
lines += ["", "Partition clock pin at the top (ns)", "",
          f"arrival at u_core/clk                      {pin_arrival['u_core/clk']:7.3f}",
          f"mean arrival at the strip's clk registers  {strip_mean:7.3f}",
          f"lead of u_core/clk                         {pin_lead:7.3f}",
          f"the partition's own mean insertion delay   {core_insertion:7.3f}",
          f"mean arrival in u_core less strip          {pin_arrival['u_core/clk'] + core_insertion - strip_mean:7.3f}"]

# fanout
nets = [(int(count), level, net) for level, found in levels.items() for net, count in found["fanout"]]
nets.sort(reverse=True)
over = [entry for entry in nets if entry[0] > args.fanout_limit]
lines += ["", f"Clock nets: {len(nets)}, largest fanout {nets[0][0]} on {nets[0][2]} ({nets[0][1]})"]
lines += [f"  over {args.fanout_limit}: {net} ({level}) {count}" for count, level, net in over[:20]]
if len(over) > 20:
    lines.append(f"  and {len(over) - 20} more")
diodes = [(int(count), level, net) for level, found in levels.items() for net, count in found["diodes"]]
lines += [f"Antenna diodes on clock nets, not counted in their fanout: {sum(d[0] for d in diodes)} on {len(diodes)} nets"]

# utilization: the partition's cells from its own database, in place of the
# u_core footprint
top_macros = [(inst, master, float(area)) for inst, master, area in top["macro"]]
if [master for _, master, _ in top_macros] != ["vdec_core"]:
    fail(f"the top holds macros other than one vdec_core: {' '.join(master for _, master, _ in top_macros)}")
sram_area = sum(float(area) for _, _, area in core["macro"])
core_cells = float(core["cells"][0][0])
top_cells = float(top["cells"][0][0])
top_core = float(top["core"][0][0])
utilization = 100 * (top_cells + core_cells + sram_area) / top_core
lines += ["", "Area (um2)", "",
          f"strip cells                {top_cells:12.1f}",
          f"partition cells            {core_cells:12.1f}",
          f"SRAMs ({len(core['macro']):2d})                {sram_area:12.1f}",
          f"top core                   {top_core:12.1f}",
          f"u_core footprint           {top_macros[0][2]:12.1f}",
          f"utilization of the top's core: {utilization:.1f}%"]

report = os.path.join(args.out, "clock_report.rpt")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print()
verdict = "PASS" if not over else "FAIL"
print(f"clock-report: fanout: largest {nets[0][0]} on {nets[0][2]} ({nets[0][1]}), {len(over)} nets over "
      f"the limit of {args.fanout_limit}: {verdict}")
print(f"clock-report: utilization: {utilization:.1f}% of the top's core (start {args.utilization_start:g}%, reported only)")
print(f"clock-report: {time.time() - started:.0f} s, report {report}")
print(f"clock-report: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
