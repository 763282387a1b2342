#!/usr/bin/env python3
# SLVT share of the instances

import argparse
import collections
import pathlib
import re
import sys

CHECK = "slvt_share"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser(description="Count SLVT cells (names ending _SL) over all instances of a netlist or DEF.")
parser.add_argument("design", help="final netlist (.v) or DEF")
parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
arguments = parser.parse_args()

path = pathlib.Path(arguments.design)
if not path.exists():
    print(f"FAIL {CHECK}: {path} is missing")
    sys.exit(1)
text = path.read_text(errors="replace")
print(f"Counting instances in {path}")

# Take the masters from the DEF's components or the netlist's cell lines
if path.suffix == ".def":
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M) if section else []
else:
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    masters = [master for master, _ in masters if master not in ("module", "input", "output", "inout", "wire", "assign")]
if not masters:
    print(f"FAIL {CHECK}: no instance found in {path}")
    sys.exit(1)

physical = [master for master in masters if PHYSICAL.match(master)]
counted = [master for master in masters if not PHYSICAL.match(master)]
flavors = collections.Counter(
    "SLVT" if master.endswith("_SL") else "LVT" if master.endswith("_L") else "RVT" if master.endswith("_R") else "other"
    for master in counted)
for flavor in ("SLVT", "LVT", "RVT", "other"):
    print(f"  {flavor:5} {flavors[flavor]:7}")
print(f"  taps and fill left out: {len(physical)}")

share = 100.0 * flavors["SLVT"] / len(counted)
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"{verdict} {CHECK}: {share:.2f}% SLVT ({flavors['SLVT']} of {len(counted)} instances, limit {arguments.limit:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
