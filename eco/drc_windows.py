#!/usr/bin/env python3
# DRC windows of the ECO's changes

"""List the sign-off DRC windows that hold a changed cell or net, and which of
them the given DRC runs checked.

The deck clips the die into 31 x 15 windows and runs on a draw of them. A
window's clip (windowN.gds in a DRC folder) carries a small halo, so the
window is the grid cell under the clip's centre.
"""

import argparse
import pathlib
import re
import statistics
import sys

COLUMNS = 31
ROWS = 15
PASSIVE = ("FILLER", "DECAP", "TAPCELL")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section, re.M):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if match:
            routed = block.find("+ ROUTED")
            nets[match.group(1).replace("\\", "")] = block[routed:] if routed >= 0 else ""
    return units, die, components, nets


# Points of a net's wiring, in microns
def route_points(route, units):
    points = []
    for line in route.split("\n"):
        last = None
        for x, y in POINT.findall(line):
            x = last[0] if x == "*" else int(x) / units
            y = last[1] if y == "*" else int(y) / units
            last = (x, y)
            points.append(last)
    return points


class Grid:
    def __init__(self, die):
        self.x0, self.y0, self.x1, self.y1 = die
        self.width = (self.x1 - self.x0) / COLUMNS
        self.height = (self.y1 - self.y0) / ROWS

    def cell(self, x, y):
        column = min(COLUMNS - 1, max(0, int((x - self.x0) / self.width)))
        row = min(ROWS - 1, max(0, int((y - self.y0) / self.height)))
        return column, row

    def cells(self, x_low, y_low, x_high, y_high):
        c0, r0 = self.cell(x_low, y_low)
        c1, r1 = self.cell(x_high, y_high)
        return {(c, r) for c in range(c0, c1 + 1) for r in range(r0, r1 + 1)}

    def box(self, window):
        column, row = window
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)


# Windows that a DRC folder's clips checked
def checked_windows(folder, grid):
    import klayout.db as db
    windows = set()
    clips = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not clips:
        sys.exit(f"FAIL drc_windows: no window clips in {folder}")
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        boxes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == (235, 0):
                continue
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                boxes.append(region.bbox().to_dtype(layout.dbu))
        if not boxes:
            sys.exit(f"FAIL drc_windows: {clip} holds no shapes")
        x = statistics.median((b.left + b.right) / 2 for b in boxes)
        y = statistics.median((b.bottom + b.top) / 2 for b in boxes)
        windows.add(grid.cell(x, y))
    return windows, len(clips)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--drc", nargs="*", default=[], help="DRC folders of sign-off runs, each as LABEL=FOLDER or FOLDER")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, die, start_cells, start_nets = read_def(args.start)
    _, _, final_cells, final_nets = read_def(args.final)
    grid = Grid(die)

    # Changed cells: added, removed, or of another master or place
    changed_cells = []
    for name in set(start_cells) | set(final_cells):
        before, after = start_cells.get(name), final_cells.get(name)
        if before != after:
            changed_cells.extend(c for c in (before, after) if c)
    changed_nets = [n for n in set(start_nets) | set(final_nets) if start_nets.get(n) != final_nets.get(n)]

    windows = {}
    for master, x, y, orient in changed_cells:
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        kind = "fill" if master.startswith(PASSIVE) else "cell"
        for window in grid.cells(x, y, x + width, y + height):
            windows.setdefault(window, set()).add(kind)
    for net in changed_nets:
        for route in (start_nets.get(net, ""), final_nets.get(net, "")):
            for line in route.split("\n"):
                points = route_points(line, units)
                for first, second in zip(points, points[1:] or points):
                    for window in grid.cells(min(first[0], second[0]), min(first[1], second[1]),
                                             max(first[0], second[0]), max(first[1], second[1])):
                        windows.setdefault(window, set()).add("net")

    # Mark the windows that the DRC runs checked
    # A folder may carry a label, LABEL=FOLDER; else the run's folder names it
    checked = {}
    for entry in args.drc:
        label, _, folder = entry.rpartition("=")
        label = label or pathlib.Path(folder).parent.name
        found, count = checked_windows(folder, grid)
        checked[label] = found
        print(f"drc_windows: {label} ({folder}) checked {count} windows, {len(found & set(windows))} of them changed")

    lines = ["# Generated by eco/drc_windows.py (make eco-drc-windows); do not edit.",
             f"# column row x_low y_low x_high y_high holds checked_by ({len(changed_cells)} cell records, "
             f"{len(changed_nets)} nets changed)"]
    unchecked = 0
    for window in sorted(windows):
        box = grid.box(window)
        by = [label for label, found in checked.items() if window in found]
        unchecked += 0 if by else 1
        lines.append(f"{window[0]} {window[1]} " + " ".join(f"{v:.2f}" for v in box) + " "
                     + ",".join(sorted(windows[window])) + " " + (",".join(by) if by else "-"))
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"drc_windows: {len(windows)} windows hold a changed cell or net, {unchecked} not checked; wrote {args.out}")
    if args.drc and unchecked:
        sys.exit(1)


if __name__ == "__main__":
    main()
