# Scan chain trace through a flat netlist

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")
PASSING = re.compile(r"^(BUF|HB\d|INV)")


class Netlist:
    def __init__(self, text):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        body = text[text.index(");", text.index("module ")) + 2:]
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
                continue
            name = name.lstrip("\\")
            self.masters[name] = master
            pins = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(connections) if net}
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin not in ("Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"):
                    self.loads.setdefault(net, []).append((name, pin))

    def is_scan_flop(self, name):
        return self.masters[name].startswith("SDF")

    # Follow a net through buffers and inverters to scan inputs and scan outputs
    def next_stops(self, net, inverted):
        stops = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                stops.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                master = self.masters[name]
                if pin == "SI" and self.is_scan_flop(name):
                    stops.append(("flop", name, inverted))
                elif pin == "A" and PASSING.match(master) and "Y" in self.pins[name]:
                    pending.append((self.pins[name]["Y"], inverted ^ master.startswith("INV")))
        return stops

    # Trace chain k from scan_in[k]; gives (flops, inverted, problem)
    def trace(self, chain):
        net, inverted, flops, visited = f"scan_in[{chain}]", False, [], set()
        while True:
            stops = self.next_stops(net, inverted)
            if not stops:
                return flops, inverted, f"broken after {len(flops)} flops at net {net}"
            if len(stops) > 1:
                return flops, inverted, f"forks after {len(flops)} flops at net {net}: {', '.join(stop[1] for stop in stops[:4])}"
            kind, name, inverted = stops[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return flops, inverted, f"ends at {name}"
                return flops, inverted, None
            if name in visited:
                return flops, inverted, f"loops at {name}"
            visited.add(name)
            flops.append(name)
            net = self.pins[name].get("QN") or self.pins[name].get("Q")
            if not net:
                return flops, inverted, f"{name} has no output net"
            inverted ^= "QN" in self.pins[name]
