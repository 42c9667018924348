#!/usr/bin/env python3
"""Writes the file lists of design.json and designs/vdec_core.json from rtl/,
and their bench runs from tb/bench.mk.

The lists follow the module hierarchy: leaf wrappers first, then the units,
the partition, the strip and the top. Run after adding or removing an RTL file
or a bench run; --check only compares.
Each level also gets an ECO 1 design (designs/vdec_eco1.json and
designs/vdec_core_eco1.json) that reads the same files from the patched copy
in build/eco1/src.
"""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
rtl = sorted(p.name for p in (root / "rtl").glob("*.sv"))
strip = {"vdec.sv", "vdec_ahb.sv", "vdec_regs.sv", "vdec_cdc.sv", "vdec_clamp.sv", "vdec_linkctl.sv", "vdec_link_state.sv"}
leaves = ["vdec_sync.sv", "vdec_clkgate.sv", "vdec_sram.sv"]
core = [name for name in rtl if name not in strip and name not in leaves and name != "vdec_core.sv"]
core_files = [f"rtl/{name}" for name in leaves + core + ["vdec_core.sv"]]
strip_files = [f"rtl/{name}" for name in sorted(strip - {"vdec.sv"})] + ["rtl/vdec.sv"]
missing = [name for name in leaves + ["vdec_core.sv", "vdec.sv"] if name not in rtl]
if missing:
    sys.exit(f"design_files.py: missing {missing}")

bench_files = ["model/vdec_model_pkg.sv", "tb/vdec_tb.sv"]

# the sign-off bench runs what make bench runs
bench_make = (root / "tb/bench.mk").read_text().replace("\\\n", " ")
runs = next((line.split("=", 1)[1].split() for line in bench_make.splitlines()
             if line.startswith("BENCH_RUNS =")), None)
if not runs:
    sys.exit("design_files.py: no BENCH_RUNS line in tb/bench.mk")
layouts = (
    (root / "design.json", core_files + strip_files, bench_files),
    (root / "designs/vdec_core.json", core_files, strip_files + bench_files),
)
check = "--check" in sys.argv[1:]
written = {}
for path, files, bench in layouts:
    design = json.loads(path.read_text())
    design["files"] = files
    design["bench"]["files"] = bench
    design["bench"]["plusargs"] = [f"+test={run}" for run in runs]
    written[path] = design
    print(f"{path.relative_to(root)}: {len(files)} design files, {len(bench)} bench files")

eco_source = "build/eco1/src/"
eco_layouts = (
    (root / "design.json", root / "designs/vdec_eco1.json"),
    (root / "designs/vdec_core.json", root / "designs/vdec_core_eco1.json"),
)
for base, path in eco_layouts:
    design = json.loads(json.dumps(written[base]))
    design["files"] = [eco_source + name for name in design["files"]]
    design["bench"]["files"] = [eco_source + name for name in design["bench"]["files"]]
    design["model"] = eco_source + design["model"]
    written[path] = design
    print(f"{path.relative_to(root)}: {len(design['files'])} design files from {eco_source}")

# --check compares instead of writing, so a stale file fails the landing
stale = []
for path, design in written.items():
    text = json.dumps(design, indent=2) + "\n"
    if check:
        if path.read_text() != text:
            stale.append(str(path.relative_to(root)))
    else:
        path.write_text(text)
if stale:
    sys.exit(f"design_files.py: {', '.join(stale)} differ from rtl/ and tb/bench.mk; run make design-files")
