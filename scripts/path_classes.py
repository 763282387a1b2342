#!/usr/bin/env python3
# Worst paths grouped by cause

import argparse
import collections
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Group each scene's worst paths by cause.")
parser.add_argument("folder", help="folder of SCENE.json path reports")
parser.add_argument("--margin", type=float, default=50.0, help="report paths within this slack, ps")
parser.add_argument("--worst", type=int, default=0, help="also list this many worst paths of each scene")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL path_classes: {message}")
    sys.exit(1)


# Name the cause of one path from its ends and the pins that it passes
def cause(path, side):
    start = path.get("startpoint", "")
    end = path.get("endpoint", "")
    pins = [point.get("pin", "") for point in path.get("source_path", []) + path.get("target_path", [])]
    if side == "min":
        if "/" not in start:
            return "hold from port inputs"
        if "u_ram" in start or "u_ram" in end:
            return "hold at SRAM pins"
        return "hold between registers"
    if any(re.search(r"test_addr_q\[0\]", pin) for pin in pins):
        return "BIST fan-out of test_addr_q[0]"
    if "/" not in start or "/" not in end:
        return "port inputs and outputs"
    if "u_ram" in start or "u_ram" in end:
        return "SRAM pins"
    if re.match(r"u_l1_\d", end):
        return "level-one forwarding and cache"
    return "other"


folder = pathlib.Path(arguments.folder)
reports = sorted(folder.glob("*.json"))
if not reports:
    fail(f"no path reports in {folder}")

for report in reports:
    scene = report.stem
    text = report.read_text()
    start = text.find("{")
    if start < 0:
        fail(f"{report} holds no JSON")
    try:
        data = json.loads(text[start:])
    except json.JSONDecodeError as error:
        fail(f"{report} does not parse: {error}")
    paths = data.get("checks", [])
    if not paths:
        fail(f"{report} holds no paths")
    if scene.endswith(("_max", "_min")):
        scene, side = scene.rsplit("_", 1)
    else:
        side = "min" if scene.startswith("ff") else "max"
    worst = min(path["slack"] for path in paths) * 1e12
    classes = collections.defaultdict(list)
    for path in paths:
        slack = path["slack"] * 1e12
        if slack <= worst + arguments.margin:
            classes[cause(path, side)].append((slack, path.get("endpoint", "")))
    print(f"{scene}: worst {'hold' if side == 'min' else 'setup'} slack {worst:.1f} ps, "
          f"{sum(len(items) for items in classes.values())} endpoints within {arguments.margin:g} ps")
    for name, items in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        items.sort()
        print(f"  {name:34s} {len(items):4d} endpoints, worst {items[0][0]:7.1f} ps at {items[0][1]}")
    ranked = sorted(paths, key=lambda path: path["slack"])
    for path in ranked[:arguments.worst]:
        print(f"    {path['slack'] * 1e12:8.1f} ps  {path.get('startpoint', '')} -> {path.get('endpoint', '')}")
