#!/usr/bin/env python3
# Layout and netlist with one spare's output loaded
#
# Take the first inverter whose input sits on a tie-low cell's net, a spare
# by its connections, and move the input of the first functional buffer
# onto a new net that the spare's output drives, in copies of the DEF and
# the netlist.

import re
import sys

from def_edit import Def, instance_pattern

if len(sys.argv) != 4:
    sys.exit("usage: load_spare_output.py DEF NETLIST OUT_PREFIX")
source_def, source_netlist, prefix = sys.argv[1:4]
NET = "spare_output_load"

layout = Def(source_def)
masters = layout.masters()
ties = {net for net, members in layout.connections.items()
        if any(masters.get(inst, "").startswith("TIELO") and pin == "L" for inst, pin in members)}
spare = next((name for name, master in masters.items()
              if master.startswith("INVx") and layout.net_of(name, "A") in ties and layout.net_of(name, "Y") is None), None)
load = next((name for name, master in masters.items()
             if master.startswith("BUFx2") and layout.net_of(name, "A") not in ties | {None}
             and re.fullmatch(r"\w+", name)), None)
if not spare or not load:
    sys.exit(f"{source_def} has no tied inverter with an open output, or no buffer to load it with")
old_net = layout.net_of(load, "A")

# DEF: take the buffer's input off its net, and add the new net
first, last = layout.nets[old_net]
replace = {}
for number in range(first, last + 1):
    line = layout.lines[number]
    if re.search(r"\(\s*" + re.escape(load) + r"\s+A\s*\)", line):
        replace[number] = re.sub(r"\(\s*" + re.escape(load) + r"\s+A\s*\)\s*", "", line, count=1)
        break
else:
    sys.exit(f"the statement of net {old_net} does not name {load} A")
layout.write(prefix + ".def", replace=replace, add_nets=[f"    - {NET} ( {spare} Y ) ( {load} A ) + USE SIGNAL ;\n"])

# Netlist: the same change
text = open(source_netlist).read()
match = instance_pattern(load).search(text)
if not match:
    sys.exit(f"{source_netlist} has no instance {load}")
changed = re.sub(r"\.A\(\s*[^()]*?\s*\)", f".A({NET})", match.group(0), count=1)
text = text[:match.start()] + changed + text[match.end():]
match = instance_pattern(spare).search(text)
if not match:
    sys.exit(f"{source_netlist} has no instance {spare}")
changed = match.group(0).replace(");\n", f",\n    .Y({NET}));\n", 1)
text = text[:match.start()] + changed + text[match.end():]
wire = re.search(r"^[ \t]*wire\b", text, re.M)
if not wire:
    sys.exit(f"{source_netlist} declares no wire")
text = text[:wire.start()] + f" wire {NET};\n" + text[wire.start():]
open(prefix + ".v", "w").write(text)
print(f"Loaded the output of spare {spare} with the input of {load}, moved from {old_net} to {NET}, "
      f"into {prefix}.def and {prefix}.v")
