#!/usr/bin/env python3
# Decap capacitance and leakage of a layout

import argparse
import collections
import concurrent.futures
import csv
import gzip
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

CHECK = "decap_figures"
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
RESISTANCE_FLOOR = 1.0


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


parser = argparse.ArgumentParser(description="Capacitance between VDD and VSS and leakage of the decap cells of a DEF, "
                                             "simulated per master and corner from the kit's cell netlists.")
parser.add_argument("def_file", metavar="DEF", help="layout with its fill")
parser.add_argument("--csv", default="build/decap/decap_figures.csv",
                    help="figures per master and corner and the totals; the decks go beside it")
parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"),
                    help="ASAP7 kit with netlist/ and models/")
parser.add_argument("--lib-dir", help="Liberty folder (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--ngspice", default="ngspice")
parser.add_argument("--frequency", type=float, default=1e6, help="AC frequency in Hz")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


# Count the masters in the DEF's components
def count_masters(def_path):
    if not def_path.exists():
        fail(f"{def_path} is missing")
    print(f"Counting instances in {def_path}")
    masters = collections.Counter()
    thirds = collections.Counter()
    height = None
    inside = False
    master = None
    with open(def_path, errors="replace") as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                height = max(corners[1::2]) - min(corners[1::2])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    master = match.group(1)
                    masters[master] += 1
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place and master and master.startswith("DECAP") and height:
                    thirds[master, min(2, 3 * int(place.group(2)) // height)] += 1
    if not masters:
        fail(f"{def_path} has no component")
    if height is None:
        fail(f"{def_path} has no DIEAREA")
    return masters, thirds


# Read a corner's supply and temperature from the flavor's Liberty headers
def liberty_corner(lib_dir, flavor, corner):
    threshold = FLAVORS[flavor]
    paths = sorted(lib_dir.glob(f"asap7sc7p5t_*_{threshold}_{corner}_nldm_*.lib*"))
    if not paths:
        fail(f"no {threshold} {corner} Liberty file in {lib_dir}")
    values = set()
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        header = {}
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-+0-9.eE]+)", line)
                if match:
                    header[match.group(1)] = float(match.group(2))
                if len(header) == 2 or re.match(r"\s*cell\s*\(", line):
                    break
        if len(header) < 2:
            fail(f"{path} has no nom_voltage or nom_temperature before its first cell")
        values.add((header["nom_voltage"], header["nom_temperature"]))
    if len(values) > 1:
        fail(f"the {threshold} {corner} Liberty files disagree on supply or temperature: {sorted(values)}")
    return values.pop()


# Take a cell and its parasitic subcircuits out of the kit's netlist
netlists = {}


def cell_netlist(kit, master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not match or match.group(1) not in FLAVORS:
        fail(f"{master} has no ASAP7 flavor suffix (_R, _L or _SL)")
    flavor = match.group(1)
    path = kit / "netlist" / f"asap7sc7p5t_28_{flavor}.sp"
    if not path.exists():
        fail(f"{path} is missing")
    if path not in netlists:
        print(f"Reading {path}")
        text = path.read_text(errors="replace").replace("\n+", " ")
        netlists[path] = {block.group(1): block.group(0) for block in
                          re.finditer(r"^\.subckt\s+(\S+).*?^\.ends\b[^\n]*", text, re.M | re.S | re.I)}
    subcircuits = netlists[path]
    if master not in subcircuits:
        fail(f"{master} is not in {path}")
    ports = subcircuits[master].split("\n", 1)[0].split()[2:]
    if sorted(port.upper() for port in ports) != ["VDD", "VSS"]:
        fail(f"{master} has the ports {' '.join(ports)}, not VDD and VSS")
    blocks = [block for name, block in subcircuits.items() if name.startswith(f"PM_{master}%")] + [subcircuits[master]]

    devices = []
    lines = []
    for line in "\n".join(blocks).splitlines():
        # Hand the transistors to the compiled BSIM-CMG. ngspice gives OSDI
        # models to N devices only, and the model takes the fin count, not W.
        if re.match(r"M", line, re.I):
            line = re.sub(r"\s+W=\S+", "", "N" + line[1:], flags=re.I)
            fields = line.split()
            fins = re.search(r"\bnfin=(\S+)", line, re.I)
            devices.append({"name": fields[0].lower(), "terminals": [node.lower() for node in fields[1:5]],
                            "model": fields[5].lower(), "fins": float(fins.group(1)) if fins else 1.0})

        # Raise the extracted resistors to at least one ohm. The 10 uohm
        # joints in the wider decaps make the matrix so stiff that the
        # operating point fails at SS, and an ohm in series changes neither
        # the DC current nor the capacitance at the AC frequency.
        elif re.match(r"R", line, re.I):
            fields = line.split()
            if float(fields[3]) < RESISTANCE_FLOOR:
                line = " ".join(fields[:3] + [f"{RESISTANCE_FLOOR:g}"] + fields[4:])
        lines.append(line)
    if not devices:
        fail(f"{master} in {path} has no transistor")
    return flavor, "\n".join(lines), devices


# Order masters by flavor, then by size
def master_order(master):
    match = re.match(r"DECAPx(\d+)(\w*?)_ASAP7_75t_(\w+)$", master)
    if not match:
        return ("", 0, master)
    return (match.group(3), int(match.group(1)), match.group(2))


# Name a subcircuit node at the top of the deck
def top_node(node):
    if node == "vss":
        return "0"
    return "v(vdd)" if node == "vdd" else f"v(x1.{node})"


# Simulate one master at one corner
def simulate(master, corner, cell, condition, kit, osdi, work):
    flavor, subcircuits, devices = cell
    supply, temperature = condition
    deck = work / f"{master}.{corner}.sp"
    log = deck.with_suffix(".log")

    # Sum V times I over every terminal of every device, each against its
    # body terminal. ngspice rounds the supply's own current in steps of
    # about 0.2 pA, as large as a small decap's whole leakage, while the
    # model gives its terminal currents exactly.
    terms = []
    for device in devices:
        drain, gate, source, body = (top_node(node) for node in device["terminals"])
        instance = f"@n.x1.{device['name']}"
        terms.append(f"({drain} - {body}) * {instance}[ideff] + ({gate} - {body}) * {instance}[igtot] "
                     f"+ ({source} - {body}) * {instance}[iseff]")
    probes = [f"let power = {' + '.join(terms)}", 'echo "power $&power"']
    width = " + ".join(f"{device['fins']:g} * @n.x1.{device['name']}[weffcv]" for device in devices)
    probes += [f"let width = {width}", 'echo "width $&width"']
    for index, device in enumerate(devices):
        probes += [f"let gate_{index} = {top_node(device['terminals'][1])}", f'echo "gate {device["name"]} $&gate_{index}"']
    probes = "\n".join(probes)

    # Write the deck. With 1 V of AC drive, C = -Im(I) / (2 pi f). It is
    # flat within 1 ppm from 1 kHz to 10 MHz, because the channel in
    # series (0.3 to 3 kohm a cell) only counts at several GHz.
    deck.write_text(f"""{master} at {corner}, {supply} V, {temperature} C
.include {kit / 'models' / 'ngspice' / f'7nm_{corner}.pm'}
{subcircuits}
.temp {temperature}
vdd vdd 0 dc {supply} ac 1
x1 0 vdd {master}
.control
pre_osdi {osdi}
op
let supply_current = -i(vdd)
echo "supply_current $&supply_current"
{probes}
ac lin 1 {arguments.frequency} {arguments.frequency}
let capacitance = -imag(i(vdd)) / (2 * pi * frequency)
echo "capacitance $&capacitance"
.endc
.end
""")
    try:
        run = subprocess.run([shutil.which(arguments.ngspice), "-b", str(deck)], capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        fail(f"ngspice ran out of time on {master} at {corner}, see {deck}")
    output = run.stdout + run.stderr
    log.write_text(output)

    # Refuse errors and convergence aids, whatever the exit code. The
    # transient fallback of the operating point has settled these cells
    # on a state that draws current back into the supply.
    trouble = re.search(r"^.*(\berror\b|no convergence|iteration limit|timestep too small|singular matrix|"
                        r"stepping failed|transient op|simulation interrupted|aborted).*$", output, re.M | re.I)
    if run.returncode != 0 or trouble:
        reason = trouble.group(0).strip() if trouble else f"exit code {run.returncode}"
        fail(f"ngspice failed on {master} at {corner} ({reason}), see {log}")
    figures = {}
    for name in ("supply_current", "power", "width", "capacitance"):
        found = re.findall(rf"^{name} (\S+)$", output, re.M)
        if len(found) != 1:
            fail(f"ngspice gave no {name} for {master} at {corner}, see {log}")
        try:
            figures[name] = float(found[0])
        except ValueError:
            fail(f"ngspice gave {name} '{found[0]}' for {master} at {corner}, see {log}")
        if name != "supply_current" and not (math.isfinite(figures[name]) and figures[name] > 0):
            fail(f"{name} of {master} at {corner} is {figures[name]:g}, not a positive finite number, see {log}")
    leakage = figures["power"] / supply

    # Check that every device is on. Each gate is tied through the other
    # device's channel, so a wrong operating point would lose capacitance.
    voltages = dict(re.findall(r"^gate (\S+) (\S+)$", output, re.M))
    for device in devices:
        if device["name"] not in voltages:
            fail(f"ngspice gave no gate voltage of {device['name']} in {master}, see {log}")
        voltage = float(voltages[device["name"]])
        on = voltage > 0.9 * supply if device["model"].startswith("nmos") else voltage < 0.1 * supply
        if not on:
            fail(f"{device['name']} ({device['model']}) of {master} at {corner} has its gate at {voltage:.3f} V and is not on")

    # Hold the device sum to the supply's current within its rounding
    tolerance = 0.1 * leakage + 0.5e-12 * len(devices)
    if not abs(figures["supply_current"] - leakage) <= tolerance:
        fail(f"{master} at {corner}: the devices draw {1e12 * leakage:.2f} pA and the supply gives "
             f"{1e12 * figures['supply_current']:.2f} pA, see {log}")

    print(f"  {master} at {corner}: {1e15 * figures['capacitance']:.3f} fF, {1e12 * leakage:.2f} pA "
          f"(supply {1e12 * figures['supply_current']:.2f} pA)")
    return {"master": master, "corner": corner, "supply": supply, "temperature": temperature,
            "fins": sum(device["fins"] for device in devices), "width": figures["width"],
            "capacitance": figures["capacitance"], "leakage": leakage}


def main():
    started = time.monotonic()

    # Find the simulator, the models and the Liberty folder
    if shutil.which(arguments.ngspice) is None:
        fail(f"ngspice ({arguments.ngspice}) is not on PATH")
    kit = pathlib.Path(arguments.kit)
    osdi = kit / "models" / "osdi" / "bsimcmg.osdi"
    if arguments.lib_dir:
        lib_dir = pathlib.Path(arguments.lib_dir)
    elif "FLOW_HOME" in os.environ:
        lib_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    else:
        fail("FLOW_HOME is not set and no --lib-dir was given")
    for path in [osdi, lib_dir] + [kit / "models" / "ngspice" / f"7nm_{corner}.pm" for corner in arguments.corners]:
        if not path.exists():
            fail(f"{path} is missing")

    # Split the instances into decaps and the rest
    masters, thirds = count_masters(pathlib.Path(arguments.def_file))
    decaps = {master: count for master, count in masters.items() if master.startswith("DECAP")}
    fillers = sum(count for master, count in masters.items() if master.startswith("FILLER"))
    taps = sum(count for master, count in masters.items() if master.startswith("TAPCELL"))
    for master in sorted(decaps, key=master_order):
        print(f"  {master:24} {decaps[master]:8}")
    print(f"  {'decaps':24} {sum(decaps.values()):8}")
    print(f"  {'fillers, left aside':24} {fillers:8}")
    print(f"  {'taps, left aside':24} {taps:8}")
    print(f"  {'other cells, left aside':24} {sum(masters.values()) - sum(decaps.values()) - fillers - taps:8}")
    if not decaps:
        fail(f"{arguments.def_file} has no decap cell")

    # Read every cell and corner before the runs
    cells = {master: cell_netlist(kit, master) for master in sorted(decaps, key=master_order)}
    conditions = {}
    for flavor in sorted({cell[0] for cell in cells.values()}):
        for corner in arguments.corners:
            conditions[flavor, corner] = liberty_corner(lib_dir, flavor, corner)
            print(f"  {FLAVORS[flavor]} {corner}: {conditions[flavor, corner][0]:.2f} V, "
                  f"{conditions[flavor, corner][1]:.0f} C")

    # Run every master at every corner
    out = pathlib.Path(arguments.csv)
    work = out.parent / "decks"
    work.mkdir(parents=True, exist_ok=True)
    jobs = [(master, corner) for master in sorted(decaps, key=master_order) for corner in arguments.corners]
    print(f"Simulating {len(decaps)} masters at {len(arguments.corners)} corners in {work}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        futures = [pool.submit(simulate, master, corner, cells[master], conditions[cells[master][0], corner],
                               kit, osdi, work) for master, corner in jobs]
        try:
            results = [future.result() for future in futures]
        except Failure:
            pool.shutdown(cancel_futures=True)
            raise

    # Tabulate each master and corner
    print()
    print(f"{'master':22} {'corner':6} {'VDD V':>5} {'T C':>4} {'count':>7} {'fins':>4} {'C/cell fF':>9} "
          f"{'fF/fin':>6} {'fF/um':>6} {'I/cell pA':>9} {'P/cell pW':>9} {'C pF':>9} {'P uW':>9}")
    rows = []
    for result in results:
        power = result["supply"] * result["leakage"]
        count = decaps[result["master"]]
        row = {"corner": result["corner"], "supply_V": result["supply"], "temperature_C": result["temperature"],
               "master": result["master"], "count": count,
               "cell_capacitance_fF": 1e15 * result["capacitance"], "cell_leakage_pA": 1e12 * result["leakage"],
               "cell_leakage_pW": 1e12 * power,
               "capacitance_pF": 1e12 * count * result["capacitance"], "leakage_uW": 1e6 * count * power}
        rows.append(row)
        print(f"{result['master']:22} {result['corner']:6} {result['supply']:5.2f} {result['temperature']:4.0f} "
              f"{count:7} {result['fins']:4.0f} {row['cell_capacitance_fF']:9.3f} "
              f"{row['cell_capacitance_fF'] / result['fins']:6.3f} {1e9 * result['capacitance'] / result['width']:6.2f} "
              f"{row['cell_leakage_pA']:9.2f} {row['cell_leakage_pW']:9.2f} {row['capacitance_pF']:9.3f} "
              f"{row['leakage_uW']:9.4f}")

    # Sum the design at each corner
    print()
    print(f"{'corner':6} {'VDD V':>5} {'T C':>4} {'decaps':>7} {'C pF':>9} {'P uW':>9}")
    totals = []
    for corner in arguments.corners:
        part = [row for row in rows if row["corner"] == corner]
        total = {"corner": corner, "supply_V": part[0]["supply_V"], "temperature_C": part[0]["temperature_C"],
                 "master": "total", "count": sum(row["count"] for row in part),
                 "capacitance_pF": sum(row["capacitance_pF"] for row in part),
                 "leakage_uW": sum(row["leakage_uW"] for row in part)}
        totals.append(total)
        print(f"{corner:6} {total['supply_V']:5.2f} {total['temperature_C']:4.0f} {total['count']:7} "
              f"{total['capacitance_pF']:9.3f} {total['leakage_uW']:9.4f}")

    # Split the capacitance by third of the die height, south first
    print()
    print(f"{'corner':6} {'south pF':>9} {'middle pF':>9} {'north pF':>9}")
    for corner in arguments.corners:
        capacitance = {row["master"]: row["cell_capacitance_fF"] for row in rows if row["corner"] == corner}
        shares = [sum(1e-3 * capacitance[master] * count for (master, third), count in thirds.items() if third == index)
                  for index in range(3)]
        if abs(sum(shares) - sum(total["capacitance_pF"] for total in totals if total["corner"] == corner)) > 0.01:
            fail(f"the thirds at {corner} do not add up to the total; a decap without a placement?")
        print(f"{corner:6} {shares[0]:9.1f} {shares[1]:9.1f} {shares[2]:9.1f}")

    with open(out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), restval="")
        writer.writeheader()
        for row in rows + totals:
            writer.writerow({key: f"{value:.6g}" if isinstance(value, float) else value for key, value in row.items()})
    print(f"Wrote {out}")
    print(f"PASS {CHECK}: {sum(decaps.values())} decaps, {len(jobs)} simulations in {time.monotonic() - started:.1f} s")


try:
    main()
except Failure as failure:
    print(f"FAIL {CHECK}: {failure}")
    sys.exit(1)
