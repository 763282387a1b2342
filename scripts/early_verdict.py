#!/usr/bin/env python3
"""Read the verdict of an early sign-off run for CI.

The early run judges the lock, the constraints and the taps of a placed
layout, and leaves the checks that need the routed layout and the bench
unrun, so a clean early run ends SIGNOFF PARTIAL. This script passes an
early run only if every group that it names printed PASS and the verdict is
SIGNOFF PARTIAL. A failed group, any other verdict, a log without its verdict
or without one of the named groups fails.
"""

import argparse
import re
import sys

GROUP = re.compile(r"^(PASS|FAIL|N/A|OPEN|SKIP)\s+(\w+)\s")
VERDICT = re.compile(r"^SIGNOFF (\w+) (\S+)(?: \(([^)]*)\))?: (.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the early run's printed output")
    parser.add_argument("--groups", required=True,
                        help="comma-separated groups that must pass")
    args = parser.parse_args()

    groups = {}
    verdict = None
    with open(args.log, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = GROUP.match(line)
            if match:
                groups[match.group(2)] = match.group(1)
                continue
            match = VERDICT.match(line)
            if match:
                verdict = (match.group(1), match.group(4))

    errors = []
    if verdict is None:
        errors.append("no SIGNOFF verdict line in the log")
    elif verdict[0] != "PARTIAL":
        errors.append(f"verdict SIGNOFF {verdict[0]}: {verdict[1]}")
    for group in args.groups.split(","):
        state = groups.get(group)
        if state is None:
            errors.append(f"group {group} is not in the log")
        elif state != "PASS":
            errors.append(f"group {group} is {state}")

    if errors:
        for error in errors:
            print(f"early verdict: FAIL: {error}")
        return 1
    print("early verdict: passed groups " + args.groups + "; SIGNOFF PARTIAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
