#!/usr/bin/env python3
"""Crosstalk estimate for the hold margin"""

import argparse
import bisect
import gzip
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
import tomllib

TITLE = "COUPLING ESTIMATE"
EDGES = ("rise", "fall")
OPPOSITE = {"rise": "fall", "fall": "rise"}
MODES = ("func", "shift")


class Failure(Exception):
    pass


def say(text):
    print(f"coupling_estimate: {text}", flush=True)


# Paths, pins, nets and windows from the layout tool

class Pin:
    __slots__ = ("name", "cell", "port", "driver", "net", "slews")

    def __init__(self, fields):
        self.name, self.cell, self.port, direction, self.net = fields[:5]
        self.driver = direction == "out"
        self.slews = {("min", "rise"): float(fields[5]), ("min", "fall"): float(fields[6]),
                      ("max", "rise"): float(fields[7]), ("max", "fall"): float(fields[8])}


class Net:
    __slots__ = ("name", "load", "wire", "clock", "rule")

    def __init__(self, fields):
        self.name = fields[0]
        self.load, self.wire = float(fields[1]), float(fields[2])
        self.clock, self.rule = fields[3] == "1", fields[4] == "1"


class Path:
    __slots__ = ("mode", "number", "slack", "launch_edge", "capture_edge", "data", "launch", "capture",
                 "kind", "parts", "total", "changes", "common", "edges", "launch_edges", "capture_edges",
                 "timer", "timer_parts", "windowed", "windowed_parts", "windowed_changes", "windowed_timer",
                 "windowed_timer_parts")

    def __init__(self, fields):
        self.mode, number, slack, self.launch_edge, self.capture_edge = fields[:5]
        self.number, self.slack = int(number), float(slack)
        self.data = []
        for item in fields[5].split():
            name, edge, arrival = item.rsplit("|", 2)
            self.data.append((name, edge, float(arrival)))
        self.launch = fields[6].split()
        self.capture = fields[7].split()
        self.timer = self.windowed_timer = None


class Window:
    """Earliest and latest arrival and largest transition time of each edge of a net in one mode."""
    __slots__ = ("state", "early", "late", "slew")

    def __init__(self, fields):
        self.state = fields[0]
        if self.state not in ("timed", "constant", "untimed"):
            raise ValueError(self.state)
        self.early, self.late, self.slew = {}, {}, {}
        for at, edge in enumerate(EDGES):
            figures = fields[1 + 3 * at:4 + 3 * at]
            if figures == ["-", "-", "-"]:
                continue
            self.early[edge], self.late[edge], self.slew[edge] = map(float, figures)
        if (self.state == "timed") != bool(self.early):
            raise ValueError(self.state)


def read_tool_file(path, lengths, take):
    """Read a tab-separated file of the layout tool that ends with an end line; take(kind, fields) keeps a line."""
    if not os.path.exists(path):
        raise Failure(f"missing file {path}")
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end" and len(fields) == 1:
                ended = True
                continue
            if ended or lengths.get(kind, lengths.get(None)) != len(fields):
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            try:
                take(kind, fields)
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()[:80]}'") from None
    if not ended:
        raise Failure(f"{path} stops before its end line")


def read_paths(path):
    facts = {"liberty": [], "supply": set(), "macro": set(), "paths": [], "pins": {}, "nets": {},
             "windows": {mode: {} for mode in MODES}, "period": {}, "cuts": {mode: {} for mode in MODES}}
    lengths = {"path": 9, "pin": 10, "net": 6, "window": 10, "period": 3, "liberty": 2, "supply": 2, "macro": 2,
               "layout": 2, "spef": 2, "slack_limit": 2, "startpoint_slack": 2, "startpoints": 2, "cut": 4}

    def take(kind, fields):
        if kind == "path":
            facts["paths"].append(Path(fields[1:]))
        elif kind == "pin":
            facts["pins"][fields[1]] = Pin(fields[1:])
        elif kind == "net":
            facts["nets"][fields[1]] = Net(fields[1:])
        elif kind == "window":
            facts["windows"][fields[1]][fields[2]] = Window(fields[3:])
        elif kind == "period":
            facts["period"][fields[1]] = float(fields[2])
        elif kind == "cut":
            if fields[1] not in MODES:
                raise ValueError(fields[1])
            facts["cuts"][fields[1]][fields[2]] = float(fields[3])
        elif kind == "liberty":
            facts["liberty"].append(fields[1])
        elif kind in ("supply", "macro"):
            facts[kind].add(fields[1])
        else:
            facts[kind] = fields[1]
    read_tool_file(path, lengths, take)
    return facts


def read_retimed(path):
    """Arrivals of the paths timed again, and the windows where that run wrote them."""
    arrivals = {}
    windows = {mode: {} for mode in MODES}

    def take(kind, fields):
        if kind == "window":
            windows[fields[1]][fields[2]] = Window(fields[3:])
        elif kind in MODES:
            arrivals[(kind, int(fields[1]))] = [None if value == "-" else float(value) for value in fields[2:]]
        else:
            raise ValueError(kind)
    read_tool_file(path, {"window": 10, None: 9}, take)
    return arrivals, windows


# Extracted parasitics

class Parasitics:
    def __init__(self):
        self.total = {}
        self.coupling = {}
        self.pairs = {}
        self.pin_net = {}
        self.names = {}
        self.count = 0


def spef_name(text, names):
    if text.startswith("*"):
        key, _, rest = text.partition(":")
        if key not in names:
            raise KeyError(key)
        text = names[key] + (":" + rest if rest else "")
    return text.replace("\\", "")


def read_spef(path):
    """Every net's total and its coupling entries in file order, each named by the net on the other side."""
    found = Parasitics()
    names = found.names
    section = "header"
    unit = None
    net = None
    header_keys = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                   "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
    units = {"PF": 1000.0, "FF": 1.0, "NF": 1e6}

    def bad(number, line):
        raise Failure(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")

    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            try:
                if head == "*D_NET":
                    if unit is None or net is not None or len(fields) != 3:
                        bad(number, line)
                    net = spef_name(fields[1], names)
                    found.total[net] = float(fields[2]) * unit
                    found.pairs[net] = pairs = []
                    section = "net"
                elif head == "*END":
                    if net is None:
                        bad(number, line)
                    net = None
                    section = "between"
                elif section == "net" or section in ("*CONN", "*CAP", "*RES"):
                    if head in ("*CONN", "*CAP", "*RES"):
                        section = head
                    elif section == "*CONN" and head in ("*I", "*P") and len(fields) >= 3:
                        found.pin_net[spef_name(fields[1], names)] = net
                    elif section == "*CAP" and len(fields) == 3:
                        float(fields[2])
                    elif section == "*CAP" and len(fields) == 4:
                        pairs.append((fields[1], fields[2], float(fields[3]) * unit))
                        found.count += 1
                    elif section == "*RES" and len(fields) == 4:
                        float(fields[3])
                    else:
                        bad(number, line)
                elif section == "header" and head in header_keys:
                    if head == "*C_UNIT":
                        if len(fields) != 3 or fields[2].upper() not in units:
                            bad(number, line)
                        unit = float(fields[1]) * units[fields[2].upper()]
                elif head == "*NAME_MAP" and section in ("header", "*PORTS"):
                    section = "*NAME_MAP"
                elif head == "*PORTS" and section in ("header", "*NAME_MAP"):
                    section = "*PORTS"
                elif section == "*NAME_MAP" and len(fields) == 2 and head.startswith("*"):
                    names[head] = fields[1]
                elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    pass
                else:
                    bad(number, line)
            except (ValueError, KeyError):
                bad(number, line)
    if net is not None:
        raise Failure(f"{path} ends inside net {net}")
    if not found.total:
        raise Failure(f"{path} holds no net")

    # Name the aggressor net of each coupling entry: an internal node carries its net's name, a pin node the
    # net that its pin joins. Either node of an entry may be the net's own, so the aggressor is the other one.
    def node_net(node, net):
        name = spef_name(node, names)
        if name in found.pin_net:
            return found.pin_net[name]
        owner = name.rsplit(":", 1)[0]
        if owner not in found.total:
            raise Failure(f"{path}: coupling node {name} of net {net} belongs to no net")
        return owner

    for net, pairs in found.pairs.items():
        named = []
        for first, second, value in pairs:
            first_net, second_net = node_net(first, net), node_net(second, net)
            if net not in (first_net, second_net):
                raise Failure(f"{path}: a coupling capacitor of net {net} joins {first_net} and {second_net}")
            named.append((first_net if second_net == net else second_net, value))
        found.pairs[net] = named
    return found


def check_nets(parasitics, nets, path):
    """Fail on a net of the paths that the SPEF lacks, but for an output that drives nothing.

    The extraction writes no net for an output without a load or a wire, such as a full adder's CON where the path
    goes on through the cell's SN, so such a net is taken with no parasitics. Returns how many were."""
    unloaded = [name for name in nets if name not in parasitics.total and nets[name].load == 0 and nets[name].wire == 0]
    for name in unloaded:
        parasitics.total[name] = 0.0
        parasitics.pairs[name] = []
    missing = sorted(name for name in nets if name not in parasitics.total)
    if missing:
        raise Failure(f"net {missing[0]} of the timed paths or the clock tree is not in {path} "
                      f"({len(missing)} such nets)")
    return len(unloaded)


# Liberty delay tables

class Table:
    SCALES = ("input_net_transition", "total_output_net_capacitance")

    def __init__(self, group, templates, time_scale, load_scale):
        name = group["args"][0] if group["args"] else "scalar"
        variables = templates.get(name, [])
        rows = [[float(value) * time_scale for value in row.split(",") if value.strip()]
                for row in group["complex"].get("values", [])]
        if not rows:
            raise Failure(f"a {group['name']} table without values")
        axes = {}
        for number, variable in enumerate(variables, 1):
            index = group["complex"].get(f"index_{number}") or templates.get(("index", name, variable))
            if variable not in self.SCALES or not index:
                raise Failure(f"a {group['name']} table over {variable}, which the estimate does not read")
            scale = time_scale if variable == "input_net_transition" else load_scale
            axes[variable] = [float(value) * scale for value in index[0].split(",") if value.strip()]
        self.slews = axes.get("input_net_transition", [0.0])
        self.loads = axes.get("total_output_net_capacitance", [0.0])
        if len(variables) == 2 and variables[0] == "total_output_net_capacitance":
            rows = [list(column) for column in zip(*rows)]
        elif len(variables) == 1 and variables[0] == "input_net_transition":
            rows = [[value] for value in rows[0]]
        self.values = rows
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            raise Failure(f"a {group['name']} table whose values do not match its indices")

    @staticmethod
    def bracket(axis, x):
        if len(axis) == 1:
            return 0, 0.0
        at = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
        return at, (x - axis[at]) / (axis[at + 1] - axis[at])

    def delay(self, slew, load):
        i, u = self.bracket(self.slews, slew)
        j, v = self.bracket(self.loads, load)

        def along(row):
            if len(self.loads) == 1:
                return self.values[row][0]
            return self.values[row][j] + v * (self.values[row][j + 1] - self.values[row][j])
        if len(self.slews) == 1:
            return along(0)
        return along(i) + u * (along(i + 1) - along(i))


# A simple attribute may end at the line's end without a semicolon, so line ends are tokens too.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,\n]|[^\s(){};:,"\\]+')


def tokenize(text):
    return TOKEN.findall(text.replace("\\\n", " "))


def parse_group(tokens, at):
    def skip(at):
        while tokens[at] == "\n":
            at += 1
        return at

    name = tokens[at]
    at = skip(at + 1)
    if tokens[at] != "(":
        raise Failure(f"Liberty group {name} without arguments")
    end = tokens.index(")", at)
    args = [token.strip('"') for token in tokens[at + 1:end] if token not in (",", "\n")]
    at = skip(end + 1)
    if tokens[at] != "{":
        raise Failure(f"Liberty group {name} without a body")
    group = {"name": name, "args": args, "attrs": {}, "complex": {}, "groups": []}
    at = skip(at + 1)
    while tokens[at] != "}":
        key = tokens[at]
        follow = skip(at + 1)
        if tokens[follow] == ":":
            at = follow + 1
            value = []
            while tokens[at] not in (";", "\n"):
                value.append(tokens[at].strip('"'))
                at += 1
            group["attrs"][key] = " ".join(value)
            at += 1
        elif tokens[follow] == "(":
            end = tokens.index(")", follow)
            after = skip(end + 1)
            if tokens[after] == "{":
                child, at = parse_group(tokens, at)
                group["groups"].append(child)
            else:
                group["complex"][key] = [token.strip('"') for token in tokens[follow + 1:end]
                                         if token not in (",", "\n")]
                at = after + 1 if tokens[after] == ";" else after
        else:
            raise Failure(f"unparsed Liberty statement at '{key} {tokens[follow]}'")
        at = skip(at)
    return group, at + 1


class Library:
    EDGE_TYPES = {"combinational": None, "rising_edge": None, "falling_edge": None,
                  "combinational_rise": "rise", "combinational_fall": "fall"}

    def __init__(self, files):
        self.files = []
        self.where = {}
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt", errors="replace") as stream:
                text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
            time_unit = re.search(r'time_unit\s*:\s*"?1(\w+)"?\s*;', text)
            load_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
            if not time_unit or not load_unit:
                raise Failure(f"{path}: no time or load unit")
            time_scale = {"ps": 1.0, "ns": 1000.0}.get(time_unit[1].lower())
            load_scale = {"ff": 1.0, "pf": 1000.0}.get(load_unit[2].lower())
            if time_scale is None or load_scale is None:
                raise Failure(f"{path}: unknown unit {time_unit[1]} or {load_unit[2]}")
            load_scale *= float(load_unit[1])
            templates = {}
            for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
                variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
                templates[name] = variables
                for variable, index in zip(variables, re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)):
                    templates[("index", name, variable)] = [index]
            number = len(self.files)
            self.files.append((path, text, templates, time_scale, load_scale))
            for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
                self.where.setdefault(match[1], (number, match.start()))
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.where:
            raise Failure(f"cell {name} is in none of the Liberty files")
        number, start = self.where[name]
        path, text, templates, time_scale, load_scale = self.files[number]
        depth = 0
        for brace in re.finditer(r"[{}]", text[start:]):
            depth += 1 if brace[0] == "{" else -1
            if depth == 0:
                break
        body = text[start:start + brace.end()]
        tokens = tokenize(body)
        group, _ = parse_group(tokens, 0)
        pins = {}

        def collect(parent):
            for child in parent["groups"]:
                if child["name"] in ("pin", "bus", "bundle"):
                    for pin_name in child["args"]:
                        pins[pin_name] = child
                    collect(child)
        collect(group)
        cell = {"pins": pins, "templates": templates, "time": time_scale, "load": load_scale, "tables": {}}
        self.cells[name] = cell
        return cell

    def arcs(self, cell_name, to_pin, from_pin):
        """Timing groups into to_pin from from_pin (any input where from_pin is None), with their tables."""
        cell = self.cell(cell_name)
        pin = cell["pins"].get(to_pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", to_pin))
        if pin is None:
            raise Failure(f"cell {cell_name} has no pin {to_pin} in its Liberty")
        key = (to_pin, from_pin)
        if key in cell["tables"]:
            return cell["tables"][key]
        found = []
        base = re.sub(r"\[\d+\]$", "", from_pin) if from_pin else None
        for timing in (group for group in pin["groups"] if group["name"] == "timing"):
            related = timing["attrs"].get("related_pin", "").split()
            kind = timing["attrs"].get("timing_type", "combinational")
            if kind not in self.EDGE_TYPES or (from_pin and from_pin not in related and base not in related):
                continue
            tables = {}
            for group in timing["groups"]:
                if group["name"] in ("cell_rise", "cell_fall"):
                    tables[group["name"][5:]] = Table(group, cell["templates"], cell["time"], cell["load"])
            if tables:
                found.append({"type": kind, "sense": timing["attrs"].get("timing_sense", "non_unate"),
                              "tables": tables})
        cell["tables"][key] = found
        return found


# Delay change of one driver when its coupling capacitance goes to 0 (faster) or doubles (slower)

def out_edges(arc, in_edge):
    if arc["type"] == "rising_edge":
        return {"rise", "fall"} if in_edge == "rise" else set()
    if arc["type"] == "falling_edge":
        return {"rise", "fall"} if in_edge == "fall" else set()
    edges = {"positive_unate": {in_edge}, "negative_unate": {"fall" if in_edge == "rise" else "rise"}}.get(
        arc["sense"], {"rise", "fall"})
    only = Library.EDGE_TYPES[arc["type"]]
    return edges & {only} if only else edges


def driver_change(library, pins, nets, driver, source, in_edges, out_edge, side, sense, coupling):
    pin = pins[driver]
    net_name = pin.net
    if net_name not in nets:
        raise Failure(f"net {net_name} has no load from the timer")
    if pin.cell == "port":
        raise Failure(f"input port {driver} has no driving cell in the constraints")
    cell, to_pin = (pin.cell[5:], pin.port) if pin.cell.startswith("port:") else (pin.cell, pin.port)
    from_pin = None if source is None else pins[source].port
    arcs = library.arcs(cell, to_pin, from_pin)
    if not arcs:
        raise Failure(f"driver {driver} ({cell}) has no Liberty delay table from {from_pin or 'any pin'} to {to_pin}")
    load = nets[net_name].load
    best = None
    edges_out = set()
    for in_edge in in_edges:
        slew = 0.0 if source is None else pins[source].slews[(side, in_edge)]
        for arc in arcs:
            for edge in out_edges(arc, in_edge) if source is not None else {"rise", "fall"}:
                if out_edge and edge != out_edge:
                    continue
                table = arc["tables"].get(edge)
                if table is None:
                    continue
                edges_out.add(edge)
                quiet = table.delay(slew, load)
                moved = table.delay(slew, load - coupling if sense < 0 else load + coupling)
                change = abs(moved - quiet)
                if best is None or change > best:
                    best = change
    if best is None:
        raise Failure(f"driver {driver} ({cell}) has no Liberty table for the {out_edge or 'clock'} edge")
    return best, edges_out


def clock_changes(library, pins, nets, names, root_edge, start, side, role, coupling, changes):
    """Delay change of the clock nets driven below the common point, and the edges at each pin of the branch."""
    edges = {"rise" if root_edge == "^" else "fall"} if root_edge in ("^", "v") else {"rise", "fall"}
    sense = -1 if role == "launch" else +1
    total = 0.0
    along = []
    for at, name in enumerate(names):
        pin = pins[name]
        if not pin.driver:
            along.append(edges)
            continue
        if at == 0:
            source = None
        else:
            source = names[at - 1]
            if pins[source].driver or pins[source].net == pin.net:
                raise Failure(f"clock path breaks at {source} and {name}")
        change, out = driver_change(library, pins, nets, name, source, edges, None, side, sense,
                                    coupling(pin.net, role))
        if source is not None:
            edges = out or edges
        along.append(edges)
        if at >= start:
            total += change
            changes.append((change, pin.net, name, role))
    return total, along


def same_cell(first, second):
    return first.rsplit("/", 1)[0] == second.rsplit("/", 1)[0]


def common_length(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


CLASSES = [
    ("scan", "scan links", "a flop's output to the next flop's SI, hold cells between"),
    ("register", "register to register", "a flop's output to a flop's D"),
    ("sram_in", "SRAM inputs", "a flop's output to a macro's address, data or enable pin"),
    ("sram_out", "SRAM outputs", "a macro's read data to a flop"),
    ("scan_port", "scan ports", "scan_in to SI, a flop to scan_out, scan_en to SE"),
    ("input", "input ports", "a functional input port to a flop"),
    ("output", "output ports", "a flop to a functional output port"),
    ("gate", "clock gate enables", "a flop to a clock gate's enable"),
    ("other", "other", "none of the above"),
]
MARGIN_CLASSES = ("scan", "register", "sram_in")


def classify(path, pins, macros):
    start = pins[path.data[0][0]]
    end = pins[path.data[-1][0]]
    start_name = start.name
    end_port = end.cell == "port" or end.cell.startswith("port:")
    start_port = start.cell.startswith("port")
    scan_port = re.match(r"scan_(in|out|en)\b", start_name if start_port else end.name if end_port else "")
    if scan_port or (start_port and end.port == "SE"):
        return "scan_port"
    if start_port:
        return "input"
    if end_port:
        return "output"
    if end.cell in macros:
        return "sram_in"
    if start.cell in macros:
        return "sram_out"
    if end.port == "SI":
        return "scan"
    if end.port == "D":
        return "register"
    if end.cell.startswith("ICG") and end.port in ("ENA", "SE"):
        return "gate"
    return "other"


def estimate(path, library, pins, nets, coupling):
    """The formula's figure of a path with coupling(net, role) as each net's coupling capacitance.

    Returns the data, launch and capture parts, each net's change, the length of the common clock path and the
    edges along the launch and capture clock paths."""
    for name in [item[0] for item in path.data] + path.launch + path.capture:
        if name not in pins:
            raise Failure(f"path {path.mode} {path.number}: pin {name} was not written")
    start = common_length(path.launch, path.capture)
    changes = []
    launch_total, launch_edges = clock_changes(library, pins, nets, path.launch, path.launch_edge, start, "min",
                                               "launch", coupling, changes)
    capture_total, capture_edges = clock_changes(library, pins, nets, path.capture, path.capture_edge, start, "max",
                                                 "capture", coupling, changes)

    # Data path: each driver's output with the pin ahead of it on the same cell, the launch clock pin first
    data_total = 0.0
    # A path through two outputs of one cell (a full adder's CON and SN) takes the second from the cell's input.
    for at, (name, edge, _) in enumerate(path.data):
        pin = pins[name]
        if not pin.driver:
            continue
        following = pins[path.data[at + 1][0]] if at + 1 < len(path.data) else None
        inside = following is not None and following.driver and same_cell(name, following.name)
        if following is None or not (following.net == pin.net or inside):
            raise Failure(f"path {path.mode} {path.number}: {name} drives no later pin of the path")
        back = at - 1
        while back > 0 and pins[path.data[back][0]].driver and same_cell(name, path.data[back][0]):
            back -= 1
        if at > 0:
            source, in_edges = path.data[back][0], {"rise" if path.data[back][1] == "^" else "fall"}
        elif pin.cell.startswith("port"):
            source, in_edges = None, {"rise", "fall"}
        elif path.launch:
            source, in_edges = path.launch[-1], launch_edges[-1]
        else:
            raise Failure(f"path {path.mode} {path.number}: {name} starts with no clock path")
        change, _ = driver_change(library, pins, nets, name, source, in_edges, "rise" if edge == "^" else "fall",
                                  "min", -1, coupling(pin.net, "data"))
        data_total += change
        changes.append((change, pin.net, name, "data"))

    return (data_total, launch_total, capture_total), changes, start, launch_edges, capture_edges


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


# Runs of the layout tool

RUNS_AT_ONCE = 2
TCL_SCRIPT = os.path.join(os.path.dirname(__file__), "coupling_estimate.tcl")


def run_layouts(options, runs):
    """Run coupling_estimate.tcl in the layout tool once for each (name, settings), two at a time, each with its
    output in a log, and fail on an error."""
    waiting = list(runs)
    running = []
    try:
        while waiting or running:
            while waiting and len(running) < RUNS_AT_ONCE:
                name, settings = waiting.pop(0)
                if os.path.exists(settings["COUPLING_DATA"]):
                    os.remove(settings["COUPLING_DATA"])
                log = os.path.join(options.work, f"{name}.log")
                say(f"running the layout tool, log in {log}")
                stream = open(log, "w")
                process = subprocess.Popen(shlex.split(options.tool) + [TCL_SCRIPT],
                                           env=dict(os.environ, **settings), stdout=stream,
                                           stderr=subprocess.STDOUT)
                running.append((settings, log, stream, process))
            time.sleep(1)
            for entry in list(running):
                settings, log, stream, process = entry
                status = process.poll()
                if status is None:
                    continue
                stream.close()
                running.remove(entry)
                last = "no progress"
                with open(log, errors="replace") as lines:
                    for line in lines:
                        if line.startswith("coupling_estimate:"):
                            print(line.rstrip(), flush=True)
                            last = line.split(":", 1)[1].strip()
                if status != 0:
                    raise Failure(f"{last} (the layout tool ended with status {status})")
                if not os.path.exists(settings["COUPLING_DATA"]):
                    raise Failure(f"the layout tool wrote no {settings['COUPLING_DATA']}")
    finally:
        for _, _, stream, process in running:
            process.terminate()
            process.wait()
            stream.close()


def write_parasitics(source, target, parasitics, factor, chosen=None):
    """A copy of the parasitics with coupling capacitors scaled by factor, and each net's total with them.

    Without chosen every coupling entry is scaled. With chosen, only the entries of a net in chosen whose other
    side belongs to one of the nets that chosen gives for it, so the capacitor changes in that net's view alone."""
    names = parasitics.names
    with open(source, errors="replace") as stream, open(target, "w") as out:
        head, body, changed, section, pairs, aggressors, at = None, [], 0.0, None, [], None, 0
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                net = spef_name(fields[1], names)
                head, body, changed, section, at = fields, [], 0.0, None, 0
                pairs = parasitics.pairs[net]
                aggressors = None if chosen is None else chosen.get(net, set())
                continue
            if head is None:
                out.write(line)
                continue
            if fields and fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            if section == "*CAP" and len(fields) == 4:
                other = pairs[at][0]
                at += 1
                if aggressors is None or other in aggressors:
                    changed += float(fields[3])
                    if factor == 0:
                        continue
                    line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:.6g}\n"
            body.append(line)
            if fields and fields[0] == "*END":
                if at != len(pairs):
                    raise Failure(f"{source}: net {spef_name(head[1], names)} changed while it was copied")
                out.write(f"*D_NET {head[1]} {float(head[2]) + (factor - 1) * changed:.6g}\n")
                out.writelines(body)
                head = None


# Switching windows

class Span:
    """A net's windows in one mode, widened to where crosstalk can move them.

    early is the earliest arrival with sign-off's parasitics, first the earliest with every coupling capacitor
    removed, last the latest with every one doubled, and slew the largest transition time of the three."""
    __slots__ = ("state", "early", "first", "last", "slew")

    def window(self, edge):
        return self.first[edge] - self.slew[edge], self.last[edge] + self.slew[edge]

    def clock_interval(self, edge):
        return self.first[edge], self.last[edge] + self.slew[edge]

    def data_interval(self, edge, latest):
        return self.first[edge], max(self.early[edge], latest) + self.slew[edge]


def merge_windows(mode, needed, sets):
    """Spans of every needed net from the windows of sign-off's parasitics and of the two bounding copies."""
    for label, windows in sets:
        missing = sorted(name for name in needed if name not in windows[mode])
        if missing:
            raise Failure(f"net {missing[0]} of the parasitics has no window in {mode} mode in {label} "
                          f"({len(missing)} such nets)")
    (_, quiet), (_, faster), (_, slower) = sets
    spans = {}
    for name in needed:
        base = quiet[mode][name]
        span = Span()
        span.state = base.state
        if base.state == "timed":
            fast, slow = faster[mode][name], slower[mode][name]
            # Let an edge that the timer never sees switch in the other edge's window.
            early, first, last, slew = {}, {}, {}, {}
            for edge in EDGES:
                own = edge if edge in base.early else OPPOSITE[edge]
                early[edge] = base.early[own]
                first[edge] = min([base.early[own]] + [window.early[own] for window in (fast,) if own in window.early])
                last[edge] = max([base.late[own]] + [window.late[own] for window in (slow,) if own in window.late])
                slew[edge] = max(window.slew[own] for window in (base, fast, slow) if own in window.slew)
            span.early, span.first, span.last, span.slew = early, first, last, slew
        spans[name] = span
    return spans


def overlap(first, second, period):
    """Whether two intervals meet in some cycle of the clock."""
    (a0, a1), (b0, b1) = first, second
    if a1 - a0 >= period or b1 - b0 >= period:
        return True
    return math.floor((b1 - a0) / period) >= math.ceil((b0 - a1) / period)


def find_roles(paths, pins, mode):
    """Victim nets of one mode's paths: data nets with the latest arrival of each edge on the paths, and the clock
    nets of the launch and capture branches from the common point on, with their edges."""
    data, launch, capture = {}, {}, {}
    for path in paths:
        if path.mode != mode:
            continue
        for name, edge, arrival in path.data:
            pin = pins[name]
            if pin.driver and pin.net != "-":
                latest = data.setdefault(pin.net, {})
                edge = "rise" if edge == "^" else "fall"
                latest[edge] = max(latest.get(edge, arrival), arrival)
        if not path.common:
            continue
        start = path.common - 1
        for names, along, found in ((path.launch, path.launch_edges, launch),
                                    (path.capture, path.capture_edges, capture)):
            for name, edges in zip(names[start:], along[start:]):
                found.setdefault(pins[name].net, set()).update(edges)
    for net in list(data):
        if net in launch or net in capture:
            del data[net]
    return data, launch, capture


def choose_aggressors(mode, parasitics, spans, roles, nets, supply, period):
    """For each victim net, the aggressors whose windows meet its own: Miller 0 on data nets and the launch clock,
    with the aggressor switching the same way, and Miller 2 on the capture clock, with it switching the other way."""
    data, launch, capture = roles
    faster, slower = {}, {}

    def choose(victim, intervals):
        chosen = set()
        for other, _ in parasitics.pairs[victim]:
            if other in chosen or other in supply or other == victim:
                continue
            span = spans[other]
            if span.state == "constant":
                continue
            if span.state == "untimed" or any(overlap(span.window(edge), interval, period)
                                              for edge, interval in intervals):
                chosen.add(other)
        return chosen

    for net in parasitics.pairs:
        if net in supply:
            continue
        span = spans[net]

        # A constant victim never switches, and an untimed one lies on no timed path
        if span.state != "timed":
            continue
        if net in launch:
            faster[net] = choose(net, [(edge, span.clock_interval(edge)) for edge in launch[net]])
        if net in capture:
            slower[net] = choose(net, [(OPPOSITE[edge], span.clock_interval(edge)) for edge in capture[net]])
        if net in launch or net in capture or (net in nets and nets[net].clock):
            continue
        edges = data.get(net) or {edge: -math.inf for edge in EDGES}
        faster[net] = choose(net, [(edge, span.data_interval(edge, latest)) for edge, latest in edges.items()])
    return ({net: chosen for net, chosen in faster.items() if chosen},
            {net: chosen for net, chosen in slower.items() if chosen})


def chosen_coupling(parasitics, chosen):
    return {net: sum(value for other, value in parasitics.pairs[net] if other in aggressors)
            for net, aggressors in chosen.items()}


# Timing again on copies of the parasitics

def retime_line(path):
    return "\t".join([path.mode, str(path.number), path.launch[-1], path.data[-1][0], path.capture[-1],
                      path.launch[path.common - 1], *path.edges[0], *path.edges[1]])


def timer_parts(path, quiet, faster, slower):
    """The drop of the endpoint's hold slack, split into the data path with the launch clock and the capture clock.

    For each data edge at the endpoint, the data arrival less the common point's early arrival changes from quiet
    to faster, and the capture clock's late arrival less the common point's late arrival from quiet to slower. The
    endpoint's slack after the change is the least over its edges, and the split is that of the edge that sets it."""
    key = (path.mode, path.number)
    for arrivals in (quiet, faster, slower):
        if key not in arrivals:
            raise Failure(f"path {path.mode} {path.number} was not timed again")
    before, fast, slow = quiet[key], faster[key], slower[key]
    capture = (slow[6] - slow[5]) - (before[6] - before[5])
    worst = min(before[at + 1] for at in (0, 2) if before[at] is not None)
    after = None
    for at in (0, 2):
        if before[at] is None:
            continue
        if fast[at] is None:
            raise Failure(f"path {path.mode} {path.number} lost its {EDGES[at // 2]} edge when timed again")
        data = (before[at] - before[4]) - (fast[at] - fast[4])
        slack = before[at + 1] - data - capture
        if after is None or slack < after[0]:
            after = (slack, data)
    return (worst - after[0] - capture, capture)


def read_goals(path):
    """Each mode's least hold slack at the fast corner, in ps, from the sign-off configuration's goals."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    goals = {}
    for goal in config.get("goal", []):
        found = re.fullmatch(r"hold_slack_(\w+)_FF_ns", goal.get("figure", ""))
        if found and "min" in goal:
            goals[found[1]] = goal["min"] * 1000.0
    for mode in MODES:
        if mode not in goals:
            raise Failure(f"{path} gives no hold goal at FF for {mode} mode")
    return goals


def main():
    parser = argparse.ArgumentParser(description="Estimate the hold-side crosstalk delay of hold-critical paths")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--slack", type=float, required=True,
                        help="hold slack in ps under which an endpoint's worst path is taken")
    parser.add_argument("--startpoint-slack", type=float, default=80.0,
                        help="hold slack in ps under which the worst path from each other startpoint of an endpoint "
                             "is taken (default 80)")
    parser.add_argument("--startpoints", type=int, default=256,
                        help="most paths enumerated per endpoint, which bounds the startpoints taken (default 256)")
    parser.add_argument("--goals", required=True, help="sign-off configuration with the hold goals")
    parser.add_argument("--tool", help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--data", help="path file already written by coupling_estimate.tcl")
    parser.add_argument("--judge", action="store_true",
                        help="fail where a path of the block's own classes keeps less than the goal after its estimate")
    options = parser.parse_args()
    started = time.time()
    if options.startpoint_slack > options.slack:
        raise Failure(f"the startpoint limit, {options.startpoint_slack:g} ps, is over the threshold of "
                      f"{options.slack:g} ps")
    if options.startpoints < 1:
        raise Failure(f"--startpoints {options.startpoints} takes no path")
    os.makedirs(options.work, exist_ok=True)
    data_file = options.data or os.path.join(options.work, "paths.tsv")
    goals = read_goals(options.goals)
    for name in ("coupling_estimate.rpt", "paths_estimate.tsv", "windowed_nets.tsv"):
        if os.path.exists(os.path.join(options.work, name)):
            os.remove(os.path.join(options.work, name))

    # Write the hold paths and the windows of both modes from the layout tool
    if not options.data:
        if not options.tool:
            raise Failure("neither --tool nor --data is given")
        run_layouts(options, [("paths", {"COUPLING_SPEF": options.spef, "COUPLING_DATA": data_file,
                                         "COUPLING_SLACK": str(options.slack),
                                         "COUPLING_STARTPOINT_SLACK": str(options.startpoint_slack),
                                         "COUPLING_STARTPOINTS": str(options.startpoints)})])
    facts = read_paths(data_file)
    paths, pins, nets = facts["paths"], facts["pins"], facts["nets"]
    if not paths:
        raise Failure("no hold path was written")
    if os.path.abspath(facts.get("spef", "")) != os.path.abspath(options.spef):
        raise Failure(f"the path file was timed with {facts.get('spef')}, not {options.spef}")
    if float(facts.get("slack_limit", "nan")) != options.slack:
        raise Failure(f"the path file was written under {facts.get('slack_limit')} ps, not {options.slack:g} ps")
    if float(facts.get("startpoint_slack", "nan")) != options.startpoint_slack:
        raise Failure(f"the path file took other startpoints under {facts.get('startpoint_slack')} ps, "
                      f"not {options.startpoint_slack:g} ps")
    if facts.get("startpoints") != str(options.startpoints):
        raise Failure(f"the path file enumerated {facts.get('startpoints')} paths per endpoint, "
                      f"not {options.startpoints}")
    for mode in MODES:
        if mode not in facts["period"]:
            raise Failure(f"the path file gives no clock period for {mode} mode")
    endpoints = {(path.mode, path.data[-1][0]) for path in paths}
    say(f"{len(paths)} paths to {len(endpoints)} endpoints, {len(pins)} pins and {len(nets)} nets from {data_file}")

    # Read the coupling of every net
    say(f"reading {options.spef}")
    parasitics = read_spef(options.spef)
    say(f"{len(parasitics.total)} nets, {parasitics.count} coupling entries (each capacitor under both of its nets)")
    unloaded = check_nets(parasitics, nets, options.spef)
    if unloaded:
        say(f"{unloaded} outputs of the paths drive no load and no wire, and have no net in the SPEF")
    if parasitics.count == 0:
        raise Failure(f"{options.spef} holds no coupling capacitor, so no estimate can be made from it")

    # Hold the timer's wire capacitance to the SPEF's, so that both read the same parasitics
    for name in nets:
        if abs(nets[name].wire - parasitics.total[name]) > 0.01 + 0.01 * parasitics.total[name]:
            raise Failure(f"net {name}: the timer holds {nets[name].wire:.4f} fF of wire and the SPEF "
                          f"{parasitics.total[name]:.4f} fF")
    supply = facts["supply"]
    for name, pairs in parasitics.pairs.items():
        parasitics.coupling[name] = sum(value for other, value in pairs if other not in supply)

    # Every net of the parasitics needs a window in each mode
    needed = set(parasitics.total) - supply
    quiet_label = f"{data_file} (sign-off's parasitics)"
    for mode in MODES:
        missing = sorted(name for name in needed if name not in facts["windows"][mode])
        if missing:
            raise Failure(f"net {missing[0]} of the parasitics has no window in {mode} mode in {quiet_label} "
                          f"({len(missing)} such nets)")
        states = {}
        for name in needed:
            state = facts["windows"][mode][name].state
            states[state] = states.get(state, 0) + 1
        facts.setdefault("states", {})[mode] = states
        say(f"{mode}: windows of {len(needed)} nets, " + ", ".join(f"{count} {state}"
                                                                for state, count in sorted(states.items())))

    # Read the drivers' delay tables
    say(f"reading {len(facts['liberty'])} Liberty files")
    library = Library(facts["liberty"])
    if not facts["macro"]:
        raise Failure("the path file names no macro")

    # Estimate every path with each aggressor switching at the worst moment
    def whole(net, role):
        return parasitics.coupling[net]
    for path in paths:
        path.kind = classify(path, pins, facts["macro"])
        path.parts, path.changes, path.common, path.launch_edges, path.capture_edges = estimate(
            path, library, pins, nets, whole)
        path.total = sum(path.parts)
        path.edges = (path.launch_edges[path.common - 1] if path.common else None,
                      path.capture_edges[-1] if path.capture_edges else None)
        for name, edge, _ in path.data:
            if pins[name].driver and facts["windows"][path.mode][pins[name].net].state != "timed":
                raise Failure(f"net {pins[name].net} of path {path.mode} {path.number} has no arrival in its window")
    say(f"estimated {len(paths)} paths with every aggressor aligned")

    # Time every path with a common clock point again with the coupling removed, doubled and as it is
    if not options.tool:
        raise Failure("no --tool is given to time the paths again")
    timed = [path for path in paths if path.common and len(path.edges[0]) == 1 and len(path.edges[1]) == 1]
    retime_files = {}
    for mode in (None,) + MODES:
        retime_files[mode] = os.path.join(options.work, f"retime{'_' + mode if mode else ''}.tsv")
        with open(retime_files[mode], "w") as stream:
            for path in timed:
                if mode is None or path.mode == mode:
                    stream.write(retime_line(path) + "\n")
    say(f"{len(timed)} paths to time again, {len(paths) - len(timed)} without a common clock point")
    variants = []
    for name, factor in (("no_coupling", 0), ("double_coupling", 2)):
        spef = os.path.join(options.work, f"{name}.spef")
        say(f"writing {spef}")
        write_parasitics(options.spef, spef, parasitics, factor)
        variants.append((name, spef))
    runs = [("timer_quiet", {"COUPLING_SPEF": options.spef, "COUPLING_RETIME": retime_files[None],
                             "COUPLING_DATA": os.path.join(options.work, "timer_quiet.tsv")})]
    for name, spef in variants:
        runs.append((f"timer_{name}", {"COUPLING_SPEF": spef, "COUPLING_RETIME": retime_files[None],
                                       "COUPLING_WINDOWS": "1",
                                       "COUPLING_DATA": os.path.join(options.work, f"timer_{name}.tsv")}))
    run_layouts(options, runs)
    for _, spef in variants:
        os.remove(spef)
    arrivals, windows = {}, {}
    for name in ("quiet", "no_coupling", "double_coupling"):
        arrivals[name], windows[name] = read_retimed(os.path.join(options.work, f"timer_{name}.tsv"))
    for path in timed:
        path.timer_parts = timer_parts(path, arrivals["quiet"], arrivals["no_coupling"], arrivals["double_coupling"])
        path.timer = sum(path.timer_parts)

        # The same parasitics must give the same slack, or the changes measure something else
        quiet = arrivals["quiet"][(path.mode, path.number)]
        again = min(quiet[at] for at in (1, 3) if quiet[at] is not None)
        if abs(again - path.slack) > 0.01:
            raise Failure(f"path {path.mode} {path.number} to {path.data[-1][0]}: timed again on the same parasitics, "
                          f"its hold slack is {again:.3f} ps, not {path.slack:.3f} ps")
    say(f"timed {len(timed)} paths again with no coupling and with double coupling")

    # Choose for each victim net the aggressors that can switch with it
    chosen = {}
    for mode in MODES:
        spans = merge_windows(mode, needed, [
            (quiet_label, facts["windows"]),
            (os.path.join(options.work, "timer_no_coupling.tsv"), windows["no_coupling"]),
            (os.path.join(options.work, "timer_double_coupling.tsv"), windows["double_coupling"])])
        roles = find_roles(paths, pins, mode)
        faster, slower = choose_aggressors(mode, parasitics, spans, roles, nets, supply,
                                                   facts["period"][mode])
        chosen[mode] = {"spans": spans, "roles": roles, "faster": faster, "slower": slower,
                        "faster_coupling": chosen_coupling(parasitics, faster),
                        "slower_coupling": chosen_coupling(parasitics, slower)}
        say(f"{mode}: {len(faster)} nets with aggressors at Miller 0 and {len(slower)} capture clock nets with "
            f"aggressors at Miller 2, {sum(chosen[mode]['faster_coupling'].values()):.1f} and "
            f"{sum(chosen[mode]['slower_coupling'].values()):.1f} fF of coupling")

    # Estimate every path again with the aggressors whose windows meet the victim's
    for path in paths:
        found = chosen[path.mode]

        def windowed(net, role):
            return found["slower_coupling" if role == "capture" else "faster_coupling"].get(net, 0.0)
        path.windowed_parts, path.windowed_changes, _, _, _ = estimate(path, library, pins, nets, windowed)
        path.windowed = sum(path.windowed_parts)
    say(f"estimated {len(paths)} paths with the aggressors in their windows")

    # Time each mode's paths again on copies that carry the windowed factors
    runs, copies = [], []
    for mode in MODES:
        for side, factor in (("faster", 0), ("slower", 2)):
            name = f"windowed_{mode}_{side}"
            spef = os.path.join(options.work, f"{name}.spef")
            say(f"writing {spef}")
            write_parasitics(options.spef, spef, parasitics, factor, chosen[mode][side])
            copies.append(spef)
            runs.append((f"timer_{name}", {"COUPLING_SPEF": spef, "COUPLING_RETIME": retime_files[mode],
                                           "COUPLING_DATA": os.path.join(options.work, f"timer_{name}.tsv")}))
    run_layouts(options, runs)
    for spef in copies:
        os.remove(spef)
    for mode in MODES:
        faster, _ = read_retimed(os.path.join(options.work, f"timer_windowed_{mode}_faster.tsv"))
        slower, _ = read_retimed(os.path.join(options.work, f"timer_windowed_{mode}_slower.tsv"))
        for path in timed:
            if path.mode == mode:
                path.windowed_timer_parts = timer_parts(path, arrivals["quiet"], faster, slower)
                path.windowed_timer = sum(path.windowed_timer_parts)
    say(f"timed {len(timed)} paths again with the windowed factors")

    # A path just over the threshold must not reach the goal even with the largest figure found
    largest = max(carried(path) for path in paths)
    if largest >= options.slack - max(goals.values()):
        raise Failure(f"the largest estimate, {largest:.1f} ps, would take a path at the {options.slack:g} ps "
                      f"threshold below the goal of {max(goals.values()):g} ps: raise the threshold")

    # A path from another startpoint that was left out must keep the goal even with the largest windowed figure
    heaviest = max(paths, key=carried_windowed)
    bound = carried_windowed(heaviest)
    if options.startpoint_slack < max(goals.values()) + bound:
        raise Failure(f"the largest windowed figure, {bound:.1f} ps at {heaviest.data[-1][0]}, would take a path at "
                      f"the {options.startpoint_slack:g} ps startpoint limit below the goal of "
                      f"{max(goals.values()):g} ps: raise --startpoint-slack")
    cuts = sorted((slack - goals[mode], slack, mode, end)
                  for mode in MODES for end, slack in facts["cuts"][mode].items())
    if cuts and cuts[0][0] < bound:
        _, slack, mode, end = cuts[0]
        raise Failure(f"{end} ({mode}) reached {options.startpoints} paths, and a startpoint left out at "
                      f"{slack:.2f} ps would fall below the goal of {goals[mode]:g} ps with the largest windowed "
                      f"figure, {bound:.1f} ps: raise --startpoints")
    say(f"largest windowed figure {bound:.2f} ps; startpoint limit {options.startpoint_slack:g} ps and "
        f"{len(cuts)} endpoints cut at {options.startpoints} paths, the least at "
        f"{min((cut[1] for cut in cuts), default=float('nan')):.2f} ps")

    report = write_report(options, facts, paths, pins, nets, parasitics, goals, chosen)
    say(f"report in {report}, {time.time() - started:.0f} s")
    return verdict(paths, goals, options.judge)


def carried(path):
    """The path's figure with every aggressor aligned: the estimate, or the timer's where the timer found more."""
    return path.total if path.timer is None else max(path.total, path.timer)


def carried_windowed(path):
    """The path's windowed figure: the timer's, or the estimate's where the path was not timed again."""
    return path.windowed if path.windowed_timer is None else path.windowed_timer


def by_endpoint(paths):
    """Each endpoint's paths, the worst by sign-off slack first."""
    groups = {}
    for path in paths:
        groups.setdefault((path.mode, path.data[-1][0]), []).append(path)
    for group in groups.values():
        group.sort(key=lambda path: path.slack)
    return groups


def other_startpoints(groups):
    """Endpoints where a path other than the worst keeps less slack after its windowed figure than the worst path.

    Returns (difference, worst path, other path) for each, the largest difference first."""
    found = []
    for group in groups.values():
        if len(group) < 2:
            continue
        worst = group[0]
        other = min(group[1:], key=lambda path: path.slack - carried_windowed(path))
        difference = (worst.slack - carried_windowed(worst)) - (other.slack - carried_windowed(other))
        if difference > 0:
            found.append((difference, worst, other))
    found.sort(key=lambda item: -item[0])
    return found


def term(worst, after):
    return max(0.0, math.ceil((worst - after) * 2) / 2)


def summary(paths, goal):
    values = [path.total for path in paths]
    timed = [path for path in paths if path.timer is not None and path.total > 0]
    windowed = [path.windowed_timer for path in paths if path.windowed_timer is not None]
    worst = min(path.slack for path in paths)
    after = min(path.slack - carried(path) for path in paths)
    after_windowed = min(path.slack - carried_windowed(path) for path in paths)
    return {"count": len(values), "median": statistics.median(values), "p99": percentile(values, 0.99),
            "max": max(values), "slack": worst,
            "estimated": min(path.slack - path.total for path in paths), "timed": len(timed),
            "ratio": statistics.median(path.timer / path.total for path in timed) if timed else float("nan"),
            "after": after, "term": term(worst, after),
            "below": sum(path.slack - carried(path) < goal for path in paths),
            "windowed_median": statistics.median(path.windowed for path in paths),
            "windowed_max": max(path.windowed for path in paths),
            "windowed_timed": len(windowed),
            "timer_median": statistics.median(windowed) if windowed else float("nan"),
            "timer_p90": percentile(windowed, 0.90) if windowed else float("nan"),
            "timer_p99": percentile(windowed, 0.99) if windowed else float("nan"),
            "timer_max": max(windowed) if windowed else float("nan"),
            "quiet": sum(carried_windowed(path) < 0.5 for path in paths),
            "after_windowed": after_windowed, "term_windowed": term(worst, after_windowed),
            "below_windowed": sum(path.slack - carried_windowed(path) < goal for path in paths)}


def ratio(figures):
    return f"{figures['ratio']:.2f}" if figures["timed"] else "-"


def number(value, width):
    return f"{'-':>{width}}" if math.isnan(value) else f"{value:>{width}.2f}"


def pair_coupling(parasitics, net):
    totals = {}
    for other, value in parasitics.pairs[net]:
        totals[other] = totals.get(other, 0.0) + value
    return totals


def write_report(options, facts, paths, pins, nets, parasitics, goals, chosen):
    periods = ", ".join(f"{mode} {facts['period'][mode]:g} ps" for mode in MODES)
    lines = [
        "Hold-side crosstalk estimate",
        "",
        f"Layout       {facts.get('layout')}",
        f"Parasitics   {options.spef}, {parasitics.count} coupling entries on {len(parasitics.total)} nets",
        f"Liberty      {len(facts['liberty'])} files of the fast corner",
        f"Paths        the worst hold path of every endpoint under {options.slack:g} ps and of every macro input, "
        f"and the worst",
        f"             path from each other startpoint under {options.startpoint_slack:g} ps, with at most "
        f"{options.startpoints} paths enumerated per endpoint",
        f"Clock        {periods}",
        f"Goal         hold slack at FF of {goals['func']:g} ps (func) and {goals['shift']:g} ps (shift)",
        "",
    ]
    for mode in MODES:
        states = facts["states"][mode]
        lines.append(f"Windows of {mode} mode: {states.get('timed', 0)} nets timed, {states.get('constant', 0)} "
                     f"held constant, {states.get('untimed', 0)} untimed")
    lines += [
        "",
        "The estimate of a net is R x Cc x |dM|: Cc is the net's coupling capacitance to other signal nets, dM the",
        "change of its Miller factor (1 to 0 on the data path and the launch clock, 1 to 2 on the capture clock) and",
        "R the slope of the driver's delay table D for the path's edge at the slew s at the driver's input, taken",
        "between the net's load C and C + dM x Cc. R x Cc x |dM| is therefore |D(s, C + dM x Cc) - D(s, C)|. A path's",
        "estimate is the sum over its data path and over its launch and capture clock below their common point.",
        "",
        "The windowed figures count a coupling capacitor only where the aggressor can switch while the victim does:",
        "in the same direction on data nets and on the launch clock, in the other direction on the capture clock.",
        "A victim data net's interval runs from its earliest arrival to the latest arrival of its edge on the paths",
        "taken, plus its transition time. A clock net's runs over its clock edge's window. An aggressor's window runs",
        "from its earliest to its latest arrival, widened by its transition time on both sides. Every window is",
        "widened to the earliest arrival with no coupling and the latest with double coupling, and windows repeat",
        "with the clock period. A constant net never switches; an untimed net can switch at any time.",
        "",
    ]

    # Worst endpoints by class
    endpoint_paths = by_endpoint(paths)
    for mode in MODES:
        ordered = sorted((group[0] for (group_mode, _), group in endpoint_paths.items() if group_mode == mode),
                         key=lambda path: path.slack)[:2000]
        counts = {}
        for path in ordered:
            counts[path.kind] = counts.get(path.kind, 0) + 1
        listed = ", ".join(f"{label} {counts[key]}" for key, label, _ in CLASSES if key in counts)
        lines.append(f"Worst {len(ordered)} hold endpoints of {mode} mode "
                     f"({ordered[0].slack:.2f} to {ordered[-1].slack:.2f} ps): {listed}")
    lines.append("")

    # Figures by class with every aggressor aligned
    figures = {}
    for mode in MODES:
        for key, _, _ in CLASSES:
            chosen_paths = [path for path in paths if path.mode == mode and path.kind == key]
            if chosen_paths:
                figures[(mode, key)] = summary(chosen_paths, goals[mode])
    lines.append("Every aggressor aligned, ps: median, 99th percentile and largest path estimate, worst hold slack,")
    lines.append("and worst hold slack less each path's own estimate. Timed: paths timed again with the coupling")
    lines.append("capacitors removed and doubled, and the median ratio of the timer's change to the estimate.")
    lines.append("After: worst hold slack less the larger of the two. Term: the drop from Slack to After rounded up")
    lines.append("to 0.5 ps. Below: paths that After puts under the goal.")
    lines.append("")
    header = (f"{'Mode':<6} {'Class':<21} {'Paths':>6} {'Median':>7} {'P99':>6} {'Max':>6} {'Slack':>7} {'Less':>7}"
              f" {'Timed':>6} {'Ratio':>6} {'After':>7} {'Term':>5} {'Below':>6}")
    lines.append(header)
    lines.append("-" * len(header))
    for (mode, key), entry in figures.items():
        label = next(label for name, label, _ in CLASSES if name == key)
        lines.append(f"{mode:<6} {label:<21} {entry['count']:>6} {entry['median']:>7.2f} {entry['p99']:>6.2f}"
                     f" {entry['max']:>6.2f} {entry['slack']:>7.2f} {entry['estimated']:>7.2f} {entry['timed']:>6}"
                     f" {ratio(entry):>6} {entry['after']:>7.2f} {entry['term']:>5.1f} {entry['below']:>6}")
    lines.append("")

    # Figures by class with the aggressors in their windows
    lines.append("Aggressors in their windows, ps: median and largest windowed estimate, and the timer's change on")
    lines.append("the paths timed again with the windowed factors (median, 90th and 99th percentile, largest).")
    lines.append("Quiet: paths whose windowed figure is under 0.5 ps. After: worst hold slack less each path's")
    lines.append("windowed figure, the timer's where the path was timed again. Term: the drop from Slack to After")
    lines.append("rounded up to 0.5 ps, beside the term with every aggressor aligned.")
    lines.append("")
    header = (f"{'Mode':<6} {'Class':<21} {'Paths':>6} {'Est':>6} {'EstMax':>6} {'Timed':>6} {'Median':>7}"
              f" {'P90':>6} {'P99':>6} {'Max':>6} {'Quiet':>6} {'Slack':>7} {'After':>7} {'Term':>5} {'Below':>6}"
              f" {'Aligned':>8}")
    lines.append(header)
    lines.append("-" * len(header))
    for (mode, key), entry in figures.items():
        label = next(label for name, label, _ in CLASSES if name == key)
        lines.append(f"{mode:<6} {label:<21} {entry['count']:>6} {entry['windowed_median']:>6.2f}"
                     f" {entry['windowed_max']:>6.2f} {entry['windowed_timed']:>6}"
                     f" {number(entry['timer_median'], 7)} {number(entry['timer_p90'], 6)}"
                     f" {number(entry['timer_p99'], 6)} {number(entry['timer_max'], 6)} {entry['quiet']:>6}"
                     f" {entry['slack']:>7.2f} {entry['after_windowed']:>7.2f} {entry['term_windowed']:>5.1f}"
                     f" {entry['below_windowed']:>6} {entry['term']:>8.1f}")
        say(f"{mode} {label}: {entry['count']} paths, worst slack {entry['slack']:.2f} ps; aligned "
            f"{entry['after']:.2f} ps after, term {entry['term']:.1f} ps; windowed timer median "
            f"{entry['timer_median']:.2f} ps, max {entry['timer_max']:.2f} ps, {entry['after_windowed']:.2f} ps "
            f"after, term {entry['term_windowed']:.1f} ps")
    lines.append("")
    for _, label, meaning in CLASSES:
        lines.append(f"  {label:<21} {meaning}")
    lines.append("")

    # Terms to carry
    lines.append("Term to carry for each class: the larger windowed term of the two modes, set by the path below.")
    lines.append("")
    for key, label, _ in CLASSES:
        entries = [(figures[(mode, key)]["term_windowed"], mode) for mode in MODES if (mode, key) in figures]
        if not entries:
            continue
        value = max(term for term, _ in entries)
        after = ", ".join(f"{figures[(mode, key)]['after_windowed']:.2f} ps in {mode} mode" for _, mode in entries)
        entry = figures[(entries[0][1], key)]
        where = "in the block's margin" if key in MARGIN_CLASSES else "outside the block's margin"
        lines.append(f"  {label:<21} {value:5.1f} ps ({where}): worst slack {entry['slack']:.2f} ps becomes {after}; "
                     f"aligned {max(figures[(mode, key)]['term'] for _, mode in entries):.1f} ps")
    lines.append("")

    # Path that sets each class's windowed term
    lines.append("Path that sets the windowed term of each class, ps: hold slack, windowed timer change of the data")
    lines.append("path with the launch clock and of the capture clock, and the windowed and aligned estimates.")
    lines.append("")
    for (mode, key), entry in figures.items():
        chosen_paths = [path for path in paths if path.mode == mode and path.kind == key]
        worst = min(chosen_paths, key=lambda path: path.slack - carried_windowed(path))
        label = next(label for name, label, _ in CLASSES if name == key)
        if worst.windowed_timer is None:
            timer = "not timed again"
        else:
            timer = (f"timer {worst.windowed_timer:.2f} ({worst.windowed_timer_parts[0]:.2f} + "
                     f"{worst.windowed_timer_parts[1]:.2f})")
        lines.append(f"{mode:<6} {label:<21} slack {worst.slack:.2f}, {timer}, estimate {worst.windowed:.2f} "
                     f"of {worst.total:.2f}, {worst.data[0][0]} to {worst.data[-1][0]}")
    lines.append("")

    # Timer against the estimate
    timed = [path for path in paths if path.timer is not None]
    if timed:
        lines.append(f"Timer's change over the estimate on the {len(timed)} paths timed again: median, and 10th to")
        lines.append("90th percentile, over the paths with more than 0.5 ps of estimate in the part")
        lines.append("")
        parts = (("aligned, whole path", lambda path: (path.total, path.timer)),
                 ("aligned, data and launch", lambda path: (path.parts[0] + path.parts[1], path.timer_parts[0])),
                 ("aligned, capture clock", lambda path: (path.parts[2], path.timer_parts[1])),
                 ("windowed, whole path", lambda path: (path.windowed, path.windowed_timer)))
        for label, part in parts:
            ratios = sorted(timer / estimate for estimate, timer in map(part, timed) if estimate > 0.5)
            if ratios:
                lines.append(f"  {label:<27} {statistics.median(ratios):5.2f} ({ratios[len(ratios) // 10]:.2f} to "
                             f"{ratios[9 * len(ratios) // 10]:.2f}), {len(ratios)} paths")
        lines.append("")

    # Threshold
    top = [path for path in paths if options.slack - 10 <= path.slack < options.slack]
    largest = max(paths, key=carried)
    if top:
        lines.append(f"Paths within 10 ps under the {options.slack:g} ps threshold: {len(top)}, largest aligned figure "
                     f"{max(carried(path) for path in top):.2f} ps, worst slack less it "
                     f"{min(path.slack - carried(path) for path in top):.2f} ps.")
    lines.append(f"The largest aligned figure of any path, {carried(largest):.2f} ps ({largest.data[-1][0]}), is under "
                 f"the threshold less the goal, so no path over the threshold would reach the goal with it.")
    lines.append("")

    # Paths from other startpoints
    heaviest = max(paths, key=carried_windowed)
    cuts = [(slack, mode, end) for mode in MODES for end, slack in facts["cuts"][mode].items()]
    lines.append(f"Paths from other startpoints are taken under {options.startpoint_slack:g} ps. The largest windowed "
                 f"figure of any path,")
    lines.append(f"{carried_windowed(heaviest):.2f} ps ({heaviest.data[0][0]} to {heaviest.data[-1][0]}, "
                 f"{heaviest.mode}), is no more than that limit less the goal, so no path from a startpoint left out "
                 f"would reach the goal with it.")
    if cuts:
        slack, mode, end = min(cuts)
        lines.append(f"{len(cuts)} endpoints had {options.startpoints} paths or more under the limit. The least slack "
                     f"at which one was cut is {slack:.2f} ps ({end}, {mode}), which also keeps the goal with that "
                     f"figure.")
    else:
        lines.append(f"No endpoint had {options.startpoints} paths or more under the limit.")
    lines.append("")
    lines.append("Paths per endpoint, and the endpoints where a path other than the worst keeps less slack after its")
    lines.append("windowed figure than the worst path does:")
    lines.append("")
    header = (f"{'Mode':<6} {'Paths':>7} {'Endpoints':>10} {'Several':>8} {'Most':>5} {'Cut':>5} {'Other':>6}"
              f" {'Largest':>8} {'Below':>6}")
    lines.append(header)
    lines.append("-" * len(header))
    found = other_startpoints(endpoint_paths)
    for mode in MODES:
        mode_groups = [group for (group_mode, _), group in endpoint_paths.items() if group_mode == mode]
        mode_found = [item for item in found if item[1].mode == mode]
        below = sum(1 for _, _, other in mode_found if other.slack - carried_windowed(other) < goals[mode])
        lines.append(f"{mode:<6} {sum(map(len, mode_groups)):>7} {len(mode_groups):>10}"
                     f" {sum(len(group) > 1 for group in mode_groups):>8} {max(map(len, mode_groups)):>5}"
                     f" {len(facts['cuts'][mode]):>5} {len(mode_found):>6}"
                     f" {max((item[0] for item in mode_found), default=0.0):>8.2f} {below:>6}")
        say(f"{mode}: {sum(map(len, mode_groups))} paths to {len(mode_groups)} endpoints, "
            f"{len(mode_found)} endpoints where another startpoint keeps less after its figure than the worst path, "
            f"by up to {max((item[0] for item in mode_found), default=0.0):.2f} ps")
    lines.append("")
    lines.append("  Several  endpoints with more than one path")
    lines.append("  Most     most paths to one endpoint")
    lines.append(f"  Cut      endpoints with {options.startpoints} paths or more under the startpoint limit")
    lines.append("  Other    endpoints where another path keeps less after its windowed figure than the worst path")
    lines.append("  Largest  largest difference of slack less the windowed figure between the two, ps")
    lines.append("  Below    those of them where the other path falls under the goal")
    lines.append("")
    if found:
        lines.append("Endpoints with the largest difference, ps: sign-off slack, windowed figure and slack less it of")
        lines.append("the worst path and of the other path:")
        lines.append("")
        for difference, worst, other in found[:10]:
            lines.append(f"  {worst.mode:<6} {worst.data[-1][0]}")
            for role, path in (("worst", worst), ("other", other)):
                lines.append(f"    {role}  {path.slack:7.2f} {carried_windowed(path):7.2f} "
                             f"{path.slack - carried_windowed(path):7.2f}  from {path.data[0][0]}")
        lines.append("")

    # Coupling that the windows keep
    lines.append("Coupling of the victim nets of the paths taken, and the part whose aggressors meet the victim's")
    lines.append("window:")
    lines.append("")
    for mode in MODES:
        data, launch, capture = chosen[mode]["roles"]
        for role, names, side in (("data nets", data, "faster"), ("launch clock nets", launch, "faster"),
                                  ("capture clock nets", capture, "slower")):
            total = sum(parasitics.coupling[name] for name in names)
            kept = sum(chosen[mode][f"{side}_coupling"].get(name, 0.0) for name in names)
            share = 100 * kept / total if total else 0.0
            lines.append(f"  {mode:<6} {role:<19} {len(names):>6} nets, {kept:8.1f} of {total:8.1f} fF ({share:.1f}%)")
            say(f"{mode} {role}: {len(names)} nets, {share:.1f}% of their coupling meets their windows")
    lines.append("")

    # Nets behind the windowed terms
    setting = []
    for mode in MODES:
        for key in MARGIN_CLASSES:
            chosen_paths = sorted((path for path in paths if path.mode == mode and path.kind == key),
                                  key=lambda path: path.slack - carried_windowed(path))
            below = [path for path in chosen_paths if path.slack - carried_windowed(path) < goals[mode]]
            setting.extend(below or chosen_paths[:20])
    heavy = {}
    groups = {}
    for path in setting:
        for change, net, driver, role in path.windowed_changes:
            entry = heavy.setdefault((net, role), [0.0, driver, set(), path.mode])
            entry[0] = max(entry[0], change)
            entry[2].add(path.data[-1][0])
            cell = pins[driver].cell.replace("port:", "port ")
            group = f"{role}, {cell}"
            groups[group] = groups.get(group, 0.0) + change
    lines.append(f"Nets of the largest windowed estimate on the {len(setting)} paths that set the windowed terms of")
    lines.append("the scan links, register to register and SRAM inputs (those under the goal, or each class's 20")
    lines.append("worst):")
    lines.append("")
    lines.append(f"{'Net':<34} {'Role':<8} {'Driver':<22} {'Load fF':>8} {'Cc fF':>7} {'Kept fF':>8} {'Delta ps':>9}"
                 f" {'Aligned':>8} {'Ends':>5}")
    top_nets = sorted(heavy.items(), key=lambda item: -item[1][0])[:15]
    for (net, role), (change, driver, ends, mode) in top_nets:
        side = "slower" if role == "capture" else "faster"
        kept = chosen[mode][f"{side}_coupling"].get(net, 0.0)
        aligned = max(item[0] for item in (path_change for path in setting for path_change in path.changes)
                      if item[1] == net and item[3] == role)
        lines.append(f"{net:<34} {role:<8} {pins[driver].cell.replace('port:', ''):<22} {nets[net].load:>8.2f} "
                     f"{parasitics.coupling[net]:>7.2f} {kept:>8.2f} {change:>9.2f} {aligned:>8.2f} {len(ends):>5}")
    lines.append("")
    lines.append("Largest aggressors kept on each of these nets, with their windows in ps:")
    lines.append("")
    for (net, role), (change, driver, ends, mode) in top_nets:
        side = "slower" if role == "capture" else "faster"
        totals = pair_coupling(parasitics, net)
        kept = sorted(chosen[mode][side].get(net, set()), key=lambda other: -totals[other])[:3]
        spans = chosen[mode]["spans"]
        listed = []
        for other in kept:
            span = spans[other]
            if span.state == "timed":
                windows = " ".join(f"{edge[0]} {span.window(edge)[0]:.0f}..{span.window(edge)[1]:.0f}"
                                   for edge in EDGES)
            else:
                windows = span.state
            listed.append(f"{other} {totals[other]:.2f} fF ({windows})")
        lines.append(f"  {net} ({role}): " + ("; ".join(listed) if listed else "none"))
    lines.append("")
    whole = sum(groups.values())
    lines.append("Share of the windowed estimate on those paths by role and driver:")
    lines.append("")
    for group, value in sorted(groups.items(), key=lambda item: -item[1])[:12]:
        lines.append(f"  {group:<40} {value:9.1f} ps  {100 * value / whole if whole else 0.0:5.1f}%")
    lines.append("")

    # Coupling of the clock tree by routing rule
    lines.append("Coupling capacitance as a share of the wire capacitance, by net group:")
    lines.append("")
    net_groups = {"clock nets with the non-default rule": [], "clock nets without it": [], "signal nets": []}
    for name in parasitics.total:
        net = nets.get(name)
        if net is not None and net.clock:
            net_groups["clock nets with the non-default rule" if net.rule else "clock nets without it"].append(name)
        else:
            net_groups["signal nets"].append(name)
    for label, names in net_groups.items():
        if not names:
            lines.append(f"{label:<37} none")
            continue
        wire = sum(parasitics.total[name] for name in names)
        coupled = sum(parasitics.coupling[name] for name in names)
        shares = [parasitics.coupling[name] / parasitics.total[name] for name in names if parasitics.total[name] > 0]
        largest_net = max(parasitics.coupling[name] for name in names)
        share = 100 * coupled / wire
        lines.append(f"{label:<37} {len(names):>6} nets, {coupled:8.1f} of {wire:8.1f} fF ({share:.1f}%),"
                     f" median {100 * statistics.median(shares):.1f}%, largest {largest_net:.2f} fF")
    lines.append("")
    lines.append("The windowed figures do not analyse logical correlation: two aggressors whose windows both meet a")
    lines.append("victim's are taken to switch together and in the worse direction, although the logic may never let")
    lines.append("them do so in one cycle. They are therefore still pessimistic within the windows. One copy of the")
    lines.append("parasitics serves all paths of a mode, so a data net that several paths cross takes the widest")
    lines.append("interval of them, and the data and launch clock are timed on one copy and the capture clock on")
    lines.append("another. Paths from an input port are not timed again and carry the windowed estimate.")

    report = os.path.join(options.work, "coupling_estimate.rpt")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(options.work, "paths_estimate.tsv"), "w") as stream:
        stream.write("mode\tclass\tslack_ps\testimate_ps\tdata_ps\tlaunch_ps\tcapture_ps\ttimer_ps\twindowed_ps"
                     "\twindowed_timer_ps\tlargest_net\tlargest_ps\tstartpoint\tendpoint\n")
        for path in paths:
            change, net, _, _ = max(path.windowed_changes, default=(0.0, "-", "-", "-"))
            stream.write("\t".join([path.mode, path.kind, f"{path.slack:.3f}", f"{path.total:.3f}",
                                    *(f"{part:.3f}" for part in path.parts),
                                    "-" if path.timer is None else f"{path.timer:.3f}", f"{path.windowed:.3f}",
                                    "-" if path.windowed_timer is None else f"{path.windowed_timer:.3f}", net,
                                    f"{change:.3f}", path.data[0][0], path.data[-1][0]]) + "\n")
    with open(os.path.join(options.work, "windowed_nets.tsv"), "w") as stream:
        stream.write("mode\tside\tnet\tcoupling_ff\tkept_ff\taggressors\n")
        for mode in MODES:
            for side in ("faster", "slower"):
                for net, aggressors in sorted(chosen[mode][side].items()):
                    stream.write(f"{mode}\t{side}\t{net}\t{parasitics.coupling[net]:.4f}\t"
                                 f"{chosen[mode][side + '_coupling'][net]:.4f}\t{' '.join(sorted(aggressors))}\n")
    return report


# Classes whose paths must keep the goal after their own estimate; port paths belong to the integration budget
JUDGED_CLASSES = ("scan", "register", "sram_in", "gate")


def hidden(short, groups, goals):
    """The paths under the goal whose endpoint's worst path keeps it, which one path per endpoint would miss."""
    found = []
    for path in short:
        worst = groups[(path.mode, path.data[-1][0])][0]
        if worst.slack - carried_windowed(worst) >= goals[path.mode]:
            found.append((path.slack - carried_windowed(path) - goals[path.mode], path, worst))
    if not found:
        return "none of them at an endpoint whose worst path keeps the goal"
    _, path, worst = min(found, key=lambda item: item[0])
    return (f"{len(found)} of them at an endpoint whose worst path keeps the goal, the lowest "
            f"{path.slack - carried_windowed(path):+.2f} ps at {path.data[-1][0]} from {path.data[0][0]} "
            f"({path.mode}), whose worst path from {worst.data[0][0]} keeps "
            f"{worst.slack - carried_windowed(worst):+.2f} ps")


def verdict(paths, goals, judge):
    windowed, aligned = [], []
    for key, label, _ in CLASSES:
        drops = []
        for mode in MODES:
            chosen_paths = [path for path in paths if path.kind == key and path.mode == mode]
            if chosen_paths:
                figures = summary(chosen_paths, goals[mode])
                drops.append((figures["term_windowed"], figures["term"]))
        if drops:
            windowed.append(f"{label} {max(drop[0] for drop in drops):.1f}")
            aligned.append(f"{label} {max(drop[1] for drop in drops):.1f}")
    worst = {mode: min(path.slack - carried_windowed(path) for path in paths if path.mode == mode) for mode in MODES}
    after = ", ".join(f"{mode} {worst[mode]:+.2f} ps" for mode in MODES)
    groups = by_endpoint(paths)
    figures = (f"{len(paths)} paths to {len(groups)} endpoints estimated; windowed terms (ps) {', '.join(windowed)}; "
               f"aligned terms (ps) {', '.join(aligned)}; worst hold slack less the windowed figure {after}")
    if judge:
        short = [path for path in paths if path.kind in JUDGED_CLASSES
                 and path.slack - carried_windowed(path) < goals[path.mode]]
        if short:
            first = min(short, key=lambda path: path.slack - carried_windowed(path) - goals[path.mode])
            print(f"{TITLE} FAIL: {len(short)} paths of the block keep less than the goal after their estimate, "
                  f"worst {first.slack - carried_windowed(first):+.2f} ps at {first.data[-1][0]} from "
                  f"{first.data[0][0]} ({first.mode}); {hidden(short, groups, goals)}; {figures}")
            return False
        figures = f"every path of the block keeps the goal after its estimate; {figures}"
    print(f"{TITLE} PASS: {figures}")
    return True


if __name__ == "__main__":
    try:
        sys.exit(0 if main() else 1)
    except Failure as failure:
        print(f"{TITLE} FAIL: {failure}")
        sys.exit(1)
