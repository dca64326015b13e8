#!/usr/bin/env python3
"""ECO cone extraction"""

import argparse
import re
import sys


# Read pin directions and the sequential cells of the Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        with open(path) as liberty:
            for line in liberty:
                text = line.split("/*")[0]
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"inputs": set(), "outputs": set(), "sequential": False}
                    cell_depth = depth
                elif cell:
                    match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                    if match:
                        pin = match.group(2)
                    match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', text)
                    if match and pin:
                        kind = "outputs" if match.group(1) == "output" else "inputs"
                        cells[cell][kind].add(pin)
                    if re.match(r'\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell|statetable)\b', text):
                        cells[cell]["sequential"] = True
                depth += text.count("{") - text.count("}")
                if cell and depth <= cell_depth:
                    cell = None
                    pin = None
    return cells


# Split a gate-level netlist into ports and instances
def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs = set()
    instances = {}
    statements = re.split(r";", text)
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        match = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", words, re.S)
        if match:
            names = [name.strip() for name in match.group(5).split(",") if name.strip()]
            if match.group(1) == "input":
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
                    else:
                        inputs.add(name)
            continue
        if re.match(r"(module|endmodule|assign)\b", words):
            if words.startswith("assign"):
                sys.exit(f"eco cone: FAIL, the netlist holds an assignment, which this script does not follow: {words[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", words, re.S)
        if not match:
            continue
        master, name, body = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            pins[pin] = net
        instances[name] = (master, pins)
    return inputs, instances


# Give every net a structural signature: leaves by name, gates by kind and inputs, buffers see-through
def signatures(inputs, instances, cells, drivers, table):
    memo = {}

    def intern(key):
        if key not in table:
            table[key] = len(table)
        return table[key]

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in inputs:
                memo[current] = intern(("port", current))
                stack.pop()
                continue
            if current not in drivers:
                memo[current] = intern(("open", current))
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = instances[name]
            if cells[master]["sequential"] or master.startswith("RM_"):
                memo[current] = intern(("inst", name, pin))
                stack.pop()
                continue
            needed = [pins[input] for input in sorted(pins) if input in cells[master]["inputs"]]
            missing = [net for net in needed if net not in memo]
            if missing:
                stack.extend(missing)
                continue
            kind = re.sub(r"_\d+$", "", master)
            if kind == "sg13g2_buf" and len(needed) == 1:
                memo[current] = memo[needed[0]]
            else:
                memo[current] = intern((kind, pin, tuple((input, memo[pins[input]]) for input in sorted(pins)
                                                       if input in cells[master]["inputs"])))
            stack.pop()
        return memo[net]

    return signature


def main():
    parser = argparse.ArgumentParser(description="Copy the fan-in cones of changed registers from a netlist")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of every cell")
    parser.add_argument("--registers", required=True, help="file of changed register pins, INSTANCE PIN a line")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="edit list for the layout")
    parser.add_argument("--released", help="synthesized netlist of the released RTL, whose logic is reused")
    parser.add_argument("--layout", help="routed netlist of the release, which must hold a reused gate")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    inputs, instances = read_netlist(args.netlist)
    print(f"eco cone: {len(instances)} instances and {len(inputs)} input bits in {args.netlist}")

    # Index each net's driver
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            sys.exit(f"eco cone: FAIL, cell {master} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if pin in cells[master]["outputs"] and net:
                if net in drivers:
                    sys.exit(f"eco cone: FAIL, net {net} has two drivers")
                drivers[net] = (name, pin)

    # Index the released logic by signature, keeping only gates that the routed layout still holds
    reusable = {}
    if args.released:
        released_inputs, released = read_netlist(args.released)
        released_drivers = {}
        for name, (master, pins) in released.items():
            for pin, net in pins.items():
                if master in cells and pin in cells[master]["outputs"] and net:
                    released_drivers[net] = (name, pin)
        with open(args.layout) as layout:
            placed = set(re.findall(r"^\s*\S+\s+\\?(\S+)\s*\(", layout.read(), re.M))
        table = {}
        released_signature = signatures(released_inputs, released, cells, released_drivers, table)
        new_signature = signatures(inputs, instances, cells, drivers, table)
        by_signature = {}
        for net, (name, pin) in released_drivers.items():
            if name in placed and not released[name][0].startswith("sg13g2_buf"):
                by_signature.setdefault(released_signature(net), (name, pin))
        print(f"eco cone: {len(by_signature)} released gates can be reused")

    # Read the changed register pins
    targets = []
    with open(args.registers) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                sys.exit(f"eco cone: FAIL, unparsed line in {args.registers}: {line.strip()}")
            targets.append((words[0], words[1]))
    if not targets:
        sys.exit(f"eco cone: FAIL, {args.registers} names no register")

    # Walk back from each register pin to registers, macros and ports
    cone = []
    seen = set()
    leaves = {}

    def source(net):
        if net in inputs:
            return ("port", net, "")
        if args.released and net in drivers and not cells[instances[drivers[net][0]][0]]["sequential"]:
            match = by_signature.get(new_signature(net))
            if match:
                return ("inst", match[0], match[1])
        if net not in drivers:
            sys.exit(f"eco cone: FAIL, net {net} has no driver in the netlist")
        name, pin = drivers[net]
        master = instances[name][0]
        if cells[master]["sequential"] or master.startswith("RM_"):
            return ("inst", name, pin)
        return None

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        leaf = source(net)
        if leaf:
            leaves[net] = leaf
            return
        name, _ = drivers[net]
        master, pins = instances[name]
        cone.append(name)
        for pin in sorted(pins):
            if pin in cells[master]["inputs"]:
                walk(pins[pin])

    for register, pin in targets:
        if register not in instances:
            sys.exit(f"eco cone: FAIL, register {register} is not in {args.netlist}")
        master, pins = instances[register]
        if not cells[master]["sequential"]:
            sys.exit(f"eco cone: FAIL, {register} ({master}) is no register")
        if pin not in pins:
            sys.exit(f"eco cone: FAIL, {register} has no pin {pin}")
        walk(pins[pin])

    # Write the edit list: new cells, new nets, their connections, then the register pins
    def reference(net):
        if net in leaves:
            kind, name, pin = leaves[net]
            return f"{kind} {name} {pin}".strip()
        return f"new {args.prefix}{net}"

    new_nets = sorted({net for net in seen if net not in leaves})
    with open(args.out, "w") as edits:
        edits.write(f"# generated by scripts/eco_cone.py from {args.netlist}\n")
        for name in cone:
            edits.write(f"cell {args.prefix}{name} {instances[name][0]}\n")
        for net in new_nets:
            edits.write(f"net {args.prefix}{net}\n")
        for name in cone:
            master, pins = instances[name]
            for pin in sorted(pins):
                edits.write(f"connect {args.prefix}{name} {pin} {reference(pins[pin])}\n")
        for register, pin in targets:
            edits.write(f"register {register} {pin} {reference(instances[register][1][pin])}\n")

    print(f"eco cone: {len(targets)} register pins, {len(cone)} cells, {len(new_nets)} new nets, {len(leaves)} leaves")
    for net in sorted(leaves):
        print(f"eco cone: leaf {' '.join(leaves[net]).strip()}")
    print(f"eco cone: wrote {args.out}")


if __name__ == "__main__":
    main()
