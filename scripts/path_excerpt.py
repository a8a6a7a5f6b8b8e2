#!/usr/bin/env python3
"""Table of the worst paths of a sign-off timing report.

usage: path_excerpt.py REPORT COUNT TITLE [UNIT]

Prints a reStructuredText table of the COUNT worst paths of an OpenSTA
report_checks file (start, end, slack in ps), over all its path groups.
UNIT is the report's time unit, ns (sign-off's reports, the default) or ps.
"""

import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    path, count, title = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    unit = sys.argv[4] if len(sys.argv) == 5 else "ns"
    if unit not in ("ns", "ps"):
        sys.exit(f"path_excerpt: unit {unit} is neither ns nor ps")
    scale = 1000 if unit == "ns" else 1
    paths = []
    start = end = None
    with open(path) as report:
        for line in report:
            match = re.match(r"^Startpoint: (\S+)", line)
            if match:
                start = match.group(1)
                continue
            match = re.match(r"^Endpoint: (\S+)", line)
            if match:
                end = match.group(1)
                continue
            match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    sys.exit(f"path_excerpt: a slack without its start or end in {path}")
                paths.append((start, end, scale * float(match.group(1))))
                start = end = None
    if len(paths) < count:
        sys.exit(f"path_excerpt: {path} holds {len(paths)} paths, not {count}")

    paths.sort(key=lambda entry: entry[2])
    rows = [(s, e, f"{slack:+.1f}") for s, e, slack in paths[:count]]
    widths = [max(len(header), *(len(row[i]) for row in rows))
              for i, header in enumerate(("Start", "End", "Slack ps"))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("~" * len(title))
    print()
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(("Start", "End", "Slack ps"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()


if __name__ == "__main__":
    main()
