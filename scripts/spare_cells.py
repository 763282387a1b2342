# Spare cells recognised by their connections, in a DEF or a netlist
#
# The specification, section "Spare cells", recognises a spare by what it is
# connected to and not by its name or cell: a cell whose inputs sit on tie
# cells' nets and whose outputs drive nothing. A spare that a later fix puts
# into use therefore counts as logic. A tie cell whose every load is a spare,
# or that has no load, belongs to the reserve. The spares tied to one pair of
# tie cells form a cluster, whose centre is its cells' mean location.

import pathlib
import re
import subprocess

from netlist_trace import Netlist

TIE = re.compile(r"^TIE(HI|LO)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


# Cell sizes, pin directions and sites from LEF files
class Library:
    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        for path in paths:
            self._read(pathlib.Path(path))

    def _read(self, path):
        master = pin = site = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1])
                self.masters[master.name] = master
                pin = None
            elif words[0] == "SITE" and len(words) > 1 and master is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1:
                if master and words[1] == master.name:
                    master = None
                elif pin and words[1] == pin:
                    pin = None
                elif words[1] == site:
                    site = None
            elif site and words[0] == "SIZE":
                self.sites[site] = (float(words[1]), float(words[3]))
            elif master and pin is None:
                if words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS":
                    master.block = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INOUT", "SIGNAL"]
            elif master and pin:
                if words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif words[0] == "USE":
                    master.pins[pin][1] = words[1]


def unescape(name):
    return name.replace("\\", "")


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


# The parts of a DEF that the spare checks read: placement, connections,
# rows and the soft blockages over the channels, in um
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.components = {}
        self.nets = {}
        self.rows = []
        self.channels = []
        self.die = None
        section = None
        net = None
        wiring = False
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "PINS", "SPECIALNETS"):
                        section = words[0]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif words[0] == "ROW":
                        # ROW name site x y orient DO nx BY ny STEP sx sy
                        self.rows.append((words[2], int(words[3]) / self.units, int(words[4]) / self.units, words[5],
                                          int(words[7]), int(words[9]), int(words[11]) / self.units,
                                          int(words[12]) / self.units))
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    name, master = unescape(words[1]), words[2]
                    status, x, y, orient = "UNPLACED", None, None, None
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                            status = word
                            x = int(words[index + 2]) / self.units
                            y = int(words[index + 3]) / self.units
                            orient = words[index + 5]
                    self.components[name] = Component(name, master, status, x, y, orient)
                elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "SOFT" in words:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.channels.append([value / self.units for value in numbers[:4]])
                elif section == "NETS":
                    if words[0] == "-":
                        net = unescape(words[1])
                        self.nets[net] = []
                        wiring = False
                        words = words[2:]
                    if net is None:
                        continue
                    # Connections come before the first '+', routing after it
                    text = " ".join(words)
                    if not wiring:
                        head = text.split("+", 1)[0].split(";", 1)[0]
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                            self.nets[net].append(("PIN" if inst == "PIN" else unescape(inst), unescape(pin)))
                        if "+" in text:
                            wiring = True
                    if text.rstrip().endswith(";"):
                        net = None


# Connections of a DEF or a netlist, with each pin's direction from the LEF
class Design:
    def __init__(self, masters, pins, ports, library, source):
        self.masters = masters
        self.pins = pins
        self.ports = ports
        self.library = library
        self.source = source
        self.members = {}
        self._ties = {}
        for name, connections in pins.items():
            for pin, net in connections.items():
                self.members.setdefault(net, []).append((name, pin))
        unknown = sorted({master for master in masters.values() if master not in library.masters})
        if unknown:
            raise ValueError(f"{source} uses cells that no LEF gives: {', '.join(unknown[:5])}")

    @classmethod
    def from_layout(cls, layout, library):
        masters = {name: component.master for name, component in layout.components.items()}
        pins = {name: {} for name in masters}
        ports = set()
        for net, members in layout.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    ports.add(net)
                elif inst in pins:
                    pins[inst][pin] = net
                else:
                    raise ValueError(f"{layout.path}: net {net} names {inst}, which is no component")
        return cls(masters, pins, ports, library, layout.path)

    @classmethod
    def from_netlist(cls, path, library, text=None, netlist=None):
        text = text if text is not None else pathlib.Path(path).read_text(errors="replace")
        netlist = netlist or Netlist(text)
        header = text[:text.index(");", text.index("module ")) + 2]
        body = text[len(header):]
        outputs = set()
        for match in re.finditer(r"^\s*(output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
            outputs.update(unescape(name).strip() for name in match.group(3).split(","))
        ports = {net for net in netlist.loads} | {net for pins in netlist.pins.values() for net in pins.values()}
        ports = {net for net in ports if net.split("[")[0] in outputs}
        return cls(dict(netlist.masters), netlist.pins, ports, library, path)

    def direction(self, inst, pin):
        return self.library.masters[self.masters[inst]].pins.get(pin, ["INOUT", "SIGNAL"])[0]

    def is_tie(self, inst):
        return bool(TIE.match(self.masters[inst]))

    # The tie cell driving a net, if a tie cell drives it
    def tie_of(self, net):
        if net not in self._ties:
            self._ties[net] = next((inst for inst, pin in self.members.get(net, [])
                                    if self.is_tie(inst) and self.direction(inst, pin) == "OUTPUT"), None)
        return self._ties[net]

    # Pins on a net other than the given one, ports included
    def loads_beside(self, net, inst, pin):
        others = [(name, other) for name, other in self.members.get(net, []) if (name, other) != (inst, pin)]
        if net in self.ports:
            others.append(("PORT", net))
        return others


class Spares:
    def __init__(self, design, locate=None):
        self.design = design
        self.spares = {}        # name -> master
        self.open_inputs = {}   # name -> inputs on no net
        self.tied_loaded = []   # (name, pin, net): every input tied, yet an output drives a load
        self.ties = {}          # tie cell -> its net
        self.reserve = set()    # tie cells whose every load is a spare, or with no load
        self.clusters = []      # each: {"spares": [...], "ties": [...]}, where places are given
        self.logic_ties = []   # tie cells that hold spares and drive logic too
        self._recognise()
        if locate:
            self._cluster(locate)

    def _recognise(self):
        design = self.design
        for name, master_name in design.masters.items():
            master = design.library.masters[master_name]
            if master.block or design.is_tie(name):
                continue
            inputs = master.signal_pins("INPUT")
            outputs = master.signal_pins("OUTPUT")
            if not inputs or not outputs:
                continue
            connections = design.pins.get(name, {})
            tied = [pin for pin in inputs if pin in connections and design.tie_of(connections[pin])]
            open_pins = [pin for pin in inputs if pin not in connections]
            if len(tied) + len(open_pins) != len(inputs) or not tied:
                continue
            loaded = [(pin, connections[pin]) for pin in outputs
                      if pin in connections and design.loads_beside(connections[pin], name, pin)]
            if loaded:
                # Not a spare: logic held constant, which no design of this
                # block has, or a spare whose output a change loaded
                self.tied_loaded += [(name, pin, net) for pin, net in loaded]
                continue
            self.spares[name] = master_name
            if open_pins:
                self.open_inputs[name] = open_pins
        for name in design.masters:
            if not design.is_tie(name):
                continue
            outputs = [net for pin, net in design.pins.get(name, {}).items() if design.direction(name, pin) == "OUTPUT"]
            net = outputs[0] if outputs else None
            self.ties[name] = net
            loads = [(inst, pin) for inst, pin in design.loads_beside(net, name, None) if inst != name] if net else []
            if all(inst in self.spares for inst, _ in loads):
                self.reserve.add(name)

    # Join each spare to the tie cells on its inputs, and each reserve
    # tie-low cell to the reserve tie-high cell that it is nearest to and
    # that is nearest to it; each joined group is a cluster. The two tie
    # cells share no net, so only their places pair them.
    def _cluster(self, locate):
        parent = {}

        def find(item):
            parent.setdefault(item, item)
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for name in self.spares:
            find(name)
            for pin, net in self.design.pins[name].items():
                tie = self.design.tie_of(net)
                if tie and self.design.direction(name, pin) == "INPUT":
                    parent[find(name)] = find(tie)
        # Pair the reserve tie cells and any other tie cell that holds a
        # spare, so that a cluster whose tie cell also drives logic stays one
        paired = self.reserve | {self.design.tie_of(net) for name in self.spares
                                 for net in self.design.pins[name].values()} - {None}
        self.logic_ties = sorted(paired - self.reserve)
        highs = sorted(tie for tie in paired if self.design.masters[tie].startswith("TIEHI"))
        lows = sorted(tie for tie in paired if self.design.masters[tie].startswith("TIELO"))
        places = {tie: locate(tie) for tie in highs + lows}

        def nearest(tie, others):
            x, y = places[tie]
            return min(others, key=lambda other: abs(places[other][0] - x) + abs(places[other][1] - y), default=None)

        for low in lows:
            high = nearest(low, highs)
            if high is not None and nearest(high, lows) == low:
                parent[find(low)] = find(high)
        for tie in paired:
            find(tie)
        groups = {}
        for item in list(parent):
            groups.setdefault(find(item), []).append(item)
        self.clusters = []
        for members in groups.values():
            spares = sorted(member for member in members if member in self.spares)
            ties = sorted(member for member in members if member in self.ties)
            self.clusters.append({"spares": spares, "ties": ties})
        self.clusters.sort(key=lambda cluster: (cluster["spares"] or cluster["ties"])[0])


# A cluster's label: the name its cells share, else its tie-low cell's name
def cluster_label(cluster):
    names = cluster["spares"] + cluster["ties"]
    prefix = names[0]
    for name in names[1:]:
        while not name.startswith(prefix):
            prefix = prefix[:-1]
    prefix = prefix.rstrip("_")
    if len(prefix) >= 3:
        return prefix
    low = [tie for tie in cluster["ties"] if "LO" in tie.upper()]
    return (low or cluster["ties"] or names)[0]


def centre(component, library):
    master = library.masters[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        return component.x + master.height / 2, component.y + master.width / 2
    return component.x + master.width / 2, component.y + master.height / 2


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# The configuration's spare settings, read by the shell of the layout's
# scripts from the configuration's flow settings
def read_settings(path):
    script = f"""
source {{{path}}}
if {{![info exists spare_gates]}} {{ puts "none"; exit }}
puts "flavor $spare_flavor"
puts "gates [join $spare_gates]"
puts "flops [join $spare_flops]"
puts "channel_gates [join $spare_channel_gates]"
puts "tie_high $spare_tie_high"
puts "tie_low $spare_tie_low"
puts "fractions [join $spare_channel_fractions]"
puts "reach [expr {{[info exists spare_reach] ? $spare_reach : {{}}}}]"
set centres {{}}
foreach {{y columns}} $spare_band_rows {{ foreach x $columns {{ lappend centres $x $y }} }}
puts "band $centres"
"""
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except FileNotFoundError:
        raise ValueError("tclsh is not installed, so the configuration's settings cannot be read")
    if result.returncode != 0:
        raise ValueError(f"{path} could not be read: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if lines == ["none"]:
        return None
    values = dict(line.split(" ", 1) if " " in line else (line, "") for line in lines)

    def mix(text):
        words = text.split()
        return {cell: int(count) for cell, count in zip(words[::2], words[1::2])}

    band = [float(word) for word in values["band"].split()]
    return {
        "flavor": values["flavor"],
        "gates": mix(values["gates"]),
        "flops": mix(values["flops"]),
        "channel_gates": mix(values["channel_gates"]),
        "tie_high": values["tie_high"],
        "tie_low": values["tie_low"],
        "fractions": [float(word) for word in values["fractions"].split()],
        "reach": float(values["reach"]) if values["reach"].strip() else None,
        "band": list(zip(band[::2], band[1::2])),
    }


def expected_mix(settings, kind):
    mix = dict(settings["gates"])
    extra = settings["flops"] if kind == "band" else settings["channel_gates"]
    for cell, count in extra.items():
        mix[cell] = mix.get(cell, 0) + count
    return {f"{cell}_ASAP7_75t_{settings['flavor']}": count for cell, count in mix.items()}
