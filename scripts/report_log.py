"""Reads a tool log line by line against the patterns of a report script.

Every line must match an expected pattern (banners, known warnings) or one of
the report's own patterns; any other line is returned as a problem, so that a
changed or failing tool never passes unnoticed.
"""


def read_log(log, patterns, expected):
    found = {key: [] for key in patterns}
    problems = []
    for number, line in enumerate(open(log).read().splitlines(), 1):
        if not line.strip() or any(pattern.match(line) for pattern in expected):
            continue
        for key, pattern in patterns.items():
            match = pattern.match(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            problems.append(f"unparsed line {number} of {log}: {line}")
    return found, problems
