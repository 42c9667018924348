#!/usr/bin/env python3
"""Proof that holding bit 4 of a ring entry's message length at 1 in
vdec_ofmt changes none of its outputs (survivor 17 of release 1.2's draw).

The mutant sets the bit wherever a half of a beat is written into the entry.
The filter gives fs_beats as 20, 24 or 28, so every length it writes has bit
4 set already. For each of the three entries the script writes a copy of
rtl/vdec_ofmt.sv with its ring state on extra ports and a mutant copy, and
proves them equal by k-induction with tests/ofmt_length_miter.sv. It exits 0
when all three proofs pass. --free-beats drops the range of fs_beats, which
must make the proofs fail on sts_pix_beats.
"""
import argparse
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent

BEATS = "assign fs_beats = 5'd20 + (upper_rows ? 5'd4 : 5'd0) + (n_last_row ? 5'd4 : 5'd0);"
PORTS_BEFORE = "    output logic         idle\n);"
PORTS_AFTER = """    output logic         idle,
    output logic [14:0]  state_length,
    output logic [1:0]   state_write,
    output logic [1:0]   state_read,
    output logic [1:0]   state_count,
    output logic         state_high,
    output logic [390:0] state_rest
);"""
STATE = """    assign state_length = {ring_length[2], ring_length[1], ring_length[0]};
    assign state_write = write_index;
    assign state_read = read_index;
    assign state_count = count;
    assign state_high = high_half;
    assign state_rest = {ring_data[2], ring_data[1], ring_data[0], ring_last[2], ring_last[1], ring_last[0],
                         ring_field_end[2], ring_field_end[1], ring_field_end[0], pix_field_end};

endmodule"""
HALVES = """                        ring_field_end[i] <= fs_field_end;
                    end
"""


def fail(message):
    print(f"ofmt-length-proof: FAIL, {message}")
    sys.exit(1)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        fail(f"{what} not found once in rtl/vdec_ofmt.sv")
    return text.replace(old, new)


def run_proof(work, name, files, free_beats):
    defines = " -DFREE_BEATS" if free_beats else ""
    names = " ".join(path.name for path in files)
    (work / f"{name}.sby").write_text(
        "[options]\nmode prove\ndepth 9\n\n[engines]\nsmtbmc yices\n\n[script]\n"
        f"read -formal{defines} {names}\nprep -top ofmt_length_miter\nasync2sync\n\n"
        "[files]\n" + "\n".join(str(path) for path in files) + "\n")
    result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, capture_output=True, text=True, timeout=1200)
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--free-beats", action="store_true",
                        help="drop the range of fs_beats, a bad case that must fail")
    arguments = parser.parse_args()

    work = root / "build" / ("ofmt-length-free" if arguments.free_beats else "ofmt-length")
    if BEATS not in (root / "rtl/vdec_dbf.sv").read_text():
        fail("the fs_beats assignment of rtl/vdec_dbf.sv has changed, so the range assumed here may no longer hold")

    work.mkdir(parents=True, exist_ok=True)
    source = (root / "rtl/vdec_ofmt.sv").read_text()
    source = replace_once(source, PORTS_BEFORE, PORTS_AFTER, "the idle port")
    if not source.rstrip().endswith("endmodule"):
        fail("no endmodule at the end of rtl/vdec_ofmt.sv")
    design = source.rstrip()[:-len("endmodule")] + STATE.lstrip("\n") + "\n"
    (work / "vdec_ofmt.sv").write_text(design)
    miter = root / "tests/ofmt_length_miter.sv"
    outputs = {number: line.strip() for number, line in enumerate(miter.read_text().splitlines(), 1)
               if re.search(r"assert \((ready|valid|last|data|beats|toggle|idle)\[0\]", line)}

    failed = 0
    for entry in range(3):
        mutant = replace_once(design, "module vdec_ofmt (", "module vdec_ofmt_mutant (", "the module line")
        mutant = replace_once(mutant, HALVES, HALVES + f"                    if (i == {entry}) ring_length[i][4] <= 1'b1;\n",
                              "the write of a beat's first half")
        mutant_file = work / f"vdec_ofmt_mutant_{entry}.sv"
        mutant_file.write_text(mutant)
        name = f"entry{entry}"
        log = run_proof(work, name, [work / "vdec_ofmt.sv", mutant_file, miter], arguments.free_beats)
        done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
        verdict = done[-1] if done else "no verdict"
        # assertions that fail from reset, not in the induction step's traces
        where = []
        from_reset = False
        for line in log.splitlines():
            if "counterexample trace" in line:
                from_reset = "[induction]" not in line
            found = re.search(r"failed assertion \S+ at ofmt_length_miter\.sv:(\d+)\.", line)
            if found and from_reset:
                where.append(int(found.group(1)))
        found = ", ".join(outputs.get(number, f"lemma at line {number}") for number in sorted(set(where)))
        if verdict == "PASS" and "successful proof by k-induction" in log:
            print(f"ofmt-length-proof: entry {entry}: proved by k-induction ({work.relative_to(root)}/{name})")
        else:
            failed += 1
            print(f"ofmt-length-proof: entry {entry}: {verdict}{': ' + found if found else ''} "
                  f"({work.relative_to(root)}/{name})")

    if failed:
        fail(f"{failed} of 3 proofs did not end as expected")
    print("ofmt-length-proof: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
