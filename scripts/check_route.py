#!/usr/bin/env python3
"""Routed layout gate for CI"""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            text = line.strip()
            if text and not text.startswith("#"):
                keys.append(text.split()[0])
    return keys


def listed(keys, level, check):
    # A row LEVEL:CHECK or LEVEL:CHECK:ITEM (any item) covers the check
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and parts[0] in (level, "*") and parts[1] == check:
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-log", nargs="+", required=True)
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", default="lka")
    args = parser.parse_args()

    keys = pending_keys(Path(args.pending))
    failures = []

    # Count the router's violations
    # The logs come in flow order, and the last router run that one of them records counts.
    violations = None
    for name in args.route_log:
        print(f"check_route: reading {name}")
        log = Path(name)
        if not log.exists():
            print(f"check_route: FAIL: {log} is missing")
            return 1
        counts = re.findall(r"^Router violations left: (\d+)", log.read_text(), re.M)
        if counts:
            violations = int(counts[-1])
    if violations is None:
        print("check_route: FAIL: no 'Router violations left' line in the route logs")
        return 1
    print(f"  router violations left: {violations}")
    if violations > 0:
        failures.append(("routing", f"{violations} router violations"))

    # Read the worst slacks
    for report in args.timing:
        path = Path(report)
        print(f"check_route: reading {path}")
        if not path.exists():
            print(f"check_route: FAIL: {path} is missing")
            return 1
        text = path.read_text()
        setup = re.search(r"^worst slack max (-?[\d.]+)", text, re.M)
        hold = re.search(r"^worst slack min (-?[\d.]+)", text, re.M)
        if not setup or not hold:
            print(f"check_route: FAIL: no worst slack lines in {path}")
            return 1
        print(f"  setup {float(setup.group(1)):8.1f} ps   hold {float(hold.group(1)):8.1f} ps")
        if float(setup.group(1)) < 0:
            failures.append(("slack", f"setup {setup.group(1)} ps in {path.name}"))
        if float(hold.group(1)) < 0:
            failures.append(("slack", f"hold {hold.group(1)} ps in {path.name}"))

    # Hold the misses to the pending list
    failed = False
    for check, what in failures:
        key = listed(keys, args.level, check)
        if key:
            print(f"check_route: open, listed as {key}: {what}")
        else:
            print(f"check_route: FAIL: {what}, not listed in {args.pending}")
            failed = True
    if failed:
        return 1
    print("check_route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
