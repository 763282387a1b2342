#!/usr/bin/env python3
# Spare-cell list with one spare flop listed one site east of its place

import sys

if len(sys.argv) != 3:
    sys.exit("usage: move_listed_spare.py LIST OUT")
source, target = sys.argv[1:]
lines = open(source).read().splitlines(keepends=True)
header = next(number for number, line in enumerate(lines) if not line.startswith("#"))
columns = lines[header].rstrip("\n").split(",")
for number in range(header + 1, len(lines)):
    fields = lines[number].rstrip("\n").split(",")
    row = dict(zip(columns, fields))
    if row.get("cell", "").startswith("SDF"):
        row["x_um"] = f"{float(row['x_um']) + 0.054:.3f}"
        lines[number] = ",".join(row[column] for column in columns) + "\n"
        open(target, "w").write("".join(lines))
        print(f"Listed {row['instance']} at x {row['x_um']} um, one site east of its place, in {target}")
        sys.exit(0)
sys.exit(f"{source} lists no spare flop")
