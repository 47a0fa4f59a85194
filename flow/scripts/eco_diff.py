#!/usr/bin/env python3
"""Logic difference between a routed database and a patched netlist, as Tcl lists."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
BLOCK = 256
MASK = (1 << WIDTH) - 1
SHORT = (1 << 1024) - 1
BIASES = (0.5, 0.5, 0.0625, 0.25, 0.75, 0.9375)

# Scan pins of the database's flops, which the patched netlist lacks
SCAN_PINS = {"SI", "SE"}

# Nets tried in pairs for a mend gate of three inputs
PAIR_LIMIT = 3000

# Mend gates of a metal fix, in spare cell kinds
METAL_MENDS = {"OR2x2_ASAP7_75t_R": "NOR2xp33_ASAP7_75t_R", "AND2x2_ASAP7_75t_R": "NAND2xp5_ASAP7_75t_R",
               "AO21x1_ASAP7_75t_R": "AOI22xp5_ASAP7_75t_R", "OA21x2_ASAP7_75t_R": "OAI22xp5_ASAP7_75t_R"}
# The tie nets of the spare cell's own cluster, which the mapping resolves
METAL_TIE_HIGH = "@tie_high"
METAL_TIE_LOW = "@tie_low"
METAL_INVERTER = "INVx1_ASAP7_75t_R"

# Buffers of the kit, hold buffers among them
BUFFERS = ("BUF", "HB")


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_cells(paths):
    """Output functions of combinational cells, and the names of the others."""
    functions = {}
    sequential = set()
    group_open = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    for path in paths:
        with open_text(path) as text:
            depth = 0
            cell = None
            pin = None
            pin_depth = None
            for line in text:
                match = group_open.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = argument
                        functions.setdefault(cell, {})
                    elif kind == "pin" and cell is not None:
                        pin = argument
                        pin_depth = depth
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory"):
                        if cell is not None:
                            sequential.add(cell)
                elif cell is not None:
                    if "clock_gating_integrated_cell" in line:
                        sequential.add(cell)
                    function = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                    if function and pin is not None:
                        functions[cell][pin] = function.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
    return functions, sequential


def compile_function(text):
    """Liberty function to Python source over the dict v, bits masked by M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = "(%s & %s)" % (left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            value = "(M ^ %s)" % parse_not()
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = "(M ^ %s)" % value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return "v[%r]" % token

    source = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function %r" % text)
    return source


# Designs

class Design:
    def __init__(self, path):
        self.ports = {}
        self.port_nets = {}
        self.insts = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        inst = None
        with open(path) as text:
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, None if net == "-" else net)
                    if net != "-":
                        if direction == "INPUT":
                            self.drivers[net] = ("port", name)
                        else:
                            self.loads[net].append(("port", name))
                        self.port_nets[net] = name
                elif fields[0] == "inst":
                    inst = fields[1]
                    self.insts[inst] = {"master": fields[2], "pins": {}, "outputs": set()}
                elif fields[0] == "pin":
                    pin, direction, net = fields[1:4]
                    self.insts[inst]["pins"][pin] = net
                    if direction == "OUTPUT":
                        self.insts[inst]["outputs"].add(pin)
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                else:
                    raise ValueError("%s: unparsed line %r" % (path, line))


def drop_idle_spares(design):
    """Spare cells that no fix uses yet are no part of the logic."""
    idle = set()
    for inst, data in design.insts.items():
        if not inst.startswith("spare_") or data["master"].startswith("TIE"):
            continue
        if data["master"].startswith("SDF"):
            driver = design.drivers.get(data["pins"].get("D"))
            if driver and driver[0] != "port" and design.insts[driver[0]]["master"].startswith("TIE") \
                    and driver[0].startswith("spare_"):
                idle.add(inst)
        elif not data["outputs"]:
            idle.add(inst)
    for inst, data in design.insts.items():
        if inst.startswith("spare_") and data["master"].startswith("TIE"):
            nets = [data["pins"][pin] for pin in data["outputs"]]
            if all(load[0] in idle for net in nets for load in design.loads.get(net, [])):
                idle.add(inst)
    for inst in idle:
        data = design.insts.pop(inst)
        for pin, net in data["pins"].items():
            if pin in data["outputs"]:
                design.drivers.pop(net, None)
            else:
                design.loads[net] = [load for load in design.loads[net] if load[0] != inst]
    return len(idle)


def variable_value(name):
    """The same random bits for a shared variable in both designs."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for start in range(0, WIDTH, BLOCK):
        bias = BIASES[(start // BLOCK) % len(BIASES)] if start else 0.5
        if bias == 0.5:
            bits = generator.getrandbits(BLOCK)
        else:
            bits = 0
            for bit in range(BLOCK):
                if generator.random() < bias:
                    bits |= 1 << bit
        value |= bits << start
    return value


class Signatures:
    """Net values of one design; cells without a function are boundaries."""

    def __init__(self, design, functions, sequential):
        self.design = design
        self.functions = functions
        self.sequential = sequential
        self.compiled = {}
        self.values = {}
        self.variables = {}

    def is_logic(self, inst):
        master = self.design.insts[inst]["master"]
        if master in self.sequential or master not in self.functions:
            return False
        outputs = self.design.insts[inst]["outputs"]
        return bool(outputs) and all(pin in self.functions[master] for pin in outputs)

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = variable_value(name)
        return self.variables[name]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            source = compile_function(self.functions[master][pin])
            self.compiled[key] = eval("lambda v, M: " + source)
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.drivers.get(current)
            if driver is None:
                self.values[current] = self.variable("undriven:" + current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.values[current] = self.variable("port:" + pin)
                stack.pop()
                continue
            if not self.is_logic(inst):
                self.values[current] = self.variable(inst + "/" + pin)
                stack.pop()
                continue
            pins = self.design.insts[inst]["pins"]
            missing = [pins[name] for name in pins
                       if name not in self.design.insts[inst]["outputs"] and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] for name in pins
                      if name not in self.design.insts[inst]["outputs"]}
            master = self.design.insts[inst]["master"]
            for output in self.design.insts[inst]["outputs"]:
                self.values[pins[output]] = self.function(master, output)(inputs, MASK)
            stack.pop()
        return self.values[net]


def points(design, signatures):
    """Inputs of registers, clock gates and macros, and the output ports."""
    found = {}
    for inst, data in design.insts.items():
        if signatures.is_logic(inst):
            continue
        master = data["master"]
        for pin, net in data["pins"].items():
            if pin in data["outputs"]:
                continue
            if master.startswith("SDF") and pin in SCAN_PINS:
                continue
            found[inst + "/" + pin] = net
    for name, (direction, net) in design.ports.items():
        if direction == "OUTPUT" and net is not None and not name.startswith("scan_out"):
            found["port:" + name] = net
    return found


def is_register(master, sequential):
    return master in sequential and (master.startswith("DFF") or master.startswith("SDF"))


def sourced(design, net, signatures):
    """A net driven by a register, a pin's buffers, a macro or a tie cell. A
    metal fix takes only such nets from the database, so that its spare
    cells load no gate of the base logic over a long wire and no pin but
    through its buffer."""
    driver = design.drivers.get(net)
    if driver is None:
        return True
    if driver[0] == "port":
        return False
    if not signatures.is_logic(driver[0]):
        return True
    master = design.insts[driver[0]]["master"]
    if master.startswith("TIE"):
        return True
    if master.startswith(BUFFERS):
        current = design.insts[driver[0]]["pins"]["A"]
        for _ in range(16):
            source = design.drivers.get(current)
            if source is None:
                return False
            if source[0] == "port":
                return True
            if not design.insts[source[0]]["master"].startswith(BUFFERS):
                return False
            current = design.insts[source[0]]["pins"]["A"]
    return False


# Choice among the database's nets of one signature

def net_rank(design, net, signatures):
    driver = design.drivers.get(net)
    on_port = net in design.port_nets
    depth = 0
    current = net
    while True:
        source = design.drivers.get(current)
        if source is None or source[0] == "port" or not signatures.is_logic(source[0]):
            break
        master = design.insts[source[0]]["master"]
        if not master.startswith(BUFFERS):
            break
        depth += 1
        current = design.insts[source[0]]["pins"]["A"]
    loads = design.loads.get(net, [])
    scan_only = bool(loads) and all(pin in SCAN_PINS for _, pin in loads)
    tie = driver is not None and driver[0] != "port" and design.insts[driver[0]]["master"].startswith("TIE")
    return (on_port, scan_only, not tie, depth, -len(loads), net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--keep-cells", action="store_true",
                        help="change no connection of an existing cell but at the changed points")
    parser.add_argument("--metal", action="store_true",
                        help="new logic only from the patched netlist's cells, for spare cells: no mend gates, "
                             "no cell remapped in place, no join gates")
    args = parser.parse_args()

    functions, sequential = liberty_cells(args.liberty)
    base = Design(args.base)
    patched = Design(args.patched)
    idle_spares = drop_idle_spares(base) + drop_idle_spares(patched)
    print("eco_diff: %d idle spare cells left out" % idle_spares)
    base_signatures = Signatures(base, functions, sequential)
    patched_signatures = Signatures(patched, functions, sequential)

    for inst, data in list(base.insts.items()) + list(patched.insts.items()):
        if data["master"] not in functions:
            raise SystemExit("eco_diff: no Liberty for cell %s of %s" % (data["master"], inst))

    # Signatures and points
    # Every net gets a signature, its value over random patterns of the
    # registers, ports and macro outputs that both designs share. Inputs of
    # registers, clock gates and macros, and the output ports, whose
    # signatures differ are the changed points.
    base_points = points(base, base_signatures)
    patched_points = points(patched, patched_signatures)

    # Nets of the database by signature
    by_value = defaultdict(list)
    for net in list(base.drivers) + [n for n in base.loads if n not in base.drivers]:
        by_value[base_signatures.value(net)].append(net)
    best = {value: min(nets, key=lambda net: net_rank(base, net, base_signatures)) for value, nets in by_value.items()}

    # Registers and macros of each design
    base_registers = {inst for inst, data in base.insts.items() if is_register(data["master"], sequential)}
    patched_registers = {inst for inst, data in patched.insts.items() if is_register(data["master"], sequential)}
    new_registers = sorted(patched_registers - base_registers)
    removed_registers = sorted(base_registers - patched_registers)
    base_other = {inst for inst in base.insts if not base_signatures.is_logic(inst)} - base_registers
    patched_other = {inst for inst in patched.insts if not patched_signatures.is_logic(inst)} - patched_registers
    errors = []
    for inst in sorted(patched_other - base_other):
        errors.append("cell %s (%s) of the patched netlist has no counterpart in the database"
                      % (inst, patched.insts[inst]["master"]))
    for inst in sorted(base_other - patched_other):
        errors.append("cell %s (%s) of the database is gone from the patched netlist"
                      % (inst, base.insts[inst]["master"]))

    # Changed points
    changed = []
    for key, net in sorted(patched_points.items()):
        inst = key.split("/")[0]
        if inst in new_registers:
            continue
        if key not in base_points:
            errors.append("point %s of the patched netlist is not in the database" % key)
            continue
        if patched_signatures.value(net) != base_signatures.value(base_points[key]):
            changed.append(key)
    for key in sorted(base_points):
        inst = key.split("/")[0]
        if key not in patched_points and inst not in removed_registers:
            errors.append("point %s of the database is not in the patched netlist" % key)
    for key in changed:
        inst, _, pin = key.partition("/")
        if inst in patched.insts and pin == "CLK":
            errors.append("the clock of %s changes, and the clock tree is frozen" % inst)

    # Mends on the database's own logic
    # Before any cone is copied, each changed point's old cone is searched for
    # one input pin whose value, once changed, gives the point its new value:
    # the pin is moved to a net that the database has (a tie net, say, for
    # logic that the patch removes), or fed by one two-input gate of its old
    # net and such a net. A mend is taken only if every point that the pin
    # reaches then has the patched netlist's value.
    pending = [inst for inst in base.insts if base_signatures.is_logic(inst)]
    fanins = {inst: [base.drivers.get(net) for pin, net in base.insts[inst]["pins"].items()
                     if pin not in base.insts[inst]["outputs"]] for inst in pending}
    level = {}

    def cell_level(inst):
        stack = [inst]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            drivers = [d[0] for d in fanins[current] if d and d[0] != "port" and d[0] in fanins]
            missing = [d for d in drivers if d not in level]
            if missing:
                stack.extend(missing)
                continue
            level[current] = 1 + max([level[d] for d in drivers], default=0)
            stack.pop()
        return level[inst]

    for inst in pending:
        cell_level(inst)
    point_of_pin = defaultdict(list)
    for key in base_points:
        if key.startswith("port:"):
            point_of_pin[("port", key[len("port:"):])].append(key)
        else:
            inst, _, pin = key.partition("/")
            point_of_pin[(inst, pin)].append(key)
    target_value = {key: patched_signatures.value(net) for key, net in patched_points.items()}

    def evaluate(inst, overlay, forced):
        data = base.insts[inst]
        inputs = {}
        for pin, net in data["pins"].items():
            if pin in data["outputs"]:
                continue
            if (inst, pin) in forced:
                inputs[pin] = forced[(inst, pin)]
            else:
                inputs[pin] = overlay.get(net, base_signatures.value(net))
        return {data["pins"][pin]: base_signatures.function(data["master"], pin)(inputs, MASK) for pin in data["outputs"]}

    def propagate(inst, pin, value):
        """Point values after the input pin of a cell takes a new value."""
        forced = {(inst, pin): value}
        reached = {}
        if not base_signatures.is_logic(inst):
            for key in point_of_pin.get((inst, pin), []):
                reached[key] = value
            return reached, {}
        overlay = {}
        queue = {inst}
        while queue:
            current = min(queue, key=lambda name: level[name])
            queue.discard(current)
            for net, out in evaluate(current, overlay, forced).items():
                if out == overlay.get(net, base_signatures.value(net)):
                    continue
                overlay[net] = out
                for load, load_pin in base.loads.get(net, []):
                    if load == "port":
                        for key in point_of_pin.get(("port", load_pin), []):
                            reached[key] = out
                    elif base_signatures.is_logic(load):
                        queue.add(load)
                    else:
                        for key in point_of_pin.get((load, load_pin), []):
                            reached[key] = out
            if len(overlay) > 4000:
                return None, None
        return reached, overlay

    def cone_branches(key, depth):
        inst, _, pin = key.partition("/")
        if key.startswith("port:"):
            net = base.ports[key[len("port:"):]][1]
            branches = [("port", key[len("port:"):])]
        else:
            net = base.insts[inst]["pins"][pin]
            branches = [(inst, pin)]
        frontier = [net]
        seen = set()
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = base.drivers.get(current)
                if driver is None or driver[0] == "port" or driver[0] in seen or not base_signatures.is_logic(driver[0]):
                    continue
                seen.add(driver[0])
                data = base.insts[driver[0]]
                for driver_pin, driver_net in data["pins"].items():
                    if driver_pin not in data["outputs"]:
                        branches.append((driver[0], driver_pin))
                        following.append(driver_net)
            frontier = following
        return branches

    def cone_cells(net):
        seen = set()
        cells = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if patched_signatures.value(current) in best:
                continue
            driver = patched.drivers.get(current)
            if driver is None or driver[0] == "port" or not patched_signatures.is_logic(driver[0]):
                continue
            cells.add(driver[0])
            data = patched.insts[driver[0]]
            stack.extend(data["pins"][pin] for pin in data["pins"] if pin not in data["outputs"])
        return cells

    ties = {}
    for net, driver in base.drivers.items():
        if driver[0] != "port" and base.insts[driver[0]]["master"].startswith("TIE"):
            ties.setdefault(base_signatures.value(net), net)
    operands = (
        ("OR2x2_ASAP7_75t_R", lambda old, y: old | y),
        ("AND2x2_ASAP7_75t_R", lambda old, y: old & y),
        ("XOR2x2_ASAP7_75t_R", lambda old, y: old ^ y),
    )

    def fanout_nets(inst, limit):
        """Nets that a cell reaches through logic, or None past the limit."""
        reached = set()
        stack = [inst]
        while stack:
            current = stack.pop()
            data = base.insts[current]
            for pin in data["outputs"]:
                net = data["pins"][pin]
                if net in reached:
                    continue
                reached.add(net)
                if len(reached) > limit:
                    return None
                stack.extend(load for load, _ in base.loads.get(net, [])
                             if load != "port" and base_signatures.is_logic(load))
        return reached

    def pair_candidates(old, required, sensitive):
        """One AO21 or OA21 of the old net and two nets of the database."""
        found = []
        if not (MASK ^ required) & old & sensitive:
            ones, zeros = required & (MASK ^ old) & sensitive, (MASK ^ required) & sensitive
            covering = sorted(((bin(value & zeros).count("1"), value & zeros, net) for value, net in best.items()
                               if (value & ones) == ones), key=lambda item: item[0])[:PAIR_LIMIT]
            for index, (_, first_zeros, first) in enumerate(covering):
                for _, second_zeros, second in covering[index + 1:]:
                    if not first_zeros & second_zeros:
                        value = base_signatures.value(first) & base_signatures.value(second)
                        found.append((2, "AO21x1_ASAP7_75t_R", (first, second), old | value))
                        return found
        if not required & (MASK ^ old) & sensitive:
            ones, zeros = required & sensitive, (MASK ^ required) & old & sensitive
            clean = sorted(((bin(value & ones).count("1"), value & ones, net) for value, net in best.items()
                            if not value & zeros), key=lambda item: -item[0])[:PAIR_LIMIT]
            for index, (_, first_ones, first) in enumerate(clean):
                for _, second_ones, second in clean[index + 1:]:
                    if (first_ones | second_ones) == ones:
                        value = base_signatures.value(first) | base_signatures.value(second)
                        found.append((2, "OA21x2_ASAP7_75t_R", (first, second), old & value))
                        return found
        return found

    def branch_net(branch):
        inst, pin = branch
        if inst == "port":
            return base.ports[pin][1]
        return base.insts[inst]["pins"][pin]

    changed_points = list(changed)
    fix_rewires = []
    fix_cells = {}
    fix_notes = []
    mended = []
    remaining = set(changed)
    for key in list(changed):
        if key not in remaining or key.endswith("/CLK"):
            continue
        inst = key.split("/")[0]
        if inst in patched.insts and inst not in base.insts:
            continue
        if not args.keep_cells and not args.metal and len(cone_cells(patched_points[key])) <= 2:
            continue
        choice = None
        for branch in cone_branches(key, 0 if args.keep_cells or args.metal else 6):
            if branch[0] == "port":
                continue
            old_net = branch_net(branch)
            old = base_signatures.value(old_net)
            zero, _ = propagate(branch[0], branch[1], 0)
            one, _ = propagate(branch[0], branch[1], MASK)
            if zero is None or one is None or key not in zero or key not in one:
                continue
            sensitive = zero[key] ^ one[key]
            want = target_value[key]
            if (zero[key] ^ want) & (MASK ^ sensitive):
                continue
            required = (MASK ^ (want ^ one[key])) & sensitive
            candidates = []
            for value, net in list(ties.items()) + [(v, best[v]) for v in (required, required | (MASK ^ sensitive),
                                                                             required | (old & (MASK ^ sensitive)))
                                                    if v in best]:
                if not ((value ^ required) & sensitive) and net != old_net:
                    if args.keep_cells and len(base.loads.get(old_net, [])) < 2:
                        continue
                    candidates.append((0, None, net, value))
            for gate, apply in operands:
                if args.metal and gate == "XOR2x2_ASAP7_75t_R":
                    continue
                if gate == "OR2x2_ASAP7_75t_R":
                    ones, zeros = required & (MASK ^ old) & sensitive, (MASK ^ required) & sensitive
                    if (MASK ^ required) & old & sensitive:
                        continue
                elif gate == "AND2x2_ASAP7_75t_R":
                    ones, zeros = required & sensitive, (MASK ^ required) & old & sensitive
                    if required & (MASK ^ old) & sensitive:
                        continue
                else:
                    ones, zeros = (required ^ old) & sensitive, (MASK ^ (required ^ old)) & sensitive
                low_ones, low_zeros = ones & SHORT, zeros & SHORT
                for value, net in best.items():
                    if (value & low_ones) != low_ones or value & low_zeros:
                        continue
                    if (value & ones) == ones and not value & zeros:
                        candidates.append((1, gate, net, apply(old, value)))
                        break
            if (args.keep_cells or args.metal) and not candidates:
                candidates = pair_candidates(old, required, sensitive)
            if candidates and base_signatures.is_logic(branch[0]):
                # An operand behind the pin would close a loop.
                downstream = fanout_nets(branch[0], 20000)
                candidates = [c for c in candidates if downstream is not None and c[2] not in downstream]
            for cost, gate, net, value in candidates:
                reached, overlay = propagate(branch[0], branch[1], value)
                if reached is None:
                    continue
                if any(reached[point] != target_value.get(point) for point in reached):
                    continue
                if choice is None or cost < choice[0]:
                    choice = (cost, branch, gate, net, value, reached, overlay)
            if choice is not None and choice[0] == 0:
                break
        if choice is None:
            continue
        cost, branch, gate, net, value, reached, overlay = choice
        inst, pin = branch
        old_net = base.insts[inst]["pins"][pin]
        if gate is None:
            source = net
            fix_notes.append("%s/%s moves to %s" % (inst, pin, net))
        else:
            number = len(fix_cells)
            source = "%smend_net_%d" % (args.prefix, number)
            cell = "%smend_%d" % (args.prefix, number)
            if isinstance(net, tuple):
                pins = {"A1": net[0], "A2": net[1], "B": old_net, "Y": source}
                net = "%s and %s" % net
            else:
                pins = {"A": old_net, "B": net, "Y": source}
            if args.metal:
                # Spare kinds only: an OR is a NOR and an inverter, an AND a
                # NAND and an inverter, an AND-OR an AOI22 with one input
                # tied high and an inverter, an OR-AND an OAI22 with one
                # input tied low and an inverter
                inverted = "%smend_net_%d_n" % (args.prefix, number)
                first = METAL_MENDS[gate]
                if "A1" in pins:
                    tie = METAL_TIE_HIGH if gate.startswith("AO21") else METAL_TIE_LOW
                    connections = ["A1", pins["A1"], "A2", pins["A2"], "B1", old_net, "B2", tie, "Y", inverted]
                else:
                    connections = ["A", old_net, "B", net, "Y", inverted]
                fix_cells[cell + "_n"] = (first, connections)
                fix_cells[cell] = (METAL_INVERTER, ["A", inverted, "Y", source])
                base_signatures.values[inverted] = MASK ^ value
            else:
                fix_cells[cell] = (gate, [item for name in sorted(pins) for item in (name, pins[name])])
            base.insts[cell] = {"master": gate, "pins": pins, "outputs": {"Y"}}
            for name, pin_net in pins.items():
                if name != "Y":
                    base.loads[pin_net].append((cell, name))
            base.drivers[source] = (cell, "Y")
            base_signatures.values[source] = value
            level[cell] = level.get(base.drivers.get(old_net, ("port",))[0], 0)
            fix_notes.append("%s/%s fed by %s of %s and %s" % (inst, pin, gate, old_net, net))
        base.loads[old_net].remove((inst, pin))
        base.loads[source].append((inst, pin))
        base.insts[inst]["pins"][pin] = source
        for point in point_of_pin.get((inst, pin), []):
            base_points[point] = source
        fix_rewires.append((inst, pin, source))
        base_signatures.values.update(overlay)
        for point in reached:
            if point in remaining:
                remaining.discard(point)
                mended.append(point)
    changed = [key for key in changed if key in remaining]

    # The database's values after the mends, checked point by point
    base_signatures.values = {}
    for key, net in base_points.items():
        if key in patched_points and key not in changed and key.split("/")[0] not in removed_registers:
            if base_signatures.value(net) != patched_signatures.value(patched_points[key]):
                errors.append("point %s differs after the mends" % key)
    by_value = defaultdict(list)
    for net in list(base.drivers) + [n for n in base.loads if n not in base.drivers]:
        if args.metal and not sourced(base, net, base_signatures):
            continue
        by_value[base_signatures.value(net)].append(net)
    best = {value: min(nets, key=lambda net: net_rank(base, net, base_signatures)) for value, nets in by_value.items()}

    # Cone copies
    # A patched net maps to the database's net of the same signature. Other
    # nets come with their driver, copied from the patched netlist, down to
    # mapped nets. New registers' outputs are nets of their own.
    new_nets = {}
    copied = {}
    register_outputs = {}
    for inst in new_registers:
        if set(patched.insts[inst]["outputs"]) != {"QN"}:
            errors.append("new register %s has outputs other than QN" % inst)
            continue
        register_outputs[patched.insts[inst]["pins"]["QN"]] = inst

    def mapped(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_nets:
                stack.pop()
                continue
            if current in register_outputs:
                new_nets[current] = ("register", register_outputs[current])
                stack.pop()
                continue
            value = patched_signatures.value(current)
            if value in best:
                new_nets[current] = ("base", best[value])
                stack.pop()
                continue
            driver = patched.drivers.get(current)
            if driver is None or driver[0] == "port" or not patched_signatures.is_logic(driver[0]):
                raise SystemExit("eco_diff: net %s of the patched netlist has no counterpart and no logic driver"
                                 % current)
            data = patched.insts[driver[0]]
            pending = [data["pins"][pin] for pin in data["pins"]
                       if pin not in data["outputs"] and data["pins"][pin] not in new_nets]
            if pending:
                stack.extend(pending)
                continue
            copied[driver[0]] = data
            for pin in data["outputs"]:
                new_nets[data["pins"][pin]] = ("new", driver[0])
            stack.pop()
        return new_nets[net]

    for inst in new_registers:
        mapped(patched.insts[inst]["pins"]["D"])

    # Where a changed point gets its new value in the database: past the
    # buffers that feed this point alone, so hold and port buffers stay.
    def sink_of(inst, pin):
        if inst == "port":
            net = base.ports[pin][1]
        else:
            net = base.insts[inst]["pins"][pin]
        while args.metal or not args.keep_cells:
            driver = base.drivers.get(net)
            if driver is None or driver[0] == "port" or len(base.loads.get(net, [])) != 1:
                return inst, pin, net
            data = base.insts[driver[0]]
            if not data["master"].startswith(BUFFERS) or not base_signatures.is_logic(driver[0]):
                return inst, pin, net
            inst, pin, net = driver[0], "A", data["pins"]["A"]
        return inst, pin, net

    # A copied cell that takes over a point from a combinational cell, which
    # drove that point alone, takes that cell's place and name: the old cell
    # is remapped in place, and the routed net to the point stays.
    hosts = {}
    hosted = set()
    targets = []
    for key in changed:
        inst, _, pin = key.partition("/")
        if key.startswith("port:"):
            inst, pin = "port", key[len("port:"):]
        target = mapped(patched_points[key])
        sink_inst, sink_pin, sink_net = sink_of(inst, pin)
        targets.append((key, target, sink_inst, sink_pin, sink_net))
        if args.keep_cells or args.metal or target[0] != "new" or target[1] in hosts:
            continue
        driver = base.drivers.get(sink_net)
        if driver is None or driver[0] == "port" or driver[0] in hosted:
            continue
        data = base.insts[driver[0]]
        outputs = copied[target[1]]["outputs"]
        if (len(base.loads.get(sink_net, [])) == 1 and base_signatures.is_logic(driver[0])
                and len(data["outputs"]) == 1 and len(outputs) == 1
                and not data["master"].startswith(("TIE",) + BUFFERS)):
            hosts[target[1]] = (driver[0], sink_net)
            hosted.add(driver[0])

    def cell_name(inst):
        if inst in hosts:
            return hosts[inst][0]
        return args.prefix + re.sub(r"\W", "_", inst).strip("_")

    def net_name(net):
        kind, owner = new_nets[net]
        if kind == "base":
            return owner
        if kind == "new" and owner in hosts:
            return hosts[owner][1]
        if kind == "register":
            return args.prefix + "net_" + re.sub(r"\W", "_", owner).strip("_")
        return args.prefix + "net_" + re.sub(r"\W", "_", net).strip("_")

    new_cells = {}
    remapped = {}
    for inst, data in copied.items():
        connections = []
        for pin, pin_net in sorted(data["pins"].items()):
            connections += [pin, net_name(pin_net)]
        if inst in hosts:
            remapped[cell_name(inst)] = (data["master"], connections)
        else:
            new_cells[cell_name(inst)] = (data["master"], connections)

    rewires = list(fix_rewires)
    new_cells.update(fix_cells)
    joins = 0
    for key, target, sink_inst, sink_pin, sink_net in targets:
        if target[0] == "new" and target[1] in hosts and hosts[target[1]][1] == sink_net:
            continue
        source = net_name(patched_points[key])
        if args.keep_cells and not args.metal and len(base.loads.get(sink_net, [])) < 2:
            # The old net's driver would be left idle and removed, so the
            # copied cone joins the old net in a gate that keeps it loaded.
            old = base_signatures.value(sink_net)
            new = patched_signatures.value(patched_points[key])
            if not old & (MASK ^ new):
                gate = "OR2x2_ASAP7_75t_R"
            elif not new & (MASK ^ old):
                gate = "AND2x2_ASAP7_75t_R"
            else:
                errors.append("point %s needs the old logic removed, which changes existing cells" % key)
                continue
            joined = "%sjoin_net_%d" % (args.prefix, joins)
            new_cells["%sjoin_%d" % (args.prefix, joins)] = (gate, ["A", sink_net, "B", source, "Y", joined])
            joins += 1
            fix_notes.append("%s/%s fed by %s of %s and a copied cone" % (sink_inst, sink_pin, gate, sink_net))
            source = joined
        rewires.append((sink_inst, sink_pin, source))

    registers = []
    domains = {}
    for inst in new_registers:
        data = patched.insts[inst]
        d_net = net_name(data["pins"]["D"])
        clock_value = patched_signatures.value(data["pins"]["CLK"])
        siblings = sorted(name for name in base_registers
                          if base_signatures.value(base.insts[name]["pins"]["CLK"]) == clock_value)
        if not siblings:
            errors.append("new register %s has a clock that no register of the database has" % inst)
            continue
        domain = None
        for key, members in domains.items():
            if members == siblings:
                domain = key
        if domain is None:
            domain = "domain_%d" % len(domains)
            domains[domain] = siblings
        registers.append((inst, data["master"], d_net, net_name(data["pins"]["QN"]), domain))

    # Report
    with open(args.report, "w") as report:
        report.write("changed points %d\n" % len(changed_points))
        for key in changed_points:
            report.write("  %s\n" % key)
        report.write("new registers %d\n" % len(new_registers))
        for inst in new_registers:
            report.write("  %s\n" % inst)
        report.write("removed registers %d\n" % len(removed_registers))
        for inst in removed_registers:
            report.write("  %s\n" % inst)
        for title, cells in (("new cells", new_cells), ("cells remapped in place", remapped)):
            report.write("%s %d\n" % (title, len(cells)))
            masters = defaultdict(int)
            for master, _ in cells.values():
                masters[master] += 1
            for master in sorted(masters):
                report.write("  %s %d\n" % (master, masters[master]))
        report.write("points mended on the database's own logic %d\n" % len(mended))
        for key in mended:
            report.write("  %s\n" % key)
        for line in fix_notes:
            report.write("  fix: %s\n" % line)
        report.write("rewired pins %d\n" % len(rewires))
        for error in errors:
            report.write("error: %s\n" % error)

    if errors:
        for error in errors:
            print("eco_diff: error: " + error, file=sys.stderr)
        raise SystemExit(1)

    def tcl_word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as tcl:
        tcl.write("# Written by flow/scripts/eco_diff.py\n")
        for variable, cells in (("eco_cells", new_cells), ("eco_remapped", remapped)):
            tcl.write("set %s {\n" % variable)
            for name in sorted(cells):
                master, connections = cells[name]
                tcl.write("  {%s %s {%s}}\n" % (tcl_word(name), master,
                                                 " ".join(tcl_word(c) for c in connections)))
            tcl.write("}\n")
        tcl.write("set eco_registers {\n")
        for inst, master, d_net, q_net, domain in registers:
            tcl.write("  {%s %s %s %s %s}\n" % (tcl_word(inst), master, tcl_word(d_net), tcl_word(q_net), domain))
        tcl.write("}\n")
        tcl.write("set eco_domains {\n")
        for domain, members in domains.items():
            tcl.write("  %s {%s}\n" % (domain, " ".join(tcl_word(m) for m in members)))
        tcl.write("}\n")
        tcl.write("set eco_rewires {\n")
        for inst, pin, net in rewires:
            tcl.write("  {%s %s %s}\n" % (tcl_word(inst), tcl_word(pin), tcl_word(net)))
        tcl.write("}\n")
        tcl.write("set eco_removed_registers {\n")
        for inst in removed_registers:
            tcl.write("  %s\n" % tcl_word(inst))
        tcl.write("}\n")

    print("eco_diff: %d changed points, %d mended on the database's logic, %d new registers, %d removed registers, %d new cells, "
          "%d cells remapped in place, %d rewired pins"
          % (len(changed_points), len(mended), len(new_registers), len(removed_registers), len(new_cells), len(remapped), len(rewires)))


if __name__ == "__main__":
    main()
