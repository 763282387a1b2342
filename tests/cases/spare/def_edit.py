# Small edits of a DEF and a netlist for the spare checks' bad inputs

import re

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


# Split a DEF into its lines, with each statement of COMPONENTS and NETS
# found: {name: (first line, last line)} and each net's connections
class Def:
    def __init__(self, path):
        self.lines = open(path).read().splitlines(keepends=True)
        self.components = {}
        self.placements = {}
        self.nets = {}
        self.connections = {}
        self.headers = {}
        section = None
        current = None
        wiring = False
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                self.headers[section] = number
                continue
            if words[:2] == ["END", section]:
                section = current = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                current = unescape(words[1])
                if section == "COMPONENTS":
                    self.components[current] = [number, number, words[2]]
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if match:
                        self.placements[current] = (int(match.group(2)), int(match.group(3)), match.group(4))
                else:
                    self.nets[current] = [number, number]
                    self.connections[current] = []
                    wiring = False
                    line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
            if current is None:
                continue
            (self.components if section == "COMPONENTS" else self.nets)[current][1] = number
            # Connections come before the first '+', routing after it
            if section == "NETS" and not wiring:
                head = line.split("+", 1)[0]
                self.connections[current] += [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
                wiring = "+" in line

    def masters(self):
        return {name: entry[2] for name, entry in self.components.items()}

    def net_of(self, inst, pin):
        if not hasattr(self, "_pins"):
            self._pins = {member: net for net, members in self.connections.items() for member in members}
        return self._pins.get((inst, pin))

    # Drop whole statements and set the section counts
    def write(self, path, drop_components=(), drop_nets=(), replace=None, add_nets=()):
        dropped = set()
        for name in drop_components:
            first, last = self.components[name][:2]
            dropped.update(range(first, last + 1))
        for name in drop_nets:
            first, last = self.nets[name]
            dropped.update(range(first, last + 1))
        lines = list(self.lines)
        for number, text in (replace or {}).items():
            lines[number] = text
        counts = {"COMPONENTS": len(self.components) - len(drop_components),
                  "NETS": len(self.nets) - len(drop_nets) + len(add_nets)}
        with open(path, "w") as stream:
            for number, line in enumerate(lines):
                if number in dropped:
                    continue
                for section, header in self.headers.items():
                    if number == header:
                        line = f"{section} {counts[section]} ;\n"
                if number == self.headers["NETS"]:
                    stream.write(line)
                    for net in add_nets:
                        stream.write(net)
                    continue
                stream.write(line)


def instance_pattern(name):
    return re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);\n", re.S | re.M)
