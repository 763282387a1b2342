#!/usr/bin/env python3
# Power virus stimulus at the block's ports

import argparse
import collections
import pathlib
import re
import subprocess
import sys

from locked_period import TOLERANCE, locked_period, strays

CHECK = "virus_stimulus"
LOOKUPS = 3
UPDATES = 2


def fail(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="VCD and SAIF of the block's ports over the power virus window.")
parser.add_argument("--binary", help="testbench built with the port dump bound to the design")
parser.add_argument("--rtl-top", default="rtl/haiphong_mpt.sv", help="source of the top, for its port list")
parser.add_argument("--test", default="+test=workload")
parser.add_argument("--period-ns", type=float, default=1.0)
parser.add_argument("--reg-period-ns", type=float, help="register clock period (default: the bench's 4.01 core periods)")
parser.add_argument("--limits", required=True, help="sign-off configuration or limits file that locks the clk period")
parser.add_argument("--period-of", metavar="VCD", help="only hold the clk period of an earlier run's port VCD to the limit")
parser.add_argument("--scope", default="haiphong_mpt_tb.dut", help="instance of the design in the testbench")
parser.add_argument("--cache-depth", type=int, help="write-cache depth of the configuration")
parser.add_argument("--round-trip", type=int, default=20)
parser.add_argument("--work", default="build/virus")
parser.add_argument("--out", default="build/views")
arguments = parser.parse_args()


# Measure the clk period of a port VCD from its first and last rising edges
def clock_period_ns(path):
    code = None
    scale = None
    edges = []
    level = None
    now = 0
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("$timescale"):
                match = re.match(r"\$timescale\s+(\d+)\s*(ps|ns)\s+\$end", line)
                if not match:
                    fail(f"{path} has a timescale in neither ps nor ns: {line}")
                scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
            elif line.startswith("$var"):
                match = re.match(r"\$var\s+\S+\s+1\s+(\S+)\s+clk\s+\$end", line)
                if match:
                    code = match.group(1)
            elif line.startswith("#"):
                now = int(line[1:])
            elif code is not None and line[1:] == code and line[0] in "01":
                if line[0] == "1" and level == "0":
                    edges.append(now)
                level = line[0]
    if scale is None or code is None:
        fail(f"{path} has no timescale or no clk")
    if len(edges) < 2:
        fail(f"{path} holds {len(edges)} rising clk edges, too few to measure the period")
    return (edges[-1] - edges[0]) / (len(edges) - 1) * scale, len(edges)


# Hold the measured clk period to the locked one; give the period and any problem
def check_period(path):
    locked = locked_period(arguments.limits)
    if not locked:
        fail(f"{arguments.limits} and the files that it includes lock no clk period in mode func")
    locked_ns, source = locked
    period_ns, edges = clock_period_ns(path)
    difference = 100 * (period_ns - locked_ns) / locked_ns
    print(f"clk runs at {period_ns:.4f} ns over {edges} rising edges of {path}, "
          f"{difference:+.2f}% from the {locked_ns:g} ns locked in {source}")
    problem = None
    if strays(period_ns, locked_ns):
        problem = (f"clk period {period_ns:.4f} ns is {difference:+.2f}% from the locked {locked_ns:g} ns, "
                   f"more than {100 * TOLERANCE:g}%")
    return period_ns, problem


if arguments.period_of:
    if not pathlib.Path(arguments.period_of).exists():
        fail(f"{arguments.period_of} is missing")
    _, problem = check_period(arguments.period_of)
    if problem:
        fail(problem)
    print(f"PASS {CHECK}: the clk period of {arguments.period_of} is the locked one")
    sys.exit(0)

if not arguments.binary or arguments.cache_depth is None:
    fail("a run needs --binary and --cache-depth")
work = pathlib.Path(arguments.work)
out = pathlib.Path(arguments.out)
work.mkdir(parents=True, exist_ok=True)
out.mkdir(parents=True, exist_ok=True)
for path in (arguments.binary, arguments.rtl_top):
    if not pathlib.Path(path).exists():
        fail(f"{path} is missing")


# Run the testbench and return its figures; a run must end in BENCH PASS
def run(label, extra):
    log = work / f"{label}.log"
    command = [arguments.binary, arguments.test, f"+period_ns={arguments.period_ns}"] + extra
    if arguments.reg_period_ns:
        command.append(f"+reg_period_ns={arguments.reg_period_ns}")
    print(f"Running the workload ({label}), log {log}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"the {label} run timed out")
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        fail(f"the {label} run did not end in BENCH PASS (exit {result.returncode}), see {log}")
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", result.stdout, re.M)}, result.stdout


# Learn the window from a plain run, then dump it in a second one. The
# design's CONFIG must give the depth that the update bursts are judged at.
figures, window_text = run("window", [])
config = re.search(r"CONFIG 0x[0-9a-f]{8}: cache depth (\d+)", window_text)
if not config:
    fail("the workload printed no CONFIG depth")
if int(config.group(1)) != arguments.cache_depth:
    fail(f"the design reads cache depth {config.group(1)} in CONFIG, the configuration sets {arguments.cache_depth}")
print(f"CONFIG gives cache depth {arguments.cache_depth}")
if "virus_start_ns" not in figures or "virus_end_ns" not in figures:
    fail("the workload printed no virus_start_ns or virus_end_ns")
start_ns = figures["virus_start_ns"]
end_ns = figures["virus_end_ns"]
print(f"Virus window {start_ns:g} to {end_ns:g} ns")
raw = work / "ports_raw.vcd"
raw.unlink(missing_ok=True)
again, text = run("dump", [f"+virus_vcd={raw}", f"+virus_start_ns={start_ns:g}"])
if (again.get("virus_start_ns"), again.get("virus_end_ns")) != (start_ns, end_ns):
    fail("the dump run moved the virus window")
if "virus dump opened" not in text or not raw.exists():
    fail("the dump run wrote no VCD")

# Read the top's ports
source = pathlib.Path(arguments.rtl_top).read_text()
header = source[source.index("module haiphong_mpt"):source.index(");")]
ports = {}
for direction, msb, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", header):
    ports[name] = (direction, int(msb) + 1 if msb else 1)
if not ports:
    fail(f"no ports found in {arguments.rtl_top}")

# Read the dump's declarations
stream = open(raw)
variables = {}
declarations = []
for line in stream:
    if line.startswith("$enddefinitions"):
        break
    match = re.match(r"\s*\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\w+)(?:\s+\[\d+:\d+\])?\s+\$end", line)
    if match:
        width, code, name = int(match.group(1)), match.group(2), match.group(3)
        if name in ports:
            variables[code] = (name, width)
            declarations.append(line.strip())
missing = sorted(set(ports) - {name for name, _ in variables.values()})
if missing:
    fail(f"ports missing from the dump: {', '.join(missing)}")
for name, width in variables.values():
    if width != ports[name][1]:
        fail(f"{name} is {width} bits in the dump and {ports[name][1]} in the RTL")
print(f"Dump holds all {len(ports)} ports, {sum(width for _, width in ports.values())} bits")

# Walk the changes of the window, keeping each bit's state times and toggles
start = round(start_ns * 1000)
end = round(end_ns * 1000)
values = {}
since = {}
high_time = collections.Counter()
unknown_time = collections.Counter()
toggles = collections.Counter()
rising_samples = []
clock_code = next(code for code, (name, _) in variables.items() if name == "clk")
vcd_out = out / "haiphong_mpt_virus.vcd"
writer = open(vcd_out, "w")
scopes = arguments.scope.split(".")
writer.write("$timescale 1ps $end\n")
for scope in scopes:
    writer.write(f"$scope module {scope} $end\n")
for line in declarations:
    writer.write(line + "\n")
writer.write("$upscope $end\n" * len(scopes))
writer.write("$enddefinitions $end\n")


def settle(code, now):
    name, width = variables[code]
    value = values[code]
    elapsed = now - since[code]
    for bit, state in enumerate(reversed(value)):
        if state == "1":
            high_time[(name, bit)] += elapsed
        elif state != "0":
            unknown_time[(name, bit)] += elapsed
    since[code] = now


def assign(code, value, now):
    name, width = variables[code]
    value = value.lower().rjust(width, "0")[-width:]
    old = values.get(code)
    if old is not None:
        settle(code, now)
        for bit, (before, after) in enumerate(zip(reversed(old), reversed(value))):
            if before != after and before in "01" and after in "01":
                toggles[(name, bit)] += 1
    else:
        since[code] = now
    values[code] = value


def sample():
    return {variables[code][0]: value for code, value in values.items()}


now = None
opened = False
pending = []
for line in stream:
    line = line.strip()
    if not line or line.startswith("$"):
        continue
    if line[0] == "#":
        time = int(line[1:])
        if now is not None and now >= start and pending:
            if not opened:
                writer.write(f"#{now}\n$dumpvars\n" + "\n".join(pending) + "\n$end\n")
                opened = True
            else:
                writer.write(f"#{now}\n" + "\n".join(pending) + "\n")
        pending = []
        if time >= end:
            break
        now = time
        before = sample()
        continue
    if line[0] in "bBrR":
        value, code = line[1:].split()
    else:
        value, code = line[0], line[1:]
    if code not in variables:
        continue
    was_low = values.get(clock_code) == "0"
    assign(code, value, max(now, start))
    pending.append(line)
    if code == clock_code and was_low and value == "1" and start < now < end:
        rising_samples.append(before)
if now is not None and start <= now < end and pending:
    writer.write(f"#{now}\n" + "\n".join(pending) + "\n")
writer.write(f"#{end}\n")
writer.close()
stream.close()
if len(values) != len(variables):
    fail("some ports have no value at the start of the window")
for code in values:
    settle(code, end)

# Count the window's cycles at the period that clk ran at. The bench's
# delays are rounded to 1 ps, so a period with an odd number of ps in it
# runs a picosecond long (0.833 ns runs at 0.834 ns), and a window in ns
# then holds a few cycles fewer than the bench counted. A dump at a period
# other than the locked one is removed, so that it is never handed off.
period_ns, problem = check_period(vcd_out)
if problem:
    vcd_out.unlink()
    fail(problem)
cycles = len(rising_samples)
expected = round((end_ns - start_ns) / period_ns)
if cycles != expected:
    fail(f"{cycles} rising clk edges in a window of {expected} cycles")

# Write the window and the activity for a power tool
window = out / "haiphong_mpt_virus.window"
window.write_text(
    f"start_ns {start_ns:g}\nend_ns {end_ns:g}\ncycles {cycles}\nperiod_ns {period_ns:g}\n"
    f"scope {'/'.join(scopes)}\n")
duration = end - start
saif = out / "haiphong_mpt_virus.saif"
with open(saif, "w") as stream:
    stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "haiphong_mpt")\n')
    stream.write(f'(PROGRAM_NAME "{CHECK}")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n')
    for depth, scope in enumerate(scopes):
        stream.write("  " * depth + f"(INSTANCE {scope}\n")
    indent = "  " * len(scopes)
    stream.write(indent + "(NET\n")
    for name, (direction, width) in ports.items():
        for bit in range(width):
            key = (name, bit)
            label = f"{name}\\[{bit}\\]" if width > 1 else name
            high = high_time[key]
            unknown = unknown_time[key]
            low = duration - high - unknown
            stream.write(f"{indent}  ({label}\n{indent}    (T0 {low}) (T1 {high}) (TX {unknown})\n"
                         f"{indent}    (TC {toggles[key]}) (IG 0)\n{indent}  )\n")
    stream.write(indent + ")\n")
    for depth in reversed(range(len(scopes))):
        stream.write("  " * depth + ")\n")
    stream.write(")\n")


# Sort the ports into groups
def group(name):
    if name in ("clk", "reg_clk"):
        return "clocks"
    if name in ("rst_n", "reg_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        return "resets, test and scan"
    if name.startswith("reg_"):
        return "register port"
    port = name.split("_")[0]
    if name.endswith("_ready"):
        return f"{port} ready"
    if port.startswith("lk") and "_rsp_" in name:
        return f"{port} response"
    return f"{port} request"


groups = collections.defaultdict(lambda: [0, 0])
for name, (direction, width) in ports.items():
    groups[group(name)][0] += width
    groups[group(name)][1] += sum(toggles[(name, bit)] for bit in range(width))
print(f"\nVirus window: {cycles} cycles from {start_ns:g} to {end_ns:g} ns")
print(f"{'Group':<24} {'Bits':>5} {'Toggles':>9} {'Per bit and cycle':>18}")
for name in sorted(groups):
    bits, count = groups[name]
    print(f"{name:<24} {bits:5d} {count:9d} {count / bits / cycles:18.3f}")


# Count the transfers of each port at the rising clk edges
def transfers(port):
    return [1 if edge[f"{port}_valid"] == "1" and edge[f"{port}_ready"] == "1" else 0 for edge in rising_samples]


# Find the largest excess of a transfer train over base + floor((n - offset) / step) in any n >= offset
# cycles, and over base in any shorter window
def rule_excess(train, base, offset, step):
    total = [0]
    for value in train:
        total.append(total[-1] + value)
    worst = -base
    for length in range(1, offset):
        for j in range(length, len(total)):
            worst = max(worst, total[j] - total[j - length] - base)
    lowest = {}
    for j in range(len(total)):
        i = j - offset
        if i >= 0:
            key = i % step
            lowest[key] = min(lowest.get(key, step * total[i] - i), step * total[i] - i)
        for key, value in lowest.items():
            remainder = (j - key - offset) % step
            excess = (step * total[j] - j - value + offset + remainder) / step - base
            worst = max(worst, excess)
    return worst


print("\nTransfers in the window")
print(f"{'Port':<6} {'Transfers':>9} {'Rate':>6} {'Ready low':>10}  Rule")
rate_failures = []
for port in [f"lk{index}" for index in range(LOOKUPS)] + [f"up{index}" for index in range(UPDATES)]:
    train = transfers(port)
    ready_low = sum(1 for edge in rising_samples if edge[f"{port}_ready"] != "1")
    if port.startswith("lk"):
        excess = rule_excess(train, 4, 0, 2)
        rule = "4 + floor(n/2) in any n cycles"
    else:
        excess = rule_excess(train, arguments.cache_depth, arguments.round_trip, 4)
        rule = f"{arguments.cache_depth} + floor((n - {arguments.round_trip})/4) in any n cycles"
    verdict = "kept" if excess <= 0 else f"broken by {excess:g}"
    if excess > 0:
        rate_failures.append(port)
    print(f"{port:<6} {sum(train):9d} {100 * sum(train) / cycles:5.1f}% {ready_low:10d}  {rule}: {verdict}")

# Count the cycles that make a level-one memory rebuild its second read:
# memories 0 and 2 are read by lookups 0 and 1, memory 1 by lookup 2 and
# update 1, memory 3 by lookup 2 and update 0
pairs = {0: ("lk0", "lk1"), 2: ("lk0", "lk1"), 1: ("lk2", "up1"), 3: ("lk2", "up0")}
print("\nReads rebuilt from parity (same half, other row, both ports in one cycle)")
rebuilt = {}
for memory, (first, second) in sorted(pairs.items()):
    count = 0
    for edge in rising_samples:
        if all(edge[f"{port}_valid"] == "1" and edge[f"{port}_ready"] == "1" for port in (first, second)):
            address = [int(edge[f"{port}_addr"], 2) for port in (first, second)]
            if address[0] >> 8 == address[1] >> 8 and address[0] & 0xFF != address[1] & 0xFF:
                count += 1
    rebuilt[memory] = count
    print(f"memory {memory}: {count} of {cycles} cycles ({first} with {second})")

print(f"\nWrote {vcd_out}, {saif} and {window}")
if rate_failures:
    fail(f"{', '.join(rate_failures)} above the traffic rule")
if min(rebuilt.values()) == 0:
    fail("a level-one memory never rebuilds a read")
print(f"PASS {CHECK}: {cycles} cycles, every port within its rule, every level-one memory rebuilding")
