#!/usr/bin/env python3
"""Picture of the final layout with the spare-cell clusters marked.

Draws the die, the SRAMs and every placed cell of the final DEF in grey, and
the cells of the spare-cell list (scripts/spare_list.py, which knows spares
by their connections) in red, each cluster labelled with its name at its
cells' mean place. Fails on a list or DEF that it can't read, and on a
listed cell that the DEF does not hold.
"""

import argparse
import csv
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def fail(message):
    print(f"FAIL spare_picture: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True, help="spare-cell list")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.layout, encoding="utf-8").read()
    except OSError as error:
        fail(f"can't read {args.layout}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die or "\nCOMPONENTS" not in text:
        fail(f"{args.layout} has no units, die area or components")
    dbu = float(units.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for entry in section.split(";")[1:]:
        match = COMPONENT.match(entry)
        if match:
            name, cell, x, y = match.groups()
            places[name.replace("\\", "")] = (cell, int(x) / dbu, int(y) / dbu)
    if not places:
        fail(f"no placed component in {args.layout}")

    try:
        with open(args.spares, encoding="utf-8") as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    except OSError as error:
        fail(f"can't read {args.spares}: {error}")
    if not rows:
        fail(f"{args.spares} lists no spare cell")
    clusters = {}
    for row in rows:
        if row["instance"] not in places:
            fail(f"listed cell {row['instance']} is not in {args.layout}")
        clusters.setdefault(row["cluster"], []).append((float(row["x_um"]), float(row["y_um"])))
    listed = {row["instance"] for row in rows}

    width = (int(die.group(3)) - int(die.group(1))) / dbu
    height = (int(die.group(4)) - int(die.group(2))) / dbu
    figure, axes = plt.subplots(figsize=(12, 6.6))
    axes.add_patch(plt.Rectangle((0, 0), width, height, fill=False, edgecolor="black"))
    cells_x, cells_y = [], []
    for name, (cell, x, y) in places.items():
        if cell.startswith("fakeram"):
            axes.add_patch(plt.Rectangle((x, y), 16.72, 84.0, facecolor="0.88", edgecolor="0.3"))
        elif name not in listed and not re.match(r"(FILLER|DECAP|TAP)", cell):
            cells_x.append(x)
            cells_y.append(y)
    axes.scatter(cells_x, cells_y, s=0.4, c="0.72", linewidths=0)
    for name, points in sorted(clusters.items()):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        axes.scatter(xs, ys, s=3, c="red", linewidths=0)
        axes.annotate(name.replace("spare_", ""), (sum(xs) / len(xs), sum(ys) / len(ys)), xytext=(0, 5),
                      textcoords="offset points", ha="center", fontsize=7, color="darkred")
    axes.set_xlim(0, width)
    axes.set_ylim(0, height)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title, fontsize=10)
    figure.tight_layout()
    figure.savefig(args.out, dpi=100)
    print(f"Wrote {args.out}: {len(rows)} listed cells in {len(clusters)} clusters, {len(cells_x)} other cells")


if __name__ == "__main__":
    main()
