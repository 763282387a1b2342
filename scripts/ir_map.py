#!/usr/bin/env python3
# IR drop maps at 1.25 times the virus power

import argparse
import csv
import pathlib
import sys

CHECK = "ir_map"


def fail(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Scale sign-off's static drop to 1.25 times the virus power and draw a map per rail.")
parser.add_argument("--ir", default="build/signoff/haiphong_mpt/ir", help="folder of NET.voltage.csv")
parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=0.63, help="supply of the slow corner in V, against which the limit stands")
parser.add_argument("--solved", type=float, default=0.70, help="supply of the corner that sign-off solved, typical, in V")
parser.add_argument("--scale", type=float, default=1.25, help="power over the virus power")
parser.add_argument("--limit", type=float, default=3.0, help="largest drop in percent of the supply")
parser.add_argument("--bin", type=float, default=2.0, help="map cell size in um")
parser.add_argument("--out", default="runs", help="folder of ir_map_RAIL.png")
arguments = parser.parse_args()

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
    import numpy
except ImportError as error:
    fail(f"{error.name} is not installed; install it with 'python3 -m pip install matplotlib'")

# Read each rail's node voltages and scale the drop
results = {}
for rail in arguments.rails:
    path = pathlib.Path(arguments.ir) / f"{rail}.voltage.csv"
    if not path.exists():
        fail(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    columns = {"Instance", "X location", "Y location", "Voltage"}
    if not rows or not columns <= rows[0].keys():
        fail(f"{path} has no rows with the columns {', '.join(sorted(columns))}")
    try:
        x = numpy.array([float(row["X location"]) for row in rows])
        y = numpy.array([float(row["Y location"]) for row in rows])
        volts = numpy.array([float(row["Voltage"]) for row in rows])
    except ValueError:
        fail(f"{path} holds a value that is not a number")
    ground = rail.upper().startswith("VSS") or rail.upper().startswith("GND")
    drop = (volts if ground else arguments.solved - volts) * arguments.scale
    if drop.min() < -1e-3 * arguments.solved:
        fail(f"{rail}: a node lies {-drop.min() / arguments.scale * 1e3:.2f} mV beyond the {'ground' if ground else 'supply'}; was the solve at {arguments.solved} V?")
    worst = int(drop.argmax())
    share = 100.0 * drop[worst] / arguments.supply
    results[rail] = share
    print(f"{rail}: {len(rows)} nodes from {path}")
    print(f"  worst drop {drop[worst] / arguments.scale * 1e3:.2f} mV at the virus power, "
          f"{drop[worst] * 1e3:.2f} mV at {arguments.scale:g} times: {share:.2f}% of {arguments.supply:g} V "
          f"({100.0 * drop[worst] / arguments.solved:.2f}% of the solve's {arguments.solved:g} V), "
          f"at {rows[worst]['Instance']} ({x[worst]:.1f}, {y[worst]:.1f}) um")

    # Map the largest drop in each bin
    columns_count = int(numpy.ceil((x.max() - x.min()) / arguments.bin)) + 1
    rows_count = int(numpy.ceil((y.max() - y.min()) / arguments.bin)) + 1
    grid = numpy.full((rows_count, columns_count), numpy.nan)
    column = ((x - x.min()) / arguments.bin).astype(int)
    row = ((y - y.min()) / arguments.bin).astype(int)
    order = numpy.argsort(drop)
    grid[row[order], column[order]] = drop[order] * 1e3
    figure, axes = pyplot.subplots(figsize=(12, 6.5), dpi=110)
    image = axes.imshow(grid, origin="lower", cmap="inferno", interpolation="nearest",
                        extent=(x.min(), x.min() + columns_count * arguments.bin, y.min(), y.min() + rows_count * arguments.bin),
                        vmin=0.0, vmax=max(drop.max() * 1e3, 1e-3))
    axes.plot(x[worst], y[worst], marker="x", color="cyan", markersize=10)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{rail} static drop at {arguments.scale:g} times the virus power: worst {drop[worst] * 1e3:.1f} mV "
                   f"({share:.2f}% of {arguments.supply:g} V), limit {arguments.limit:g}% "
                   f"({arguments.limit * arguments.supply * 10:.1f} mV)")
    bar = figure.colorbar(image, ax=axes, fraction=0.03)
    bar.set_label("drop (mV)")
    figure.tight_layout()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    picture = out / f"ir_map_{rail}.png"
    figure.savefig(picture)
    pyplot.close(figure)
    print(f"  wrote {picture}")

worst_rail = max(results, key=results.get)
verdict = "PASS" if results[worst_rail] <= arguments.limit else "FAIL"
rails = ", ".join(f"{rail} {share:.2f}%" for rail, share in results.items())
print(f"{verdict} {CHECK}: {results[worst_rail]:.2f}% of {arguments.supply:g} V on {worst_rail} at {arguments.scale:g} times "
      f"the virus power (limit {arguments.limit:g}%, {arguments.limit * arguments.supply * 10:.1f} mV; {rails})")
sys.exit(0 if verdict == "PASS" else 1)
