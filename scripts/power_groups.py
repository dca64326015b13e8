#!/usr/bin/env python3
# Power by class and enable groups

import argparse
import itertools
import math
import os
import re
import statistics
import sys
import time
from collections import Counter, defaultdict

PDK_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
EVERY_CYCLE = 0.5
IDLE_GATE = 0.05
HIGH_DUTY = 0.5
LEAF_LIMIT = 16
CUBE_LITERALS = 3
ROUNDS = 6
WIDE_LEAF_LIMIT = 20
GREEDY_STARTS = 4
GREEDY_LITERALS = 8
WIDTH_BINS = [(1, 1, "1"), (2, 2, "2"), (3, 4, "3-4"), (5, 8, "5-8"), (9, 16, "9-16"),
              (17, 32, "17-32"), (33, None, ">32")]


class InputError(Exception):
    pass


started = time.time()


def progress(text):
    print(f"[{time.time() - started:5.1f} s] {text}", flush=True)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# Read cell functions, output and clock pins
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open_input(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": set(), "clocks": set(),
                                                         "sequential": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                cell["sequential"] = True
            if pin is None:
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match:
                if match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                else:
                    cell["inputs"].add(pin)
            elif re.match(r'\s*clock\s*:\s*true', line):
                cell["clocks"].add(pin)
            else:
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    cell["outputs"][pin] = match.group(1)
    if not cells:
        raise InputError(f"{path}: no cells")
    for name, cell in cells.items():
        cell["function"] = None
        cell["kind"] = "other"
        if cell["sequential"] or len(cell["outputs"]) != 1:
            continue
        (output, text), = cell["outputs"].items()
        if text is None or re.search(r"I?QN?\b|int_", text):
            continue
        expression = re.sub(r"[A-Za-z_]\w*", lambda word: f"v[{word.group(0)!r}]", text)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b1\b", "(~0)", expression)
        cell["function"] = (output, compile(expression, name, "eval"))
        bare = text.replace(" ", "")
        if len(cell["inputs"]) == 1 and bare in ("A", "(A)"):
            cell["kind"] = "buffer"
        elif len(cell["inputs"]) == 1 and bare in ("!A", "!(A)"):
            cell["kind"] = "inverter"
        elif not cell["inputs"]:
            cell["kind"] = "tie"
        else:
            cell["kind"] = "logic"
    return cells


# Read the power table
def read_table(path):
    power = {}
    cells = {}
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(table, 2):
            text = line.rstrip("\n")
            fields = text.split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: can't read {text!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: can't read {text!r}")
            if abs(internal + switching + leakage - total) > 1e-3 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: parts add up to {internal + switching + leakage:g} W, "
                                 f"not {total:g} W")
            if fields[0] in power:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            power[fields[0]] = total
            cells[fields[0]] = fields[1]
    if not power:
        raise InputError(f"{path}: no instances")
    return power, cells


# Read the activity array, pin by pin
def read_activity(path):
    activity = {}
    line_format = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
    unescape = re.compile(r"\\(.)")
    trailer = False
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            if trailer or not text.strip() or text.lstrip().startswith("#"):
                continue
            match = line_format.match(line)
            if not match:
                # The file ends with the loop that applies the array to every pin and port.
                if line.startswith("foreach {objects setter}"):
                    trailer = True
                    continue
                raise InputError(f"{path}:{number}: can't read {text[:100]!r}")
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: can't read {text[:100]!r}")
            if toggles < 0 or not 0 <= duty <= 1:
                raise InputError(f"{path}:{number}: activity {toggles:g} with duty {duty:g}")
            activity[unescape.sub(r"\1", match.group(1))] = (toggles, duty)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# Read a flat structural netlist
def read_netlist(path):
    with open_input(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
    module = None
    line = 1
    for statement in text.split(";"):
        body = statement.strip()
        here = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if module is None:
                raise InputError(f"{path}:{here}: endmodule without module")
            module = False
        if not body:
            continue
        words = body.split(None, 1)
        if words[0] == "module":
            if module is not None:
                raise InputError(f"{path}:{here}: a second module; the netlist must be flat")
            module = words[1].split("(")[0].strip()
            continue
        if module is None or module is False:
            raise InputError(f"{path}:{here}: can't read '{body[:100]}'")
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$\\,\s]+)", body)
            if not match:
                raise InputError(f"{path}:{here}: can't read '{body[:100]}'")
            for name in match.group(4).replace(",", " ").split():
                if match.group(2) is None:
                    ports[name] = match.group(1)
                else:
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
            continue
        if words[0] == "wire":
            continue
        match = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)", body, re.S)
        if not match:
            raise InputError(f"{path}:{here}: can't read '{body[:100]}'")
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        if name in instances:
            raise InputError(f"{path}:{here}: {name} is instantiated twice")
        leftover = connection.sub("", pins).replace(",", "").strip()
        if leftover:
            raise InputError(f"{path}:{here}: can't read the pins of {name}: '{leftover[:60]}'")
        nets = {}
        for pin, net in connection.findall(pins):
            if not net:
                continue
            if net.startswith("{"):
                parts = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
                for bit, part in enumerate(reversed(parts)):
                    nets[f"{pin}[{bit}]"] = part
            else:
                nets[pin] = net.lstrip("\\")
        instances[name] = (cell, nets)
    if module is None:
        raise InputError(f"{path}: no module")
    return ports, instances


class Design:
    def __init__(self, liberty, ports, instances, activity):
        self.liberty = liberty
        self.ports = ports
        self.instances = instances
        self.activity = activity
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, nets) in instances.items():
            outputs = liberty[cell]["outputs"] if cell in liberty else {}
            for pin, net in nets.items():
                if pin in outputs:
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.canonical_cache = {}

    def cell(self, name):
        return self.liberty.get(self.instances[name][0])

    def kind(self, name):
        cell = self.cell(name)
        return cell["kind"] if cell else "macro"

    def is_gate(self, name):
        return self.instances[name][0].startswith("sg13g2_slgcp")

    def is_flop(self, name):
        cell = self.cell(name)
        return bool(cell and cell["sequential"] and "Q" in cell["outputs"] and "CLK" in cell["clocks"]
                    and not self.is_gate(name))

    def input_of(self, name):
        cell, nets = self.instances[name]
        inputs = [pin for pin in nets if pin not in self.liberty[cell]["outputs"]]
        return nets[inputs[0]]

    def toggles(self, name, pin=None):
        key = name if pin is None else f"{name}.{pin}"
        if key not in self.activity:
            raise InputError(f"no activity for {key}")
        return self.activity[key]

    def net_duty(self, net):
        if net in self.ports:
            return self.toggles(net)[1]
        if net in self.driver:
            return self.toggles(*self.driver[net])[1]
        for name, pin in self.loads[net]:
            if f"{name}.{pin}" in self.activity:
                return self.activity[f"{name}.{pin}"][1]
        raise InputError(f"no activity on any pin of net {net}")

    # Walk back through buffers and inverters
    def canonical(self, net):
        if net in self.canonical_cache:
            return self.canonical_cache[net]
        polarity = 0
        root = net
        while root in self.driver:
            name = self.driver[root][0]
            kind = self.kind(name)
            if kind == "buffer":
                root = self.input_of(name)
            elif kind == "inverter":
                root = self.input_of(name)
                polarity ^= 1
            else:
                break
        self.canonical_cache[net] = (root, polarity)
        return root, polarity

    def logic_driver(self, net):
        if net not in self.driver:
            return None
        name = self.driver[net][0]
        cell = self.cell(name)
        if cell and cell["function"] and cell["kind"] in ("logic", "tie"):
            return name
        return None


# Trace clock pins back to their sources
def clock_tree(design):
    tree = set()
    clock_nets = set()
    pending = []
    for name, (cell, nets) in design.instances.items():
        if cell in design.liberty:
            pending += [nets[pin] for pin in design.liberty[cell]["clocks"] if pin in nets]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net not in design.driver:
            continue
        name = design.driver[net][0]
        cell, nets = design.instances[name]
        if design.is_gate(name):
            pending.append(nets["CLK"])
        elif design.kind(name) in ("buffer", "inverter"):
            tree.add(name)
            pending.append(design.input_of(name))
        elif re.match(r"sg13g2_mux2", cell):
            tree.add(name)
            pending += [nets["A0"], nets["A1"]]

    # add buffers that feed macro clocks or nothing at all
    grown = True
    while grown:
        grown = False
        for net in list(clock_nets):
            for name, pin in design.loads[net]:
                if name in tree or design.kind(name) not in ("buffer", "inverter"):
                    continue
                output = design.instances[name][1].get(next(iter(design.cell(name)["outputs"])))
                sinks = design.loads.get(output, [])
                if all(design.kind(sink) == "macro" or sink in tree for sink, _ in sinks):
                    tree.add(name)
                    clock_nets.add(output)
                    grown = True
    return tree


# Find a flop's clock source and the gate in front of it
def clock_source(design, net):
    gate = None
    while net in design.driver:
        name = design.driver[net][0]
        cell, nets = design.instances[name]
        if design.is_gate(name):
            gate = gate or name
            net = nets["CLK"]
        elif design.kind(name) in ("buffer", "inverter"):
            net = design.input_of(name)
        elif re.match(r"sg13g2_mux2", cell):
            # Follow the arm that the select holds in the workload (test_mode is low).
            net = nets["A1"] if design.toggles(name, "S")[1] > 0.5 else nets["A0"]
        else:
            break
    return net, gate


# Cone of logic in front of a flop's data input
class Cone:
    def __init__(self, design, flop):
        self.design = design
        nets = design.instances[flop][1]
        self.q = nets["Q"]
        self.root = design.canonical(nets["D"])
        self.expanded = {}
        self.leaves = set()
        self.reach = {}
        self.add(self.root[0])

    def add(self, net):
        if net not in self.expanded:
            self.leaves.add(net)

    def expandable(self, net):
        return net != self.q and self.design.logic_driver(net) is not None

    def inputs(self, net):
        name = self.design.logic_driver(net)
        cell, nets = self.design.instances[name]
        output = self.design.liberty[cell]["function"][0]
        return {pin: self.design.canonical(value) for pin, value in nets.items() if pin != output}

    def expand(self, net):
        self.leaves.discard(net)
        self.expanded[net] = self.inputs(net)
        for source, _ in self.expanded[net].values():
            self.add(source)

    def cost(self, net):
        return len({source for source, _ in self.inputs(net).values()} - self.leaves - set(self.expanded)) - 1

    # Tell whether the flop's own Q is in a net's fan-in
    def reaches_q(self, net, depth=8):
        if net == self.q:
            return True
        if depth == 0 or not self.expandable(net):
            return False
        key = (net, depth)
        if key not in self.reach:
            self.reach[key] = False
            self.reach[key] = any(self.reaches_q(source, depth - 1) for source, _ in self.inputs(net).values())
        return self.reach[key]

    def evaluate(self):
        order = sorted(self.leaves)
        size = 1 << len(order)
        everything = (1 << size) - 1
        tables = {}
        for index, leaf in enumerate(order):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            period = block * 2
            while period < size:
                pattern |= pattern << period
                period *= 2
            tables[leaf] = pattern & everything

        def table(net):
            if net not in tables:
                v = {}
                for pin, (source, polarity) in self.expanded[net].items():
                    v[pin] = table(source) ^ (everything if polarity else 0)
                cell = self.design.instances[self.design.logic_driver(net)][0]
                tables[net] = eval(self.design.liberty[cell]["function"][1]) & everything
            return tables[net]

        for net in self.expanded:
            table(net)
        data = tables[self.root[0]] ^ (everything if self.root[1] else 0)
        return data, tables, everything

    # Find the smallest sets of literals under which D equals Q
    def hold_cubes(self, greedy=False):
        if self.q not in self.leaves:
            return []
        data, tables, everything = self.evaluate()
        differs = (data ^ tables[self.q]) & everything
        if differs == 0:
            return []
        literals = []
        for leaf in sorted(self.leaves - {self.q}):
            literals.append((leaf, 0, ~tables[leaf] & everything))
            literals.append((leaf, 1, tables[leaf]))
        cubes = []
        for width in range(1, (2 if greedy else CUBE_LITERALS) + 1):
            for combination in itertools.combinations(literals, width):
                if len({leaf for leaf, _, _ in combination}) < width:
                    continue
                cube = tuple((leaf, value) for leaf, value, _ in combination)
                if any(set(smaller) <= set(cube) for smaller in cubes):
                    continue
                mask = everything
                for _, _, table in combination:
                    mask &= table
                if mask and not mask & differs:
                    cubes.append(cube)
        if greedy and not cubes:
            starts = sorted(literals, key=lambda literal: -(literal[2] & ~differs & everything).bit_count())
            for start in [None] + starts[:GREEDY_STARTS]:
                cube = self.grow(start, literals, differs, everything)
                if cube and cube not in cubes:
                    cubes.append(cube)
        return cubes

    # Narrow a cube one literal at a time, each time the one that rules out the most
    # differing assignments for the least loss of chance, then drop what is not needed
    def grow(self, start, literals, differs, everything):
        chosen = [start] if start else []
        mask = start[2] if start else everything
        while mask & differs:
            used = {leaf for leaf, _, _ in chosen}
            left = (mask & differs).bit_count()
            best = None
            for literal in literals:
                if literal[0] in used:
                    continue
                excluded = left - (mask & literal[2] & differs).bit_count()
                if excluded and mask & literal[2]:
                    duty = self.design.net_duty(literal[0])
                    chance = duty if literal[1] else 1 - duty
                    score = excluded / (1e-3 - math.log(max(chance, 1e-6)))
                    if best is None or score > best[0]:
                        best = (score, literal)
            if best is None or len(chosen) == GREEDY_LITERALS:
                return None
            chosen.append(best[1])
            mask &= best[1][2]
        for literal in list(chosen):
            rest = [other for other in chosen if other is not literal]
            narrowed = everything
            for _, _, table in rest:
                narrowed &= table
            if rest and not narrowed & differs:
                chosen = rest
        return tuple(sorted((leaf, value) for leaf, value, _ in chosen))

    # Look for a net of the cone whose value is exactly the cube's complement
    def enable_net(self, cube):
        for literal, _ in cube:
            if self.expandable(literal) and literal not in self.expanded:
                if len(self.leaves) + self.cost(literal) <= LEAF_LIMIT:
                    self.expand(literal)
        if self.q not in self.leaves:
            return None
        _, tables, everything = self.evaluate()
        mask = everything
        for leaf, value in cube:
            mask &= tables[leaf] if value else ~tables[leaf] & everything
        for net in sorted(tables):
            if net == self.q:
                continue
            if tables[net] == mask:
                return (net, 1)
            if tables[net] == ~mask & everything:
                return (net, 0)
        return None


def find_hold(design, flop, limit=LEAF_LIMIT, greedy=False):
    cone = Cone(design, flop)
    for _ in range(ROUNDS):
        # open the path to Q first, then spend what is left on the side inputs
        for net in sorted(cone.leaves):
            if cone.expandable(net) and cone.reaches_q(net):
                cone.expand(net)
        if len(cone.leaves) > limit:
            return cone, []
        cubes = cone.hold_cubes(greedy)
        if cubes:
            return cone, cubes
        side = sorted((cone.cost(net), net) for net in cone.leaves if cone.expandable(net))
        if not side:
            return cone, []
        for cost, net in side:
            if len(cone.leaves) + cost <= limit:
                cone.expand(net)
        cubes = cone.hold_cubes(greedy)
        if cubes:
            return cone, cubes
    return cone, []


def unit_of(name):
    levels = name.split(".")[:-1]
    if not levels:
        return "(top)"
    unit = [re.sub(r"\[\d+\]$", "", level) for level in levels[:2]]
    if len(unit) == 2 and not re.match(r"u_|g_", unit[1]) and unit[1] == levels[1]:
        unit = unit[:1]
    return ".".join(unit)


def fit_line(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    mean_x = statistics.mean(xs)
    mean_y = statistics.mean(ys)
    spread = sum((x - mean_x) ** 2 for x in xs)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
    return mean_y - slope * mean_x, slope


def print_table(title, header, rows, align=None):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    for row in [header, None] + rows:
        if row is None:
            print("  ".join("-" * width for width in widths))
            continue
        print("  ".join(f"{str(value):{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power by class and by enable group from a power table")
    parser.add_argument("table", help="instance power table (tsv)")
    parser.add_argument("activity", help="pin activity (Tcl array)")
    parser.add_argument("netlist", help="final flat netlist")
    parser.add_argument("--liberty", help="standard-cell library (default: the kit's typical corner)")
    parser.add_argument("--total-mw", type=float, help="power of the run the table came from, in mW")
    parser.add_argument("--goal-mw", type=float, default=25.0, help="power goal, in mW")
    parser.add_argument("--groups", action="store_true", help="list every enable group")
    arguments = parser.parse_args()

    liberty_path = arguments.liberty
    if liberty_path is None:
        if "PDK_ROOT" not in os.environ:
            raise InputError("PDK_ROOT is not set and no --liberty given")
        liberty_path = os.path.join(os.environ["PDK_ROOT"], PDK_LIBERTY)

    # read inputs
    liberty = read_liberty(liberty_path)
    progress(f"{liberty_path}: {len(liberty)} cells")
    power, table_cells = read_table(arguments.table)
    total = sum(power.values())
    progress(f"{arguments.table}: {len(power)} instances, {total * 1e3:.3f} mW")
    if arguments.total_mw is not None and abs(total * 1e3 - arguments.total_mw) > 1e-3 * arguments.total_mw:
        raise InputError(f"the table adds up to {total * 1e3:.3f} mW, not {arguments.total_mw:.3f} mW")
    activity = read_activity(arguments.activity)
    progress(f"{arguments.activity}: {len(activity)} pins and ports")
    ports, instances = read_netlist(arguments.netlist)
    progress(f"{arguments.netlist}: {len(instances)} instances, {len(ports)} port bits")

    # match the table with the netlist
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        raise InputError(f"{len(missing)} instances of the netlist are not in the table (such as "
                         f"{(missing or ['-'])[0]}), {len(extra)} of the table not in the netlist (such as "
                         f"{(extra or ['-'])[0]})")
    for name, (cell, _) in instances.items():
        if table_cells[name] != cell:
            raise InputError(f"{name} is {cell} in the netlist and {table_cells[name]} in the table")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in liberty and not cell.startswith("RM_")})
    if unknown:
        raise InputError(f"cells in neither the library nor the SRAMs: {', '.join(unknown)}")

    design = Design(liberty, ports, instances, activity)
    tree = clock_tree(design)
    progress(f"clock tree: {len(tree)} buffers, inverters and multiplexers")

    # clock of every flop
    flops = {}
    for name in instances:
        if design.is_flop(name):
            nets = instances[name][1]
            source, gate = clock_source(design, nets["CLK"])
            if source not in ports:
                raise InputError(f"the clock of {name} comes from {source}, not from a port")
            fraction = design.toggles(name, "CLK")[0] / design.toggles(source)[0]
            flops[name] = {"source": source, "gate": gate, "fraction": fraction}
    gates = [name for name in instances if design.is_gate(name)]
    every = {name for name, flop in flops.items() if flop["fraction"] >= EVERY_CYCLE}
    progress(f"{len(flops)} flip-flops, {len(every)} clocked in at least {EVERY_CYCLE:.0%} of their clock's "
             f"cycles; {len(gates)} clock gates")

    # classes
    classes = defaultdict(list)
    for name, (cell, nets) in instances.items():
        kind = design.kind(name)
        if name in flops:
            group = "flip-flops clocked nearly every cycle" if name in every else \
                "flip-flops behind gates that are mostly off"
        elif name in tree:
            group = "clock-tree buffers, inverters and muxes"
        elif design.is_gate(name):
            group = "instantiated clock gates"
        elif kind == "macro":
            group = "SRAMs (kit's SRAM power model, estimate)"
        elif not nets or (kind == "other" and not design.cell(name)["outputs"]):
            group = "fill, tap and antenna"
        elif kind == "tie" or design.cell(name)["sequential"] or \
                (kind in ("buffer", "inverter") and any(net in ports for net in nets.values())):
            group = "other (latches, ties, port buffers)"
        else:
            group = "logic"
        classes[group].append(name)
    order = ["flip-flops clocked nearly every cycle", "flip-flops behind gates that are mostly off",
             "clock-tree buffers, inverters and muxes", "instantiated clock gates", "logic",
             "SRAMs (kit's SRAM power model, estimate)", "other (latches, ties, port buffers)",
             "fill, tap and antenna"]
    rows = []
    class_total = 0.0
    for group in order:
        watts = sum(power[name] for name in classes[group])
        class_total += watts
        rows.append([group, len(classes[group]), mw(watts), f"{watts / total:.1%}"])
    rows.append(["total", sum(len(names) for names in classes.values()), mw(class_total), ""])
    if set(classes) - set(order) or abs(class_total - total) > 1e-3 * total:
        raise InputError(f"the classes add up to {class_total * 1e3:.3f} mW, the table to {total * 1e3:.3f} mW")

    # per-flop figures from the table
    idle = [power[name] for name, flop in flops.items()
            if flop["gate"] and design.toggles(flop["gate"], "GATE")[1] < IDLE_GATE]
    if not idle:
        raise InputError("no flip-flop sits behind an idle clock gate, so the idle power can't be measured")
    flop_idle = statistics.mean(idle)
    gate_points = [(design.toggles(name, "GATE")[1], power[name]) for name in gates]
    if len({duty for duty, _ in gate_points}) < 2:
        raise InputError("too few clock gates to measure a gate's power against its duty")
    gate_fixed, gate_slope = fit_line(gate_points)
    leaf_power = defaultdict(float)
    leaf_sinks = Counter()
    for name in tree:
        output = next(iter(design.cell(name)["outputs"]))
        sinks = [sink for sink, _ in design.loads[instances[name][1][output]] if sink in flops]
        if not sinks:
            continue
        source, gate = clock_source(design, instances[name][1][output])
        if gate is None:
            key = "free"
        elif design.toggles(gate, "GATE")[1] < IDLE_GATE:
            key = "idle"
        else:
            continue
        leaf_power[key] += power[name]
        leaf_sinks[key] += len(sinks)
    if not leaf_sinks["free"] or not leaf_sinks["idle"]:
        raise InputError("no leaf clock buffers both in front of and behind idle gates")
    leaf_free = leaf_power["free"] / leaf_sinks["free"]
    leaf_idle = leaf_power["idle"] / leaf_sinks["idle"]
    free_flops = [power[name] for name in every if flops[name]["gate"] is None
                  and flops[name]["source"] == "core_clk"]

    # enable registers
    candidates = {}
    wide = 0
    for name in sorted(every):
        cone, cubes = find_hold(design, name)
        if not cubes and cone.reaches_q(cone.root[0]):
            # A wide one-hot choice of several sources, Q among them, needs a larger cut and more literals.
            cone, cubes = find_hold(design, name, WIDE_LEAF_LIMIT, greedy=True)
            wide += 1
        candidates[name] = (cone, cubes)
    progress(f"hold search: {len(every)} flip-flops, {wide} of them again with a wider cut")
    popularity = Counter(cube for _, cubes in candidates.values() for cube in cubes)

    # Literals are taken as independent, so a cube's chance to hold is only an estimate.
    def hold_chance(cube):
        chance = 1.0
        for leaf, value in cube:
            duty = design.net_duty(leaf)
            chance *= duty if value else 1 - duty
        return chance

    # prefer a cube that the other bits of the same register share
    def stem(name):
        return re.sub(r"\[\d+\]", "[]", re.sub(r"\$_\w+$", "", name))

    by_stem = defaultdict(Counter)
    for name, (_, cubes) in candidates.items():
        by_stem[stem(name)].update(cubes)
    registers = {}
    for name, (cone, cubes) in candidates.items():
        if not cubes:
            continue
        # keep the cubes nearly as likely to hold as the best one
        best = max(hold_chance(cube) for cube in cubes)
        cubes = [cube for cube in cubes if hold_chance(cube) >= best - 0.05]
        cube = max(cubes, key=lambda choice: (by_stem[stem(name)][choice], popularity[choice], hold_chance(choice),
                                              -len(choice), choice))
        net = cube[0] if len(cube) == 1 else cone.enable_net(cube)
        if net:
            duty = design.net_duty(net[0])
            duty = duty if net[1] == 0 else 1 - duty
            key = ("net", net[0], net[1])
        else:
            duty = 1 - hold_chance(cube)
            key = ("cube",) + cube
        registers[name] = {"key": key, "duty": duty, "estimate": net is None}
    # Synthesis names each register by its cell type, and an enable register's type has an E.
    marked = {name for name in every if re.search(r"\$_S?DFFE_", name)}
    if not any(re.search(r"\$_S?DFFS?R?E?_", name) for name in flops):
        raise InputError("the register names carry no cell types, so the registers with an enable can't be told")
    progress(f"enable registers: {len(registers)} of {len(every)} clocked every cycle; synthesis marked "
             f"{len(marked)} with an enable, {len(marked & set(registers))} of them found here")

    # groups
    groups = defaultdict(list)
    for name, register in registers.items():
        groups[register["key"]].append(name)
    results = []
    for key, members in groups.items():
        duty = registers[members[0]]["duty"]
        flop_saving = sum((1 - duty) * (power[name] - flop_idle) for name in members)
        gate_cost = gate_fixed + gate_slope * duty
        units = Counter(unit_of(name) for name in members)
        results.append({"key": key, "members": members, "duty": duty, "unit": units.most_common(1)[0][0],
                        "now": sum(power[name] for name in members), "flop": flop_saving, "gate": gate_cost,
                        "saving": flop_saving - gate_cost, "estimate": registers[members[0]]["estimate"],
                        "tree": len(members) * (1 - duty) * (leaf_free - leaf_idle)})
    results.sort(key=lambda result: -result["saving"])
    gated = [result for result in results if result["saving"] > 0]

    def total_of(chosen, field):
        return mw(sum(result[field] for result in chosen))

    def describe(result):
        key = result["key"]
        if key[0] == "net":
            return ("!" if key[2] else "") + key[1]
        return "!(" + " & ".join(("" if value else "!") + leaf for leaf, value in key[1:]) + ")"

    def sample(members):
        names = sorted(re.sub(r"\$_\w+$", "", name) for name in members)
        return names[0] + (f" (+{len(names) - 1})" if len(names) > 1 else "")

    def duty_text(result):
        return f"{'~' if result['estimate'] else ''}{result['duty']:.3f}"

    # Synthesis infers gates only for registers that it already builds with an enable.
    inferred = [r for r in gated if all(name in marked for name in r["members"])]
    mixed = [r for r in gated if r not in inferred and any(name in marked for name in r["members"])]
    if mixed:
        raise InputError(f"{len(mixed)} groups mix registers with and without an enable in synthesis, "
                         f"such as {sample(mixed[0]['members'])}")

    # print
    print_table(f"Power by class ({total * 1e3:.3f} mW)", ["class", "cells", "mW", "share"], rows)

    source_rows = []
    for source in sorted({flop["source"] for flop in flops.values()}):
        for gated_clock in (False, True):
            names = [name for name, flop in flops.items()
                     if flop["source"] == source and bool(flop["gate"]) == gated_clock]
            for label, chosen in (("every cycle", [n for n in names if n in every]),
                                  ("mostly off", [n for n in names if n not in every])):
                if chosen:
                    watts = sum(power[name] for name in chosen)
                    source_rows.append([source, "gate" if gated_clock else "no gate", label, len(chosen), mw(watts),
                                        f"{watts / len(chosen) * 1e6:.2f}",
                                        f"{statistics.mean(flops[n]['fraction'] for n in chosen):.3f}"])
    print_table("Flip-flops by clock", ["clock", "gate", "class", "flops", "mW", "uW each", "clocked"],
                source_rows, ["<", "<", "<", ">", ">", ">", ">"])

    print()
    print("Figures for the estimate, from the table")
    print(f"  flip-flop with its clock stopped: {flop_idle * 1e6:.3f} uW (mean of {len(idle)} behind gates "
          f"with enable duty under {IDLE_GATE})")
    print(f"  flip-flop on core_clk without a gate: {statistics.mean(free_flops) * 1e6:.3f} uW "
          f"(mean of {len(free_flops)})")
    print(f"  clock gate: {gate_fixed * 1e6:.3f} uW + {gate_slope * 1e6:.3f} uW x duty (fit to {len(gates)} gates, "
          f"mean {statistics.mean(p for _, p in gate_points) * 1e6:.3f} uW)")
    print(f"  leaf clock buffers per flip-flop: {leaf_free * 1e6:.3f} uW without a gate, "
          f"{leaf_idle * 1e6:.3f} uW behind an idle gate")

    unit_rows = []
    by_unit = defaultdict(list)
    for result in results:
        by_unit[result["unit"]].append(result)
    for unit in sorted(by_unit, key=lambda unit: -sum(r["now"] for r in by_unit[unit])):
        chosen = by_unit[unit]
        widths = sorted(len(r["members"]) for r in chosen)
        duties = sorted(r["duty"] for r in chosen)
        worth = [r for r in chosen if r in inferred]
        unit_rows.append([unit, sum(widths), len(chosen), widths[0], f"{statistics.median(widths):g}", widths[-1],
                          f"{duties[0]:.3f}", f"{statistics.median(duties):.3f}", f"{duties[-1]:.3f}",
                          total_of(chosen, "now"), len(worth), total_of(worth, "saving"), total_of(worth, "tree")])
    unit_rows.append(["total", len(registers), len(results), "", "", "", "", "", "", total_of(results, "now"),
                      len(inferred), total_of(inferred, "saving"), total_of(inferred, "tree")])
    print_table("Enable registers by unit (width and duty per group; saving over the inferred gates worth having)",
                ["unit", "regs", "groups", "width min", "median", "max", "duty min", "median", "max", "now mW",
                 "gates", "saving mW", "leaf tree mW"], unit_rows)

    histogram = []
    for low, high, label in WIDTH_BINS:
        chosen = [r for r in results if len(r["members"]) >= low and (high is None or len(r["members"]) <= high)]
        histogram.append([label, len(chosen), sum(len(r["members"]) for r in chosen), total_of(chosen, "now"),
                          total_of([r for r in chosen if r in inferred], "saving")])
    print_table("Enable group widths", ["width", "groups", "registers", "now mW", "saving mW"], histogram)
    singles = [r for r in results if len(r["members"]) == 1]
    split = [r for r in singles if len([n for n in registers if stem(n) == stem(r["members"][0])]) > 1]
    print(f"{len(split)} of the {len(singles)} groups of one are single bits of a wider register, whose enable the "
          f"netlist splits bit by bit")

    little = [r for r in results if r["duty"] >= HIGH_DUTY or r["saving"] <= 0]
    print_table(f"Groups that gain little (duty at least {HIGH_DUTY}, or no saving; ~ marks an estimated duty)",
                ["registers", "enable", "duty", "now mW", "saving mW"],
                [[sample(r["members"]), describe(r), duty_text(r), mw(r["now"]), mw(r["saving"])]
                 for r in sorted(little, key=lambda r: -r["now"])], ["<", "<", ">", ">", ">"])
    busy = [r for r in results if r["duty"] >= HIGH_DUTY]
    print(f"{len(busy)} groups ({sum(len(r['members']) for r in busy)} registers, {total_of(busy, 'now')} mW now) "
          f"have an enable high at least {HIGH_DUTY:.0%} of the time")

    unmarked = defaultdict(list)
    for name in sorted(set(registers) - marked):
        unmarked[stem(name)].append(name)
    unfound = defaultdict(list)
    for name in sorted(marked - set(registers)):
        unfound[stem(name)].append(name)
    print_table("Hold structure without an enable in synthesis",
                ["registers", "flops", "mW"],
                [[key, len(names), mw(sum(power[n] for n in names))] for key, names in sorted(unmarked.items())])
    print_table("Enable in synthesis without a hold structure found here",
                ["registers", "flops", "mW"],
                [[key, len(names), mw(sum(power[n] for n in names))] for key, names in sorted(unfound.items())])

    if arguments.groups:
        print_table("Enable groups (~ marks a duty estimated from independent literals)",
                    ["unit", "width", "enable", "duty", "now mW", "saving mW", "registers"],
                    [[r["unit"], len(r["members"]), describe(r), duty_text(r), mw(r["now"]), mw(r["saving"]),
                      sample(r["members"])] for r in results], ["<", ">", "<", ">", ">", ">", "<"])

    estimated = [r for r in results if r["estimate"]]
    saving = sum(r["saving"] for r in inferred)
    tree_saving = sum(r["tree"] for r in inferred)
    wide_saving = sum(r["saving"] for r in inferred if len(r["members"]) > 2)
    other_saving = sum(r["saving"] for r in gated if r not in inferred)
    print()
    print(f"{len(estimated)} groups ({sum(len(r['members']) for r in estimated)} registers, "
          f"{total_of(estimated, 'now')} mW now) have no single enable net, and their duty is estimated")
    print(f"Expected saving: {saving * 1e3:.3f} mW from {len(inferred)} inferred gates over "
          f"{sum(len(r['members']) for r in inferred)} registers ({wide_saving * 1e3:.3f} mW from groups of three "
          f"or more), and up to {tree_saving * 1e3:.3f} mW more if their leaf clock buffers go behind the gates")
    print(f"Registers with a hold structure but no enable in synthesis could add {other_saving * 1e3:.3f} mW "
          f"after an RTL change")
    print(f"Estimated power: {(total - saving) * 1e3:.3f} mW ({(total - saving - tree_saving) * 1e3:.3f} mW with "
          f"the leaf buffers) against the goal of {arguments.goal_mw:.3f} mW")
    reached = (total - saving) * 1e3 <= arguments.goal_mw
    print(f"Inferred gates alone {'reach' if reached else 'do not reach'} the goal, with "
          f"{abs(arguments.goal_mw - (total - saving) * 1e3):.3f} mW {'to spare' if reached else 'missing'}")
    progress("done")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_groups: error: {error}", file=sys.stderr)
        sys.exit(1)
