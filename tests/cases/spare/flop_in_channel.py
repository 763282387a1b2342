#!/usr/bin/env python3
# Layout with a spare flop moved into a channel
#
# Take the first scan flop whose data input sits on a tie-low cell's net,
# a spare by its connections, and place it in the middle of the first
# channel's soft blockage, on the row and site grid, in a copy of the DEF.

import re
import sys

from def_edit import Def

if len(sys.argv) != 3:
    sys.exit("usage: flop_in_channel.py DEF OUT")
source, target = sys.argv[1:]
layout = Def(source)
masters = layout.masters()
ties = {net for net, members in layout.connections.items()
        if any(masters.get(inst, "").startswith("TIELO") and pin == "L" for inst, pin in members)}
flop = next((name for name, master in masters.items() if master.startswith("SDF") and layout.net_of(name, "D") in ties),
            None)
if not flop:
    sys.exit(f"{source} has no scan flop with its data input tied low")
text = "".join(layout.lines)
blockage = re.search(r"- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
if not blockage:
    sys.exit(f"{source} has no soft blockage")
west, south, east, north = (int(value) for value in blockage.groups())
middle_x, middle_y = (west + east) // 2, (south + north) // 2
# The row under the blockage's middle, and its site nearest to it
rows = [(int(x), int(y), orient, int(count), int(step)) for x, y, orient, count, step in
        re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
rows = [row for row in rows if row[0] <= middle_x < row[0] + row[3] * row[4] and row[1] <= middle_y]
if not rows:
    sys.exit(f"{source} has no row under the middle of the first channel")
row_x, y, orient, _, step = max(rows, key=lambda row: row[1])
x = row_x + (middle_x - row_x) // step * step
number = layout.components[flop][0]
line = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", f"+ PLACED ( {x} {y} ) {orient}", layout.lines[number], count=1)
layout.write(target, replace={number: line})
print(f"Moved spare flop {flop} to ({x / 1000:.3f}, {y / 1000:.3f}) um in a channel, in {target}")
