import gzip
import os
import re
import subprocess

from collections import defaultdict


class DesignError(Exception):
    pass


def flow_settings(path="flow/config.tcl"):
    script = f"""
        source {path}
        foreach name {{platform vts macros}} {{ puts "$name\\t$design($name)" }}
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise DesignError(f"{path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value.split() if name != "platform" else value
    return settings


def kit_lefs(settings):
    platform = settings["platform"]
    paths = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    paths += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["vts"]]
    paths += [f"{platform}/lef/{macro}.lef" for macro in settings["macros"]]
    return paths


def kit_liberties(settings):
    folder = f"{settings['platform']}/lib/NLDM"
    patterns = ["AO_{}VT_SS_nldm_211120.lib.gz", "INVBUF_{}VT_SS_nldm_220122.lib.gz", "OA_{}VT_SS_nldm_211120.lib.gz",
                "SEQ_{}VT_SS_nldm_220123.lib", "SIMPLE_{}VT_SS_nldm_211120.lib.gz"]
    return [f"{folder}/asap7sc7p5t_{pattern.format(vt)}" for vt in settings["vts"] for pattern in patterns]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    cells = {}
    sites = {}
    for path in paths:
        cell = pin = site = None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and cell is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {"class": "", "size": None, "pins": {}}
            elif cell and pin is None and words[0] == "CLASS":
                cells[cell]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif cell and pin is None and words[0] == "SIZE":
                cells[cell]["size"] = (float(words[1]), float(words[3]))
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                cells[cell]["pins"][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == site:
                    site = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return cells, sites


def read_def(path):
    design = {"dbu": None, "rows": [], "components": {}}
    section = None
    pending = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "count": int(words[7]), "step": int(words[11])})
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+)", pending)
            if not match:
                raise DesignError(f"{path}: unreadable component {pending.strip()[:80]}")
            design["components"][match.group(1)] = match.group(2)
            pending = ""
    if section is None:
        raise DesignError(f"{path}: no COMPONENTS section")
    if design["dbu"] is None:
        raise DesignError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


CONSTANT = re.compile(r"\d+'[bBhHdDoO]")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.buses = {}


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    modules = re.findall(r"(?<![\w\\])module\s", text)
    if len(modules) != 1:
        raise DesignError(f"{path}: {len(modules)} modules, a flat netlist has one")
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ";" or token == "endmodule":
            read_statement(netlist, statement, path)
            statement = []
    if netlist.module is None:
        raise DesignError(f"{path}: no module")
    return netlist


def reference(tokens, position):
    name = tokens[position]
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    return name, position


# bits of a connection, most significant first
def bits(tokens, position, buses):
    if tokens[position] == "{":
        found = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = bits(tokens, position, buses)
            found += more
        return found, position + 1
    name, position = reference(tokens, position)
    if name in buses:
        return [f"{name}[{bit}]" for bit in reversed(buses[name])], position
    return [name], position


def read_statement(netlist, tokens, path):
    head = tokens[0]
    if head == "endmodule":
        return
    if head == "module":
        netlist.module = tokens[1]
        return
    if head in ("input", "output", "inout"):
        position = 1
        indices = None
        if tokens[position] == "[":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            indices = range(min(high, low), max(high, low) + 1)
            position += 5
        for name in tokens[position:-1]:
            if name == ",":
                continue
            if indices is None:
                netlist.ports[name] = head
            else:
                netlist.buses[name] = indices
                for bit in indices:
                    netlist.ports[f"{name}[{bit}]"] = head
        return
    if head in ("wire", "supply0", "supply1", "tri"):
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            for name in tokens[6:-1]:
                if name != ",":
                    netlist.buses[name] = range(min(high, low), max(high, low) + 1)
        return
    if head == "assign":
        left, position = bits(tokens, 1, netlist.buses)
        if tokens[position] != "=":
            raise DesignError(f"{path}: unreadable assign {' '.join(tokens)[:80]}")
        right, position = bits(tokens, position + 1, netlist.buses)
        if tokens[position] != ";" or len(left) != len(right):
            raise DesignError(f"{path}: unreadable assign {' '.join(tokens)[:80]}")
        netlist.assigns += zip(left, right)
        return
    if len(tokens) < 4 or tokens[2] != "(":
        raise DesignError(f"{path}: unreadable statement {' '.join(tokens)[:80]}")
    cell, name = tokens[0], tokens[1].lstrip("\\")
    pins = {}
    position = 3
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise DesignError(f"{path}: unreadable connection in {name}")
        pin = tokens[position + 1]
        if tokens[position + 3] == ")":
            position += 4
            continue
        nets, position = bits(tokens, position + 3, netlist.buses)
        if tokens[position] != ")":
            raise DesignError(f"{path}: unreadable connection {name}/{pin}")
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for index, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        position += 1
    netlist.instances[name] = (cell, pins)


# drivers and sinks of each net, with ports, and assigns merged
def connectivity(netlist, cells):
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in netlist.assigns:
        if root(left) != root(right):
            alias[root(left)] = root(right)

    drivers = defaultdict(list)
    sinks = defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[root(port)].append(("PORT", port))
        else:
            sinks[root(port)].append(("PORT", port))
    unknown = set()
    for name, (cell, pins) in netlist.instances.items():
        master = cells.get(cell)
        if master is None:
            unknown.add(cell)
            continue
        for pin, net in pins.items():
            if CONSTANT.match(root(net)):
                continue
            direction = master["pins"].get(pin)
            if direction is None:
                raise DesignError(f"{cell} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                drivers[root(net)].append((name, pin))
            else:
                sinks[root(net)].append((name, pin))
    if unknown:
        raise DesignError(f"cells missing from the LEF files: {', '.join(sorted(unknown))}")
    return drivers, sinks, root


def threshold_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


def check_file(path):
    if not os.path.isfile(path):
        raise DesignError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise DesignError(f"{path}: empty")
