#!/usr/bin/env python3
"""Registers and cells that one gate netlist adds to, or takes from, another."""

import argparse
import collections
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
SIZE_SUFFIX = re.compile(r"(x\d+(p\d+)?)?(_ASAP7_75t_(R|L|SL|SRAM))?$")
BIT = re.compile(r"^(.*?)\[(\d+)\]$")


def lef_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            outputs = set()
            pins = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                pins.add(pin)
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs.add(pin)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            cells[name] = (outputs, block, pins)
    return cells


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_terms(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [unescape(term) for term in inner.split(",")]
    return [unescape(expression)]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.readers = collections.defaultdict(list)
        self.widths = {}
        self.read(path, cells)

    def fail(self, message):
        sys.exit(f"compare_netlists: {self.path}: {message}")

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read(self, path, cells):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            self.fail(f"{len(modules)} modules, expected one flat module")
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = unescape(name)
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind == "input":
                        self.inputs.update(self.bits(name))
                    elif kind == "output":
                        self.outputs.update(self.bits(name))
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement)
            if not instance:
                self.fail(f"statement not understood: {statement[:80]}")
            master, name, pins = instance.groups()
            name = unescape(name)
            if master not in cells:
                self.fail(f"cell {master} of {name} is in no LEF given")
            outputs, block, lef_pins = cells[master]
            buses = {BIT.sub(r"\1", pin) for pin in lef_pins if BIT.match(pin)}
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
                terms = split_terms(expression) if expression.strip() else []
                if pin not in buses:
                    if len(terms) > 1:
                        self.fail(f"{len(terms)} nets on the scalar pin {name}/{pin}")
                    connections.update({pin: term for term in terms})
                    continue
                expanded = []
                for term in terms:
                    if re.match(r"^\d+'[bhd]", term) and not re.match(r"^1'[bh][01]$", term):
                        self.fail(f"constant {term} on {name}/{pin} is wider than one bit")
                    expanded.extend(self.bits(term))
                for index, net in enumerate(expanded):
                    connections[f"{pin}[{len(expanded) - 1 - index}]"] = net
            self.instances[name] = (master, connections, block)
            for pin, net in connections.items():
                if pin in outputs:
                    if net in self.driver:
                        self.fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))


def function_of(master):
    return SIZE_SUFFIX.sub("", master)


class Signatures:
    """Structural names of nets: registers, macros and ports by name, logic by its inputs."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def is_source(self, master, block):
        return block or SEQUENTIAL.match(master) is not None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            signature, missing = self.try_sign(current)
            if missing:
                if len(stack) > 200000:
                    self.netlist.fail(f"logic loop through {current}")
                stack.extend(missing)
                continue
            self.memo[current] = signature
            stack.pop()
        return self.memo[net]

    def try_sign(self, net):
        constant = re.match(r"^\d*'[bh]([01])$", net)
        if constant:
            return ("const", constant.group(1)), []
        if net in self.netlist.inputs:
            return ("input", net), []
        if net not in self.netlist.driver:
            return ("undriven", net), []
        name, pin = self.netlist.driver[net]
        master, connections, block = self.netlist.instances[name]
        if self.is_source(master, block):
            return ("register", register_name(name), pin), []
        if TIE.match(master):
            return ("const", "1" if master.startswith("TIEHI") else "0"), []
        inputs = sorted((p, n) for p, n in connections.items() if p not in self.cells[master][0])
        missing = [n for _, n in inputs if n not in self.memo]
        if missing:
            return None, missing
        if BUFFER.match(master) and len(inputs) == 1:
            return self.memo[inputs[0][1]], []
        return hash((function_of(master), pin, tuple((p, self.memo[n]) for p, n in inputs))), []

    def of_cell(self, name):
        master, connections, block = self.netlist.instances[name]
        outputs = sorted((p, n) for p, n in connections.items() if p in self.cells[master][0])
        if BUFFER.match(master):
            inputs = [n for p, n in connections.items() if p not in self.cells[master][0]]
            return ("buffer", self.of(inputs[0]) if inputs else None)
        return tuple((p, self.of(n)) for p, n in outputs)

    def of_register(self, name):
        master, connections, _ = self.netlist.instances[name]
        inputs = sorted((p, n) for p, n in connections.items() if p not in self.cells[master][0])
        return (function_of(master), tuple((p, self.of(n)) for p, n in inputs))


def register_name(name):
    return re.sub(r"\$.*$", "", name)


def register_group(name):
    return BIT.sub(r"\1", register_name(name))


def sinks(netlist, cells, start):
    """Registers, macros and output ports that a cell's outputs reach through logic."""
    found = set()
    seen = {start}
    queue = [start]
    while queue:
        name = queue.pop()
        master, connections, _ = netlist.instances[name]
        for pin, net in connections.items():
            if pin not in cells[master][0]:
                continue
            if net in netlist.outputs:
                found.add("port " + BIT.sub(r"\1", net))
            for reader, _ in netlist.readers.get(net, []):
                reader_master, _, reader_block = netlist.instances[reader]
                if reader_block or SEQUENTIAL.match(reader_master):
                    found.add(register_group(reader))
                elif reader not in seen:
                    seen.add(reader)
                    queue.append(reader)
    return found


def is_register(netlist, name):
    master, _, block = netlist.instances[name]
    return block or SEQUENTIAL.match(master) is not None


def fan_in(netlist, cells, patterns):
    """Logic cells in the input cones of the registers that match the patterns."""
    found = set()
    stack = []
    for name, (master, connections, _) in netlist.instances.items():
        if is_register(netlist, name) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            stack.extend(net for pin, net in connections.items() if pin not in cells[master][0])
    while stack:
        net = stack.pop()
        if net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        if name in found or is_register(netlist, name):
            continue
        found.add(name)
        master, connections, _ = netlist.instances[name]
        stack.extend(net for pin, net in connections.items() if pin not in cells[master][0])
    return found


def match(base, changed, base_signs, changed_signs, base_names, changed_names, base_pool, changed_pool):
    """Logic cells matched by the structure of their inputs: added, removed, resized.

    A cell of the names counts as kept where its twin is among the other
    netlist's pool, which may be larger, since a layout change can reuse it.
    """
    def by_signature(netlist, signs, names):
        groups = collections.defaultdict(list)
        for name in sorted(names):
            groups[signs.of_cell(name)].append(name)
        return groups

    base_groups = by_signature(base, base_signs, base_names)
    changed_groups = by_signature(changed, changed_signs, changed_names)
    base_pool_groups = by_signature(base, base_signs, base_pool)
    changed_pool_groups = by_signature(changed, changed_signs, changed_pool)
    added = []
    removed = []
    resized = 0
    for signature, new in changed_groups.items():
        old = base_pool_groups.get(signature, [])
        added.extend(new[len(old):])
        matched = min(len(old), len(new))
        old_masters = collections.Counter(base.instances[name][0] for name in old[:matched])
        new_masters = collections.Counter(changed.instances[name][0] for name in new[:matched])
        resized += matched - sum((old_masters & new_masters).values())
    for signature, old in base_groups.items():
        new = changed_pool_groups.get(signature, [])
        removed.extend(old[len(new):])
    return added, removed, resized


def replaced(base, changed, cells, added, removed):
    """Added cells that take the place of a removed one at a pin of a kept register."""
    added = set(added)
    removed = set(removed)
    base_registers = {register_name(name): name for name in base.instances if is_register(base, name)}
    pairs = 0
    for name, (master, connections, _) in changed.instances.items():
        if not is_register(changed, name) or register_name(name) not in base_registers:
            continue
        _, base_connections, _ = base.instances[base_registers[register_name(name)]]
        for pin, net in connections.items():
            if pin in cells[master][0] or pin not in base_connections:
                continue
            new_driver = changed.driver.get(net, (None, None))[0]
            old_driver = base.driver.get(base_connections[pin], (None, None))[0]
            if new_driver in added and old_driver in removed:
                pairs += 1
    return pairs


def report(prefix, base, changed, cells, base_signs, changed_signs, base_names, changed_names, base_pool,
           changed_pool):
    added, removed, resized = match(base, changed, base_signs, changed_signs, base_names, changed_names,
                                    base_pool, changed_pool)
    print(f"{prefix}logic_cells {len(base_names)} {len(changed_names)}")
    print(f"{prefix}logic_added {len(added)}")
    print(f"{prefix}logic_removed {len(removed)}")
    print(f"{prefix}logic_replaced_at_register_pins {replaced(base, changed, cells, added, removed)}")
    print(f"{prefix}logic_resized {resized}")
    for label, netlist, names in (("added", changed, added), ("removed", base, removed)):
        kinds = collections.Counter(function_of(netlist.instances[name][0]) for name in names)
        print(f"{prefix}logic_{label}_kinds " + " ".join(f"{kind}:{count}" for kind, count in kinds.most_common()))
    return added, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cone", nargs="+", default=[],
                        help="also count within the input cones of the registers matching these patterns")
    parser.add_argument("--places", action="store_true", help="list where the added and removed logic leads")
    args = parser.parse_args()

    cells = lef_cells(args.lef)
    base = Netlist(args.base, cells)
    changed = Netlist(args.changed, cells)
    if base.inputs != changed.inputs or base.outputs != changed.outputs:
        sys.exit("compare_netlists: the two netlists have different ports")
    base_signs = Signatures(base, cells)
    changed_signs = Signatures(changed, cells)

    # Registers, macros and clock gates, by name without the suffix that
    # synthesis gives a register's kind
    base_registers = {register_name(name): name for name in base.instances if is_register(base, name)}
    changed_registers = {register_name(name): name for name in changed.instances if is_register(changed, name)}
    registers_added = sorted(changed_registers[key] for key in changed_registers.keys() - base_registers.keys())
    registers_removed = sorted(base_registers[key] for key in base_registers.keys() - changed_registers.keys())
    next_state_changed = [changed_registers[key] for key in sorted(base_registers.keys() & changed_registers.keys())
                          if base_signs.of_register(base_registers[key])
                          != changed_signs.of_register(changed_registers[key])]
    flops_added = [name for name in registers_added if not changed.instances[name][2]]
    flops_removed = [name for name in registers_removed if not base.instances[name][2]]
    print(f"registers {len(base_registers)} {len(changed_registers)}")
    print(f"flops_added {len(flops_added)}")
    print(f"flops_removed {len(flops_removed)}")
    print(f"next_state_changed {len(next_state_changed)}")
    for name in registers_added:
        print(f"register_added {name} {changed.instances[name][0]}")
    for name in registers_removed:
        print(f"register_removed {name} {base.instances[name][0]}")
    for group, count in sorted(collections.Counter(map(register_group, next_state_changed)).items()):
        print(f"next_state_changed_in {group} {count}")

    # Logic of the whole netlist, then of the named cones
    base_logic = {name for name in base.instances if not is_register(base, name)}
    changed_logic = {name for name in changed.instances if not is_register(changed, name)}
    added, removed = report("", base, changed, cells, base_signs, changed_signs, base_logic, changed_logic,
                            base_logic, changed_logic)
    print(f"cells_added {len(added) + len(flops_added)}")
    print(f"cells_removed {len(removed) + len(flops_removed)}")
    if args.cone:
        base_cone = fan_in(base, cells, args.cone)
        changed_cone = fan_in(changed, cells, args.cone)
        if not base_cone and not changed_cone:
            sys.exit("compare_netlists: the cone patterns match no register with logic before it")
        cone_added, cone_removed = report("cone_", base, changed, cells, base_signs, changed_signs,
                                          base_cone, changed_cone, base_logic, changed_logic)
        print(f"cone_cells_added {len(cone_added) + len(flops_added)}")

    # Where the added and removed logic leads
    if args.places:
        for label, netlist, names in (("added", changed, added), ("removed", base, removed)):
            places = collections.Counter()
            for name in names:
                places[", ".join(sorted(sinks(netlist, cells, name))) or "nothing"] += 1
            for place, count in places.most_common():
                print(f"logic_{label}_to {count} {place}")


if __name__ == "__main__":
    main()
