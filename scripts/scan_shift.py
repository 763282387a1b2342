#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import pathlib
import re

from netlist_trace import Netlist
from own_sim import fail, need, simulate, write_file_list
from spare_cells import REGISTER, Design, Layout, Library, Spares, centre, inside

CHECK = "scan_shift"
CHAINS = 16
EXTRA_BITS = 64

parser = argparse.ArgumentParser(description="Trace the scan chains of the final netlist and shift a pattern through each.")
parser.add_argument("--netlist", default="build/signoff/haiphong_mpt/layout/final.v")
parser.add_argument("--report", help="the flow's chain report, compared with the trace")
parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
parser.add_argument("--cells", required=True, help="file list of the cell models")
parser.add_argument("--model", default="tb/fakeram_256x128.sv", help="behavioural SRAM model")
parser.add_argument("--lef", nargs="+", help="LEF files of the cells: with them, spare cells are known by their "
                    "connections and left out of the flops that the chains must hold")
parser.add_argument("--def", dest="layout", help="final DEF, with --lef: any flop in a channel fails")
parser.add_argument("--out", default="build/own/scan")
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()

need(CHECK, arguments.netlist, arguments.cells, arguments.model)
if arguments.report:
    need(CHECK, arguments.report)
if arguments.layout and not arguments.lef:
    fail(CHECK, "--def needs --lef, for the cells' sizes")
need(CHECK, *(arguments.lef or []), *([arguments.layout] if arguments.layout else []))

# Trace each chain from its scan input
print(f"Tracing {CHAINS} chains in {arguments.netlist}")
text = pathlib.Path(arguments.netlist).read_text(errors="replace")
netlist = Netlist(text)
chains = {}
problems = []
traced_flops = set()
for chain in range(CHAINS):
    flops, inverted, problem = netlist.trace(chain)
    chains[chain] = (len(flops), inverted)
    traced_flops.update(flops)
    state = f"broken: {problem}" if problem else ("inverting" if inverted else "true")
    print(f"  chain {chain:2}: {len(flops):4} flops, {state}")
    if problem:
        problems.append(f"chain {chain} {problem}")
traced = sum(length for length, _ in chains.values())
if arguments.lef:
    # Spare cells, known by their connections (specification, section
    # "Spare cells"), are left out; every other scan flop is functional and
    # must be on a chain, whatever its name
    try:
        library = Library(arguments.lef)
        spares = Spares(Design.from_netlist(arguments.netlist, library, text, netlist)).spares
    except (ValueError, IndexError, KeyError) as error:
        fail(CHECK, f"the spare cells could not be found: {error}")
    functional = {name for name in netlist.masters if netlist.is_scan_flop(name) and name not in spares}
    spare_flops = sum(1 for name in spares if netlist.is_scan_flop(name))
    off_chain = sorted(functional - traced_flops)
    print(f"  {len(functional & traced_flops)} of {len(functional)} functional scan flops on the chains, "
          f"{spare_flops} spare flops left out")
    if off_chain:
        problems.append(f"{len(off_chain)} functional scan flops are on no chain, such as {', '.join(off_chain[:3])}")
    if traced_flops - functional:
        problems.append(f"{len(traced_flops - functional)} spare flops are on a chain")
else:
    scan_flops = sum(1 for name in netlist.masters if netlist.is_scan_flop(name))
    print(f"  {traced} of {scan_flops} scan flops on the chains")
    if not problems and traced != scan_flops:
        problems.append(f"{scan_flops - traced} scan flops are on no chain")

# Only gates sit in the channels between the SRAM pairs: no flop, spare or
# functional, may have its centre over a channel's soft blockage
if arguments.layout:
    try:
        layout = Layout(arguments.layout)
        places = {name: centre(component, library) for name, component in layout.components.items()
                 if REGISTER.match(component.master)}
    except (ValueError, IndexError, KeyError) as error:
        fail(CHECK, f"{arguments.layout} could not be read: {error}")
    if len(layout.channels) != 6:
        fail(CHECK, f"{arguments.layout} has {len(layout.channels)} soft blockages over the channels, expected 6")
    in_channels = sorted(name for name, (x, y) in places.items() if any(inside(box, x, y) for box in layout.channels))
    print(f"  {len(in_channels)} of {len(places)} flops of {arguments.layout} in the channels, spares included")
    if in_channels:
        problems.append(f"{len(in_channels)} flops in the channels, such as {', '.join(in_channels[:3])}")

# Compare with the flow's report, whose figures stand in for a broken trace
if arguments.report:
    rows = re.findall(r"^(\d+)\s+\S+\s+(\d+)\s+(true|inverted)\b", pathlib.Path(arguments.report).read_text(), re.M)
    if len(rows) != CHAINS:
        fail(CHECK, f"{arguments.report} lists {len(rows)} chains, expected {CHAINS}")
    for chain, length, polarity in rows:
        reported = (int(length), polarity == "inverted")
        if chains[int(chain)] != reported:
            print(f"  chain {chain}: the report gives {length} flops, {polarity}")
            if not any(problem.startswith(f"chain {chain} ") for problem in problems):
                problems.append(f"chain {chain} differs from the report")
            chains[int(chain)] = reported

# Write the bench with each chain's length and polarity
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
lengths = ", ".join(str(chains[chain][0]) for chain in range(CHAINS))
inversions = ", ".join(str(int(chains[chain][1])) for chain in range(CHAINS))
bench = out / "scan_tb.sv"
template = pathlib.Path(__file__).with_name("scan_shift_tb.sv").read_text()
bench.write_text(template.replace("@LENGTHS@", lengths).replace("@INVERSIONS@", inversions)
                 .replace("@SHIFTS@", str(max(length for length, _ in chains.values()) + EXTRA_BITS)))
print(f"Wrote {bench}")

files = write_file_list(out / "files.f", ["-f " + arguments.cells, arguments.model, arguments.netlist, bench])
status, log = simulate(CHECK, arguments.sim, files, "own_scan_tb", [], out / "sim.log", arguments.timeout)
results = re.findall(r"^SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)", log, re.M)
for chain, length, compared, mismatches, unknown in results:
    print(f"  chain {int(chain):2}: {compared} bits compared, {mismatches} wrong, {unknown} unknown")
    if int(mismatches) or int(unknown) or not int(compared):
        problems.append(f"chain {chain} shifted {mismatches} wrong and {unknown} unknown bits of {compared}")
if len(results) != CHAINS:
    fail(CHECK, f"the simulation reported {len(results)} of {CHAINS} chains (exit {status}); see {out / 'sim.log'}")
if status != 0:
    problems.append(f"the simulation exited with {status}")
if problems:
    fail(CHECK, "; ".join(problems))
compared = sum(int(result[2]) for result in results)
print(f"PASS {CHECK}: {CHAINS} chains of {traced} flops shifted, {compared} bits compared, none wrong")
