#!/usr/bin/env python3
# exit status 0 pass, 1 the BIST draws as much as the workload or more, 2 could not run
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)


def stop(message):
    print(f"bist-power: {message}")
    print("bist-power: could not run")
    sys.exit(2)


def access_energies(libs):
    """Energy in pJ of a rising clock edge under each state of the access pins, by memory and clock pin."""
    energies = {}
    for path in libs:
        text = open(path).read()
        cell = re.search(r"^\s*cell\s*\(\s*\"?(RM_IHPSG13_\w+)", text, re.M)
        if not cell:
            continue
        energies[cell.group(1)] = {}
        for clock, access in (("A_CLK", ("A_MEN", "A_WEN", "A_REN")),
                              ("A_BIST_CLK", ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"))):
            start = re.search(r"^\s*pin\s*\(\s*" + clock + r"\s*\)", text, re.M)
            if not start:
                stop(f"no pin {clock} in {path}")
            end = re.compile(r"^\s*(pin|bus)\s*\(", re.M).search(text, start.end())
            block = text[start.end():end.start() if end else len(text)]
            table = {}
            for when, energy in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE+]+)',
                                           block):
                literals = {}
                for term in when.split("&"):
                    term = term.strip()
                    literals[term.lstrip("!")] = "0" if term.startswith("!") else "1"
                if set(literals) != set(access):
                    stop(f"{cell.group(1)} {clock}: condition {when} is not on {' '.join(access)}")
                table["".join(literals[pin] for pin in access)] = float(energy)
            if len(table) != 8:
                stop(f"{cell.group(1)} {clock}: {len(table)} of the 8 access conditions in {path}")
            energies[cell.group(1)][clock] = table
    return energies


# report_power weighs every condition of a memory's clock pin by the product of the duties of its
# access pins, as if they were independent. A_WEN and A_REN are high mostly together with A_MEN, so
# the product undercounts the accesses (by about half in the workload). The macro and total figures
# are corrected by the energy of the pin states counted at each clock edge.
def access_power(census, energies):
    """Power of the memories' clock edges as counted and as the analysis weighs it, in W."""
    counted = 0.0
    independent = 0.0
    seconds = census["window_ns"] * 1e-9
    for instance, clocks in census["memories"].items():
        if clocks["cell"] not in energies:
            stop(f"no library of {clocks['cell']}")
        for clock in ("A_CLK", "A_BIST_CLK"):
            states = clocks[clock]
            table = energies[clocks["cell"]][clock]
            edges = sum(states.values())
            unknown = sum(count for key, count in states.items() if "x" in key or "z" in key)
            if edges == 0 or unknown:
                stop(f"{instance} {clock}: {edges} edges, {unknown} with unknown access pins")
            counted += sum(count * table[key] for key, count in states.items())
            high = [sum(count for key, count in states.items() if key[bit] == "1") / edges for bit in range(3)]
            for key, energy in table.items():
                weight = 1.0
                for bit in range(3):
                    weight *= high[bit] if key[bit] == "1" else 1.0 - high[bit]
                independent += edges * weight * energy
    return counted * 1e-12 / seconds, independent * 1e-12 / seconds


def windows(log, pattern, count):
    found = re.findall(pattern, open(log).read(), re.M)
    if len(found) != count:
        stop(f"{len(found)} windows in {log}, expected {count}")
    return [(float(start), float(end)) for start, end in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bist-log", required=True)
    parser.add_argument("--bist-vcd", required=True)
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--workload-vcd", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of vdec_core that was simulated")
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--odb", required=True, help="placed database of vdec_core")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap", action="store_true", help="the workload on the side of the BIST run, for a test")
    args = parser.parse_args()

    for path in [args.bist_log, args.bist_vcd, args.workload_log, args.workload_vcd, args.netlist, args.odb, args.sdc,
                 args.rc] + args.models + args.libs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"no {path}")
    os.makedirs(args.out, exist_ok=True)

    runs = []
    for group, (start, end) in enumerate(windows(args.bist_log, r"^bist-netlist: window group \d (\S+) (\S+) ns$", 3), 1):
        runs.append((f"BIST group {group}", args.bist_vcd, "vdec_bist_tb/dut/u_core", start, end))
    start, end = windows(args.workload_log, r"^workload: window (\S+) (\S+) ns", 1)[0]
    runs.append(("workload", args.workload_vcd, "vdec_isolation_tb/dut/u_core", start, end))

    # the workload's peak: the highest of the slots between the ends of two messages
    ends = re.findall(r"^workload: message (\d+) ends at (\S+) ns$", open(args.workload_log).read(), re.M)
    if len(ends) < 3 or float(ends[0][1]) != start or float(ends[-1][1]) != end:
        stop(f"the message ends in {args.workload_log} do not span its window")
    for (message, slot_start), (_, slot_end) in zip(ends, ends[1:]):
        runs.append((f"message {int(message) + 1}", args.workload_vcd, "vdec_isolation_tb/dut/u_core",
                     float(slot_start), float(slot_end)))

    def estimate(run):
        label, vcd, scope, start, end = run
        name = label.lower().replace(" ", "_")
        window = os.path.join(args.out, f"{name}.vcd")
        census = os.path.join(args.out, f"{name}.json")
        log = os.path.join(args.out, f"{name}.log")
        cut = subprocess.run([sys.executable, os.path.join(HERE, "vcd_window.py"), "--vcd", vcd, "--start", str(start),
                              "--end", str(end), "--out", window, "--netlist", args.netlist, "--census", census]
                             + [item for model in args.models for item in ("--models", model)],
                             capture_output=True, text=True)
        if cut.returncode != 0:
            return label, None, cut.stdout + cut.stderr
        environment = dict(os.environ, POWER_LIBS=" ".join(args.libs), POWER_ODB=args.odb, POWER_SDC=args.sdc,
                           POWER_RC=args.rc, POWER_SCOPE=scope, POWER_VCD=window)
        with open(log, "w") as handle:
            status = subprocess.run([args.openroad, "-no_init", "-exit",
                                     os.path.join(HERE, "..", "flow", "scripts", "activity_power.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
        os.remove(window)
        text = open(log).read()
        rows = {row[0]: float(row[4]) for row in ROW.findall(text)}
        annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
        if status != 0 or "Total" not in rows or "Macro" not in rows or not annotated or not unannotated:
            return label, None, f"openroad exit {status}, see {log}"
        counted, independent = access_power(json.load(open(census)), energies)
        correction = counted - independent
        return label, (rows["Total"] + correction, rows["Macro"] + correction, rows["Total"], rows["Macro"],
                       int(annotated.group(1)), end - start), None

    energies = access_energies(args.libs)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(estimate, runs))
    for label, figures, problem in results:
        if figures is None:
            stop(f"{label}: {problem.strip()}")

    print(f"bist-power: estimates on {os.path.basename(args.odb)} of vdec_core, {args.corner} corner, placement "
          f"parasitics, activity of zero-delay netlist simulations")
    print(f"bist-power: {'run':<14} {'window':>10} {'total':>10} {'macros':>10}   "
          f"{'report_power total, macros':>27} {'pins from VCD':>14}")
    for label, (total, macros, analysed_total, analysed_macros, annotated, span), _ in results:
        print(f"bist-power: {label:<14} {span / 1000:7.2f} us {total * 1e3:7.2f} mW {macros * 1e3:7.2f} mW   "
              f"{analysed_total * 1e3:15.2f} mW {analysed_macros * 1e3:7.2f} mW {annotated:>14}")
    bist = max(results[:3], key=lambda result: result[1][0])
    sustained = results[3]
    peak = max(results[4:], key=lambda result: result[1][0])
    print(f"bist-power: highest BIST group ({bist[0]}) {bist[1][0] * 1e3:.2f} mW, macros {bist[1][1] * 1e3:.2f} mW")
    print(f"bist-power: workload peak ({peak[0]}) {peak[1][0] * 1e3:.2f} mW, macros {peak[1][1] * 1e3:.2f} mW, "
          f"sustained {sustained[1][0] * 1e3:.2f} mW")
    lower, higher = (peak, bist) if args.swap else (bist, peak)
    print(f"bist-power: ratio {bist[1][0] / peak[1][0]:.2f} to the workload's peak, "
          f"{bist[1][0] / sustained[1][0]:.2f} to its sustained power{', sides swapped' if args.swap else ''}")
    if lower[1][0] < higher[1][0]:
        print("bist-power: PASS")
        return 0
    print(f"bist-power: FAIL, {lower[0]} draws at least as much as {higher[0]}")
    return 1

if __name__ == "__main__":
    sys.exit(main())
