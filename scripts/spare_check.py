#!/usr/bin/env python3
# Spare cells of the final layout

import argparse
import pathlib

from own_sim import fail, need
from spare_cells import REGISTER, Design, Layout, Library, Spares, centre, cluster_label, expected_mix, inside, read_settings

CHECK = "spare_check"
FLOP_PINS = ("CLK", "D", "SI", "SE")

parser = argparse.ArgumentParser(description="Count the spare cells of the final DEF and netlist by type and cluster, "
                                             "and hold them to the configuration's mix and reach.")
parser.add_argument("--def", dest="layout", required=True, help="final DEF")
parser.add_argument("--netlist", required=True, help="final netlist")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell in the DEF")
parser.add_argument("--settings", required=True, help="the configuration's flow settings, which give the mix and the reach")
parser.add_argument("--out", default="build/own/spares")
arguments = parser.parse_args()

need(CHECK, arguments.layout, arguments.netlist, arguments.settings, *arguments.lef)
try:
    settings = read_settings(arguments.settings)
except ValueError as error:
    fail(CHECK, str(error))
if settings is None:
    fail(CHECK, f"{arguments.settings} sets no spare cells")
if settings["reach"] is None:
    fail(CHECK, f"{arguments.settings} gives no spare_reach, the distance bound")

print(f"Reading {arguments.layout} and {arguments.netlist}")
try:
    library = Library(arguments.lef)
    layout = Layout(arguments.layout)
    design = Design.from_layout(layout, library)
    netlist = Design.from_netlist(arguments.netlist, library)
except (ValueError, IndexError, KeyError) as error:
    fail(CHECK, f"the inputs could not be read: {error}")
if len(layout.channels) != 6:
    fail(CHECK, f"{arguments.layout} has {len(layout.channels)} soft blockages over the channels, expected 6")
if not layout.rows:
    fail(CHECK, f"{arguments.layout} has no rows")


def place(name):
    return centre(layout.components[name], library)


spares = Spares(design, place)
listed = Spares(netlist)
problems = []


def report(condition, message, problem=None):
    print(f"  {'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        problems.append(problem or message)


# Recognition in both views
print(f"Spares by connection: {len(spares.spares)} in the DEF, {len(listed.spares)} in the netlist; "
      f"{len(spares.ties)} tie cells, {len(spares.reserve)} of them in the reserve")
differ = sorted(set(spares.spares.items()) ^ set(listed.spares.items()))
report(not differ, f"the DEF and the netlist hold the same {len(spares.spares)} spares",
       f"the DEF and the netlist differ on {len(differ)} spares, such as {', '.join(name for name, _ in differ[:3])}")
groups = {tie: sorted(inst for inst, _ in design.members.get(net, []) if inst in spares.spares)
          for tie, net in spares.ties.items() if net}
listed_groups = {tie: sorted(inst for inst, _ in netlist.members.get(net, []) if inst in listed.spares)
                 for tie, net in listed.ties.items() if net}
report(groups == listed_groups, "each tie cell holds the same spares in the DEF and the netlist",
       "the DEF and the netlist tie the spares differently")

# Inputs tied, outputs open, flops tied low
open_pins = [f"{name}/{pin}" for name, pins in sorted(spares.open_inputs.items()) for pin in pins]
report(not open_pins, f"{len(open_pins)} spare inputs open",
       f"{len(open_pins)} spare inputs are open, tied to no tie cell: {', '.join(open_pins[:4])}"
       + (f" and {len(open_pins) - 4} more" if len(open_pins) > 4 else ""))
loaded = [f"{name}/{pin} on {net}" for name, pin, net in spares.tied_loaded]
report(not loaded, f"{len(loaded)} cells with every input tied drive a load",
       f"{len(loaded)} cells with every input tied drive a load: {', '.join(loaded[:4])}")
spare_flops = sorted(name for name, master in spares.spares.items() if REGISTER.match(master))
untied = []
for name in spare_flops:
    for pin in FLOP_PINS:
        net = design.pins[name].get(pin)
        tie = design.tie_of(net) if net else None
        if not tie or not design.masters[tie].startswith("TIELO"):
            untied.append(f"{name}/{pin}")
report(not untied, f"{len(untied)} of {len(FLOP_PINS) * len(spare_flops)} CLK, D, SI and SE pins of the {len(spare_flops)} "
       "spare flops off a tie-low net (with SI tied and QN open, no spare flop is on a chain)",
       f"{len(untied)} spare flop pins are not on a tie-low net: {', '.join(untied[:4])}"
       + (f" and {len(untied) - 4} more" if len(untied) > 4 else ""))
in_channels = [name for name in spare_flops if any(inside(channel, *place(name)) for channel in layout.channels)]
report(not in_channels, f"{len(in_channels)} spare flops in the channels",
       f"{len(in_channels)} spare flops in the channels: {', '.join(in_channels[:4])}")

# Clusters by kind, each with one pair of tie cells and the whole mix
expected_kinds = {"band": len(settings["band"]), "channel": len(layout.channels) * len(settings["fractions"])}
mixes = {kind: expected_mix(settings, kind) for kind in expected_kinds}
tie_cells = {f"{settings['tie_high']}_ASAP7_75t_{settings['flavor']}": 1,
             f"{settings['tie_low']}_ASAP7_75t_{settings['flavor']}": 1}
rows = []
kinds = {kind: 0 for kind in expected_kinds}
full = []
cells = sorted({cell for mix in mixes.values() for cell in mix})
for cluster in spares.clusters:
    label = cluster_label(cluster)
    members = cluster["spares"] + cluster["ties"]
    points = [place(name) for name in members]
    cx = sum(x for x, _ in points) / len(points)
    cy = sum(y for _, y in points) / len(points)
    spread = max(abs(x - cx) + abs(y - cy) for x, y in points)
    kind = "channel" if any(inside(channel, cx, cy) for channel in layout.channels) else "band"
    kinds[kind] += 1
    mix = {}
    for name in cluster["spares"]:
        mix[spares.spares[name]] = mix.get(spares.spares[name], 0) + 1
    ties = {}
    for name in cluster["ties"]:
        ties[design.masters[name]] = ties.get(design.masters[name], 0) + 1
    whole = all(mix.get(cell, 0) >= count for cell, count in mixes[kind].items())
    if whole:
        full.append((label, cx, cy, any(REGISTER.match(cell) for cell in mix)))
    faults = []
    if mix != mixes[kind]:
        short = [f"{cell.split('_')[0]} {mix.get(cell, 0)} of {count}" for cell, count in mixes[kind].items()
                 if mix.get(cell, 0) != count]
        extra = [f"{cell.split('_')[0]} {count} extra" for cell, count in mix.items() if cell not in mixes[kind]]
        faults.append(f"{label} ({kind}) holds {len(cluster['spares'])} spares, not the expected mix: "
                      + ", ".join(short + extra))
    if ties != tie_cells:
        faults.append(f"{label} has tie cells {', '.join(f'{cell} x{count}' for cell, count in sorted(ties.items()))}, "
                      "not one tie-high and one tie-low")
    for fault in faults:
        report(False, fault)
    rows.append((label, kind, cx, cy, spread, len(cluster["spares"]), mix, "full" if whole else "short"))
print(f"Clusters by connection: {len(spares.clusters)}, "
      + ", ".join(f"{kinds[kind]} {kind}" for kind in expected_kinds))
for kind, count in expected_kinds.items():
    report(kinds[kind] == count, f"{kinds[kind]} {kind} clusters against {count} expected")
report(len(full) == len(spares.clusters), f"{len(spares.clusters) - len(full)} of {len(spares.clusters)} clusters short of their mix")
report(not spares.logic_ties, f"{len(spares.logic_ties)} tie cells hold spares and drive logic too",
       f"{len(spares.logic_ties)} tie cells hold spares and drive logic too: {', '.join(spares.logic_ties[:4])}")

# Every standard-cell site within the reach of a full cluster's centre
try:
    import numpy
except ImportError:
    fail(CHECK, "numpy is not installed, so the sites cannot be measured")
if not full:
    fail(CHECK, "no cluster holds its whole mix, so no site is within reach")
xs, ys = [], []
for site, x, y, orient, nx, ny, step_x, step_y in layout.rows:
    if site not in library.sites:
        fail(CHECK, f"row site {site} is in no LEF")
    width, height = library.sites[site]
    columns = numpy.arange(nx) * step_x + x + width / 2
    for row in range(ny):
        xs.append(columns)
        ys.append(numpy.full(nx, y + row * step_y + height / 2))
xs = numpy.concatenate(xs)
ys = numpy.concatenate(ys)
distance = numpy.full(xs.shape, numpy.inf)
nearest = numpy.zeros(xs.shape, dtype=int)
for index, (_, cx, cy, _) in enumerate(full):
    reach = numpy.abs(xs - cx) + numpy.abs(ys - cy)
    closer = reach < distance
    distance[closer] = reach[closer]
    nearest[closer] = index
worst = int(numpy.argmax(distance))
worst_label = full[nearest[worst]][0]
print(f"Sites: {len(xs)} in {len(layout.rows)} rows, measured site by site from each site's centre")
report(distance[worst] <= settings["reach"],
       f"every site within {settings['reach']:g} um of a full cluster's centre; the farthest, at "
       f"({xs[worst]:.3f}, {ys[worst]:.3f}) um, is {distance[worst]:.2f} um from {worst_label}",
       f"the site at ({xs[worst]:.3f}, {ys[worst]:.3f}) um is {distance[worst]:.2f} um from the nearest full cluster "
       f"({worst_label}), beyond the reach of {settings['reach']:g} um")
with_flops = [(cx, cy) for _, cx, cy, flops in full if flops]
if with_flops:
    flop_distance = numpy.min([numpy.abs(xs - cx) + numpy.abs(ys - cy) for cx, cy in with_flops], axis=0)
    far = int(numpy.argmax(flop_distance))
    print(f"  for information: the farthest site from a full cluster with spare flops is {flop_distance[far]:.2f} um, "
          f"at ({xs[far]:.3f}, {ys[far]:.3f}) um")

# Cluster table
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
table = out / "clusters.txt"
with open(table, "w") as stream:
    stream.write(f"# Spare clusters of {arguments.layout}, found by connection (scripts/spare_check.py)\n")
    stream.write(f"# cluster kind centre_x_um centre_y_um spread_um spares state {' '.join(cell.split('_')[0] for cell in cells)}\n")
    for label, kind, cx, cy, spread, count, mix, state in rows:
        stream.write(f"{label} {kind} {cx:.3f} {cy:.3f} {spread:.2f} {count} {state} "
                     + " ".join(str(mix.get(cell, 0)) for cell in cells) + "\n")
print(f"Wrote {table}")
counts = {}
for master in spares.spares.values():
    counts[master] = counts.get(master, 0) + 1
print("Spares by type: " + ", ".join(f"{cell.split('_')[0]} {count}" for cell, count in sorted(counts.items())))

if problems:
    fail(CHECK, "; ".join(problems))
print(f"PASS {CHECK}: {len(spares.clusters)} clusters ({kinds['band']} band, {kinds['channel']} channel) of "
      f"{len(spares.spares)} spares and {len(spares.reserve)} tie cells, every input tied, every output open, "
      f"every site within {distance[worst]:.2f} um of a full cluster (reach {settings['reach']:g} um)")
