#!/usr/bin/env python3
# DRC windows of the whole die

"""List every sign-off DRC window of a layout with the draws that checked it.

The deck cuts the die into windows of about 10 um, ceil(width / 10) columns
by ceil(height / 10) rows, and checks a draw of them. Each clip in a draw's
folder (drc/windowN.gds) carries a small halo, and rails and whole cells reach beyond it, so a
clip's window is the grid cell under the centre of its vias, V1 to V8, which
are cut at the halo. A draw counts as checked only where its run
reported the drc check as passed. With --choose, the clips of draws that
were stopped once clipped are read too, and a few of them are picked to
cover the windows that the given draws leave.
"""

import argparse
import json
import math
import pathlib
import re
import sys

WINDOW_UM = 10.0
VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


def fail(message):
    sys.exit(f"FAIL drc_coverage: {message}")


def read_die(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"no units or die area in {path}")
    return [int(v) / int(units.group(1)) for v in die.groups()]


class Grid:
    def __init__(self, die):
        self.x0, self.y0, self.x1, self.y1 = die
        self.columns = math.ceil((self.x1 - self.x0) / WINDOW_UM)
        self.rows = math.ceil((self.y1 - self.y0) / WINDOW_UM)
        self.width = (self.x1 - self.x0) / self.columns
        self.height = (self.y1 - self.y0) / self.rows

    def cell(self, x, y):
        column = int((x - self.x0) / self.width)
        row = int((y - self.y0) / self.height)
        if not (0 <= column < self.columns and 0 <= row < self.rows):
            fail(f"clip centre ({x:.2f}, {y:.2f}) lies outside the die")
        return column, row

    def centre(self, window):
        column, row = window
        return (self.x0 + (column + 0.5) * self.width, self.y0 + (row + 0.5) * self.height)

    def all(self):
        return [(c, r) for r in range(self.rows) for c in range(self.columns)]


# Windows that one draw's clips hold
def clipped_windows(folder, grid):
    import klayout.db as db
    clips = sorted(pathlib.Path(folder, "drc").glob("window*.gds"))
    if not clips:
        fail(f"no window clips in {folder}/drc")
    windows = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        vias = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in VIA_LAYERS:
                vias += db.Region(top.begin_shapes_rec(index))
        if vias.is_empty():
            fail(f"{clip} holds no vias")
        box = vias.bbox().to_dtype(layout.dbu)
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        window = grid.cell(x, y)

        # Hold the grid to the clips: a centre far from its cell's centre
        # means that the window size above is not the deck's
        cx, cy = grid.centre(window)
        if abs(x - cx) > grid.width / 4 or abs(y - cy) > grid.height / 4:
            fail(f"{clip} is centred at ({x:.2f}, {y:.2f}), off its window's centre ({cx:.2f}, {cy:.2f})")
        windows.add(window)
    return windows, len(clips)


# Verdict of the drc check in a draw's run
def drc_passed(folder):
    report = pathlib.Path(folder, "report.json")
    if not report.exists():
        return False, "no report.json"
    check = json.loads(report.read_text()).get("checks", {}).get("drc")
    if not check:
        return False, "no drc check in report.json"
    status = str(check.get("status", "")).lower()
    return status == "pass", f"drc {status}"


def labelled(entries):
    pairs = []
    for entry in entries:
        label, _, folder = entry.rpartition("=")
        pairs.append((label or pathlib.Path(folder).name, folder))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for its die")
    parser.add_argument("--drc", nargs="+", required=True, help="draw folders of sign-off runs, LABEL=FOLDER or FOLDER")
    parser.add_argument("--choose", nargs="*", default=None, help="folders of draws stopped once clipped, to choose from")
    parser.add_argument("--out", help="window list to write")
    args = parser.parse_args()

    grid = Grid(read_die(args.def_path))
    print(f"drc_coverage: die {grid.x1 - grid.x0:.2f} x {grid.y1 - grid.y0:.2f} um, "
          f"{grid.columns} x {grid.rows} = {grid.columns * grid.rows} windows")

    # Read the draws that ran in full
    checked = {}
    drawn = set()
    for label, folder in labelled(args.drc):
        windows, count = clipped_windows(folder, grid)
        passed, verdict = drc_passed(folder)
        print(f"drc_coverage: {label}: {count} clips, {len(windows)} windows, {verdict}")
        drawn |= windows
        if passed:
            for window in windows:
                checked.setdefault(window, []).append(label)
    missing = [w for w in grid.all() if w not in checked]

    # Pick further draws, greedily, from the stopped ones, to cover what the
    # draws above leave, whatever their verdict
    if args.choose is not None:
        offered = {label: clipped_windows(folder, grid)[0] for label, folder in labelled(args.choose)}
        left = set(grid.all()) - drawn
        while left:
            label, windows = max(offered.items(), key=lambda item: (len(item[1] & left), item[0]))
            gain = windows & left
            if not gain:
                break
            print(f"drc_coverage: choose {label}: {len(gain)} more windows")
            left -= gain
            del offered[label]
        print(f"drc_coverage: {len(left)} windows in no offered draw")
        return

    if args.out:
        lines = [f"# Generated by scripts/drc_coverage.py from {args.def_path}; do not edit.",
                 "# column row x_low y_low x_high y_high draws"]
        for window in grid.all():
            column, row = window
            box = (grid.x0 + column * grid.width, grid.y0 + row * grid.height,
                   grid.x0 + (column + 1) * grid.width, grid.y0 + (row + 1) * grid.height)
            draws = ",".join(checked.get(window, [])) or "-"
            lines.append(f"{column} {row} " + " ".join(f"{v:.2f}" for v in box) + f" {draws}")
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    # Map of the die, north row first: the number of passed draws that
    # checked each window, or a dot
    for row in reversed(range(grid.rows)):
        marks = "".join(str(min(len(checked.get((column, row), [])), 9)) if (column, row) in checked else "."
                        for column in range(grid.columns))
        print(f"drc_coverage: row {row:2d} {marks}")
    print(f"drc_coverage: {len(grid.all()) - len(missing)} of {len(grid.all())} windows checked by a passed draw, "
          f"{len(missing)} not checked" + (f"; wrote {args.out}" if args.out else ""))
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
