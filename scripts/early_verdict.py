#!/usr/bin/env python3
"""Read the verdict of an early sign-off run for CI.

The early run judges the lock, the constraints and the taps. Until the locked
bench is renewed after its register-period option, the lock fails for every
configuration and the sign-off command takes no pending row for it, so the
early run ends SIGNOFF FAIL even where every other check passes. CI counts the
lock once, as the listed miss of its lock step. This script passes an early
run only if every group that it names printed PASS and the verdict is
SIGNOFF PARTIAL, or SIGNOFF FAIL with the lock as its only failed check. A
log without its verdict or without one of the groups fails.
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
    for group in args.groups.split(","):
        state = groups.get(group)
        if state is None:
            errors.append(f"group {group} is not in the log")
        elif state != "PASS":
            errors.append(f"group {group} is {state}")

    if verdict is not None:
        word, rest = verdict
        if word == "PARTIAL":
            pass
        elif word == "FAIL":
            failed = re.search(r"failed: ([^;]*);", rest)
            names = [name.strip() for name in failed.group(1).split(",")] if failed else []
            if names != ["lock"]:
                errors.append("the run failed on " + (", ".join(names) if names else "an unnamed check")
                              + ", not on the lock alone")
            elif groups.get("lock") != "FAIL":
                errors.append("the verdict names the lock, but its group line says otherwise")
        else:
            errors.append(f"verdict SIGNOFF {word}")

    if errors:
        for error in errors:
            print(f"early verdict: FAIL: {error}")
        return 1
    if verdict[0] == "FAIL":
        print("early verdict: passed groups " + args.groups
              + "; the lock failed alone and is counted as the lock step's listed miss")
    else:
        print("early verdict: passed groups " + args.groups + "; SIGNOFF PARTIAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
