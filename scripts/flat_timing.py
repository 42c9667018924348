#!/usr/bin/env python3
"""Setup and hold of both levels linked flat, in every mode at every corner.

Each mode and corner is a session of its own in sta (flow/scripts/flat_timing.tcl).
Without a SPEF for a level, its parasitics are estimated from placement.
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
SESSION_TCL = os.path.join(ROOT, "flow", "scripts", "flat_timing.tcl")
NETLIST_TCL = os.path.join(ROOT, "flow", "scripts", "write_netlist.tcl")
ESTIMATE_TCL = os.path.join(ROOT, "flow", "scripts", "estimate_spef.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--core-odb", required=True)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--core-spef", default="", help="empty: estimate from placement")
parser.add_argument("--top-spef", default="", help="empty: estimate from placement")
parser.add_argument("--sdc", required=True)
parser.add_argument("--rc", required=True, help="layer RC for the placement estimate")
parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"))
parser.add_argument("--modes", nargs="+", default=["func", "func_off", "shift", "bist"])
parser.add_argument("--propagated", type=int, choices=(0, 1), required=True,
                    help="1 once both levels have their clock trees")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--sta", default="sta")
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()


def fail(message, code=2):
    print(f"flat-timing: {message}")
    sys.exit(code)


# inputs
inputs = {"partition database": args.core_odb, "top database": args.top_odb, "constraints": args.sdc,
          "layer RC": args.rc, "partition SPEF": args.core_spef, "top SPEF": args.top_spef}
for corner in args.corner:
    if len(corner) < 2:
        fail(f"corner {corner[0]} has no library")
    for lib in corner[1:]:
        if not os.path.isfile(lib):
            fail(f"missing {corner[0]} library: {lib}")
for what, path in inputs.items():
    if path and not os.path.isfile(path):
        fail(f"missing {what}: {path}")
for tool in (args.sta, args.openroad):
    if not shutil.which(tool):
        fail(f"missing tool: {tool}")
os.makedirs(args.out, exist_ok=True)
started = time.time()


def run(command, env, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def openroad(script, env, log):
    error = run([args.openroad, "-no_init", "-exit", script], env, log, args.timeout)
    if error:
        fail(f"openroad {os.path.basename(script)} failed ({error}), see {log}")


# netlists and parasitics of each level
levels = {}
for level, odb, spef in (("vdec_core", args.core_odb, args.core_spef), ("vdec", args.top_odb, args.top_spef)):
    netlist = os.path.join(args.out, f"{level}.v")
    openroad(NETLIST_TCL, {"NETLIST_ODB": odb, "NETLIST_OUT": netlist}, os.path.join(args.out, f"{level}_netlist.log"))
    if not spef:
        spef = os.path.join(args.out, f"{level}_estimate.spef")
        env = {"ESTIMATE_LIBS": " ".join(args.corner[0][1:]), "ESTIMATE_ODB": odb, "ESTIMATE_RC": args.rc,
               "ESTIMATE_SPEF": spef}
        openroad(ESTIMATE_TCL, env, os.path.join(args.out, f"{level}_estimate.log"))
        source = "placement estimate"
    else:
        source = spef
    for path in (netlist, spef):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"empty output: {path}")
    levels[level] = (netlist, spef, source)
prepared = time.time() - started


# sessions
def session(mode, corner):
    name = f"{mode}_{corner[0]}"
    env = {"FLAT_LIBS": " ".join(corner[1:]), "FLAT_CORE_NETLIST": levels["vdec_core"][0],
           "FLAT_TOP_NETLIST": levels["vdec"][0], "FLAT_CORE_SPEF": levels["vdec_core"][1],
           "FLAT_TOP_SPEF": levels["vdec"][1], "FLAT_SDC": args.sdc, "FLAT_MODE": mode,
           "FLAT_PROPAGATED": str(args.propagated), "FLAT_PATHS": os.path.join(args.out, f"{name}_paths.rpt")}
    log = os.path.join(args.out, f"{name}.log")
    begin = time.time()
    error = run([args.sta, "-no_init", "-no_splash", "-exit", SESSION_TCL], env, log, args.timeout)
    return name, log, error, time.time() - begin


# Lines that sta may print besides the session's own. The top's bound on the
# configuration crossing names pins of u_core, which are no endpoints when
# linked flat; the session sets the bound through them instead. The clocks
# are asynchronous and their crossings carry set_max_delay.
EXPECTED = [
    re.compile(r"^Warning 1551: \S+ line \d+, 'u_core/cfg_\w+(\[\d+\])?' is not a valid endpoint\.$"),
    re.compile(r"^Warning 1010: No common period was found between clocks clk and hclk\.$"),
]
NUMBER = r"(-?\d+\.\d+)"
PATTERNS = {
    "unannotated": re.compile(r"^unannotated (\S+)$"),
    "unloaded": re.compile(r"^unloaded (\d+)$"),
    "slack": re.compile(rf"^(setup|hold) {NUMBER} {NUMBER}$"),
    "boundary": re.compile(rf"^boundary (setup|hold) {NUMBER} (in|out|through|loop) (\S+) (\S+)$"),
    "ideal": re.compile(r"^arrival ideal$"),
    "arrival": re.compile(rf"^arrival (clk|hclk) (strip|core|sram) (\d+) {NUMBER} {NUMBER} {NUMBER}$"),
    "done": re.compile(r"^done$"),
}


def parse(name, log):
    found, problems = read_log(log, PATTERNS, EXPECTED)
    checks = {check for check, _, _ in found["slack"]}
    for check in ("setup", "hold"):
        if check not in checks:
            problems.append(f"no {check} slack in {log}")
        if not any(row[0] == check for row in found["boundary"]):
            problems.append(f"no {check} path across u_core in {log}")
    if args.propagated:
        groups = {(row[0], row[1]) for row in found["arrival"]}
        for group in (("clk", "strip"), ("clk", "core")):
            if group not in groups:
                problems.append(f"no {' '.join(group)} arrivals in {log}")
    elif not found["ideal"]:
        problems.append(f"no arrival section in {log}")
    if not found["unloaded"]:
        problems.append(f"no parasitic annotation in {log}")
    if not found["done"]:
        problems.append(f"session did not finish: {log}")
    for driver, in found["unannotated"]:
        if "/" in driver:
            problems.append(f"cell pin {driver} has no parasitics ({name})")
    paths = os.path.join(args.out, f"{name}_paths.rpt")
    if not os.path.isfile(paths) or "Startpoint" not in open(paths).read():
        problems.append(f"no path report: {paths}")
    return found, problems


jobs = [(mode, corner) for mode in args.modes for corner in args.corner]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    sessions = list(pool.map(lambda job: session(*job), jobs))

results = []
problems = []
for (mode, corner), (name, log, error, seconds) in zip(jobs, sessions):
    if error:
        problems.append(f"{name}: sta {error}, see {log}")
        continue
    found, session_problems = parse(name, log)
    problems += session_problems
    results.append((mode, corner[0], found, seconds))

# report
lines = ["parasitics: " + ", ".join(f"{level} {levels[level][2]}" for level in levels),
         "clocks: " + ("propagated" if args.propagated else "ideal (no clock tree)"),
         f"netlists and parasitics: {prepared:.0f} s", ""]
worst = {}
for mode, corner, found, seconds in results:
    slack = {check: (float(wns), float(tns)) for check, wns, tns in found["slack"]}
    for check, (wns, tns) in slack.items():
        if check not in worst or wns < worst[check][0]:
            worst[check] = (wns, f"{mode} {corner}")
    lines.append(f"{mode} {corner} ({seconds:.0f} s)")
    for check in ("setup", "hold"):
        if check in slack:
            lines.append(f"  {check:5s} worst {slack[check][0]:8.3f} ns  tns {slack[check][1]:10.3f} ns")
    lines.append("  paths across u_core (slack, direction, start, end)")
    for check, value, way, start, end in found["boundary"]:
        lines.append(f"    {check:5s} {float(value):8.3f}  {way:7s} {start} -> {end}")
    arrivals = {(clock, group): row for clock, group, *row in found["arrival"]}
    for (clock, group), (count, low, mean, high) in arrivals.items():
        lines.append(f"  arrival {clock:4s} {group:5s} {int(count):5d} registers  min {float(low):7.3f}"
                     f"  mean {float(mean):7.3f}  max {float(high):7.3f} ns")
    if ("clk", "strip") in arrivals and ("clk", "core") in arrivals:
        spread = float(arrivals[("clk", "core")][2]) - float(arrivals[("clk", "strip")][2])
        lines.append(f"  clk mean arrival, u_core less strip: {spread:.3f} ns")
    drivers = [driver for driver, in found["unannotated"]]
    if drivers:
        lines.append(f"  drivers without parasitics: {len(drivers)} ({' '.join(drivers[:10])}{' ...' if len(drivers) > 10 else ''})")
    if found["unloaded"]:
        lines.append(f"  drivers without loads: {found['unloaded'][0][0]}")
    lines.append("")
report = os.path.join(args.out, "flat_timing.rpt")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

for problem in problems[:20]:
    print(f"flat-timing: {problem}")
if len(problems) > 20:
    print(f"flat-timing: and {len(problems) - 20} more problems")
if problems:
    fail("could not be checked", 2)
for mode, corner, found, _ in results:
    slack = {check: (float(wns), float(tns)) for check, wns, tns in found["slack"]}
    print(f"flat-timing: {mode} {corner}: setup {slack['setup'][0]:.3f} ns (tns {slack['setup'][1]:.3f}),"
          f" hold {slack['hold'][0]:.3f} ns (tns {slack['hold'][1]:.3f})")
print(f"flat-timing: {time.time() - started:.0f} s, report {report}")
if all(wns >= 0 for wns, _ in worst.values()):
    print("flat-timing: PASS")
    sys.exit(0)
print("flat-timing: FAIL: worst setup {:.3f} ns ({}), worst hold {:.3f} ns ({})".format(
    worst["setup"][0], worst["setup"][1], worst["hold"][0], worst["hold"][1]))
sys.exit(1)
