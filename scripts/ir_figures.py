#!/usr/bin/env python3
# IR figures of a sign-off run

import argparse
import collections
import csv
import math
import pathlib
import re
import sys
import tomllib

CHECK = "ir_figures"
SCALE = 1.25


def fail(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Rail currents, bump currents and worst nodes of sign-off's static IR solve.")
parser.add_argument("--signoff", default="build/signoff/haiphong_mpt", help="sign-off output folder")
parser.add_argument("--sources", default="signoff/haiphong_mpt.power.toml", help="bump feed points")
parser.add_argument("--bump-pitch", type=float, default=50.0)
parser.add_argument("--bump-offset", type=float, default=25.0)
parser.add_argument("--out", default="build/views/ir_figures.txt")
arguments = parser.parse_args()

signoff = pathlib.Path(arguments.signoff)
needed = [pathlib.Path(arguments.sources), signoff / "placement" / "survey.tsv"]
for rail in ("VDD", "VSS"):
    needed += [signoff / "ir" / f"{rail}.{kind}" for kind in ("voltage.csv", "current.csv", "log")]
for path in needed:
    if not path.exists():
        fail(f"{path} is missing")

# Read the SRAMs and the core from the placement survey
srams = {}
core = None
dbu = None
with open(signoff / "placement" / "survey.tsv") as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "block":
            dbu = float(fields[1])
            core = [float(value) / dbu for value in fields[7:11]]
        elif fields[0] == "instance" and len(fields) > 7 and fields[2].startswith("fakeram"):
            srams[fields[1]] = [float(value) / dbu for value in fields[4:8]]
if core is None or not srams:
    fail("the placement survey has no block line or no SRAM")
sram_bottom = min(box[1] for box in srams.values())
print(f"Placement: core {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um, {len(srams)} SRAMs from y {sram_bottom:.2f} um")


# Name the structure at a point of the core
def structure(instance, x, y):
    for name, (x0, y0, x1, y1) in srams.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over SRAM {name}"
    height = core[3] - core[1]
    if y >= sram_bottom:
        return "SRAM row, channel between macros"
    if y < core[1] + height / 3:
        band = "south band (port registers, level-two XOR and update paths)"
    else:
        band = "middle band (level-one caches and forwarding)"
    if x < core[0] + 0.1 * (core[2] - core[0]) and instance.startswith("u_regs"):
        band = "register block at the west edge"
    return band


# Read each rail's supply and total power from the solver's log
def solver_log(rail):
    text = (signoff / "ir" / f"{rail}.log").read_text()
    figures = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase voltage")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            fail(f"{rail}.log has no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


# Group the feed points of each bump
configuration = tomllib.loads(pathlib.Path(arguments.sources).read_text())
try:
    sources = configuration["power"]["sources"]
except KeyError:
    fail(f"{arguments.sources} has no [power] sources")


def bump_of(x, y):
    return (round((x - arguments.bump_offset) / arguments.bump_pitch),
            round((y - arguments.bump_offset) / arguments.bump_pitch))


results = {}
report = []
for rail in ("VDD", "VSS"):
    log = solver_log(rail)
    print(f"{rail}: reading the solver's voltages and currents")
    points = sources.get(rail)
    if not points:
        fail(f"no {rail} feed points in {arguments.sources}")
    bumps = collections.defaultdict(list)
    for layer, x, y in points:
        bumps[bump_of(x, y)].append((layer, x, y))

    # Find the worst node
    worst = None
    nodes = 0
    with open(signoff / "ir" / f"{rail}.voltage.csv", newline="") as stream:
        for row in csv.DictReader(stream):
            nodes += 1
            voltage = float(row["Voltage"])
            drop = log["supply"] - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
    if worst is None:
        fail(f"{rail}.voltage.csv holds no node")

    # Add up the current that leaves each bump's feed straps. The solver
    # gives magnitudes only, so every branch that crosses the straps' edge
    # is counted as leaving. That overstates a bump by the small current
    # that circulates between its own straps through M8.
    regions = {}
    for bump, feeds in bumps.items():
        for layer, x, y in feeds:
            box = regions.setdefault((bump, layer, x), [y, y])
            box[0] = min(box[0], y)
            box[1] = max(box[1], y)
    half_width = 1.0
    reach = 1.0

    def region_of(layer, x, y):
        for (bump, feed_layer, strap_x), (low, high) in regions.items():
            if layer == feed_layer and abs(x - strap_x) <= half_width + 1e-6 and low - reach <= y <= high + reach:
                return bump
        return None

    by_strap = collections.defaultdict(list)
    for (bump, layer, strap_x), span in regions.items():
        by_strap[layer].append((strap_x, span, bump))
    bump_current = collections.Counter()
    with open(signoff / "ir" / f"{rail}.current.csv", newline="") as stream:
        reader = csv.reader(stream)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            if layer0 not in by_strap and layer1 not in by_strap:
                continue
            inside0 = region_of(layer0, float(x0), float(y0)) if layer0 in by_strap else None
            inside1 = region_of(layer1, float(x1), float(y1)) if layer1 in by_strap else None
            if inside0 == inside1:
                continue
            for inside in (inside0, inside1):
                if inside is not None:
                    bump_current[inside] += float(current)

    total = log["power"] / (log["supply"] if rail == "VDD" else solver_log("VDD")["supply"])
    fed = sum(bump_current.values())
    if not bump_current:
        fail(f"no current found on the {rail} feed straps")
    top_bump, top_current = bump_current.most_common(1)[0]
    supply = solver_log("VDD")["supply"]
    drop, instance, x, y = worst
    results[rail] = (total, fed, top_bump, top_current, len(bumps), drop, instance, x, y)
    nearest = min(math.dist((x, y), (arguments.bump_offset + arguments.bump_pitch * i, arguments.bump_offset + arguments.bump_pitch * j))
                  for i, j in bumps)
    center = (arguments.bump_offset + arguments.bump_pitch * top_bump[0], arguments.bump_offset + arguments.bump_pitch * top_bump[1])
    lines = [
        f"{rail}: {nodes} nodes, {len(bumps)} bumps, {len(points)} feed points",
        f"  total current {1000 * total:.2f} mA ({1000 * log['power']:.2f} mW at {supply:.2f} V), "
        f"{1000 * fed:.2f} mA leaving the feed straps",
        f"  worst bump {top_bump[0]},{top_bump[1]} at ({center[0]:.0f}, {center[1]:.0f}) um: {1000 * top_current:.2f} mA "
        f"({100 * top_current / fed:.1f}% of the rail, mean {1000 * fed / len(bumps):.2f} mA)",
        f"  worst node ({x:.2f}, {y:.2f}) um, {instance}: {structure(instance, x, y)}, "
        f"{nearest:.1f} um from the nearest {rail} bump",
        f"  drop {1000 * drop:.2f} mV ({100 * drop / supply:.2f}%) at the virus power, "
        f"{1000 * SCALE * drop:.2f} mV ({100 * SCALE * drop / supply:.2f}%) at {SCALE} times",
    ]
    for bump in sorted(bump_current):
        lines.append(f"    bump {bump[0]},{bump[1]}: {1000 * bump_current[bump]:.2f} mA")
    for line in lines:
        print(line)
    report += lines

    # Hold the bump sum to the solver's total, or the grouping missed a path
    if abs(fed - total) > 0.02 * total:
        fail(f"{rail} feed straps carry {1000 * fed:.2f} mA against a total of {1000 * total:.2f} mA")

out = pathlib.Path(arguments.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(report) + "\n")
print(f"Wrote {out}")
summary = ", ".join(f"{rail} {100 * results[rail][5] / solver_log('VDD')['supply']:.2f}%" for rail in results)
print(f"PASS {CHECK}: drop at the virus power {summary}")
