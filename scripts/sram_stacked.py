#!/usr/bin/env python3
"""SRAM path slack with the OCV stacked on the SRAM derates."""

import re
import sys

LINE = re.compile(r"^(constraints|stacked) (\S+) (max|min) (from|to) (?:(-?[\d.]+) (\S+) (\S+)|none)$")


def main():
    rows = {}
    errors = []
    for path in sys.argv[1:]:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("srams "):
            errors.append(f"{path}: no header line")
            continue
        header = lines[0].split()
        scene = f"{header[3]} {header[5]}"
        if header[1] == "0":
            errors.append(f"{path}: no SRAM found")
        for line in lines[1:]:
            match = LINE.match(line)
            if not match:
                errors.append(f"{path}: unread line: {line}")
                continue
            label, derates, side, direction, slack, start, end = match.groups()
            rows.setdefault((scene, side, direction), {})[label] = (derates, slack, start, end)

    print(f"{'scene':<10} {'check':<6} {'SRAM':<5} {'constraints':>12} {'stacked':>10} {'change':>8}  worst path when stacked")
    for (scene, side, direction), labels in sorted(rows.items()):
        if set(labels) != {"constraints", "stacked"}:
            errors.append(f"{scene} {side} {direction}: a derate set is missing")
            continue
        base, stacked = labels["constraints"], labels["stacked"]
        check = "setup" if side == "max" else "hold"
        if base[1] is None or stacked[1] is None:
            print(f"{scene:<10} {check:<6} {direction:<5} {'no path':>12} {'no path':>10}")
            continue
        change = float(stacked[1]) - float(base[1])
        print(f"{scene:<10} {check:<6} {direction:<5} {float(base[1]):9.1f} ps {float(stacked[1]):7.1f} ps "
              f"{change:+6.1f} ps  {stacked[2]} -> {stacked[3]}")
    for side, check in (("max", "setup"), ("min", "hold")):
        slacks = [(float(labels["stacked"][1]), scene, direction) for (scene, s, direction), labels in rows.items()
                  if s == side and labels.get("stacked", (None, None))[1] is not None]
        if slacks:
            worst = min(slacks)
            print(f"worst SRAM {check} slack stacked: {worst[0]:.1f} ps ({worst[1]}, {worst[2]} the SRAM)")
    for labels in rows.values():
        if set(labels) == {"constraints", "stacked"}:
            print(f"derates (late/early/check): constraints {labels['constraints'][0]}, "
                  f"stacked {labels['stacked'][0]}")
            break
    for error in errors:
        print(f"FAIL sram-stacked: {error}")
    return 1 if errors or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
