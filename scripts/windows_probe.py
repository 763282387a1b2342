#!/usr/bin/env python3
"""Register-port windows of the interface document, from a probe around the bench's runs."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


def span(text):
    low, high = text.split(":")
    return int(low), int(high)


def run_list(args):
    runs = []
    if args.bench_runs:
        with open(args.bench_runs) as handle:
            runs += [("bench", line.strip()) for line in handle if line.strip()]
    low, high = args.seeds
    for test in args.tests:
        runs += [("seeds", f"+test={test} +seed={seed}") for seed in range(low, high + 1)]
    return runs


def run(args, index, group, plusargs):
    stem = os.path.join(args.out, f"{group}_{index:03d}")
    command = [args.binary] + plusargs.split() + args.plusargs.split() + [f"+probe_file={stem}.probe"]
    if os.path.exists(f"{stem}.probe"):
        os.remove(f"{stem}.probe")
    start = time.time()
    with open(f"{stem}.log", "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(f"{stem}.log") as handle:
        lines = handle.read().splitlines()
    own = [line for line in lines if not line.startswith("- ")]
    passed = status == 0 and own and own[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    return {"group": group, "plusargs": plusargs, "stem": stem, "passed": passed, "status": status,
            "seconds": time.time() - start, "failures": [line for line in lines if "BENCH FAIL" in line][:3]}


def empty_figures():
    keys = ["ack", "ack_in_bist", "ack_reset", "ack_reset_rise", "ack_core", "ack_overtaken", "ready_low", "hold",
            "fall_request", "fall_logic", "rise_request", "rise_logic", "rise_take", "rise_copy", "interval",
            "copy_newest", "copy_oldest", "busy_ns", "busy_edges"]
    figures = {key: [] for key in keys}
    figures.update({"runs": 0, "rises": 0, "power_up": 0, "falls": 0, "core_resets": 0, "busy_set": 0,
                    "periods": set(), "cut": {}, "open": []})
    return figures


def read_probe(path, figures):
    patterns = {
        "period": re.compile(r"PROBE period clk ([\d.]+) reg_clk ([\d.]+)$"),
        "reg_fall": re.compile(r"PROBE reg_fall request (-?\d+) logic (-?\d+)$"),
        "reg_rise": re.compile(r"PROBE reg_rise power_up (\d) request (-?\d+) logic (-?\d+) take (-?\d+) copy (-?\d+)$"),
        "start": re.compile(r"PROBE start (\w+) bist (\d) overtaken (\d) offset (-?\d+) ack (\d+)$"),
        "ready_low": re.compile(r"PROBE ready_low (\d+)$"),
        "hold": re.compile(r"PROBE hold (\d+)$"),
        "copy": re.compile(r"PROBE copy interval (-?\d+) written (\d) oldest (-?[\d.]+) newest (-?[\d.]+)$"),
        "busy_rose": re.compile(r"PROBE busy rose ([\d.]+) edges (\d+)$"),
        "busy_set": re.compile(r"PROBE busy set$"),
        "cut": re.compile(r"PROBE (\w+) cut$"),
        "open": re.compile(r"PROBE (\w+) open$"),
    }
    periods = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            for kind, pattern in patterns.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                return f"unparsed probe line in {path}: {line}"
            values = match.groups()
            if kind == "period":
                periods = (float(values[0]), float(values[1]))
                figures["periods"].add(periods)
            elif kind == "reg_fall":
                figures["falls"] += 1
                figures["fall_request"].append(int(values[0]))
                figures["fall_logic"].append(int(values[1]))
            elif kind == "reg_rise":
                figures["rises"] += 1
                figures["power_up"] += int(values[0])
                figures["rise_request"].append(int(values[1]))
                figures["rise_logic"].append(int(values[2]))
                figures["rise_copy"].append(int(values[4]))
                if int(values[3]) >= 0:
                    figures["rise_take"].append(int(values[3]))
            elif kind == "start":
                start_class, in_bist, overtaken, offset, ack = values[0], values[1] == "1", values[2] == "1", \
                    int(values[3]), int(values[4])
                if start_class == "core_reset":
                    figures["ack_core"].append(ack)
                elif start_class == "after_reset":
                    figures["ack_reset"].append(ack)
                    figures["ack_reset_rise"].append((offset, offset + ack))
                elif overtaken:
                    figures["ack_overtaken"].append(ack)
                else:
                    figures["ack"].append(ack)
                    if in_bist:
                        figures["ack_in_bist"].append(ack)
            elif kind == "ready_low":
                figures["ready_low"].append(int(values[0]))
            elif kind == "hold":
                figures["hold"].append(int(values[0]))
            elif kind == "copy":
                if int(values[0]) >= 0:
                    figures["interval"].append(int(values[0]))
                if values[1] == "1" and float(values[2]) >= 0.0:
                    figures["copy_oldest"].append(float(values[2]))
                    figures["copy_newest"].append(float(values[3]))
            elif kind == "busy_rose":
                figures["core_resets"] += 1
                figures["busy_ns"].append(float(values[0]))
                figures["busy_edges"].append(int(values[1]))
            elif kind == "busy_set":
                figures["core_resets"] += 1
                figures["busy_set"] += 1
            elif kind == "cut":
                figures["cut"][values[0]] = figures["cut"].get(values[0], 0) + 1
            elif kind == "open":
                figures["open"].append(f"{values[0]} in {path}")
    if periods is None:
        return f"no period line in {path}"
    return None


def measured(low, high, unit, digits=0):
    if low == high:
        return f"{low:.{digits}f} {unit}"
    return f"{low:.{digits}f} to {high:.{digits}f} {unit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--plusargs", default="", help="the bench's period plusargs")
    parser.add_argument("--bench-runs", help="the bench's run list")
    parser.add_argument("--tests", nargs="+", default=[])
    parser.add_argument("--seeds", type=span, default=(1, 40))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--ack", type=span, default=(6, 8))
    parser.add_argument("--ack-after-reset", type=span, default=(6, 12))
    parser.add_argument("--early-take", type=int, default=9)
    parser.add_argument("--after-rise", type=span, default=(16, 17))
    parser.add_argument("--ack-core-reset", type=span, default=(1, 1))
    parser.add_argument("--ready-low", type=span, default=(6, 6))
    parser.add_argument("--reset-request", type=span, default=(2, 3))
    parser.add_argument("--reset-logic", type=span, default=(3, 4))
    parser.add_argument("--first-take", type=span, default=(4, 5))
    parser.add_argument("--first-copy", type=span, default=(8, 9))
    parser.add_argument("--interval", type=span, default=(3, 3))
    parser.add_argument("--copy-edges", type=float, default=6.0)
    parser.add_argument("--busy-edges", type=int, default=4)
    parser.add_argument("--hold", type=span, default=(5300, 6200))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not os.access(args.binary, os.X_OK):
        print(f"FAIL probe: no bench binary {args.binary}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    # Run the bench with at most args.jobs runs at a time
    runs = run_list(args)
    if not runs:
        print("FAIL probe: no runs given")
        sys.exit(1)
    print(f"Running {len(runs)} runs, {args.jobs} at a time, with {args.plusargs}", flush=True)
    began = time.time()
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args, index, group, plusargs) for index, (group, plusargs) in enumerate(runs)]
        for future in futures:
            result = future.result()
            results.append(result)
            verdict = "pass" if result["passed"] else "FAIL"
            print(f"probe {verdict:4} {result['seconds']:6.2f} s  {result['plusargs']}", flush=True)
            for line in result["failures"]:
                print(f"    {line}")
    elapsed = time.time() - began

    # Gather each group's probe lines
    errors = []
    groups = {}
    for result in results:
        if not result["passed"]:
            errors.append(f"{result['plusargs']} did not end BENCH PASS (exit {result['status']}), "
                          f"see {result['stem']}.log")
        figures = groups.setdefault(result["group"], empty_figures())
        figures["runs"] += 1
        if not os.path.exists(f"{result['stem']}.probe"):
            errors.append(f"{result['plusargs']} wrote no probe lines")
            continue
        problem = read_probe(f"{result['stem']}.probe", figures)
        if problem:
            errors.append(problem)

    periods = set().union(*(figures["periods"] for figures in groups.values()))
    if len(periods) != 1:
        print(f"FAIL probe: the runs report clock periods {sorted(periods)}, not one pair")
        sys.exit(1)
    clk_period, reg_period = periods.pop()
    print(f"Measured periods: clk {clk_period:.3f} ns, reg_clk {reg_period:.3f} ns")

    # INIT_STATUS.busy lands 2 to 3 clk periods plus 2 to 3 reg_clk periods after rst_n falls
    busy_low = 2 * clk_period + 2 * reg_period
    busy_high = 3 * clk_period + 3 * reg_period
    copy_high = args.copy_edges * reg_period

    def edges(window, unit="edges"):
        low, high = window
        if low == high:
            return f"{low} {unit[:-1] if low == 1 else unit}"
        return f"{low} to {high} {unit}"

    rows = [
        ("BIST start write to reg_ack", "ack", edges(args.ack), args.ack, "edges", 0, True),
        ("BIST start write just after a register reset", "ack_reset", f"up to {args.ack_after_reset[1]} edges",
         args.ack_after_reset, "edges", 0, False),
        ("BIST start write during a core reset", "ack_core", edges(args.ack_core_reset), args.ack_core_reset,
         "edge", 0, True),
        ("BIST start write to every ready low", "ready_low", edges(args.ready_low, "clk edges"), args.ready_low,
         "clk edges", 0, True),
        ("reg_rst_n falling to the request", "fall_request", edges(args.reset_request), args.reset_request,
         "edges", 0, True),
        ("reg_rst_n falling to reg_ack held low", "fall_logic", edges(args.reset_logic), args.reset_logic,
         "edges", 0, True),
        ("reg_rst_n rising to the request falling", "rise_request", edges(args.reset_request), args.reset_request,
         "edges", 0, True),
        ("reg_rst_n rising to the logic reset falling", "rise_logic", edges(args.reset_logic), args.reset_logic,
         "edges", 0, True),
        ("reg_rst_n rising to a held request taken", "rise_take", edges(args.first_take), args.first_take,
         "edges", 0, True),
        ("reg_rst_n rising to the first status copy", "rise_copy", edges(args.first_copy), args.first_copy,
         "edges", 0, True),
        ("Status copy interval", "interval", edges(args.interval), args.interval, "edges", 0, True),
        ("Change in core status to its copy", "copy", f"below {args.copy_edges:g} edges, {copy_high:.2f} ns",
         (0.0, copy_high), "ns", 2, True),
        ("rst_n falling to INIT_STATUS.busy in its copy", "busy_ns", f"{busy_low:.2f} to {busy_high:.2f} ns",
         (busy_low, busy_high), "ns", 2, True),
        ("rst_n falling to INIT_STATUS.busy, reg_clk edges", "busy_edges", f"by the {args.busy_edges}th edge",
         (1, args.busy_edges), "edges", 0, True),
        ("BIST holding the ports", "hold", edges(args.hold, "clk cycles"), args.hold, "clk cycles", 0, True),
    ]

    # Hold every figure to its window
    order = [name for name in ("bench", "seeds") if name in groups]
    if "seeds" not in groups:
        errors.append("no runs of the register tests, so no window has its samples")
    titles = {name: f"{groups[name]['runs']} runs" for name in order}
    table = []
    for title, key, window_text, (low, high), unit, digits, required in rows:
        cells = []
        for name in order:
            figures = groups[name]
            if key == "copy":
                values = figures["copy_oldest"]
                seen = values and measured(min(figures["copy_newest"]), max(values), unit, digits)
                outside = values and max(values) >= high
            else:
                values = figures[key]
                seen = values and measured(min(values), max(values), unit, digits)
                outside = values and (min(values) < low - 1e-9 or max(values) > high + 1e-9)
            cell = f"{seen}, {len(values):,}" if values else "none"
            if key == "ack" and figures["ack_in_bist"]:
                cell += f" ({len(figures['ack_in_bist']):,} while BIST runs)"
            cells.append(cell)
            if outside:
                errors.append(f"{title}: {seen} in the {titles[name]}, outside the window ({window_text})")
            if required and name == "seeds" and not values:
                errors.append(f"{title}: no sample in the {titles[name]}")
        table.append([title, window_text] + cells)

    # Windows that a run left open were never measured
    for name in order:
        for item in groups[name]["open"]:
            errors.append(f"a window was still open at the end of the run: {item}")

    # Starts taken by the early edges after a register reset
    for name in order:
        early = [rise for offset, rise in groups[name]["ack_reset_rise"] if 0 <= offset <= args.early_take]
        if early and (min(early) < args.after_rise[0] or max(early) > args.after_rise[1]):
            errors.append(f"a start taken by edge {args.early_take} after a register reset was acknowledged at "
                          f"edge {min(early)} to {max(early)} after the rise in the {titles[name]}, outside "
                          f"{args.after_rise[0]} to {args.after_rise[1]}")

    header = ["Window", "Interface"] + [titles[name] for name in order]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    print()
    for row in [header, ["-" * width for width in widths]] + table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    for name in order:
        figures = groups[name]
        cut = ", ".join(f"{key} {number}" for key, number in sorted(figures["cut"].items())) or "none"
        print(f"{titles[name]}: {figures['falls']} register reset falls, {figures['rises']} rises "
              f"({figures['power_up']} at power-up), {len(figures['rise_take'])} held requests; "
              f"{figures['core_resets']} core resets, the busy copy rose at {len(figures['busy_ns'])}; "
              f"{len(figures['ack_overtaken'])} starts overtaken by a core reset; cut short: {cut}")
    print(f"Run time {elapsed:.1f} s")

    for error in errors:
        print(f"FAIL probe: {error}")
    if errors:
        sys.exit(1)
    print(f"PASS probe: {len(results)} runs, every window within the interface document's, "
          f"clk {clk_period:.3f} ns, reg_clk {reg_period:.3f} ns")


if __name__ == "__main__":
    main()
