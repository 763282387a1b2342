#!/usr/bin/env python3
# Integrator's check of the hand-off views

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys

from locked_period import TOLERANCE, locked_period, strays

CHECK = "check_views"
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SIGNAL_LAYERS = ROUTING_LAYERS[:7]
POWER_LAYERS = ROUTING_LAYERS[7:]
EDGE = 0.0015
MODES = ["func", "bist", "shift"]
CLOCKS = ["clk", "reg_clk"]

failures = []


def fail(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(1)


def judge(ok, text):
    print(f"  {'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


parser = argparse.ArgumentParser(description="Check the abstract, timing views and netlist against the layout.")
parser.add_argument("--views", default="build/views")
parser.add_argument("--lef", help="abstract (default: VIEWS/haiphong_mpt.lef)")
parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", help="timing view of a corner")
parser.add_argument("--netlist", help="netlist (default: VIEWS/haiphong_mpt.v)")
parser.add_argument("--def", dest="layout", default="build/flow/haiphong_mpt.def")
parser.add_argument("--db", default="build/flow/10_final.odb")
parser.add_argument("--spef", default="build/flow/10_final.spef")
parser.add_argument("--floorplan", default="flow/floorplan.tcl")
parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints of the flat timing and the budgets")
parser.add_argument("--clocks", help="clock script of the constraints (default: clocks.tcl beside --sdc)")
parser.add_argument("--budgets", help="SDC that sets the port budgets (default: --sdc)")
parser.add_argument("--limits", required=True, help="sign-off configuration or limits file that locks the clock periods")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--only", default="lef,period,timing,netlist", help="comma-separated parts to run")
parser.add_argument("--timer", required=True, help="command that runs a Tcl script with OpenROAD's commands")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--tolerance-ps", type=float, default=5.0, help="largest slack that a view may give beyond the flat timing")
parser.add_argument("--out", default="build/views/check")
arguments = parser.parse_args()

views = pathlib.Path(arguments.views)
lef_path = pathlib.Path(arguments.lef or views / "haiphong_mpt.lef")
netlist_path = pathlib.Path(arguments.netlist or views / "haiphong_mpt.v")
liberty_paths = {corner: views / f"haiphong_mpt_{corner}.lib" for corner in arguments.corners}
sdc_paths = {mode: views / f"haiphong_mpt_{mode}.sdc" for mode in MODES}
clocks_path = pathlib.Path(arguments.clocks or pathlib.Path(arguments.sdc).with_name("clocks.tcl"))
for item in arguments.liberty:
    corner, _, path = item.partition("=")
    if corner not in liberty_paths:
        fail(f"--liberty names {corner}, which is not among the corners")
    liberty_paths[corner] = pathlib.Path(path)
parts = set(arguments.only.split(","))
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
script = pathlib.Path(__file__).with_name("check_views.tcl")

unknown = sorted(parts - {"lef", "period", "timing", "netlist"})
if unknown:
    fail(f"--only names no part {', '.join(unknown)}")
needed = [script]
if parts - {"period"}:
    needed.append(pathlib.Path(arguments.layout))
if "lef" in parts:
    needed += [lef_path, pathlib.Path(arguments.floorplan)]
if "period" in parts:
    needed += list(sdc_paths.values())
if "timing" in parts:
    needed += list(liberty_paths.values()) + [pathlib.Path(arguments.db), pathlib.Path(arguments.spef), pathlib.Path(arguments.sdc),
                                              sdc_paths["func"], clocks_path]
if "netlist" in parts:
    needed.append(netlist_path)
for path in needed:
    if not path.exists():
        fail(f"{path} is missing")


# Read the die and the pins of the layout's DEF
def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                break
        else:
            fail(f"{path} has no PINS section")
        text = []
        for line in stream:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            fail(f"{path} has an unfinished PINS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    for entry in " ".join(text).split(" - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not placed:
            fail(f"pin {name} of {path} has no layer shape or no location")
        x0, y0, x1, y1 = (float(value) for value in layer.group(2, 3, 4, 5))
        dx, dy = (x0 + x1) / 2, (y0 + y1) / 2
        orientation = placed.group(3)
        dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
                  "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx)}[orientation]
        pins[name] = (layer.group(1), (float(placed.group(1)) + dx) / units, (float(placed.group(2)) + dy) / units,
                      direction.group(1) if direction else "")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, pins


# Read the macro's size, pins and obstructions from the LEF
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    macro = False
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and words[1] == "haiphong_mpt":
            macro = True
        elif not macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif words[1] == "haiphong_mpt":
                break
        elif words[0] == "END" and in_obs and pin is None:
            in_obs = False
    if not macro:
        fail(f"{path} has no MACRO haiphong_mpt")
    if size is None:
        fail(f"{path} gives no SIZE")
    if not obstructions:
        fail(f"{path} has no OBS section")
    return size, pins, obstructions


# Build the intended south order from the floorplan's port list
def south_order(path, names):
    text = pathlib.Path(path).read_text()
    match = re.search(r"set south \{\}\s*\n\s*foreach port \{([^}]*)\}", text)
    if not match:
        fail(f"{path} gives no south port list (set south {{}} and foreach port)")
    widths = {}
    for name in names:
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        if bus:
            widths[bus.group(1)] = max(widths.get(bus.group(1), 0), int(bus.group(2)) + 1)
    order = []
    for port in match.group(1).split():
        order += [f"{port}_valid", f"{port}_ready"]
        order += [f"{port}_addr[{bit}]" for bit in range(widths.get(f"{port}_addr", 0))]
        data = f"{port}_rsp_data" if port.startswith("lk") else f"{port}_data"
        if port.startswith("lk"):
            order.append(f"{port}_rsp_valid")
        order += [f"{data}[{bit}]" for bit in range(widths.get(data, 0))]
    return order


def bounds(shapes):
    return (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
            max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))


# Read the clock periods of a hand-off SDC. write_sdc gives times in the
# libraries' unit, which is ps in the kit.
def read_clock_periods(path):
    periods = {}
    for match in re.finditer(r"^create_clock -name (\S+) -period (\S+)", pathlib.Path(path).read_text(), re.M):
        periods[match.group(1)] = float(match.group(2))
    missing = [clock for clock in CLOCKS if clock not in periods]
    if missing:
        fail(f"{path} creates no clock {', '.join(missing)}")
    return periods


if parts - {"period"}:
    width, height, def_pins = read_def(arguments.layout)
    print(f"Layout {arguments.layout}: die {width:.3f} x {height:.3f} um, {len(def_pins)} signal pins")

# Hold each mode's clock periods in the views to the locked ones
if "period" in parts:
    print(f"Clock periods of the views in {views} against the locked ones")
    for mode in MODES:
        periods = read_clock_periods(sdc_paths[mode])
        for clock in CLOCKS:
            locked = locked_period(arguments.limits, clock, mode)
            if not locked:
                judge(False, f"{mode} {clock}: {arguments.limits} and the files that it includes lock no period")
                continue
            locked_ns, source = locked
            period_ns = periods[clock] / 1000
            difference = 100 * (period_ns - locked_ns) / locked_ns
            judge(not strays(period_ns, locked_ns),
                  f"{mode} {clock}: {period_ns:g} ns in the view, {locked_ns:g} ns locked in {source} "
                  f"({difference:+.2f}%, at most {100 * TOLERANCE:g}% apart)")

# Check the abstract
if "lef" in parts:
    print(f"Abstract {lef_path}")
    size, lef_pins, obstructions = read_lef(lef_path)
    judge(abs(size[0] - width) < EDGE and abs(size[1] - height) < EDGE,
          f"macro {size[0]:.3f} x {size[1]:.3f} um against the die {width:.3f} x {height:.3f} um")

    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    power = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    judge(set(signal) == set(def_pins),
          f"{len(signal)} signal pins against {len(def_pins)} in the layout"
          + "".join(f", {name} only in the LEF" for name in sorted(set(signal) - set(def_pins))[:5])
          + "".join(f", {name} only in the layout" for name in sorted(set(def_pins) - set(signal))[:5]))
    empty = sorted(name for name, pin in lef_pins.items() if not pin["shapes"])
    judge(not empty, f"every pin has a shape{': not ' + ', '.join(empty[:5]) if empty else ''}")
    signal = {name: pin for name, pin in signal.items() if pin["shapes"]}

    # Compare each pin's place with the layout
    moved = []
    for name, pin in signal.items():
        if name not in def_pins:
            continue
        x0, y0, x1, y1 = bounds(pin["shapes"])
        layer, x, y, _ = def_pins[name]
        if abs((x0 + x1) / 2 - x) > EDGE or abs((y0 + y1) / 2 - y) > EDGE or pin["shapes"][0][0] != layer:
            moved.append(f"{name} at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) {pin['shapes'][0][0]}, "
                         f"layout ({x:.3f}, {y:.3f}) {layer}")
    judge(not moved, f"pins where the layout has them{': ' + '; '.join(moved[:3]) if moved else ''}")

    # Check the edges and the south order
    def edge_of(pin):
        x0, y0, x1, y1 = bounds(pin["shapes"])
        if y0 < EDGE:
            return "south"
        if y1 > size[1] - EDGE:
            return "north"
        if x0 < EDGE:
            return "west"
        if x1 > size[0] - EDGE:
            return "east"
        return "inside"

    ports = [name for name in signal if re.match(r"(lk|up)\d_", name)]
    off_south = sorted(f"{name} ({edge_of(signal[name])})" for name in ports if edge_of(signal[name]) != "south")
    judge(not off_south, f"{len(ports)} lookup and update pins on the south edge"
          + (f": not {', '.join(off_south[:5])}" if off_south else ""))
    others = sorted(name for name in signal if edge_of(signal[name]) == "south" and name not in ports)
    judge(not others, f"no other pin on the south edge{': ' + ', '.join(others[:5]) if others else ''}")
    intended = south_order(arguments.floorplan, def_pins)
    in_layout = sorted((name for name in def_pins if def_pins[name][2] < EDGE + 0.1), key=lambda name: def_pins[name][1])
    in_lef = sorted((name for name in ports if edge_of(signal[name]) == "south"),
                    key=lambda name: bounds(signal[name]["shapes"])[0])
    judge(in_layout == intended, f"layout's south order is the floorplan's ({len(intended)} pins, "
          f"{intended[0]} to {intended[-1]})")
    first_wrong = next((index for index, (a, b) in enumerate(zip(in_lef, in_layout)) if a != b), None)
    judge(in_lef == in_layout, "LEF's south order is the layout's" + (
        f": position {first_wrong} holds {in_lef[first_wrong]}, layout {in_layout[first_wrong]}"
        if first_wrong is not None else (f": {len(in_lef)} against {len(in_layout)} pins" if len(in_lef) != len(in_layout) else "")))
    registers = [name for name in signal if name.startswith("reg_")]
    off_west = sorted(name for name in registers if edge_of(signal[name]) != "west")
    judge(bool(registers) and not off_west, f"{len(registers)} register pins on the west edge"
          + (f": not {', '.join(off_west[:5])}" if off_west else ""))

    # Check the obstructions and the power layers
    def covers(boxes):
        return any(box[0] < EDGE and box[1] < EDGE and box[2] > size[0] - EDGE and box[3] > size[1] - EDGE
                   for box in boxes)

    open_layers = [layer for layer in SIGNAL_LAYERS if not covers(obstructions.get(layer, []))]
    judge(not open_layers, "M1 to M7 obstructed over the whole block"
          + (f": not {', '.join(open_layers)}" if open_layers else ""))
    high = sorted(f"{name} on {layer}" for name, pin in signal.items() for layer, _ in pin["shapes"]
                  if layer not in SIGNAL_LAYERS)
    judge(not high, f"signal pins on M1 to M7 only{': ' + ', '.join(high[:5]) if high else ''}")
    power_shapes = [(layer, box) for pin in power.values() for layer, box in pin["shapes"]]
    power_layers = sorted({layer for layer, _ in power_shapes})
    stubs = all(min(box[2] - box[0], box[3] - box[1]) <= 0.1 and
                (box[0] < EDGE or box[1] < EDGE or box[2] > size[0] - EDGE or box[3] > size[1] - EDGE)
                for _, box in power_shapes)
    judge(bool(power_layers) and set(power_layers) <= set(POWER_LAYERS),
          f"power pins {', '.join(sorted(power))} on {', '.join(power_layers) or 'no layer'}")
    blocked = [layer for layer in POWER_LAYERS if covers(obstructions.get(layer, []))]
    judge(blocked == POWER_LAYERS, f"M8 and M9 closed to signals: obstructed over the whole block on {', '.join(blocked) or 'neither'}")
    print(f"  note {len(power_shapes)} power pin shapes, "
          + ("all strap ends at the die edge, so the bump landing on M8 and M9 is in the DEF and GDS, not the LEF"
             if stubs else "some over the block"))

# Time the views against the flat layout, and link the netlist
budgets = {}
if "timing" in parts:
    budgets_path = arguments.budgets or arguments.sdc
    if not pathlib.Path(budgets_path).exists():
        fail(f"{budgets_path} is missing")
    sdc = pathlib.Path(budgets_path).read_text()
    for key in ("request_input", "response_output", "register_input", "register_output"):
        match = re.search(rf"^set {key} (\S+)", sdc, re.M)
        if not match:
            fail(f"{budgets_path} does not set {key}")
        budgets[key] = float(match.group(1))
    print(f"Budgets from {budgets_path}: requests {budgets['request_input']:g} ps in, responses "
          f"{budgets['response_output']:g} ps out, register port {budgets['register_input']:g} ps each way")

    # Clock the wrapper as the hand-off SDC clocks the block
    periods = read_clock_periods(sdc_paths["func"])
    budgets["core_period"] = periods["clk"]
    budgets["register_period"] = periods["reg_clk"]
    print(f"Clocks from {sdc_paths['func']}: clk {periods['clk']:g} ps, reg_clk {periods['reg_clk']:g} ps")

    # Write the wrapper from the layout's ports
    buses = {}
    for name in def_pins:
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        buses.setdefault(base, set())
        if bit is not None:
            buses[base].add(bit)
    directions = {re.sub(r"\[\d+\]$", "", name): pin[3] for name, pin in def_pins.items()}
    declarations = []
    for base, bits in sorted(buses.items()):
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(directions[base])
        if direction is None:
            fail(f"{base} has no direction in {arguments.layout}")
        declarations.append(f"  {direction} {'[%d:0] ' % max(bits) if bits else ''}{base};")
    wrapper = out / "wrapper.v"
    wrapper.write_text("module haiphong_mpt_top (" + ", ".join(sorted(buses)) + ");\n" + "\n".join(declarations)
                       + "\n  haiphong_mpt u_block (" + ", ".join(f".{base}({base})" for base in sorted(buses)) + ");\nendmodule\n")

timer = shlex.split(arguments.timer)


def session(label, settings):
    log = out / f"{label}.log"
    environment = dict(os.environ, **settings)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(timer + [str(script)], stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, timeout=1800)
    except FileNotFoundError:
        return f"{timer[0]} is not installed"
    except subprocess.TimeoutExpired:
        return f"{label} timed out, see {log}"
    text = log.read_text()
    error = re.search(r"^(?:\[ERROR|Error).*$", text, re.M)
    if result.returncode != 0 or error:
        return f"{label} failed (exit {result.returncode}){': ' + error.group(0) if error else ''}, see {log}"
    return None


def say(text):
    sys.stdout.write(text + "\n")
    sys.stdout.flush()


def timing_chain(corner):
    flat = out / f"flat_{corner}.txt"
    model = out / f"model_{corner}.txt"
    for path in (flat, model):
        path.unlink(missing_ok=True)
    say(f"Corner {corner}: timing the flat layout")
    error = session(f"flat_{corner}", {"VIEWS_SESSION": "flat", "VIEWS_CORNER": corner, "VIEWS_DB": arguments.db,
                                       "VIEWS_SPEF": arguments.spef, "VIEWS_SDC": arguments.sdc, "VIEWS_OUT": str(flat)})
    if error:
        return error
    say(f"Corner {corner}: timing {liberty_paths[corner]} in the wrapper")
    return session(f"model_{corner}", {
        "VIEWS_SESSION": "model", "VIEWS_CORNER": corner, "VIEWS_LIBERTY": str(liberty_paths[corner]),
        "VIEWS_WRAPPER": str(out / "wrapper.v"), "VIEWS_CLOCKS": str(clocks_path), "VIEWS_OUT": str(model),
        **{f"VIEWS_{key.upper()}": str(value) for key, value in budgets.items()}})


with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    jobs = {}
    if "timing" in parts:
        jobs.update({corner: pool.submit(timing_chain, corner) for corner in arguments.corners})
    if "netlist" in parts:
        say(f"Linking {netlist_path}")
        jobs["netlist"] = pool.submit(session, "netlist", {"VIEWS_SESSION": "netlist", "VIEWS_CORNER": arguments.corners[0],
                                                           "VIEWS_NETLIST": str(netlist_path)})
    errors = {key: job.result() for key, job in jobs.items()}


def read_slacks(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, setup, hold = line.split()
        slacks[name.replace("\\", "")] = tuple(None if value in ("INF", "-INF") or abs(float(value)) > 1e6 else float(value)
                                              for value in (setup, hold))
    if not slacks:
        fail(f"{path} holds no port")
    return slacks


def port_group(name):
    if name.startswith("reg_"):
        return "register outputs" if re.match(r"reg_(ack|rdata)", name) else "register inputs"
    if re.search(r"_ready$", name):
        return "ready outputs"
    if "_rsp_" in name:
        return "lookup responses"
    return "lookup requests" if name.startswith("lk") else "update requests"


# Compare each port's slack in the view with the flat layout's. A top timed
# with the view must never see more slack at a port than the block's own
# flat timing gives, beyond the tolerance. Less slack is the view's
# pessimism, which is reported and allowed.
if "timing" in parts:
    print(f"\nPort timing, view minus flat layout: no port may gain more than {arguments.tolerance_ps:g} ps in the view")
    print(f"{'Corner':<6} {'Clock':<8} {'Ports':<18} {'Side':<5} {'Count':>5} {'Flat':>8} {'View':>8} "
          f"{'Kindest':>8} {'Harshest':>8}")
    for corner in arguments.corners:
        if errors[corner]:
            judge(False, f"{corner}: {errors[corner]}")
            continue
        flat = read_slacks(out / f"flat_{corner}.txt")
        model = read_slacks(out / f"model_{corner}.txt")
        groups = {}
        mismatched = []
        for name in sorted(flat):
            if name not in model:
                mismatched.append(f"{name} missing from the view")
                continue
            for index, side in enumerate(("setup", "hold")):
                reference, view = flat[name][index], model[name][index]
                if reference is None and view is None:
                    continue
                if reference is None or view is None:
                    mismatched.append(f"{name} {side} timed on one side only")
                    continue
                groups.setdefault((port_group(name), side), []).append((name, reference, view))
        budget_misses = []
        kinder = []
        for (group, side), entries in sorted(groups.items()):
            clock = "reg_clk" if group.startswith("register") else "clk"
            differences = [(view - reference, name) for name, reference, view in entries]
            kindest = max(differences)
            harshest = min(differences)
            for difference, name in differences:
                if difference > arguments.tolerance_ps:
                    kinder.append(f"{name} {side} {difference:+.1f} ps")
            budget_misses += [f"{name} {side} {view:.1f} ps" for name, _, view in entries if view < 0]
            print(f"{corner:<6} {clock:<8} {group:<18} {side:<5} {len(entries):5d} "
                  f"{min(entry[1] for entry in entries):8.1f} {min(entry[2] for entry in entries):8.1f} "
                  f"{kindest[0]:+8.1f} {harshest[0]:+8.1f}")
        judge(not budget_misses, f"{corner}: view meets every port budget"
              + (f": {len(budget_misses)} misses, {'; '.join(budget_misses[:3])}" if budget_misses else ""))
        judge(not mismatched, f"{corner}: view times the same {len(flat)} ports as the flat layout"
              + (f": {len(mismatched)} differ, {'; '.join(mismatched[:3])}" if mismatched else ""))
        judge(not kinder, f"{corner}: no port gains more than {arguments.tolerance_ps:g} ps in the view"
              + (f": {len(kinder)} do, {'; '.join(sorted(kinder, key=lambda text: -float(text.split()[-2]))[:3])}"
                 if kinder else ""))

if "netlist" in parts:
    print(f"\nNetlist {netlist_path}")
    if errors["netlist"]:
        judge(False, errors["netlist"])
    else:
        text = (out / "netlist.log").read_text()
        linked = re.search(r"^LINKED (\d+) instances, (\d+) without", text, re.M)
        warnings = [line for line in re.findall(r"^.*(?:warning|error).*$", text, re.M | re.I)
                    if re.search(r"not found|black ?box|unknown|cannot find|undefined|missing", line, re.I)]
        judge(linked is not None and linked.group(2) == "0" and not warnings,
              f"linked with the kit's cells and the SRAM: "
              + (f"{linked.group(1)} instances, {linked.group(2)} without a library cell" if linked else "no link report")
              + (f", {len(warnings)} warnings such as '{warnings[0].strip()}'" if warnings else ""))

print()
if failures:
    print(f"FAIL {CHECK}: {len(failures)} problems, first: {failures[0]}")
    sys.exit(1)
print(f"PASS {CHECK}: {', '.join(sorted(parts))} agree with the layout")
