#!/usr/bin/env python3
# Timing view with one input's hold 10 ps easier

import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "lk1_addr[4]"
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"{pin} is not in {source}")
end = text.find("    pin(", start + 1)
block = text[start:end]
hold = re.search(r"timing_type : hold_rising;.*?(?=\n      \}\n)", block, re.S)
if not hold:
    sys.exit(f"{pin} has no hold arc in {source}")


# Take 10 ps from every entry of the hold tables
def easier(match):
    return '"' + ",".join(f"{float(value) - 10:g}" for value in match.group(1).split(",")) + '"'


changed = re.sub(r'"([-\d.,]+)"', easier, hold.group(0))
block = block[:hold.start()] + changed + block[hold.end():]
open(target, "w").write(text[:start] + block + text[end:])
print(f"Wrote {target} with the hold of {pin} 10 ps easier")
