#!/usr/bin/env python3
# Netlist patch for the write-cache reads

"""Write the Tcl patch that turns the start layout's netlist into the patched RTL's.

The patched RTL reads zero past the write cache's last entry. Two steps
derive the change, and the equivalence check proves the result:

1. Reads at a registered index (the head's row, the second place's row and
   half) are each one multiplexer in the netlist. The net whose support is
   exactly the index registers and one bit's entries, and which carries the
   entry at every index in range, true or inverted, is gated with a decode of
   the indexes past the last entry. A read that gives zero there already is
   left alone.
2. Any register whose next state still differs from the patched synthesis
   (found by simulating both netlists from the same random register states)
   gets the fan-in cone of its synthesized twin, copied down to nets that the
   layout already carries. Gates that nothing reads any more are removed.
"""

import argparse
import gzip
import itertools
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from netlist_trace import INSTANCE, CONNECTION  # noqa: E402

OUTPUT_PINS = ("Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK")
SEQUENTIAL = ("SDF", "DFF", "ASYNC", "ICG", "DHL", "DLL", "fakeram")
PASSIVE = ("FILLER", "DECAP", "TAPCELL")
MEMORIES = ("u_l1_0", "u_l1_1", "u_l1_2", "u_l1_3")
GATE_CELLS = {
    "and": "AND2x2_ASAP7_75t_R",
    "or": "OR2x2_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    2: "NOR2x1_ASAP7_75t_R",
    3: "NOR3x1_ASAP7_75t_R",
}
WIDTH = 4096


# Parse the cells' output functions from the Liberty files
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                block = block[:block.find("timing")] if "timing" in block else block
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", block)
                # Sequential cells are sources, and their functions are not read
                if direction and direction.group(1) == "output" and function and not re.search(r"\bIQN?\b", function.group(1)):
                    functions.setdefault(match.group(1), {})[pin.group(1)] = compile_function(function.group(1))
    return functions


# Turn a Liberty function into a bit-parallel Python expression
def compile_function(expression):
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", expression):
        raise SystemExit(f"derive_patch: cannot read the function {expression}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    text = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m.group(0)}']", expression)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    code = compile(f"({text}) & MASK", expression, "eval")
    return names, code


class Netlist:
    def __init__(self, path, functions):
        text = pathlib.Path(path).read_text()
        header = text[text.index("module "):text.index(");", text.index("module ")) + 2]
        self.ports = [p.strip().lstrip("\\") for p in header[header.index("(") + 1:-2].split(",")]
        self.outputs = set()
        for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
            name = match.group(4).lstrip("\\")
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.outputs.add(f"{name}[{bit}]")
            else:
                self.outputs.add(name)
        self.functions = functions
        self.masters = {}
        self.pins = {}
        body = text[text.index(");", text.index("module ")) + 2:]
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
                continue
            name = name.lstrip("\\")
            self.masters[name] = master
            self.pins[name] = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(connections) if net}
        self.assigns = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns[left.lstrip("\\")] = right.lstrip("\\")
        self.read_by_assign = set(self.assigns.values()) | self.outputs
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_sequential(self, name):
        return self.masters[name].startswith(SEQUENTIAL)

    def inputs(self, name):
        return {pin: net for pin, net in self.pins[name].items() if pin not in OUTPUT_PINS}

    # Register output net and pin
    def register_output(self, name):
        for pin in ("QN", "Q"):
            if pin in self.pins[name]:
                return self.pins[name][pin], pin
        raise SystemExit(f"derive_patch: register {name} has no output")

    # Registers and ports that a net depends on, or None beyond a few
    def support(self, net, memo, limit=16):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in memo:
                pending.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.is_sequential(driver[0]):
                memo[current] = frozenset([driver[0] if driver else current])
                pending.pop()
                continue
            missing = [n for n in self.inputs(driver[0]).values() if n not in memo]
            if missing:
                pending.extend(missing)
                continue
            result = set()
            for n in self.inputs(driver[0]).values():
                if memo[n] is None:
                    result = None
                    break
                result |= memo[n]
            memo[current] = None if result is None or len(result) > limit else frozenset(result)
            pending.pop()
        return memo[net]

    # Simulate from given source values; a source is a register, a macro pin or a port
    def simulate(self, source, constants):
        values = {}
        mask = (1 << WIDTH) - 1

        def source_value(net):
            driver = self.driver.get(net)
            if driver is None:
                name = self.assigns.get(net, net)
                if name in constants:
                    return constants[name]
                if name in ("1'b0",):
                    return 0
                if name in ("1'b1",):
                    return mask
                return source(("port", name))
            name, pin = driver
            master = self.masters[name]
            if master.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL")):
                state = source(("register", name))
                return state ^ mask if pin == "QN" else state
            return source(("pin", name, pin))

        for net in list(self.driver) + list(self.loads):
            if net in values:
                continue
            pending = [net]
            while pending:
                current = pending[-1]
                if current in values:
                    pending.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None or self.is_sequential(driver[0]):
                    values[current] = source_value(current)
                    pending.pop()
                    continue
                name, pin = driver
                ins = self.inputs(name)
                missing = [n for n in ins.values() if n not in values]
                if missing:
                    pending.extend(missing)
                    continue
                names, code = self.functions[self.masters[name]][pin]
                values[current] = eval(code, {"MASK": mask}, {"v": {p: values[ins[p]] for p in names}})
                pending.pop()
        return values


def registers(netlist, memory, field):
    pattern = re.compile(re.escape(f"{memory}.{field}[") + r"(\d+)\]\$")
    found = {}
    for name in netlist.masters:
        match = pattern.match(name)
        if match:
            found[int(match.group(1))] = name
    return found


# Values of an index past the last entry, as one cube of fixed bits
def out_of_range_cube(index_map, width, depth):
    values = [v for v in range(1 << width) if index_map(v) >= depth]
    fixed = {}
    for bit in range(width):
        bits = {(v >> bit) & 1 for v in values}
        if len(bits) == 1:
            fixed[bit] = bits.pop()
    if len(values) != 1 << (width - len(fixed)):
        raise SystemExit("derive_patch: the indexes past the last entry are not one cube")
    return values, fixed


class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.lines = []
        self.added = []
        self.removed = []
        self.nets = []
        self.summary = []

    def instance(self, name, master):
        self.lines.append(f"make_instance {{{name}}} {master}")
        self.netlist.masters[name] = master
        self.netlist.pins[name] = {}
        self.added.append(name)

    def net(self, name):
        self.lines.append(f"make_net {{{name}}}")
        self.nets.append(name)

    def connect(self, net, name, pin):
        self.lines.append(f"connect_pin {{{net}}} {{{name}/{pin}}}")
        self.netlist.pins[name][pin] = net

    def disconnect(self, net, name, pin):
        self.lines.append(f"disconnect_pin {{{net}}} {{{name}/{pin}}}")
        del self.netlist.pins[name][pin]

    def remove(self, name):
        for pin, net in list(self.netlist.pins[name].items()):
            self.disconnect(net, name, pin)
        self.lines.append(f"delete_instance {{{name}}}")
        del self.netlist.pins[name]
        del self.netlist.masters[name]
        self.removed.append(name)


# Step 1: gate each read multiplexer with the decode of the indexes past the end
def gate_reads(netlist, patch, depth):
    width = (depth - 1).bit_length()
    reads = [
        ("head_row", "head_index", "entry_row", 8, 8),
        ("second_row", "second_index", "entry_row", 8, 8),
        ("second_half", "second_index", "entry_half", 1, 1),
    ]
    memo = {}
    by_support = {}
    for net, (driver, _) in netlist.driver.items():
        if not netlist.is_sequential(driver):
            support = netlist.support(net, memo)
            if support is not None:
                by_support.setdefault(support, []).append(net)

    # Value of a net from a few registers, one at a time
    def value(net, state, cache):
        if net in cache:
            return cache[net]
        name, pin = netlist.driver[net]
        if netlist.is_sequential(name):
            result = state[name] ^ (1 if pin == "QN" else 0)
        else:
            names, code = netlist.functions[netlist.masters[name]][pin]
            ins = netlist.inputs(name)
            result = eval(code, {"MASK": 1}, {"v": {p: value(ins[p], state, cache) for p in names}})
        cache[net] = result
        return result

    for memory in MEMORIES:
        short = memory.replace("u_", "")
        decodes = {}
        for read, index_field, entry_field, stride, bits in reads:
            index_registers = registers(netlist, memory, index_field)
            entry_registers = registers(netlist, memory, entry_field)
            if sorted(index_registers) != list(range(width)):
                raise SystemExit(f"derive_patch: {memory}.{index_field} has bits {sorted(index_registers)}")
            for bit in range(bits):
                entries = [entry_registers[i * stride + bit] for i in range(depth)]
                wanted = frozenset([index_registers[b] for b in range(width)] + entries)
                label = f"{memory}.{read}[{bit}]"

                # Find the nets that carry the read at every index in range
                matches = []
                for net in by_support.get(wanted, []):
                    polarity = None
                    past_end = set()
                    for assignment in itertools.product((0, 1), repeat=width + depth):
                        state = {index_registers[b]: assignment[b] for b in range(width)}
                        state.update({entries[i]: assignment[width + i] for i in range(depth)})
                        index = sum(assignment[b] << b for b in range(width))
                        result = value(net, state, {})
                        if index < depth:
                            flip = result ^ assignment[width + index]
                            if polarity is None:
                                polarity = flip
                            elif polarity != flip:
                                polarity = -1
                                break
                        else:
                            past_end.add(result)
                    if polarity in (0, 1):
                        matches.append((net, polarity, past_end))
                if not matches:
                    patch.summary.append(f"{label}: no single multiplexer, left to step 2")
                    continue

                # Take the match that no other match feeds
                matched = {m[0] for m in matches}
                roots = [m for m in matches if not (set(netlist.inputs(netlist.driver[m[0]][0]).values()) & matched)]
                if len(roots) != 1:
                    raise SystemExit(f"derive_patch: {label} has {len(roots)} independent nets")
                net, polarity, past_end = roots[0]
                if past_end == {polarity}:
                    patch.summary.append(f"{label}: {net} reads zero past the last entry already")
                    continue

                # Decode the indexes past the last entry once for each index register
                if index_field not in decodes:
                    values, fixed = out_of_range_cube(lambda v: v, width, depth)
                    stem = f"eco_{short}_{index_field}"
                    terms = []
                    for b, level in sorted(fixed.items()):
                        # The NOR takes each literal's complement, which a QN output of a bit that must be 1 gives
                        output, pin = netlist.register_output(index_registers[b])
                        if (level == 1) == (pin == "QN"):
                            terms.append(output)
                        else:
                            inverter = f"{stem}_bit{b}_n"
                            patch.instance(inverter, GATE_CELLS["inv"])
                            patch.net(f"{inverter}_out")
                            patch.connect(output, inverter, "A")
                            patch.connect(f"{inverter}_out", inverter, "Y")
                            terms.append(f"{inverter}_out")
                    past = f"{stem}_past"
                    patch.instance(past, GATE_CELLS[len(terms)])
                    patch.net(f"{past}_out")
                    for term, pin in zip(terms, ("A", "B", "C")):
                        patch.connect(term, past, pin)
                    patch.connect(f"{past}_out", past, "Y")
                    decodes[index_field] = {"past": f"{past}_out", "within": None, "stem": stem}
                    patch.summary.append(f"{memory}.{index_field}: past the last entry at {values}")
                decode = decodes[index_field]
                if polarity == 0 and decode["within"] is None:
                    within = f"{decode['stem']}_within"
                    patch.instance(within, GATE_CELLS["inv"])
                    patch.net(f"{within}_out")
                    patch.connect(decode["past"], within, "A")
                    patch.connect(f"{within}_out", within, "Y")
                    decode["within"] = f"{within}_out"

                # Gate the read and move its loads to the gate
                gate = f"eco_{short}_{read}_{bit}"
                loads = list(netlist.loads.get(net, []))
                patch.instance(gate, GATE_CELLS["and" if polarity == 0 else "or"])
                patch.net(f"{gate}_out")
                for load, pin in loads:
                    patch.disconnect(net, load, pin)
                    patch.connect(f"{gate}_out", load, pin)
                patch.connect(net, gate, "A")
                patch.connect(decode["past"] if polarity else decode["within"], gate, "B")
                patch.connect(f"{gate}_out", gate, "Y")
                netlist.index()
                kind = "inverted " if polarity else ""
                patch.summary.append(f"{label}: {kind}read on {net} ({len(loads)} loads), gated by {gate}")


# Step 2: copy the cones of the registers that still differ from the patched synthesis
def copy_cones(layout, synthesis, patch, constants):
    generator = random.Random(1)
    sources = {}

    def source(key):
        if key not in sources:
            sources[key] = generator.getrandbits(WIDTH)
        return sources[key]

    # Share the sources by name: registers, ports, and macro output pins
    values_layout = layout.simulate(source, constants)
    values_synthesis = synthesis.simulate(source, constants)
    mask = (1 << WIDTH) - 1

    changed = []
    for name in sorted(synthesis.masters):
        if not synthesis.masters[name].startswith(("DFF", "SDF")):
            continue
        if name not in layout.masters:
            raise SystemExit(f"derive_patch: register {name} of the synthesis is not in the layout")
        if values_synthesis[synthesis.pins[name]["D"]] != values_layout[layout.pins[name]["D"]]:
            changed.append(name)
    patch.summary.append(f"registers whose next state differs after step 1: {len(changed)}")

    # Nets of the layout by value, preferring true polarity
    by_value = {}
    for net, value in values_layout.items():
        driver = layout.driver.get(net)
        if driver and layout.masters[driver[0]].startswith(("ICG",)):
            continue
        if value in (0, mask):
            continue
        by_value.setdefault(value, net)

    copied = {}
    replaced = []

    def build(net):
        value = values_synthesis[net]
        if value in by_value:
            return by_value[value]
        if net in copied:
            return copied[net]
        driver = synthesis.driver.get(net)
        if driver is None or synthesis.is_sequential(driver[0]):
            raise SystemExit(f"derive_patch: no layout net carries {net}")
        name, pin = driver
        copy = f"eco_{name.lstrip('_').replace('.', '_')}"
        inputs = {p: build(n) for p, n in synthesis.inputs(name).items()}
        patch.instance(copy, synthesis.masters[name])
        output = f"eco_net_{net.lstrip('_').replace('.', '_')}"
        patch.net(output)
        for p, n in inputs.items():
            patch.connect(n, copy, p)
        patch.connect(output, copy, pin)
        copied[net] = output
        return output

    print(f"derive_patch: {len(changed)} registers differ; copying their cones")
    for name in changed:
        new = build(synthesis.pins[name]["D"])
        old = layout.pins[name]["D"]
        replaced.append(old)
        patch.disconnect(old, name, "D")
        patch.connect(new, name, "D")
        patch.summary.append(f"{name}: next state from the patched synthesis's cone")
    layout.index()

    # Remove the gates that nothing reads any more, from the old inputs back
    print(f"derive_patch: {len(patch.added)} cells added; removing the gates that nothing reads")
    pending = [layout.driver[net][0] for net in replaced if net in layout.driver]
    while pending:
        name = pending.pop()
        if name not in layout.masters:
            continue
        master = layout.masters[name]
        if layout.is_sequential(name) or master.startswith(PASSIVE) or name in patch.added:
            continue
        outputs = [n for p, n in layout.pins[name].items() if p in OUTPUT_PINS]
        if outputs and not any(layout.loads.get(n) or n in layout.read_by_assign for n in outputs):
            inputs = list(layout.inputs(name).values())
            patch.remove(name)
            for net in inputs:
                layout.loads[net] = [(n, p) for n, p in layout.loads.get(net, []) if n != name]
                if net in layout.driver:
                    pending.append(layout.driver[net][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the start layout's netlist")
    parser.add_argument("--synthesis", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    print(f"derive_patch: reading {args.netlist}")
    layout = Netlist(args.netlist, functions)
    print(f"derive_patch: reading {args.synthesis}")
    synthesis = Netlist(args.synthesis, functions)
    patch = Patch(layout)

    print("derive_patch: step 1, gating the read multiplexers")
    gate_reads(layout, patch, args.depth)
    print("derive_patch: step 2, comparing next states with the patched synthesis")
    copy_cones(layout, synthesis, patch, {"scan_en": 0})

    header = [
        "# Write-cache reads past the last entry",
        "",
        f"# Generated by eco/derive_patch.py from the netlist of the start layout and the",
        f"# patched RTL's synthesis, depth {args.depth}; regenerate rather than edit.",
        f"# {len(patch.added)} cells and {len(patch.nets)} nets added, {len(patch.removed)} cells removed.",
    ]
    header += [f"#   {line}" for line in patch.summary]
    pathlib.Path(args.out).write_text("\n".join(header + [""] + patch.lines) + "\n")
    for line in patch.summary:
        print(f"derive_patch: {line}")
    print(f"derive_patch: {len(patch.added)} cells and {len(patch.nets)} nets added, "
          f"{len(patch.removed)} cells removed; wrote {args.out}")


if __name__ == "__main__":
    main()
