#!/usr/bin/env python3
# CONFIG register of a netlist

import argparse
import pathlib
import re

from own_sim import fail, need, simulate, write_file_list

CHECK = "config_depth"
LOOKUP_LATENCY = 6

parser = argparse.ArgumentParser(description="Read CONFIG from a netlist after reset and compare its write-cache depth.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--depth", type=int, required=True, help="write-cache depth that the configuration sets")
parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
parser.add_argument("--cells", required=True, help="file list of the cell models")
parser.add_argument("--model", default="tb/fakeram_256x128.sv", help="behavioural SRAM model")
parser.add_argument("--out", default="build/own/config")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()

harness = pathlib.Path(__file__).with_name("config_read_tb.sv")
need(CHECK, arguments.netlist, arguments.cells, arguments.model, harness)
print(f"Reading CONFIG from {arguments.netlist}, expecting depth {arguments.depth}")

# Simulate the netlist from an unknown start
out = pathlib.Path(arguments.out)
files = write_file_list(out / "config.f", ["-f " + arguments.cells, arguments.model, arguments.netlist, harness])
status, log = simulate(CHECK, arguments.sim, files, "own_config_tb", [], out / "config.log", arguments.timeout)

# Compare the word with the latency and the configured depth
read = re.search(r"^CONFIG_READ ([0-9a-fA-FxXzZ]{8})$", log, re.M)
if not read:
    fail(CHECK, f"no CONFIG word was read (exit {status}); see {out / 'config.log'}")
word = read.group(1).lower()
expected = f"{(LOOKUP_LATENCY << 4) | arguments.depth:08x}"
print(f"  CONFIG {word}, expected {expected}")
if word != expected:
    depth = word[-1] if re.fullmatch(r"[0-9a-f]", word[-1]) else "unknown"
    fail(CHECK, f"CONFIG reads {word}: depth {int(depth, 16) if depth != 'unknown' else depth}, expected {arguments.depth}")
if status != 0:
    fail(CHECK, f"the simulation exited with {status}; see {out / 'config.log'}")
print(f"PASS {CHECK}: the netlist reads CONFIG {word}, depth {arguments.depth}")
