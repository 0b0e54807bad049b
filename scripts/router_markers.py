#!/usr/bin/env python3
# ============================================================================
# router_markers.py : router markers left by each level's routes
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def count_markers(path):
    types = Counter()
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^violation type:\s*(.+?)\s*$", line)
        if match:
            types[match.group(1)] += 1
        elif not re.match(r"^\s+(srcs:|bbox|comment:)", line):
            raise ValueError("unparsed line: %s" % line.strip())
    return types


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="NAME=PATH of a router marker report")
    args = parser.parse_args()

    failed = 0
    for item in args.reports:
        name, _, path = item.partition("=")
        path = Path(path)
        if not path.is_file():
            print("MARKERS FAIL %s: no report %s" % (name, path))
            failed += 1
            continue
        try:
            types = count_markers(path)
        except ValueError as error:
            print("MARKERS FAIL %s: %s in %s" % (name, error, path))
            failed += 1
            continue
        total = sum(types.values())
        detail = ", ".join("%d %s" % (count, kind) for kind, count in types.most_common())
        if total:
            print("MARKERS FAIL %s: %d router markers (%s)" % (name, total, detail))
            failed += 1
        else:
            print("MARKERS PASS %s: 0 router markers" % name)

    if failed:
        print("MARKERS FAIL: %d of %d routes left markers or no report" % (failed, len(args.reports)))
        return 1
    print("MARKERS PASS: every route ended with no router marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
