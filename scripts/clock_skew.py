#!/usr/bin/env python3
# Core clock skew at every corner

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tomllib

CHECK = "clock_skew"
SRAMS = 12


def fail(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Spread of the clk arrival over its registers and SRAM clock pins.")
parser.add_argument("--config", default="signoff/haiphong_mpt.toml", help="sign-off configuration, for the default layout")
parser.add_argument("--def", dest="layout", help="routed layout (default: the configuration's)")
parser.add_argument("--parasitics", help="folder of CORNER.spef (default: the configuration's sign-off run)")
parser.add_argument("--estimate", action="store_true", help="without SPEF files, use the placement estimate")
parser.add_argument("--sdc", help="functional constraints (default: the configuration's func mode)")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--limit", type=float, default=80.0, help="largest skew in ps")
parser.add_argument("--edit", default="", help="Tcl run on the layout before timing")
parser.add_argument("--timer", default="openroad")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--out", default="build/own/skew")
arguments = parser.parse_args()

# Take the layout and the sign-off folder from the configuration where not given
configuration = tomllib.loads(pathlib.Path(arguments.config).read_text())
name = pathlib.Path(arguments.config).stem
if not arguments.layout:
    arguments.layout = configuration["files"]["def"].replace("$layout", configuration.get("vars", {}).get("layout", "build/flow"))
if not arguments.parasitics:
    arguments.parasitics = f"build/signoff/{name}/parasitics"
if not arguments.sdc:
    modes = {mode["name"]: mode.get("sdc", []) for mode in configuration.get("mode", [])}
    if len(modes.get("func", [])) != 1:
        fail(f"{arguments.config} gives no single SDC for mode func; name one with --sdc")
    arguments.sdc = modes["func"][0]

for path in (arguments.layout, arguments.sdc):
    if not pathlib.Path(path).exists():
        fail(f"{path} is missing")
spefs = {corner: pathlib.Path(arguments.parasitics) / f"{corner}.spef" for corner in arguments.corners}
# An estimate never takes another layout's extracted parasitics
found = [] if arguments.estimate else [corner for corner, path in spefs.items() if path.exists()]
if found and len(found) != len(spefs):
    fail(f"extracted parasitics only for {', '.join(found)} in {arguments.parasitics}")
if not found and not arguments.estimate:
    fail(f"no extracted parasitics in {arguments.parasitics}; run sign-off first")
source = "extracted parasitics" if found else "placement estimate, no extracted parasitics"
print(f"Timing {arguments.layout} under {arguments.sdc} with {source}")

out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
script = pathlib.Path(__file__).with_name("clock_skew.tcl")
results = {}
for corner in arguments.corners:
    sinks = out / f"sinks_{corner}.txt"
    log = out / f"{corner}.log"
    sinks.unlink(missing_ok=True)
    environment = dict(os.environ, SKEW_CORNER=corner, SKEW_DEF=arguments.layout, SKEW_SDC=arguments.sdc,
                       SKEW_SPEF=str(spefs[corner]) if found else "", SKEW_EDIT=arguments.edit, SKEW_OUT=str(sinks))
    print(f"Corner {corner}: running the timer, log {log}")
    try:
        with open(log, "w") as stream:
            status = subprocess.run([arguments.timer, "-no_init", "-threads", str(arguments.threads), "-exit", str(script)],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=1800).returncode
    except FileNotFoundError:
        fail(f"the timer {arguments.timer} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"corner {corner}: the timer ran past 30 minutes")
    text = log.read_text(errors="replace")
    if status != 0 or not sinks.exists():
        fail(f"corner {corner}: the timer failed (exit {status}); see {log}")
    off_tree = re.search(r"SRAM pins off the tree (\d+)", text)
    if not off_tree or off_tree.group(1) != "0":
        fail(f"corner {corner}: SRAM clock pins are not clk sinks; see {log}")

    # Take every sink's arrival; one that the clock never reaches fails
    arrivals = []
    for line in sinks.read_text().splitlines():
        pin, cell, value = line.rsplit(" ", 2)
        try:
            arrival = float(value)
        except ValueError:
            fail(f"corner {corner}: {pin} has no clock arrival ({value})")
        if abs(arrival) > 1e6:
            fail(f"corner {corner}: {pin} has no clock arrival ({value})")
        arrivals.append((arrival, pin, cell))
    srams = [entry for entry in arrivals if entry[2] == "fakeram_256x128"]
    if len(srams) != SRAMS:
        fail(f"corner {corner}: {len(srams)} SRAM clock pins among the sinks, expected {SRAMS}")
    arrivals.sort()
    skew = arrivals[-1][0] - arrivals[0][0]
    results[corner] = skew
    print(f"  {len(arrivals) - SRAMS} registers and {SRAMS} SRAM clock pins")
    print(f"  earliest {arrivals[0][0]:.1f} ps at {arrivals[0][1]}")
    print(f"  latest   {arrivals[-1][0]:.1f} ps at {arrivals[-1][1]}")
    registers = [entry for entry in arrivals if entry[2] != "fakeram_256x128"]
    print(f"  registers {registers[0][0]:.1f} to {registers[-1][0]:.1f} ps")
    print(f"  SRAM clock pins {min(srams)[0]:.1f} to {max(srams)[0]:.1f} ps")
    print(f"  skew {skew:.1f} ps")

worst = max(results, key=results.get)
verdict = "PASS" if results[worst] <= arguments.limit else "FAIL"
corners = ", ".join(f"{corner} {value:.1f}" for corner, value in results.items())
print(f"{verdict} {CHECK}: {results[worst]:.1f} ps at {worst} (limit {arguments.limit:g} ps; {corners}; {source})")
sys.exit(0 if verdict == "PASS" else 1)
