#!/usr/bin/env python3
# Congestion map of the south third

import argparse
import collections
import io
import math
import pathlib
import sys

CHECK = "congestion_map"


def fail(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Draw the global routes' demand over capacity in the south third of the die.")
parser.add_argument("--guides", required=True, help="route guides of the global route")
parser.add_argument("--layout", required=True, help="die, SRAMs, layers, tracks and blockages written with the guides")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--measure", choices=["guides", "edges"], default="edges",
                    help="demand of a gcell: nets whose guides cover it, or nets across its edge along the layer as the router counts")
parser.add_argument("--listed", type=int, default=30, help="hot gcells and areas to list")
arguments = parser.parse_args()

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
    import numpy
    import PIL.Image
except ImportError as error:
    fail(f"{error.name} is not installed; install it with 'python3 -m pip install matplotlib'")


def read_lines(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no {what} file {path}")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        fail(f"{what} file {path} is empty")
    return lines


def to_int(words, path, number):
    try:
        return [int(word) for word in words]
    except ValueError:
        fail(f"{path}:{number}: expected whole numbers, found '{' '.join(words)}'")


def to_share(word, path, number):
    try:
        return float(word)
    except ValueError:
        fail(f"{path}:{number}: expected a share, found '{word}'")


# Read the layout
print(f"Reading {arguments.layout}")
units = None
die = None
layers = {}
srams = []
blockages = collections.defaultdict(list)
for number, line in enumerate(read_lines(arguments.layout, "layout"), 1):
    words = line.split()
    if not words:
        continue
    key = words[0]
    if key == "units" and len(words) == 2:
        units = to_int(words[1:], arguments.layout, number)[0]
    elif key == "die" and len(words) == 5:
        die = to_int(words[1:], arguments.layout, number)
    elif key == "layer" and len(words) == 11 and words[2] in ("horizontal", "vertical") and words[8] in ("0", "1"):
        pitch, width = to_int([words[4], words[6]], arguments.layout, number)
        layers[words[1]] = {
            "direction": words[2],
            "pitch": pitch,
            "width": width,
            "signal": words[8] == "1",
            "adjustment": to_share(words[10], arguments.layout, number),
            "tracks": [],
        }
    elif key == "tracks" and len(words) == 5 and words[1] in layers:
        layers[words[1]]["tracks"].append(to_int(words[2:], arguments.layout, number))
    elif key == "sram" and len(words) == 6:
        srams.append((words[1], *to_int(words[2:], arguments.layout, number)))
    elif key == "blockage" and len(words) == 6 and words[1] in layers:
        blockages[words[1]].append(to_int(words[2:], arguments.layout, number))
    else:
        fail(f"{arguments.layout}:{number}: cannot parse '{line}'")
if units is None or die is None:
    fail(f"{arguments.layout} gives no units or no die")
signal_layers = [name for name, layer in layers.items() if layer["signal"]]
if not signal_layers:
    fail(f"{arguments.layout} names no signal layer")
for name in signal_layers:
    if not layers[name]["tracks"]:
        fail(f"{arguments.layout} gives no tracks on {name}")
print(f"Die {die[2] / units:.2f} x {die[3] / units:.2f} um, {len(srams)} SRAMs, signal layers {' '.join(signal_layers)}")

# Read the guides
print(f"Reading {arguments.guides}")
net_names = []
box_words = []
box_nets = []
box_layers = []
box_numbers = []
net = None
inside = False
for number, line in enumerate(read_lines(arguments.guides, "guide"), 1):
    words = line.split()
    if not words:
        continue
    if inside and len(words) == 5 and words[4] in layers:
        box_words.extend(words[:4])
        box_nets.append(len(net_names) - 1)
        box_layers.append(words[4])
        box_numbers.append(number)
    elif not inside and net is None and len(words) == 1 and words[0] not in ("(", ")"):
        net = words[0]
        net_names.append(net)
    elif not inside and net is not None and words == ["("]:
        inside = True
    elif inside and words == [")"]:
        net = None
        inside = False
    else:
        fail(f"{arguments.guides}:{number}: cannot parse '{line}'")
if net is not None:
    fail(f"{arguments.guides} ends inside the guides of {net}")
if not box_words:
    fail(f"{arguments.guides} holds no guides")
try:
    boxes = numpy.fromstring(" ".join(box_words), dtype=numpy.int64, sep=" ").reshape(-1, 4)
except ValueError:
    for index, number in enumerate(box_numbers):
        to_int(box_words[4 * index:4 * index + 4], arguments.guides, number)
    fail(f"{arguments.guides}: cannot read the boxes' coordinates")
box_nets = numpy.array(box_nets)
box_layers = numpy.array(box_layers)
print(f"Read {len(net_names)} nets, {len(boxes)} boxes")


# Work out the gcell grid from the boxes' edges. The router stretches the
# last gcell of a row or column to the die's edge, so the regular lines
# stop one gcell short of it.
def grid_lines(edges, low, high, axis):
    edges = numpy.unique(edges)
    steps, counts = numpy.unique(numpy.diff(edges), return_counts=True)
    step = int(steps[numpy.argmax(counts)])
    origin = low + (int(edges[0]) - low) % step
    lines = list(range(origin, high - step + 1, step))
    if origin > low:
        lines.insert(0, low)
    lines.append(high)
    stray = numpy.setdiff1d(edges, lines)
    if len(stray):
        fail(f"guide edges off the {axis} gcell grid of {step} from {origin}, such as {stray[0]}")
    return numpy.array(lines), step


x_lines, x_step = grid_lines(boxes[:, [0, 2]].ravel(), die[0], die[2], "x")
y_lines, y_step = grid_lines(boxes[:, [1, 3]].ravel(), die[1], die[3], "y")
columns = len(x_lines) - 1
rows = len(y_lines) - 1
print(f"Gcells {x_step / units:.3f} x {y_step / units:.3f} um, {columns} x {rows}")


# Count the tracks of each gcell, less the blockages. A track is lost where a
# wire of the layer's width on it would touch the blockage.
def capacity(name):
    layer = layers[name]
    horizontal = layer["direction"] == "horizontal"
    across_lines, along_lines = (y_lines, x_lines) if horizontal else (x_lines, y_lines)
    tracks = numpy.sort(numpy.concatenate([numpy.arange(count) * step + origin for origin, count, step in layer["tracks"]]))
    tracks = tracks[(tracks >= across_lines[0]) & (tracks < across_lines[-1])]
    track_bin = numpy.searchsorted(across_lines, tracks, side="right") - 1
    along_low = along_lines[:-1]
    along_high = along_lines[1:]
    covered = numpy.zeros((len(tracks), len(along_low)))
    half = layer["width"] / 2
    for xl, yl, xh, yh in blockages[name]:
        across = (yl, yh) if horizontal else (xl, xh)
        along = (xl, xh) if horizontal else (yl, yh)
        first = numpy.searchsorted(tracks, across[0] - half, side="right")
        last = numpy.searchsorted(tracks, across[1] + half, side="left")
        if first >= last:
            continue
        share = numpy.clip(numpy.minimum(along[1], along_high) - numpy.maximum(along[0], along_low), 0, None)
        share = share / (along_high - along_low)
        covered[first:last] = numpy.maximum(covered[first:last], share)
    full = numpy.bincount(track_bin, minlength=len(across_lines) - 1).astype(float)
    lost = numpy.zeros((len(across_lines) - 1, len(along_low)))
    numpy.add.at(lost, track_bin, covered)
    free = full[:, None] - lost
    free = free if horizontal else free.T
    return free * (1 - layer["adjustment"])


# Count the nets on each gcell and across each edge
def net_counts(name):
    chosen = box_layers == name
    x0 = numpy.searchsorted(x_lines, boxes[chosen, 0])
    x1 = numpy.searchsorted(x_lines, boxes[chosen, 2])
    y0 = numpy.searchsorted(y_lines, boxes[chosen, 1])
    y1 = numpy.searchsorted(y_lines, boxes[chosen, 3])
    width = x1 - x0
    sizes = width * (y1 - y0)
    box = numpy.repeat(numpy.arange(len(sizes)), sizes)
    offset = numpy.arange(sizes.sum()) - numpy.repeat(numpy.cumsum(sizes) - sizes, sizes)
    row = y0[box] + offset // width[box]
    column = x0[box] + offset % width[box]
    if layers[name]["direction"] == "horizontal":
        crossing = column + 1 < x1[box]
    else:
        crossing = row + 1 < y1[box]
    key = box_nets[chosen][box].astype(numpy.int64) * rows * columns + row * columns + column
    counts = []
    for keys in (key, key[crossing]):
        cell = numpy.unique(keys) % (rows * columns)
        counts.append(numpy.bincount(cell, minlength=rows * columns).reshape(rows, columns).astype(float))
    return counts


# Report each layer over the die
print("Layer  Dir  Capacity  Gcell demand  Usage  Edge demand  Usage   (tracks; capacity less reserve and blockages)")
usage = {}
for name in signal_layers:
    free = capacity(name)
    demand, edge_demand = net_counts(name)
    blocked = free < 0.5
    mapped = demand if arguments.measure == "guides" else edge_demand
    usage[name] = numpy.where(blocked, numpy.nan, mapped / numpy.where(blocked, 1, free))
    print(f"{name:<6} {layers[name]['direction'][0].upper():<4} {free.sum():>8.0f} {demand.sum():>13.0f} "
          f"{100 * demand.sum() / free.sum():>5.1f}% {edge_demand.sum():>12.0f} {100 * edge_demand.sum() / free.sum():>5.1f}%")
    if demand[blocked].sum():
        print(f"       {demand[blocked].sum():.0f} of the gcell demand on {name} lies on blocked gcells, left off the map")

# Take the worst layer of each direction in the south third
south = numpy.searchsorted(y_lines, die[1] + (die[3] - die[1]) / 3, side="left")
panels = []
for direction in ("horizontal", "vertical"):
    names = [name for name in signal_layers if layers[name]["direction"] == direction]
    stack = numpy.stack([usage[name][:south] for name in names])
    worst = numpy.nanmax(numpy.where(numpy.isnan(stack), -1, stack), axis=0)
    panels.append((direction, names, stack, numpy.where(worst < 0, numpy.nan, worst)))

# List the hot gcells, worst first
hot = []
for direction, names, stack, _ in panels:
    for layer_index, row, column in zip(*numpy.nonzero(numpy.nan_to_num(stack) > 1)):
        hot.append((stack[layer_index, row, column], names[layer_index], direction, row, column))
hot.sort(reverse=True)
third = (die[3] - die[1]) / 3 / units
by_layer = collections.Counter(name for _, name, *_ in hot)
print(f"South third, y 0 to {third:.2f} um, {arguments.measure} measure: {len(hot)} gcell layers over 100% "
      f"({', '.join(f'{name} {count}' for name, count in sorted(by_layer.items())) or 'none'})")


def span(row, column, last_row=None, last_column=None):
    last_row = row if last_row is None else last_row
    last_column = column if last_column is None else last_column
    return (f"x {x_lines[column] / units:6.2f} to {x_lines[last_column + 1] / units:6.2f}, "
            f"y {y_lines[row] / units:5.2f} to {y_lines[last_row + 1] / units:5.2f} um")


for ratio, name, direction, row, column in hot[:arguments.listed]:
    print(f"  {span(row, column)}  {name} {direction}  {100 * ratio:.0f}%")
if len(hot) > arguments.listed:
    print(f"  and {len(hot) - arguments.listed} more")

# Join touching hot gcells into areas
worst_layer = {}
for ratio, name, direction, row, column in reversed(hot):
    worst_layer[row, column] = (ratio, name)
areas = []
left = set(worst_layer)
while left:
    pending = [left.pop()]
    area = []
    while pending:
        row, column = pending.pop()
        area.append((row, column))
        for step_row in (-1, 0, 1):
            for step_column in (-1, 0, 1):
                neighbour = (row + step_row, column + step_column)
                if neighbour in left:
                    left.remove(neighbour)
                    pending.append(neighbour)
    areas.append(area)
areas.sort(key=len, reverse=True)
if areas:
    print(f"{len(areas)} hot areas, the largest:")
for area in areas[:min(10, arguments.listed)]:
    area_rows = [row for row, _ in area]
    area_columns = [column for _, column in area]
    ratio, name = max(worst_layer[cell] for cell in area)
    print(f"  {span(min(area_rows), min(area_columns), max(area_rows), max(area_columns))}  "
          f"{len(area)} gcells, worst {100 * ratio:.0f}% on {name}")

# Draw the two panels
print(f"Drawing {arguments.out}")
measure_title = "nets on the gcell" if arguments.measure == "guides" else "nets across the gcell's edge"
measure_title += " over its tracks less reserve and blockages"
figure, axes = pyplot.subplots(2, 1, figsize=(12, 5.2), dpi=100, sharex=True, layout="constrained")
top = max(150, math.ceil(100 * max(numpy.nanmax(worst) for *_, worst in panels) / 10) * 10)
colours = pyplot.get_cmap("inferno").resampled(top // 10)
x_um = x_lines / units
y_um = y_lines[:south + 1] / units
centres_x = (x_um[:-1] + x_um[1:]) / 2
centres_y = (y_um[:-1] + y_um[1:]) / 2
for axis, (direction, names, _, worst) in zip(axes, panels):
    mesh = axis.pcolormesh(x_um, y_um, 100 * worst, cmap=colours, vmin=0, vmax=top, shading="flat")
    if numpy.nanmax(worst) > 1:
        axis.contour(centres_x, centres_y, 100 * numpy.nan_to_num(worst), levels=[100], colors="cyan", linewidths=0.8)
    for name, xl, yl, xh, yh in srams:
        if yl < y_lines[south]:
            axis.add_patch(matplotlib.patches.Rectangle((xl / units, yl / units), (xh - xl) / units, (yh - yl) / units,
                                                        fill=False, edgecolor="white", linewidth=0.8))
    axis.set_xlim(x_um[0], x_um[-1])
    axis.set_ylim(y_um[0], die[1] / units + (die[3] - die[1]) / units / 3)
    axis.set_aspect("equal")
    axis.set_ylabel("y (um)")
    axis.set_title(f"Worst {direction} layer ({', '.join(names)}), {measure_title}; cyan: 100%", fontsize=10)
axes[-1].set_xlabel("x (um)")
bar = figure.colorbar(mesh, ax=axes, shrink=0.9, pad=0.01)
bar.set_label("usage (%)")
bar.ax.axhline(100, color="cyan", linewidth=1.5)
figure.suptitle(f"Global route congestion, south third, gcell {x_step / units:.2f} um", fontsize=11)
pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)

# Store the picture with a palette of 256 colours. In full colour the noisy
# map came to 460 kB.
picture = io.BytesIO()
figure.savefig(picture, format="png", dpi=100)
picture.seek(0)
PIL.Image.open(picture).convert("RGB").quantize(256).save(arguments.out, optimize=True)
print(f"Wrote {arguments.out}, {pathlib.Path(arguments.out).stat().st_size // 1024} kB")
