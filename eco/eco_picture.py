#!/usr/bin/env python3
# Picture of the ECO's changed cells

import argparse
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


# Read the die, the units and the placed components of a DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for name, master, x, y in COMPONENT.findall(section):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, start = read_def(args.start)
    _, final = read_def(args.final)
    passive = ("FILLER", "DECAP", "TAPCELL")
    added = {n: c for n, c in final.items() if n not in start and not c[0].startswith(passive)}
    removed = {n: c for n, c in start.items() if n not in final and not c[0].startswith(passive)}
    resized = {n: c for n, c in final.items()
               if n in start and start[n][0] != c[0] and not (c[0].startswith(passive) and start[n][0].startswith(passive))}
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized")

    figure, axes = plt.subplots(figsize=(12, 6.2))
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))

    # Draw the SRAMs, then the changes over them
    for name, (master, x, y) in final.items():
        if master.startswith("fakeram"):
            axes.add_patch(Rectangle((x, y), 16.72, 84.0, color="0.85", zorder=1))
    if removed:
        axes.scatter([c[1] for c in removed.values()], [c[2] for c in removed.values()], s=14, marker="x",
                     color="tab:blue", zorder=3, label=f"removed ({len(removed)})")
    if resized:
        axes.scatter([c[1] for c in resized.values()], [c[2] for c in resized.values()], s=14, marker="s",
                     color="tab:green", zorder=3, label=f"resized ({len(resized)})")
    axes.scatter([c[1] for c in added.values()], [c[2] for c in added.values()], s=10, color="tab:red",
                 zorder=4, label=f"added ({len(added)})")
    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 2, die[3] + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title("Cells changed by the functional ECO (SRAMs in grey)")
    axes.legend(loc="lower right")
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)
    print(f"eco_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
