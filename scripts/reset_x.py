#!/usr/bin/env python3
# Four-state reset check

import argparse
import pathlib
import re

from own_sim import fail, need, rtl_files, simulate, write_file_list

CHECK = "reset_x"

parser = argparse.ArgumentParser(description="Simulate both resets from an unknown start and check that no control output stays unknown.")
parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
parser.add_argument("--cells", required=True, help="file list of the cell models")
parser.add_argument("--model", default="tb/fakeram_256x128.sv", help="behavioural SRAM model")
parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
parser.add_argument("--rtl", nargs="*", help="RTL files, by default those of design.json")
parser.add_argument("--out", default="build/own/reset_x")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()

harness = pathlib.Path(__file__).with_name("reset_x_tb.sv")
design = [arguments.netlist] if arguments.netlist else (arguments.rtl or rtl_files())
need(CHECK, arguments.cells, arguments.model, harness, *design)
label = "netlist" if arguments.netlist else "rtl"
print(f"Checking the {label}: {' '.join(design) if arguments.netlist else f'{len(design)} RTL files'}")

out = pathlib.Path(arguments.out)
files = write_file_list(out / f"{label}.f", ["-f " + arguments.cells, arguments.model, *design, harness])
status, log = simulate(CHECK, arguments.sim, files, "own_reset_tb", [], out / f"{label}.log", arguments.timeout)

for line in log.splitlines():
    if line.startswith("X_CHECK"):
        print("  " + line)
verdict = re.search(r"^X_CHECK (PASS|FAIL) (\d+)", log, re.M)
if not verdict:
    fail(CHECK, f"the simulation printed no verdict (exit {status}); see {out / f'{label}.log'}")
unknown = re.search(r"^X_CHECK FAIL (\d+) of (\d+)", log, re.M)
if unknown:
    fail(CHECK, f"{label}: {unknown.group(1)} of {unknown.group(2)} control output samples unknown after reset (exit {status})")
if status != 0:
    fail(CHECK, f"{label}: the simulation exited with {status}; see {out / f'{label}.log'}")
print(f"PASS {CHECK}: {label}, 0 unknown in {verdict.group(2)} control output samples after reset")
