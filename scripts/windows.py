#!/usr/bin/env python3
"""Register-port windows of the interface document, by a directed bench."""

import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"FAIL windows: {message}")
    sys.exit(1)


def span(text):
    low, high = text.split(":")
    return int(low), int(high)


def build(args, name, rtl):
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(args.models + rtl + ["scripts/windows_tb.sv"]) + "\n")
    log = os.path.join(folder, "build.log")
    print(f"Building the {name} bench, log {log}", flush=True)
    command = args.verilator.split() + [
        "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        *[f"-D{define}" for define in args.define], "--top-module", "windows_tb",
        "-Mdir", os.path.join(folder, "obj"), "-f", files]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the {name} bench did not build (exit {status}), see {log}")
    return os.path.join(folder, "obj", "Vwindows_tb")


def run(args, name, binary, seed):
    log = os.path.join(args.out, name, f"seed_{seed}.log")
    command = [binary, f"+period_ns={args.period_ns}", f"+reg_period_ns={args.reg_period_ns}",
               f"+trials={args.trials}", f"+seed={seed}"]
    print(f"Running {name} seed {seed}: {' '.join(command[1:])}", flush=True)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{name} seed {seed} did not end within {args.timeout} s, see {log}")
    if status != 0:
        fail(f"{name} seed {seed} ended with exit {status}, see {log}")
    return log


def read(log):
    figures = {"normal": {}, "after": {}, "interval": {}, "offset": {}, "copy": None, "trials": None}
    patterns = [
        (re.compile(r"WINDOW clk [\d.]+ ns, reg_clk [\d.]+ ns, (\d+) trials$"), "trials"),
        (re.compile(r"WINDOW normal ack (\d+) edges: (\d+)$"), "normal"),
        (re.compile(r"WINDOW after reset ack (\d+) edges: (\d+)$"), "after"),
        (re.compile(r"WINDOW capture interval (\d+) edges: (\d+)$"), "interval"),
        (re.compile(r"WINDOW copy latency ([\d.]+) to ([\d.]+) ns$"), "copy"),
        (re.compile(r"WINDOW after reset take (-?\d+) ack (\d+): (\d+)$"), "offset"),
    ]
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("WINDOW"):
                continue
            for pattern, key in patterns:
                match = pattern.match(line)
                if not match:
                    continue
                if key == "trials":
                    figures["trials"] = int(match.group(1))
                elif key == "copy":
                    figures["copy"] = (float(match.group(1)), float(match.group(2)))
                elif key == "offset":
                    pair = (int(match.group(1)), int(match.group(2)))
                    figures["offset"][pair] = int(match.group(3))
                else:
                    figures[key][int(match.group(1))] = int(match.group(2))
                break
            else:
                fail(f"unparsed line in {log}: {line}")
    return figures


def check(args, name, seed, figures):
    errors = []
    if figures["trials"] is None or figures["copy"] is None:
        return [f"{name} seed {seed} printed no figures"]
    count = sum(figures["normal"].values()) + sum(figures["after"].values())
    if count != figures["trials"]:
        errors.append(f"{count} acknowledges counted in {figures['trials']} trials")
    bounds = [("BIST start acknowledge", figures["normal"], args.ack),
              ("BIST start acknowledge after a register reset", figures["after"], args.ack_after_reset),
              ("status copy interval", figures["interval"], args.interval)]
    for title, table, (low, high) in bounds:
        if not table:
            errors.append(f"no {title} was seen")
            continue
        seen = f"{min(table)} to {max(table)} edges"
        if min(table) < low or max(table) > high:
            errors.append(f"{title} {seen}, outside {low} to {high}")
        else:
            print(f"  {name} seed {seed}: {title} {seen}, within {low} to {high}")
    low, high = args.after_rise
    early = {pair: number for pair, number in figures["offset"].items() if 0 <= pair[0] <= args.early_take}
    if not early:
        errors.append(f"no start was taken by edge {args.early_take} after the register reset")
    else:
        edges = sorted({take + ack for take, ack in early})
        if edges[0] < low or edges[-1] > high:
            errors.append(f"a start taken by edge {args.early_take} after the register reset was acknowledged "
                          f"at edges {edges}, outside {low} to {high}")
        else:
            print(f"  {name} seed {seed}: starts taken by edge {args.early_take} after the register reset "
                  f"acknowledged at edge {edges[0]} to {edges[-1]}, within {low} to {high}")
    latest = figures["copy"][1] / args.reg_period_ns
    if latest >= args.copy_edges:
        errors.append(f"status copy latency {figures['copy'][1]:.3f} ns, {latest:.2f} reg_clk periods, "
                      f"not below {args.copy_edges}")
    else:
        print(f"  {name} seed {seed}: status copy latency {figures['copy'][0]:.3f} to {figures['copy'][1]:.3f} ns, "
              f"{latest:.2f} reg_clk periods, below {args.copy_edges}")
    return [f"{name} seed {seed}: {error}" for error in errors]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=["tb/fakeram_256x128.sv", "tb/icg_model.sv"])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--late-sync", default="scripts/windows_sync_late.sv",
                        help="a synchronizer model whose first flop may resolve an edge late; empty for none")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--reg-period-ns", type=float,
                        help="default as in the testbench, 4.0025 core periods")
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--ack", type=span, default=(6, 8))
    parser.add_argument("--ack-after-reset", type=span, default=(6, 12))
    parser.add_argument("--early-take", type=int, default=9)
    parser.add_argument("--after-rise", type=span, default=(16, 17))
    parser.add_argument("--interval", type=span, default=(3, 3))
    parser.add_argument("--copy-edges", type=float, default=6.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.reg_period_ns is None:
        args.reg_period_ns = round(4.0 * args.period_ns * 1.0025, 6)

    variants = [("rtl", args.rtl)]
    if args.late_sync:
        late = [args.late_sync if os.path.basename(path) == "mpt_sync.sv" else path for path in args.rtl]
        if late == args.rtl:
            fail("no mpt_sync.sv in the RTL to replace with the late model")
        variants.append(("late_sync", late))

    errors = []
    for name, rtl in variants:
        binary = build(args, name, rtl)
        for seed in args.seeds:
            errors += check(args, name, seed, read(run(args, name, binary, seed)))
    for error in errors:
        print(f"FAIL windows: {error}")
    if errors:
        sys.exit(1)
    print(f"PASS windows: {len(variants)} variants, {len(args.seeds)} seeds, {args.trials} trials each, "
          f"clk {args.period_ns} ns, reg_clk {args.reg_period_ns} ns")


if __name__ == "__main__":
    main()
