"""Changed registers of the eco and the fan-in cones that carry their new next-state functions.

usage: cones.py OLD_NETLIST NEW_NETLIST OLD_DEF KIT_DIR OUT_DIR

Both netlists are cut at every register, clock gate and SRAM, and simulated on the same random values
at the cuts and ports. A register whose next state differs on any of the 16,384 vectors has changed.
This is no proof: the equiv check of sign-off proves the finished database against the new netlist.
"""

import glob
import os
import random
import re
import sys
from collections import defaultdict, deque

PREFIX = "eco1_"
STATE_CELLS = ("DFFHQN", "ICG", "fakeram")
FUNCTIONS = {}
WIDTH = 16384
TIE_VALUES = {"TIELOx1_ASAP7_75t_L": "0", "TIEHIx1_ASAP7_75t_L": "1"}


def read_directions(libraries):
    directions = {}
    cell = None
    pin = None
    for library in libraries:
        for line in open(library):
            found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)", line)
            if found and cell:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and cell and pin and pin not in directions[cell]:
                directions[cell][pin] = found.group(1)
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"\d+'[bh][01xXzZ]+", text):
        return "1'b" + text[-1]
    return text


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])]
    return [net_name(text)]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        text = open(path).read()
        widths = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = net_name(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)]
                widths[name] = bits
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", text, re.M):
            self.assigns.append((net_name(left), net_name(right)))
        pattern = re.compile(r"^  (\w+) (\\\S+ |\S+) \((.*?)\n  \);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)(?:,|\s*$)", body, re.M | re.S):
                bits = split_bits(value)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            self.cells[net_name(name)] = (master, pins)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        return self.directions[master][re.sub(r"\[\d+\]$", "", pin)]

    def is_state(self, name):
        return self.cells[name][0].startswith(STATE_CELLS)

    def registers(self):
        return [name for name, (master, _) in self.cells.items() if master.startswith("DFFHQN")]


def forward_registers(netlist, register):
    """named registers whose next state reads an anonymous register, to match those by their loads"""
    seen = set()
    found = set()
    queue = deque([netlist.cells[register][1]["QN"]])
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if netlist.is_state(name):
                if not name.startswith("_"):
                    found.add(name)
                continue
            for other, value in pins.items():
                if netlist.direction(master, other) == "output":
                    queue.append(value)
    return frozenset(found)


def match_registers(old, new):
    old_names = set(old.registers())
    new_names = set(new.registers())
    mapping = {name: name for name in old_names & new_names if not name.startswith("_")}
    old_anonymous = sorted(name for name in old_names - new_names if name.startswith("_"))
    new_anonymous = sorted(name for name in new_names - old_names if name.startswith("_"))
    left = sorted(name for name in old_names ^ new_names if not name.startswith("_"))
    if left or len(old_anonymous) != len(new_anonymous):
        sys.exit(f"cones: registers differ by name: {left[:10]}, anonymous {len(old_anonymous)} and {len(new_anonymous)}")

    # anonymous registers pair up by what the named registers see of each alone: all of them held at
    # 0 but one, which is drawn at random
    if old_anonymous:
        width = 1024
        loads = sorted(set().union(*(forward_registers(old, name) for name in old_anonymous)))
        keys = {}
        for netlist, names in ((old, old_anonymous), (new, new_anonymous)):
            base = {name: 0 for name in names}
            for name in names:
                held = dict(base)
                held[name] = random.Random("anonymous").getrandbits(width)
                points = simulate(netlist, FUNCTIONS, {}, width, held=held, only=loads)
                keys[(netlist is new, name)] = tuple(points[load + "/D"] for load in loads)
        by_key = {keys[(False, name)]: name for name in old_anonymous}
        if len(by_key) != len(old_anonymous):
            sys.exit("cones: anonymous registers can't be told apart")
        for name in new_anonymous:
            key = keys[(True, name)]
            if key not in by_key:
                sys.exit(f"cones: anonymous register {name} has no match")
            mapping[name] = by_key[key]
    return mapping


def read_functions(libraries):
    functions = {}
    cell = None
    pin = None
    for library in libraries:
        for line in open(library):
            found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if found and cell and pin:
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z]\w*)\b", r"values['\1']", expression)
                functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def simulate(netlist, functions, rename, width, held=None, only=None):
    """value of every compared point over random vectors drawn per cut name, so both netlists see the same"""
    mask = (1 << width) - 1
    values = {}

    def source(name):
        return random.Random(name).getrandbits(width)

    for net in netlist.inputs:
        values[net] = source(net)
    for name, (master, pins) in netlist.cells.items():
        if master in TIE_VALUES:
            for net in pins.values():
                values[net] = mask if TIE_VALUES[master] == "1" else 0
        elif netlist.is_state(name):
            for pin, net in pins.items():
                if held is not None and name in held:
                    values[net] = held[name]
                elif netlist.direction(master, pin) == "output":
                    values[net] = source(f"{rename.get(name, name)}/{pin}")
    for net in ("1'b0", "1'b1"):
        values[net] = 0 if net == "1'b0" else mask

    def value(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net not in netlist.driver:
                values[net] = 0
                stack.pop()
                continue
            name, out_pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            missing = [other for pin, other in pins.items()
                       if netlist.direction(master, pin) != "output" and other not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: values[other] for pin, other in pins.items() if netlist.direction(master, pin) != "output"}
            for pin, other in pins.items():
                if netlist.direction(master, pin) == "output":
                    values[other] = eval(functions[master][pin], {"values": inputs}) & mask
            stack.pop()
        return values[root]

    if only == "nets":
        for net in list(netlist.driver):
            value(net)
        return values
    points = {}
    if only is not None:
        for name in only:
            points[f"{name}/D"] = value(netlist.cells[name][1]["D"])
        return points
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_state(name):
            for pin, net in pins.items():
                if netlist.direction(master, pin) != "output" and pin not in ("CLK", "clk"):
                    points[f"{rename.get(name, name)}/{pin}"] = value(net)
    for net in netlist.outputs:
        points[net] = value(net)
    return points


def read_def_nets(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.startswith("    - "):
            names.add(line.split()[1].replace("\\", ""))
    return names


def differing(old, new, rename, width=WIDTH):
    functions = FUNCTIONS
    old_points = simulate(old, functions, {}, width)
    new_points = simulate(new, functions, rename, width)
    if set(old_points) != set(new_points):
        sys.exit(f"cones: compared points differ, {sorted(set(old_points) ^ set(new_points))[:10]}")
    points = {point for point in old_points if old_points[point] != new_points[point]}
    return points, (len(old_points), len(old_points) - len(points), len(points))


def cone(netlist, root, kept):
    """gates between a net and the register outputs, ports, SRAM outputs and constants behind it, or
    the nets of the database that already carry the same function"""
    gates = []
    seen = set()
    queue = deque([root])
    while queue:
        net = queue.popleft()
        if net in seen or net not in netlist.driver or net in kept:
            continue
        seen.add(net)
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if netlist.is_state(name) or name in gates:
            continue
        gates.append(name)
        for pin, value in pins.items():
            if netlist.direction(master, pin) != "output":
                queue.append(value)
    return gates


def tcl_word(text):
    return "{" + text + "}"


def main():
    old_path, new_path, database, kit, out = sys.argv[1:6]
    libraries = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_LVT_SS_nldm_*.lib"))
    comb_libraries = [library for library in libraries if "_SEQ_" not in library]
    directions = read_directions(libraries + [f"{kit}/fakeram7_128x64.lib"])
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    FUNCTIONS.update(read_functions(comb_libraries))
    rename = match_registers(old, new)
    os.makedirs(f"{out}/logs", exist_ok=True)
    points, (total, equal, left) = differing(old, new, rename)

    # a point is a state cell's input pin or an output port
    changed = set()
    others = []
    for point in sorted(points):
        cell, _, pin = point.rpartition("/")
        reverse = {value: key for key, value in rename.items()}
        if cell in reverse and pin == "D":
            changed.add(reverse[cell])
        else:
            others.append(point)
    if others:
        sys.exit(f"cones: functions other than register inputs differ: {others[:10]}")

    # a new net whose values match those of a net of the release netlist that the database still holds
    # is taken from the database, so only the logic that the fix really changes is copied
    database_nets = read_def_nets(database)
    old_values = simulate(old, FUNCTIONS, {}, WIDTH, only="nets")
    new_values = simulate(new, FUNCTIONS, rename, WIDTH, only="nets")
    by_value = {}
    for net, value in old_values.items():
        if net in database_nets and value not in (0, (1 << WIDTH) - 1) and not net.startswith("1'b"):
            by_value.setdefault(value, net)
    kept = {}
    for net, value in new_values.items():
        if value in by_value and net in new.driver and not new.is_state(new.driver[net][0]):
            kept[net] = by_value[value]

    # new cells of the union of the cones, named in order of the walk
    cells = {}
    nets = {}
    boundary = {}
    report = []
    for register in sorted(changed):
        root = new.cells[register][1]["D"]
        gates = cone(new, root, kept)
        report.append((register, len(gates)))
        for gate in gates:
            if gate not in cells:
                cells[gate] = f"{PREFIX}{len(cells)}"
    for gate in cells:
        master, pins = new.cells[gate]
        for pin, net in pins.items():
            driver = new.driver.get(net)
            if net in new.inputs:
                boundary[net] = ["port", net]
            elif net in kept:
                boundary[net] = ["net", kept[net]]
            elif net.startswith("1'b"):
                boundary[net] = ["constant", net[-1]]
            elif driver and driver[0] not in cells and new.is_state(driver[0]):
                boundary[net] = ["pin", rename.get(driver[0], driver[0]), driver[1]]
            elif driver and new.cells[driver[0]][0] in TIE_VALUES:
                boundary[net] = ["constant", TIE_VALUES[new.cells[driver[0]][0]]]
            elif driver and driver[0] in cells:
                nets.setdefault(net, f"{PREFIX}net{len(nets)}")
            else:
                sys.exit(f"cones: net {net} of {gate} has no driver in the cone or on its edge")

    with open(f"{out}/eco_changed.txt", "w") as file:
        file.write(f"functions compared: {total}, equal on every vector {equal}, different {left}\n")
        file.write(f"{'register':64s} {'cone cells':>10s}\n")
        for register, size in report:
            file.write(f"{register:64s} {size:10d}\n")
        file.write(f"{'cells in the union of the cones':64s} {len(cells):10d}\n")
    # the cone file is only replaced when its content changes, so the layout stage reruns on a new cone only
    lines = []
    for net, where in sorted(boundary.items()):
        lines.append(" ".join(["edge", tcl_word(net)] + [tcl_word(word) for word in where]) + "\n")
    for net, name in nets.items():
        lines.append(f"net {tcl_word(net)} {name}\n")
    for gate, name in cells.items():
        master, pins = new.cells[gate]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"cell {name} {master} {{{connections}}}\n")
    for register in sorted(changed):
        root = new.cells[register][1]["D"]
        if root in kept:
            lines.append(f"edge {tcl_word(root)} net {tcl_word(kept[root])}\n")
        lines.append(f"register {tcl_word(rename.get(register, register))} {tcl_word(root)}\n")
    text = "".join(lines)
    path = f"{out}/eco_cones.tcl"
    if not os.path.exists(path) or open(path).read() != text:
        with open(path, "w") as file:
            file.write(text)
    print(open(f"{out}/eco_changed.txt").read(), end="")


if __name__ == "__main__":
    main()
