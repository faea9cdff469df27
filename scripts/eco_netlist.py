"""Readers for the ECO scripts: flat gate netlists, cell functions from Liberty, DEF places."""

import re
from dataclasses import dataclass, field

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)")
CONCATENATION = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*?);", re.S | re.M)


def plain(name):
    """Netlist name without Verilog escaping."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


@dataclass
class Netlist:
    module: str = ""
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    cells: dict = field(default_factory=dict)  # instance -> (master, {pin: net})

    def nets(self):
        connected = {}
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                connected.setdefault(net, []).append((instance, pin))
        return connected


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    netlist = Netlist(module=header.group(1))
    body = text[header.end():text.rindex("endmodule")]
    for kind, msb, lsb, names in DECLARATION.findall(body):
        if kind == "wire":
            continue
        for name in names.split(","):
            name = plain(name)
            if not name:
                continue
            if msb:
                high, low = int(msb), int(lsb)
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
    statements = DECLARATION.sub("", body)
    for master, instance, connections in INSTANCE.findall(statements):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if plain(net)}
        for pin, members in CONCATENATION.findall(connections):
            bits = [plain(member) for member in members.split(",")]
            for index, net in enumerate(bits):
                if net:
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
        netlist.cells[plain(instance)] = (master, pins)
    return netlist


def read_liberty_functions(path):
    """Per cell: {'inputs': [...], 'outputs': {pin: function or None}, 'sequential': bool, 'area': float}."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
        if match and cell is None:
            cell = {"inputs": [], "outputs": {}, "sequential": False, "area": 0.0}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
            if match and pin is None:
                pin = {"name": match.group(1), "direction": None, "function": None}
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                cell["sequential"] = True
            elif pin is not None and pin_depth == depth - 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                if match:
                    pin["function"] = match.group(1)
            elif pin is None and depth == cell_depth + 1:
                match = re.match(r"area\s*:\s*([\d.eE+-]+)", stripped)
                if match:
                    cell["area"] = float(match.group(1))
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            if pin["direction"] == "input":
                cell["inputs"].append(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def compile_function(text):
    """Liberty function to a Python expression over the pin names, for integers used as bit vectors."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(~{primary()})"
        elif token == "(":
            value = disjunction()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function: {text}")
    return expression


def read_def_places(path):
    """Instance -> (x, y, orient, status) in database units, with the units and die."""
    places = {}
    units = None
    die = None
    in_components = False
    pending = ""
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            pending += line
            if pending.rstrip().endswith(";"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                  pending, re.S)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(4)), int(match.group(5)), match.group(6), match.group(3))
                pending = ""
    return places, units, die


def read_lef_outputs(path):
    """Macro -> output pin names, from a LEF."""
    outputs = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = []
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
            outputs[macro].append(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return outputs


def read_def_group_members(path):
    """Instances that belong to a placement group of the DEF."""
    members = set()
    in_groups = False
    for line in open(path):
        if line.startswith("GROUPS"):
            in_groups = True
            continue
        if line.startswith("END GROUPS"):
            break
        if in_groups:
            words = line.split()
            if words and words[0] == "-":
                words = words[2:]
            for word in words:
                if word.startswith("+") or word == ";":
                    break
                members.add(word.replace("\\", ""))
    return members
