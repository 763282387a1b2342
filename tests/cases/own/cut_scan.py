#!/usr/bin/env python3
# Netlist with one scan connection cut

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Leave the scan input of the 100th scan flop unconnected
flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\(.*?\);", text, re.S | re.M))
if len(flops) < 100:
    sys.exit(f"{source} has {len(flops)} scan flops, fewer than 100")
flop = flops[99]
cut = re.sub(r"\.SI\([^()]*\)", ".SI()", flop.group(0), count=1)
if cut == flop.group(0):
    sys.exit(f"{flop.group(1)} has no scan input connection")
open(target, "w").write(text[:flop.start()] + cut + text[flop.end():])
print(f"Cut the scan input of {flop.group(1).strip()} in {target}")
