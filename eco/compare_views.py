#!/usr/bin/env python3
# Differences between two releases' hand-off views

import argparse
import pathlib
import re


# Timing tables of a Liberty view, keyed by pin, related pin, type and table
def read_tables(path):
    tables = {}
    pin = related = kind = None
    for line in pathlib.Path(path).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            pin = match.group(1)
        match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            kind = match.group(1)
        match = re.match(r"(\w+)\s*\(\s*\w+\s*\)\s*\{", stripped)
        if match and match.group(1) not in ("pin", "bus", "cell", "library", "timing", "type"):
            table = match.group(1)
        match = re.match(r"values\s*\(\s*\"(.*)\"\s*\)", stripped)
        if match and pin:
            values = [float(v) for v in re.split(r"[,\s\"\\]+", match.group(1)) if v]
            key = (pin, related, kind, table)
            while key in tables:
                key = key + ("again",)
            tables[key] = values
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="views folder of the older release")
    parser.add_argument("--new", required=True, help="views folder of the newer release")
    args = parser.parse_args()

    old_dir = pathlib.Path(args.old)
    new_dir = pathlib.Path(args.new)
    for name in ("haiphong_mpt.lef",):
        same = (old_dir / name).read_bytes() == (new_dir / name).read_bytes()
        print(f"{name}: {'identical' if same else 'differs'}")

    for corner in ("SS", "TT", "FF"):
        old = read_tables(old_dir / f"haiphong_mpt_{corner}.lib")
        new = read_tables(new_dir / f"haiphong_mpt_{corner}.lib")
        if set(old) != set(new):
            print(f"{corner}: the arcs differ ({len(set(old) ^ set(new))} tables in one view only)")
        worst = (0.0, None)
        changed = 0
        for key in sorted(set(old) & set(new)):
            if key[2] == "minimum_period":
                print(f"{corner}: minimum period of {key[0]} {old[key][0]:.1f} ps, now {new[key][0]:.1f} ps")
                continue
            delta = max((abs(a - b) for a, b in zip(old[key], new[key])), default=0.0)
            if delta > 0:
                changed += 1
            if delta > worst[0]:
                worst = (delta, key)
        where = f" ({worst[1][0]} from {worst[1][1]}, {worst[1][2]} {worst[1][3]})" if worst[1] else ""
        print(f"{corner}: {changed} of {len(old)} port tables changed, by at most {worst[0]:.2f} ps{where}")


if __name__ == "__main__":
    main()
