#!/usr/bin/env python3
# Timing view with one input's setup 500 ps later

import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "up0_data[5]"
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"{pin} is not in {source}")
end = text.find("    pin(", start + 1)
block = text[start:end]
setup = re.search(r"timing_type : setup_rising;.*?(?=\n      \}\n)", block, re.S)
if not setup:
    sys.exit(f"{pin} has no setup arc in {source}")


# Add 500 ps to every entry of the setup tables
def later(match):
    return '"' + ",".join(f"{float(value) + 500:g}" for value in match.group(1).split(",")) + '"'


changed = re.sub(r'"([-\d.,]+)"', later, setup.group(0))
block = block[:setup.start()] + changed + block[setup.end():]
open(target, "w").write(text[:start] + block + text[end:])
print(f"Wrote {target} with the setup of {pin} 500 ps later")
