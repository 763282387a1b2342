#!/usr/bin/env python3
# Netlist with a functional flop taken off its scan chain
#
# Trace chain 3 from scan_in[3] to its 100th flop, connect the 101st flop's
# scan input to the net of the 100th's, which its predecessor drives, and
# leave the 100th flop's scan input open.

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
from netlist_trace import Netlist  # noqa: E402

if len(sys.argv) != 3:
    sys.exit("usage: flop_off_chain.py NETLIST OUT")
source, target = sys.argv[1:]
text = open(source).read()
flops, _, problem = Netlist(text).trace(3)
if len(flops) < 101:
    sys.exit(f"chain 3 of {source} holds {len(flops)} flops{f' ({problem})' if problem else ''}, fewer than 101")
taken, follower = flops[99], flops[100]


def statement(name):
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);", text, re.S | re.M)
    if not match:
        sys.exit(f"{source} has no instance {name}")
    return match


match = statement(taken)
scan_input = re.search(r"\.SI\(\s*([^()]*?)\s*\)", match.group(0))
if not scan_input or not scan_input.group(1):
    sys.exit(f"{taken} has no scan input net")
text = text[:match.start()] + match.group(0).replace(scan_input.group(0), ".SI()", 1) + text[match.end():]
match = statement(follower)
text = text[:match.start()] + re.sub(r"\.SI\([^()]*\)", f".SI({scan_input.group(1)})", match.group(0), count=1) \
    + text[match.end():]
open(target, "w").write(text)
print(f"Took {taken} off chain 3: {follower} now takes {scan_input.group(1)}, in {target}")
