#!/usr/bin/env python3
"""Summary of a `make signoff` run, from the logs and exit statuses of its steps.

Each sign-off level is judged by the verdict line of its sign-off run, the
last line of its log that starts with "SIGNOFF ", and not by the run's exit
status: the command exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL, and neither
is a sign-off. Every other step is judged by its exit status. The summary
fails unless each level's verdict is SIGNOFF PASS and every step exited 0; a
step without a status, a level's log without a verdict line, or a verdict
line that names another design fails as well.

usage: signoff_summary.py STEP_DIR --level STEP=NAME ... --step STEP ...
"""

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b\s*(\S+?):?(\s.*)?$")


def status(step_dir, step):
    rc = step_dir / f"{step}.rc"
    if not rc.is_file():
        return None
    text = rc.read_text().strip()
    return int(text) if re.fullmatch(r"-?\d+", text) else None


def verdict(step_dir, step):
    log = step_dir / f"{step}.log"
    if not log.is_file():
        return None
    found = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("SIGNOFF "):
            found = line.strip()
    return found


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("step_dir", type=Path)
    ap.add_argument("--level", action="append", default=[], metavar="STEP=NAME",
                    help="a sign-off step and the design that its run judges")
    ap.add_argument("--step", action="append", default=[], metavar="STEP",
                    help="a project step, judged by its exit status")
    args = ap.parse_args()
    if not args.level:
        print("signoff-summary: no level given")
        return 1
    failed = []
    for entry in args.level:
        step, _, name = entry.partition("=")
        rc = status(args.step_dir, step)
        line = verdict(args.step_dir, step)
        if line is None:
            print(f"signoff-summary: {name}: no verdict line in {step}.log (exit status {rc})")
            failed.append(step)
            continue
        m = VERDICT.match(line)
        if not m or m.group(2) != name:
            print(f"signoff-summary: {name}: unread verdict line: {line}")
            failed.append(step)
            continue
        print(f"signoff-summary: {name}: {line} (exit status {rc})")
        if m.group(1) != "PASS" or rc != 0:
            failed.append(step)
    for step in args.step:
        rc = status(args.step_dir, step)
        print(f"signoff-summary: {step}: " + ("not run" if rc is None else f"exit status {rc}"))
        if rc != 0:
            failed.append(step)
    if failed:
        print("signoff: failed: " + " ".join(failed))
        return 1
    print("signoff: both levels SIGNOFF PASS and every project check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
