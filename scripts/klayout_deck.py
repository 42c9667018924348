"""Running one of the kit's KLayout decks in batch and reading its report,
for the checks that run a deck on a full layout (wells_check.py,
antenna_strict.py). Every failure goes to the caller's fail(message)."""
import os
import re
import signal
import subprocess
import xml.etree.ElementTree as ElementTree


def run_deck(klayout, deck, options, console_log, timeout, fail, prefix):
    """klayout -b -r DECK with each option as -rd NAME=VALUE, in a session of
    its own, so that a time-out ends it and whatever it started."""
    command = [klayout, "-b", "-r", deck]
    for name, value in options.items():
        command += ["-rd", f"{name}={value}"]
    with open(console_log, "w") as console:
        process = subprocess.Popen(command, stdout=console, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"timed out after {timeout} s, see {console_log}")
    if code != 0:
        for line in open(console_log, errors="replace").read().splitlines()[-10:]:
            print(f"{prefix}: | {line}")
        fail(f"klayout exit code {code}, see {console_log}")


def read_report(report, top, fail):
    """The report database's root, once it is there, parses, and is of cell
    TOP."""
    if not os.path.isfile(report) or os.path.getsize(report) == 0:
        fail(f"missing or empty report: {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"unparsable report {report}: {error}")
    if root.tag != "report-database":
        fail(f"{report} is no KLayout report database")
    if (root.findtext("top-cell") or "").strip() != top:
        fail(f"{report} is of cell {root.findtext('top-cell')!r}, not {top}")
    return root


def report_items(root, categories, rules, report, fail):
    """The report's items, once every rule has its category."""
    for rule in rules:
        if rule not in categories:
            fail(f"no category {rule} in {report}")
    items = root.find("items")
    if items is None:
        fail(f"no items section in {report}")
    return items.findall("item")


def require_shapes(log_text, layer, deck_log, where, fail):
    """A layout without shapes on LAYER passes every rule on it, so the deck
    log must count some there."""
    found = re.search(rf": {layer} has (\d+) polygons$", log_text, re.M)
    if not found:
        fail(f"no {layer} count in {deck_log}")
    if int(found.group(1)) == 0:
        fail(f"no {layer} shapes in {where}")
    return int(found.group(1))
