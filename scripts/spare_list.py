#!/usr/bin/env python3
# Spare-cell list of the hand-off views, and its check against the DEF

import argparse
import csv
import pathlib
import sys

from own_sim import fail, need
from spare_cells import Design, Layout, Library, Spares, centre, cluster_label

CHECK = "spare_list"
COLUMNS = ["instance", "cell", "cluster", "x_um", "y_um", "orientation"]

parser = argparse.ArgumentParser(description="Write the list of spare cells and their tie cells from the final DEF, "
                                             "or check a written list against it.")
parser.add_argument("--def", dest="layout", required=True, help="final DEF")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell in the DEF")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--out", help="list to write")
group.add_argument("--check", help="list to check against the DEF")
arguments = parser.parse_args()

need(CHECK, arguments.layout, *arguments.lef, *([arguments.check] if arguments.check else []))
try:
    library = Library(arguments.lef)
    layout = Layout(arguments.layout)
    spares = Spares(Design.from_layout(layout, library), lambda name: centre(layout.components[name], library))
except (ValueError, IndexError, KeyError) as error:
    fail(CHECK, f"{arguments.layout} could not be read: {error}")

# Every spare and every tie cell of a cluster, as the DEF places it. The
# place is the DEF's placement point of the cell, its lower left corner for
# the orientation given, in um.
rows = []
for cluster in spares.clusters:
    label = cluster_label(cluster)
    for name in cluster["spares"] + cluster["ties"]:
        component = layout.components[name]
        if component.x is None:
            fail(CHECK, f"{name} is not placed in {arguments.layout}")
        rows.append({"instance": name, "cell": component.master, "cluster": label,
                     "x_um": f"{component.x:.3f}", "y_um": f"{component.y:.3f}", "orientation": component.orient})
rows.sort(key=lambda row: (row["cluster"], row["instance"]))
if not rows:
    fail(CHECK, f"{arguments.layout} holds no spare cell")

if arguments.out:
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as stream:
        stream.write(f"# Spare cells and their tie cells in {arguments.layout}, known by their connections. "
                     "Written by scripts/spare_list.py (make spare-list); x_um and y_um are the DEF's placement "
                     "point of the cell.\n")
        writer = csv.DictWriter(stream, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"Wrote {out}: {len(rows)} cells in {len(spares.clusters)} clusters")
    sys.exit(0)

# Check: the same cells, each with the DEF's cell, place and orientation
text = [line for line in pathlib.Path(arguments.check).read_text().splitlines() if line and not line.startswith("#")]
reader = csv.DictReader(text)
if reader.fieldnames != COLUMNS:
    fail(CHECK, f"{arguments.check} has the columns {reader.fieldnames}, expected {COLUMNS}")
listed = {}
for number, row in enumerate(reader, start=2):
    if None in row or any(row[column] in (None, "") for column in COLUMNS):
        fail(CHECK, f"{arguments.check}: row {number} cannot be read")
    if row["instance"] in listed:
        fail(CHECK, f"{arguments.check} lists {row['instance']} twice")
    listed[row["instance"]] = row
expected = {row["instance"]: row for row in rows}
problems = []
missing = sorted(set(expected) - set(listed))
extra = sorted(set(listed) - set(expected))
if missing:
    problems.append(f"{len(missing)} spare cells of the DEF are not listed, such as {', '.join(missing[:3])}")
if extra:
    problems.append(f"{len(extra)} listed cells are no spare cells of the DEF, such as {', '.join(extra[:3])}")
differ = []
for name in sorted(set(expected) & set(listed)):
    want, have = expected[name], listed[name]
    try:
        place_differs = (round(float(have["x_um"]) * layout.units) != round(float(want["x_um"]) * layout.units)
                         or round(float(have["y_um"]) * layout.units) != round(float(want["y_um"]) * layout.units))
    except ValueError:
        fail(CHECK, f"{arguments.check}: the place of {name} is no number")
    if have["cell"] != want["cell"] or have["orientation"] != want["orientation"] or place_differs:
        differ.append(f"{name} listed as {have['cell']} at ({have['x_um']}, {have['y_um']}) {have['orientation']}, "
                      f"the DEF has {want['cell']} at ({want['x_um']}, {want['y_um']}) {want['orientation']}")
    elif have["cluster"] != want["cluster"]:
        differ.append(f"{name} listed in cluster {have['cluster']}, found in {want['cluster']}")
if differ:
    problems.append(f"{len(differ)} listed cells differ from the DEF: {'; '.join(differ[:3])}")
print(f"Checked {arguments.check}: {len(listed)} listed, {len(expected)} spare and tie cells in {arguments.layout}")
if problems:
    fail(CHECK, "; ".join(problems))
print(f"PASS {CHECK}: {len(listed)} cells of {len(spares.clusters)} clusters listed, each with the DEF's cell, "
      "place and orientation")
