#!/usr/bin/env python3
# Layout and netlist with one spare cluster removed
#
# Find the cluster by its connections: the tie-low cell nearest to a point
# (by default the middle of the south band), the tie-high cell nearest to
# it, and every cell on either's net. Drop them and their two nets from
# copies of the DEF and the netlist.

import re
import sys

from def_edit import Def, instance_pattern

if len(sys.argv) not in (4, 6):
    sys.exit("usage: remove_cluster.py DEF NETLIST OUT_PREFIX [X_UM Y_UM]")
source_def, source_netlist, prefix = sys.argv[1:4]
point = (float(sys.argv[4]), float(sys.argv[5])) if len(sys.argv) == 6 else (152.5, 30.0)

layout = Def(source_def)
masters = layout.masters()


def nearest(kind, x, y):
    cells = [name for name, master in masters.items() if master.startswith(kind) and name in layout.placements]
    if not cells:
        sys.exit(f"{source_def} has no {kind} cell")
    return min(cells, key=lambda name: abs(layout.placements[name][0] - x) + abs(layout.placements[name][1] - y))


low = nearest("TIELO", point[0] * 1000, point[1] * 1000)
high = nearest("TIEHI", *layout.placements[low][:2])
nets = [layout.net_of(low, "L"), layout.net_of(high, "H")]
if None in nets:
    sys.exit(f"{low} or {high} drives no net")
cells = {low, high}
for net in nets:
    cells.update(inst for inst, _ in layout.connections[net])
for net, members in layout.connections.items():
    if net not in nets and any(inst in cells for inst, _ in members):
        sys.exit(f"net {net} also connects a cell of the cluster; it is not a spare cluster")
layout.write(prefix + ".def", drop_components=sorted(cells), drop_nets=nets)

text = open(source_netlist).read()
for name in cells:
    text, count = instance_pattern(name).subn("", text, count=1)
    if count != 1:
        sys.exit(f"{source_netlist} has no instance {name}")
for net in nets:
    text = re.sub(r"^\s*wire\s+\\?" + re.escape(net) + r"\s*;\n", "", text, flags=re.M)
open(prefix + ".v", "w").write(text)
print(f"Removed the cluster of {low} and {high}, {len(cells)} cells and nets {', '.join(nets)}, "
      f"into {prefix}.def and {prefix}.v")
