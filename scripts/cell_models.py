#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Write run-time copies of the kit's cell models for every threshold flavor.")
parser.add_argument("--kit", required=True, help="the kit's stdcell model folder")
parser.add_argument("--out", required=True, help="folder for the copies")
parser.add_argument("--clock-to-q", default="0.0001", help="flip-flop and latch output delay in ns")
arguments = parser.parse_args()

kit = pathlib.Path(arguments.kit)
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
if len(sources) != 5:
    sys.exit(f"FAIL cell models: expected 5 RVT model files in {kit}, found {len(sources)}")
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

primitive = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
sequential = re.compile(r"^(module\s+(DFF|SDF|DHL|DLL)\w*.*?^endmodule)", re.S | re.M)
output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

# Delay the register outputs by 0.1 ps, since the clock tree has no delay
# in a netlist simulation and a register clocked a few buffers later would
# otherwise take its neighbour's new value. The delay stays below the
# bench's 0.5 ps window for outputs at the clock edge.
def delay_registers(text):
    return sequential.sub(lambda match: output_buffer.sub(rf"\1buf #{arguments.clock_to_q} (\2, \3);", match.group(1)), text)

written = []
for flavor in ("R", "L", "SL"):
    for source in sources:
        text = source.read_text()
        text = delay_registers(text).replace("`timescale 1ns/10ps", "`timescale 1ns/100fs")
        if flavor != "R":
            text = primitive.sub("", text)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
        target = out / source.name.replace("_RVT_", f"_{flavor}VT_")
        target.write_text(text)
        written.append(target)

(out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
delayed = len(re.findall(rf"buf #{re.escape(arguments.clock_to_q)} ", "".join(path.read_text() for path in written)))
print(f"Wrote {len(written)} model files for flavors R, L and SL into {out}, {delayed} register outputs delayed by {arguments.clock_to_q} ns")
