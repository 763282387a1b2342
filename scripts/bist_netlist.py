#!/usr/bin/env python3
# Memory BIST runs on the final netlist

import argparse
import pathlib
import re
import shlex

from own_sim import fail, need, simulate, write_file_list

CHECK = "bist_netlist"
KEEP = re.compile(r"BIST|BENCH|FIGURE|fakeram_256x128:|error|assert", re.I)

parser = argparse.ArgumentParser(description="Run the testbench's BIST runs on the final netlist and keep an excerpt of their logs.")
parser.add_argument("--netlist", default="build/signoff/haiphong_mpt/layout/final.v")
parser.add_argument("--runs", default="tests/cases/bench_runs.txt", help="the bench's run list")
parser.add_argument("--tests", nargs="+", default=["bist", "bist_fault"], help="runs to take from the list")
parser.add_argument("--plusargs", default="", help="added to every run, for a planted fault")
parser.add_argument("--period-ns", default="1.0")
parser.add_argument("--reg-period-ns", help="register clock period (default: the bench's 4.01 core periods)")
parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
parser.add_argument("--cells", required=True, help="file list of the cell models")
parser.add_argument("--model", default="tb/fakeram_256x128.sv", help="behavioural SRAM model")
parser.add_argument("--bench", nargs="+", default=["tb/mpt_ref_model.sv", "tb/haiphong_mpt_tb.sv"])
parser.add_argument("--out", default="build/own/bist")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

need(CHECK, arguments.netlist, arguments.runs, arguments.cells, arguments.model, *arguments.bench)
runs = {}
for line in pathlib.Path(arguments.runs).read_text().splitlines():
    words = line.split()
    test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), None)
    if test in arguments.tests:
        runs[test] = words
missing = [test for test in arguments.tests if test not in runs]
if missing:
    fail(CHECK, f"{arguments.runs} has no run {', '.join(missing)}")

out = pathlib.Path(arguments.out)
files = write_file_list(out / "files.f", ["-f " + arguments.cells, arguments.model, arguments.netlist, *arguments.bench])
excerpt = [f"BIST runs on {arguments.netlist}"]
failed = []
for test in arguments.tests:
    plusargs = runs[test] + shlex.split(arguments.plusargs) + [f"+period_ns={arguments.period_ns}"]
    if arguments.reg_period_ns:
        plusargs.append(f"+reg_period_ns={arguments.reg_period_ns}")
    print(f"Run {test}: {' '.join(plusargs)}")
    log = out / f"{test}.log"
    status, text = simulate(CHECK, arguments.sim, files, "haiphong_mpt_tb", plusargs, log, arguments.timeout)
    lines = [line for line in text.splitlines() if line.strip()]
    kept = [line for line in lines if KEEP.search(line)]
    excerpt += ["", f"run {' '.join(plusargs)} (exit {status})"] + kept[:40]
    for line in kept[:40]:
        print("  " + line)
    passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    if not passed:
        failed.append(test)
    print(f"  {test}: {'passed' if passed else 'FAILED'}")

(out / "bist_excerpt.txt").write_text("\n".join(excerpt) + "\n")
print(f"Wrote {out / 'bist_excerpt.txt'}")
if failed:
    fail(CHECK, f"{len(failed)} of {len(arguments.tests)} runs failed on the netlist: {', '.join(failed)}")
print(f"PASS {CHECK}: {len(arguments.tests)} of {len(arguments.tests)} BIST runs passed on the netlist")
