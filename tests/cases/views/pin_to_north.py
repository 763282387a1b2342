#!/usr/bin/env python3
# Abstract with one south pin on the north edge

import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "lk1_addr[4]"
text = open(source).read()
height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
block = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", text, re.S)
if not block:
    sys.exit(f"{pin} is not in {source}")


# Move each shape from the bottom edge to the top edge
def flip(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT  {x0:g} {height - y1:g} {x1:g} {height - y0:g} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", flip, block.group(0))
open(target, "w").write(text[:block.start()] + moved + text[block.end():])
print(f"Wrote {target} with {pin} on the north edge")
