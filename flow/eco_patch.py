#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from the frozen to the ECO netlist
# ============================================================================

import argparse
import collections
import fnmatch
import heapq
import json
import random
import re
import sys
from pathlib import Path

# ============================================================================
# Liberty
# ============================================================================

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
KEPT = {"direction", "function", "clock", "next_state", "clocked_on", "bus_type",
        "bit_from", "bit_to", "clock_gating_integrated_cell", "state_function"}


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.buses = {}
        self.state = None
        self.next_state = None
        self.gate = False

    @property
    def kind(self):
        if self.gate:
            return "gate"
        if self.state:
            return "flop"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "black"


def read_liberty(paths):
    masters = {}
    for path in paths:
        types = {}
        stack = []
        master = None
        text = Path(path).read_text()
        for line in text.splitlines():
            if "{" in line:
                match = GROUP.match(line)
                kind, name = (match[1], match[2]) if match else ("", "")
                stack.append([kind, name, {}])
                if kind == "cell":
                    master = masters.setdefault(name, Master(name))
                continue
            if "}" in line:
                for _ in range(line.count("}")):
                    if stack:
                        close_group(stack.pop(), stack, master, types)
                continue
            if stack and ":" in line:
                match = ATTRIBUTE.match(line)
                if match and match[1] in KEPT:
                    stack[-1][2][match[1]] = match[2]
    return masters


def close_group(group, stack, master, types):
    kind, name, attributes = group
    parent = stack[-1][0] if stack else ""
    if kind == "type":
        width = abs(int(attributes.get("bit_from", 0)) - int(attributes.get("bit_to", 0))) + 1
        types[name] = (int(attributes.get("bit_from", width - 1)), int(attributes.get("bit_to", 0)))
    elif kind == "cell" and master is not None:
        master.gate = "clock_gating_integrated_cell" in attributes
    elif kind in ("pin", "bus") and parent == "cell" and master is not None:
        direction = attributes.get("direction")
        if direction not in ("input", "output"):
            return
        if kind == "bus":
            high, low = types[attributes["bus_type"]]
            master.buses[name] = (high, low)
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        (master.inputs if direction == "input" else master.outputs).extend(bits)
        if attributes.get("clock") == "true":
            master.clocks.update(bits)
        if "function" in attributes and kind == "pin":
            master.functions[name] = attributes["function"]
    elif kind in ("ff", "latch") and parent == "cell" and master is not None:
        master.state = [part.strip() for part in name.split(",")]
        master.next_state = attributes.get("next_state")


# ----------------------------------------------------------------------------
# Boolean functions to Python
# ----------------------------------------------------------------------------

def compile_function(text, names):
    """Liberty expression to Python text over values[...] and the mask M."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        term = parse_primary()
        while peek() == "'":
            take()
            term = f"(M ^ {term})"
        return term

    def parse_primary():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in names:
            raise ValueError(f"function {text} names unknown pin {token}")
        return f"values[{names[token]}]"

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return result


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def odb_name(token):
    """The name that the database gives an identifier."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.cells = {}
        self.read(Path(path).read_text())
        self.index()

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise ValueError(f"{self.path}: expected {expected}, got {token}")
            return token

        def expression():
            if tokens[position] == "{":
                take("{")
                bits = []
                while True:
                    bits += expression()
                    if take() == "}":
                        return bits
            token = take()
            if "'" in token:
                width, value = token.split("'")
                base = value[0].lower()
                number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                return [f"<const{(number >> index) & 1}>" for index in reversed(range(int(width)))]
            name = odb_name(token)
            if tokens[position] == "[":
                take("[")
                high = int(take())
                low = high
                if tokens[position] == ":":
                    take(":")
                    low = int(take())
                take("]")
                return [f"{name}[{index}]" for index in bit_range(high, low)]
            if name in self.ranges:
                return [f"{name}[{index}]" for index in bit_range(*self.ranges[name])]
            return [name]

        while take() != "module":
            pass
        self.name = take()
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    name = odb_name(take())
                    if span:
                        self.ranges[name] = span
                    if token != "wire":
                        self.ports[name] = token
                        self.port_bits[name] = [f"{name}[{index}]" for index in bit_range(*span)] if span else [name]
                    if take() == ";":
                        break
                continue
            if token == "assign":
                raise ValueError(f"{self.path}: assign statements are not read")
            master = token
            name = odb_name(take())
            take("(")
            connections = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression() if tokens[position] != ")" else []
                take(")")
                for pin_bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                    connections[pin_bit] = net
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            # tap and other physical cells have no Liberty view and no pins
            if master not in self.masters and not connections:
                continue
            self.cells[name] = (master, connections)

    def pin_bits(self, master_name, pin, width):
        master = self.masters.get(master_name)
        if master is not None and pin in master.buses:
            high, low = master.buses[pin]
            bits = [f"{pin}[{index}]" for index in bit_range(high, low)]
            if len(bits) != width:
                raise ValueError(f"{self.path}: {master_name}/{pin} takes {len(bits)} bits, not {width}")
            return bits
        if width > 1:
            raise ValueError(f"{self.path}: {master_name}/{pin} is not a bus")
        return [pin]

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            for bit in self.port_bits[name]:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (master_name, connections) in self.cells.items():
            master = self.masters.get(master_name)
            if master is None:
                raise ValueError(f"{self.path}: no Liberty cell {master_name} for {name}")
            for pin, net in connections.items():
                if pin in master.outputs:
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_ports(self):
        return [bit for name, direction in self.ports.items() if direction == "output" for bit in self.port_bits[name]]

    def input_ports(self):
        return [bit for name, direction in self.ports.items() if direction == "input" for bit in self.port_bits[name]]


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# ============================================================================
# Simulation
# ============================================================================

class Model:
    """Combinational view of a netlist cut at flops, black boxes and ports."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.masters = netlist.masters
        self.compiled = {}
        self.order = self.levelize()
        self.clock_nets = self.find_clock_nets()
        self.gates = {}

    def kind(self, cell):
        return self.masters[self.netlist.cells[cell][0]].kind

    def levelize(self):
        netlist = self.netlist
        logic = [name for name in netlist.cells if self.kind(name) == "logic"]
        waiting = {}
        users = collections.defaultdict(list)
        for name in logic:
            master_name, connections = netlist.cells[name]
            master = self.masters[master_name]
            inputs = {connections[pin] for pin in master.inputs if pin in connections}
            pending = [net for net in inputs
                       if net in netlist.driver and netlist.driver[net][0] != "port"
                       and self.kind(netlist.driver[net][0]) == "logic"]
            waiting[name] = len(pending)
            for net in pending:
                users[net].append(name)
        ready = collections.deque(name for name in logic if waiting[name] == 0)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            master_name, connections = netlist.cells[name]
            for pin in self.masters[master_name].outputs:
                for user in users.get(connections.get(pin), []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(logic):
            raise ValueError(f"{netlist.path}: combinational loop through {len(logic) - len(order)} cells")
        return order

    def find_clock_nets(self):
        """Nets from a clock pin back through buffers and inverters, and gated clocks."""
        netlist = self.netlist
        nets = set()
        work = []
        for name, (master_name, connections) in netlist.cells.items():
            master = self.masters[master_name]
            for pin in master.clocks:
                if pin in connections:
                    work.append(connections[pin])
            if master.gate:
                work += [connections[pin] for pin in master.outputs if pin in connections]
        while work:
            net = work.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = netlist.driver.get(net)
            if driver and driver[0] != "port":
                master_name, connections = netlist.cells[driver[0]]
                master = self.masters[master_name]
                if master.kind == "logic" and len(master.inputs) == 1:
                    work.append(connections.get(master.inputs[0]))
        nets.discard(None)
        return nets

    def function(self, master, pin):
        key = (master.name, pin)
        if key not in self.compiled:
            names = {name: index for index, name in enumerate(master.inputs)}
            code = compile_function(master.functions[pin], names)
            self.compiled[key] = eval(f"lambda values, M: {code}")
        return self.compiled[key]

    def simulate(self, sources, mask):
        """Net values from the values of the cut points."""
        netlist = self.netlist
        values = {"<const0>": 0, "<const1>": mask}
        for net, (cell, pin) in netlist.driver.items():
            if cell == "port":
                values[net] = sources[("port", pin)]
                continue
            master = self.masters[netlist.cells[cell][0]]
            if master.kind == "flop":
                value = sources[("flop", cell)]
                state_name, inverse_name = master.state
                expression = master.functions.get(pin)
                if expression == state_name:
                    values[net] = value
                elif expression == inverse_name:
                    values[net] = value ^ mask
                else:
                    raise ValueError(f"{netlist.path}: {master.name}/{pin} is not a plain flop output")
            elif master.kind in ("black", "gate"):
                values[net] = sources.get(("black", cell, pin), 0)
        for cell in self.order:
            master_name, connections = netlist.cells[cell]
            master = self.masters[master_name]
            inputs = [values.get(connections.get(pin), 0) for pin in master.inputs]
            for pin in master.outputs:
                net = connections.get(pin)
                if net is not None:
                    values[net] = self.function(master, pin)(inputs, mask) & mask
        return values

    def next_state(self, cell, values, mask):
        """Flop's next state under its data pins, its state variable in place."""
        master_name, connections = self.netlist.cells[cell]
        master = self.masters[master_name]
        key = ("next", master.name)
        if key not in self.compiled:
            names = {name: index for index, name in enumerate(master.inputs)}
            self.compiled[key] = eval(f"lambda values, M: {compile_function(master.next_state, names)}")
        inputs = [values.get(connections.get(pin), 0) for pin in master.inputs]
        return self.compiled[key](inputs, mask) & mask

    def clock_gate(self, cell):
        """Clock gate that clocks a flop, None if it is ungated."""
        if cell in self.gates:
            return self.gates[cell]
        netlist = self.netlist
        master_name, connections = netlist.cells[cell]
        clock_pins = sorted(self.masters[master_name].clocks)
        net = connections.get(clock_pins[0]) if clock_pins else None
        gate = None
        while net is not None:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            driver_master_name, driver_connections = netlist.cells[driver[0]]
            driver_master = self.masters[driver_master_name]
            if driver_master.gate:
                gate = driver[0]
                break
            if driver_master.kind == "logic" and len(driver_master.inputs) == 1:
                if driver_master.functions[driver[1]] != driver_master.inputs[0]:
                    raise ValueError(f"{netlist.path}: inverted clock at {driver[0]}")
                net = driver_connections.get(driver_master.inputs[0])
                continue
            raise ValueError(f"{netlist.path}: clock of {cell} passes through {driver[0]}")
        self.gates[cell] = gate
        return gate

    def gate_enable(self, cell, values, mask):
        """Enable of the clock gate that clocks a flop, all ones if ungated."""
        gate = self.clock_gate(cell)
        if gate is None:
            return mask, None
        connections = self.netlist.cells[gate][1]
        enable = values.get(connections.get("ENA"), 0)
        test = values.get(connections.get("SE"), 0)
        return (enable | test) & mask, gate


# ----------------------------------------------------------------------------
# Random patterns
# ----------------------------------------------------------------------------

BUS_BIT = re.compile(r"^(.*)\[(\d+)\](?:_reg)?$")


def bus_of(name):
    """Bus name and bit index of a register or port bit."""
    match = BUS_BIT.match(name.replace("\\", ""))
    if match:
        return match[1], int(match[2])
    return name, 0


class Patterns:
    """Patterns in blocks: uniform, biased, and buses that copy one another.

    Random values almost never make two 32-bit addresses equal, so in the
    copying blocks each word of a bus takes a value shared by bit index
    modulo the block's word width with probability three quarters. Arrays
    are flattened into one bus, and the word width is a power of two, so
    every entry's address can meet the compare register's. Biased blocks
    reach wide ANDs and ORs, with the bias drawn per word in some of them."""

    BLOCK = 1024
    KINDS = ("uniform", "bias", "copy", "copy_bias")

    def __init__(self, seed, blocks, recorded=None):
        self.random = random.Random(seed)
        self.plan = [self.KINDS[index % len(self.KINDS)] for index in range(blocks)]
        self.recorded = recorded or {}
        recorded_blocks = len(next(iter(self.recorded.values()), []))
        self.plan += ["recorded"] * recorded_blocks
        self.width = self.BLOCK * len(self.plan)
        self.mask = (1 << self.width) - 1
        self.block_mask = (1 << self.BLOCK) - 1
        self.periods = [self.random.choice([4, 8, 16, 32, 64]) for _ in self.plan]
        self.biases = [self.random.choice([-4, -3, -2, 2, 3, 4]) for _ in self.plan]
        self.templates = {}
        self.coins = {}
        self.word_biases = {}

    def word(self, bias=0):
        value = self.random.getrandbits(self.BLOCK)
        for _ in range(abs(bias) - 1 if bias else 0):
            other = self.random.getrandbits(self.BLOCK)
            value = value & other if bias > 0 else value | other
        return value

    def value(self, key):
        bus, bit = bus_of(key)
        result = 0
        for block, kind in enumerate(self.plan):
            if kind == "recorded":
                words = self.recorded.get(key)
                own = words[block - self.plan.index("recorded")] if words else self.word()
                result |= (own & self.block_mask) << (block * self.BLOCK)
                continue
            period = self.periods[block]
            group = (block, bus, bit // period)
            bias = 0
            if kind == "bias":
                bias = self.biases[block]
            elif kind == "copy_bias":
                bias = self.word_biases.setdefault(group, self.random.choice([-4, -3, -2, 0, 2, 3, 4]))
            own = self.word(bias)
            if kind.startswith("copy"):
                template = self.templates.setdefault((block, bit % period), self.word())
                coin = self.coins.setdefault(group, self.word() | self.word())
                own = (coin & template) | (~coin & own)
            result |= (own & self.block_mask) << (block * self.BLOCK)
        return result


# ============================================================================
# Endpoints and matching
# ============================================================================

class Comparison:
    def __init__(self, frozen, eco, holds, skipped_outputs, seed, blocks):
        self.frozen = frozen
        self.eco = eco
        self.holds = holds
        self.skipped_outputs = skipped_outputs
        self.seed = seed
        self.blocks = blocks
        self.flop_pairs = self.pair_flops()
        self.frozen_pairs = {frozen_flop: eco_flop for eco_flop, frozen_flop in self.flop_pairs.items()}
        self.check_cut_points()

    def flops(self, netlist):
        return [name for name, (master, _) in netlist.cells.items() if netlist.masters[master].kind == "flop"]

    def blacks(self, netlist):
        return [name for name, (master, _) in netlist.cells.items() if netlist.masters[master].kind == "black"]

    def pair_flops(self):
        """ECO flop to frozen flop, by name and else by next-state function.

        Yosys names the words of an array that it maps as memory by its own
        word layout, which need not be the same in both netlists. Every bus
        whose bit names differ is paired by function: the unpaired flops start
        in one class, each class takes one random value on both sides, and
        classes split by next-state value until they no longer change."""
        frozen_flops = self.flops(self.frozen.netlist)
        eco_flops = self.flops(self.eco.netlist)
        odd_buses = {bus_of(name)[0] for name in set(frozen_flops) ^ set(eco_flops)}
        pairs = {name: name for name in set(frozen_flops) & set(eco_flops) if bus_of(name)[0] not in odd_buses}
        classes = {("frozen", name): 0 for name in frozen_flops if name not in pairs}
        classes.update({("eco", name): 0 for name in eco_flops if name not in pairs})
        generator = random.Random(self.seed + 7)
        rounds = 0
        stable = 0
        while classes and stable < 3:
            rounds += 1
            patterns = Patterns(self.seed + 100 + rounds, 1)
            class_values = {number: generator.getrandbits(patterns.width) for number in set(classes.values())}
            states = {key: class_values[number] for key, number in classes.items()}
            sources_frozen, sources_eco = self.sources(patterns, pairs, states)
            frozen_values = self.frozen.simulate(sources_frozen, patterns.mask)
            eco_values = self.eco.simulate(sources_eco, patterns.mask)
            split = {}
            for key, number in classes.items():
                model, sources, values = ((self.frozen, sources_frozen, frozen_values) if key[0] == "frozen"
                                          else (self.eco, sources_eco, eco_values))
                signature = self.effective(model, key[1], values, sources, patterns.mask)
                split[key] = split.setdefault((number, signature), len(split))
            new_classes = {key: split[key] for key in classes}
            stable = stable + 1 if len(set(new_classes.values())) == len(set(classes.values())) else 0
            classes = new_classes

        members = collections.defaultdict(lambda: ([], []))
        for (side, name), number in classes.items():
            members[number][0 if side == "frozen" else 1].append(name)
        for number, (frozen_names, eco_names) in sorted(members.items()):
            if len(frozen_names) != len(eco_names):
                raise ValueError(f"no frozen partner by function for {' '.join(sorted(eco_names + frozen_names)[:8])}")
            for frozen_name, eco_name in zip(sorted(frozen_names), sorted(eco_names)):
                pairs[eco_name] = frozen_name
        if classes:
            renamed = sum(1 for eco_name, frozen_name in pairs.items() if eco_name != frozen_name)
            print(f"eco_patch: {len(classes) // 2} flops paired by function in {rounds} rounds, {renamed} under another name")
        return pairs

    def check_cut_points(self):
        frozen_blacks = set(self.blacks(self.frozen.netlist))
        for name in self.blacks(self.eco.netlist):
            if name not in frozen_blacks:
                raise ValueError(f"ECO block {name} is not in the frozen netlist")
        missing = set(self.eco.netlist.input_ports()) - set(self.frozen.netlist.input_ports())
        if missing:
            raise ValueError(f"ECO inputs missing from the frozen netlist: {' '.join(sorted(missing))}")

    def sources(self, patterns, pairs=None, states=None):
        pairs = self.flop_pairs if pairs is None else pairs
        states = states or {}
        frozen_netlist = self.frozen.netlist
        frozen = {}
        for bit in frozen_netlist.input_ports():
            if bit in self.holds:
                frozen[("port", bit)] = patterns.mask if self.holds[bit] else 0
            else:
                frozen[("port", bit)] = patterns.value(bit)
        for name in self.flops(frozen_netlist):
            if ("frozen", name) in states:
                frozen[("flop", name)] = states[("frozen", name)]
            else:
                frozen[("flop", name)] = patterns.value(name)
        for name in self.blacks(frozen_netlist):
            master = frozen_netlist.masters[frozen_netlist.cells[name][0]]
            for pin in master.outputs:
                frozen[("black", name, pin)] = patterns.value(f"{name}/{pin}")
        eco = {key: value for key, value in frozen.items() if key[0] != "flop"}
        for eco_flop, frozen_flop in pairs.items():
            eco[("flop", eco_flop)] = frozen[("flop", frozen_flop)]
        for name in self.flops(self.eco.netlist):
            if ("eco", name) in states:
                eco[("flop", name)] = states[("eco", name)]
        return frozen, eco

    def walk(self, resets, cycles, first, step, seed):
        """States that the frozen netlist reaches from reset, one block per snapshot.

        Random states alone seldom give the one-hot heads, single hits and
        repeated lines of real traffic. Each lane draws every input bus from
        four values of its own most of the time, so lines recur."""
        model = self.frozen
        netlist = model.netlist
        generator = random.Random(seed)
        width = Patterns.BLOCK
        mask = (1 << width) - 1
        flops = self.flops(netlist)
        outputs = [(name, pin) for name in self.blacks(netlist)
                   for pin in netlist.masters[netlist.cells[name][0]].outputs]
        state = {name: generator.getrandbits(width) for name in flops}
        pools = {}
        recorded = collections.defaultdict(list)
        for cycle in range(cycles):
            sources = {}
            coins = {}
            for bit in netlist.input_ports():
                if bit in self.holds:
                    value = mask if self.holds[bit] else 0
                elif bit in resets:
                    active = mask if resets[bit] else 0
                    value = active if cycle < 4 else active ^ mask
                else:
                    bus, index = bus_of(bit)
                    pool = pools.setdefault((bus, index), [generator.getrandbits(width) for _ in range(4)])
                    high, low, use_pool = coins.setdefault(bus, (generator.getrandbits(width), generator.getrandbits(width),
                                                                 generator.getrandbits(width) | generator.getrandbits(width)))
                    pooled = ((high & low & pool[0]) | (high & ~low & pool[1])
                              | (~high & low & pool[2]) | (~high & ~low & pool[3]))
                    value = ((use_pool & pooled) | (~use_pool & generator.getrandbits(width))) & mask
                sources[("port", bit)] = value
            for name in flops:
                sources[("flop", name)] = state[name]
            for name, pin in outputs:
                sources[("black", name, pin)] = generator.getrandbits(width)
            values = model.simulate(sources, mask)
            if cycle >= first and (cycle - first) % step == 0:
                for bit in netlist.input_ports():
                    recorded[bit].append(sources[("port", bit)])
                for name in flops:
                    recorded[name].append(state[name])
                for name, pin in outputs:
                    recorded[f"{name}/{pin}"].append(sources[("black", name, pin)])
            state = {name: self.effective(model, name, values, sources, mask) for name in flops}
        return dict(recorded)

    @staticmethod
    def effective(model, flop, values, sources, mask):
        enable, _ = model.gate_enable(flop, values, mask)
        next_value = model.next_state(flop, values, mask)
        return (enable & next_value) | (~enable & sources[("flop", flop)] & mask)

    def endpoints(self, values_frozen, values_eco, sources_frozen, sources_eco, mask):
        """Every compared point: (kind, name, frozen value, ECO value)."""
        points = []
        for eco_flop, frozen_flop in self.flop_pairs.items():
            frozen_value = self.effective(self.frozen, frozen_flop, values_frozen, sources_frozen, mask)
            eco_value = self.effective(self.eco, eco_flop, values_eco, sources_eco, mask)
            points.append(("flop", eco_flop, frozen_value, eco_value))
        eco_netlist = self.eco.netlist
        frozen_netlist = self.frozen.netlist
        for name in self.blacks(eco_netlist):
            master = eco_netlist.masters[eco_netlist.cells[name][0]]
            eco_connections = eco_netlist.cells[name][1]
            frozen_connections = frozen_netlist.cells[name][1]
            for pin in master.inputs:
                if pin in master.clocks:
                    continue
                points.append(("pin", f"{name}/{pin}", values_frozen.get(frozen_connections.get(pin), 0),
                               values_eco.get(eco_connections.get(pin), 0)))
        for bit in eco_netlist.output_ports():
            if any(fnmatch.fnmatchcase(bit, pattern) for pattern in self.skipped_outputs):
                continue
            points.append(("port", bit, values_frozen.get(bit, 0), values_eco.get(bit, 0)))
        return points


# ============================================================================
# Proof of matches
# ============================================================================

TRUE = 1
BUFFER = re.compile(r"^(BUF|HB)")


def truth_masks(count):
    """Truth-table columns of count variables, as integers of 2**count bits."""
    width = 1 << count
    masks = []
    for index in range(count):
        run = 1 << index
        word = ((1 << run) - 1) << run
        length = 2 * run
        while length < width:
            word |= word << length
            length *= 2
        masks.append(word)
    return masks, (1 << width) - 1


# ----------------------------------------------------------------------------
# SAT for checks with many variables
# ----------------------------------------------------------------------------

class Solver:
    """Conflict-driven clause learning with activity order, phase saving and restarts."""

    def __init__(self, count):
        self.count = count
        self.values = [0] * (count + 1)
        self.levels = [0] * (count + 1)
        self.reasons = [None] * (count + 1)
        self.activity = [0.0] * (count + 1)
        self.phases = [-1] * (count + 1)
        self.watches = [[] for _ in range(2 * count + 2)]
        self.clauses = []
        self.trail = []
        self.limits = []
        self.head = 0
        self.bump = 1.0
        self.failed = False
        self.heap = [(0.0, variable) for variable in range(1, count + 1)]

    @staticmethod
    def slot(literal):
        return 2 * literal if literal > 0 else -2 * literal + 1

    def value(self, literal):
        value = self.values[abs(literal)]
        return value if literal > 0 else -value

    def assign(self, literal, reason):
        variable = abs(literal)
        self.values[variable] = 1 if literal > 0 else -1
        self.levels[variable] = len(self.limits)
        self.reasons[variable] = reason
        self.trail.append(literal)

    def add(self, clause):
        clause = list(dict.fromkeys(clause))
        if any(-literal in clause for literal in clause):
            return
        clause = [literal for literal in clause if self.value(literal) != -1 or self.levels[abs(literal)] > 0]
        if any(self.value(literal) == 1 and self.levels[abs(literal)] == 0 for literal in clause):
            return
        if not clause:
            self.failed = True
        elif len(clause) == 1:
            self.assign(clause[0], None)
            if self.propagate() is not None:
                self.failed = True
        else:
            self.clauses.append(clause)
            index = len(self.clauses) - 1
            self.watches[self.slot(clause[0])].append(index)
            self.watches[self.slot(clause[1])].append(index)

    def propagate(self):
        values = self.values
        clauses = self.clauses
        watches = self.watches
        while self.head < len(self.trail):
            false_literal = -self.trail[self.head]
            self.head += 1
            false_slot = 2 * false_literal if false_literal > 0 else -2 * false_literal + 1
            watching = watches[false_slot]
            kept = []
            conflict = None
            for position in range(len(watching)):
                index = watching[position]
                if conflict is not None:
                    kept.append(index)
                    continue
                clause = clauses[index]
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], clause[0]
                first = clause[0]
                first_value = values[first] if first > 0 else -values[-first]
                if first_value == 1:
                    kept.append(index)
                    continue
                for other in range(2, len(clause)):
                    literal = clause[other]
                    if (values[literal] if literal > 0 else -values[-literal]) != -1:
                        clause[1], clause[other] = literal, clause[1]
                        watches[2 * literal if literal > 0 else -2 * literal + 1].append(index)
                        break
                else:
                    kept.append(index)
                    if first_value == -1:
                        conflict = index
                    else:
                        self.assign(first, index)
            watches[false_slot] = kept
            if conflict is not None:
                return conflict
        return None

    def analyze(self, conflict):
        learnt = [0]
        seen = set()
        count = 0
        literal = None
        index = len(self.trail) - 1
        clause = self.clauses[conflict]
        level = len(self.limits)
        while True:
            for other in (clause if literal is None else clause[1:]):
                variable = abs(other)
                if variable not in seen and self.levels[variable] > 0:
                    seen.add(variable)
                    self.activity[variable] += self.bump
                    heapq.heappush(self.heap, (-self.activity[variable], variable))
                    if self.levels[variable] == level:
                        count += 1
                    else:
                        learnt.append(other)
            while abs(self.trail[index]) not in seen:
                index -= 1
            literal = self.trail[index]
            index -= 1
            count -= 1
            if count == 0:
                break
            clause = self.clauses[self.reasons[abs(literal)]]
        learnt[0] = -literal
        back = max((self.levels[abs(other)] for other in learnt[1:]), default=0)
        return learnt, back

    def backtrack(self, level):
        if len(self.limits) <= level:
            return
        start = self.limits[level]
        del self.limits[level:]
        for literal in self.trail[start:]:
            variable = abs(literal)
            self.phases[variable] = self.values[variable]
            self.values[variable] = 0
            self.reasons[variable] = None
            heapq.heappush(self.heap, (-self.activity[variable], variable))
        del self.trail[start:]
        self.head = min(self.head, len(self.trail))

    def solve(self, conflict_limit):
        """True if satisfiable, False if not, None past the conflict limit."""
        if self.failed:
            return False
        conflicts = 0
        restart = 100
        since_restart = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                if not self.limits:
                    return False
                conflicts += 1
                since_restart += 1
                if conflicts > conflict_limit:
                    return None
                learnt, back = self.analyze(conflict)
                self.backtrack(back)
                if len(learnt) == 1:
                    self.assign(learnt[0], None)
                else:
                    highest = max(range(1, len(learnt)), key=lambda position: self.levels[abs(learnt[position])])
                    learnt[1], learnt[highest] = learnt[highest], learnt[1]
                    self.clauses.append(learnt)
                    index = len(self.clauses) - 1
                    self.watches[self.slot(learnt[0])].append(index)
                    self.watches[self.slot(learnt[1])].append(index)
                    self.assign(learnt[0], index)
                self.bump *= 1.05
                continue
            if since_restart >= restart:
                self.backtrack(0)
                since_restart = 0
                restart = int(restart * 1.5)
                continue
            variable = 0
            while self.heap:
                _, candidate = heapq.heappop(self.heap)
                if self.values[candidate] == 0:
                    variable = candidate
                    break
            if variable == 0:
                return True
            self.limits.append(len(self.trail))
            self.assign(variable * self.phases[variable], None)


class Prover:
    """ECO nets proved equal to frozen nets.

    Cut points share one variable in both netlists. The ECO nets are taken
    in topological order, and each is compared with the frozen nets of the
    same simulated value, over every value of the proved nets around them.
    A proved net is a cut point for the later checks, so each check stays
    small. A check with too many variables proves nothing, which only makes
    the patch larger."""

    def __init__(self, comparison, support_limit, cone_limit):
        self.comparison = comparison
        self.frozen = comparison.frozen
        self.eco = comparison.eco
        self.support_limit = support_limit
        self.cone_limit = cone_limit
        self.conflict_limit = 5000
        self.deep_cone_limit = 1500
        self.tables = {}
        self.variables = TRUE
        self.literals = {"frozen": {"<const0>": -TRUE, "<const1>": TRUE},
                         "eco": {"<const0>": -TRUE, "<const1>": TRUE}}
        self.models = {"frozen": self.frozen, "eco": self.eco}
        self.carriers = {}
        self.proved = 0
        self.unproved = 0
        self.failed = 0
        self.sources = collections.defaultdict(list)
        self.counterexamples = []
        self.refinements = 0
        self.cut_points()
        self.primary = self.variables

    def new_variable(self):
        self.variables += 1
        return self.variables

    def bind(self, side, net, literal):
        if net is None:
            return
        self.literals[side][net] = literal
        if side == "frozen":
            self.carriers.setdefault(literal, net)

    def cut_points(self):
        frozen_netlist = self.frozen.netlist
        eco_netlist = self.eco.netlist
        eco_inputs = set(eco_netlist.input_ports())
        for bit in frozen_netlist.input_ports():
            variable = self.new_variable()
            self.bind("frozen", bit, variable)
            self.sources[variable].append(("frozen", ("port", bit)))
            if bit in eco_inputs:
                self.bind("eco", bit, variable)
                self.sources[variable].append(("eco", ("port", bit)))
        for eco_flop, frozen_flop in sorted(self.comparison.flop_pairs.items()):
            variable = self.new_variable()
            for side, netlist, flop in (("frozen", frozen_netlist, frozen_flop), ("eco", eco_netlist, eco_flop)):
                master_name, connections = netlist.cells[flop]
                master = netlist.masters[master_name]
                for pin in master.outputs:
                    sign = 1 if master.functions.get(pin) == master.state[0] else -1
                    self.bind(side, connections.get(pin), sign * variable)
                self.sources[variable].append((side, ("flop", flop)))
        for name in self.comparison.blacks(frozen_netlist):
            master_name, connections = frozen_netlist.cells[name]
            eco_cell = eco_netlist.cells.get(name)
            for pin in frozen_netlist.masters[master_name].outputs:
                variable = self.new_variable()
                self.bind("frozen", connections.get(pin), variable)
                self.sources[variable].append(("frozen", ("black", name, pin)))
                if eco_cell is not None:
                    self.bind("eco", eco_cell[1].get(pin), variable)
                    self.sources[variable].append(("eco", ("black", name, pin)))

    def literal(self, side, net):
        """Literal of a net: bound, or a buffer, inverter or tie of one."""
        table = self.literals[side]
        if net in table:
            return table[net]
        netlist = self.models[side].netlist
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        master_name, connections = netlist.cells[driver[0]]
        master = netlist.masters[master_name]
        if master.kind != "logic" or len(master.inputs) > 1:
            return None
        function = master.functions[driver[1]].replace(" ", "")
        result = None
        if not master.inputs and function in ("0", "1"):
            result = TRUE if function == "1" else -TRUE
        elif master.inputs:
            inner = self.literal(side, connections.get(master.inputs[0]))
            if inner is not None and function == master.inputs[0]:
                result = inner
            elif inner is not None and function in (f"!{master.inputs[0]}", f"(!{master.inputs[0]})"):
                result = -inner
        if result is not None:
            self.bind(side, net, result)
        return result

    def cone(self, side, net, allowed, limit):
        """Nets to evaluate, in order, and the literals at the cone's edge.

        The cone stops at cut points and at the proved nets whose variable is
        allowed, all of them if allowed is None."""
        netlist = self.models[side].netlist
        leaves = {}
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            literal = self.literal(side, current)
            if literal is not None and (allowed is None or abs(literal) <= self.primary or abs(literal) in allowed):
                leaves[current] = literal
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port" or len(order) > limit:
                return None
            master_name, connections = netlist.cells[driver[0]]
            master = netlist.masters[master_name]
            if master.kind != "logic":
                return None
            stack.append((current, True))
            for pin in master.inputs:
                if connections.get(pin) is not None:
                    stack.append((connections[pin], False))
        return order, leaves

    def evaluate(self, side, order, leaves, columns, mask):
        model = self.models[side]
        netlist = model.netlist
        values = {}
        for net, literal in leaves.items():
            column = columns[abs(literal)]
            values[net] = column if literal > 0 else column ^ mask
        for net in order:
            cell, pin = netlist.driver[net]
            master_name, connections = netlist.cells[cell]
            master = netlist.masters[master_name]
            inputs = [values.get(connections.get(name), 0) for name in master.inputs]
            values[net] = model.function(master, pin)(inputs, mask) & mask
        return values

    def check(self, eco_net, frozen_net):
        """1 if the nets are equal, -1 if complementary, None if not proved.

        Both cones stop at the proved nets that they share. A proved net
        that only one side reaches is opened, until the edges agree. Shared
        nets can still hide a relation between them that the other side
        uses, so a failed check is repeated on the cones down to the cut
        points."""
        result = self.check_edge(eco_net, frozen_net, None)
        if result is None:
            result = self.check_edge(eco_net, frozen_net, set())
        return result

    def check_edge(self, eco_net, frozen_net, allowed):
        limit = self.cone_limit if allowed is None else self.deep_cone_limit
        for _ in range(8):
            eco_cone = self.cone("eco", eco_net, allowed, limit)
            frozen_cone = self.cone("frozen", frozen_net, allowed, limit)
            if eco_cone is None or frozen_cone is None:
                return None
            eco_edge = {abs(literal) for literal in eco_cone[1].values()}
            frozen_edge = {abs(literal) for literal in frozen_cone[1].values()}
            eco_proved = {variable for variable in eco_edge if variable > self.primary}
            frozen_proved = {variable for variable in frozen_edge if variable > self.primary}
            shared = eco_proved & frozen_proved
            if eco_proved == frozen_proved or shared == allowed:
                break
            allowed = shared
        support = sorted((eco_edge | frozen_edge) - {TRUE})
        if len(support) > self.support_limit:
            return self.check_sat(eco_net, frozen_net, eco_cone, frozen_cone, allowed == set())
        masks, mask = truth_masks(len(support))
        columns = dict(zip(support, masks))
        columns[TRUE] = mask
        eco_value = self.evaluate("eco", *eco_cone, columns, mask)[eco_net]
        frozen_value = self.evaluate("frozen", *frozen_cone, columns, mask)[frozen_net]
        if eco_value == frozen_value:
            return 1
        if eco_value == frozen_value ^ mask:
            return -1
        if allowed == set():
            difference = eco_value ^ frozen_value
            row = (difference & -difference).bit_length() - 1
            self.counterexamples.append({variable: bool((column >> row) & 1)
                                         for variable, column in columns.items() if variable != TRUE})
        return None

    def check_sat(self, eco_net, frozen_net, eco_cone, frozen_cone, deep):
        clauses = []
        shared = {}
        count = 0

        def fresh():
            nonlocal count
            count += 1
            return count

        def leaf(literal):
            if abs(literal) not in shared:
                shared[abs(literal)] = fresh()
                if abs(literal) == TRUE:
                    clauses.append([shared[TRUE]])
            return shared[abs(literal)] if literal > 0 else -shared[abs(literal)]

        outputs = []
        for side, (order, leaves), net in (("eco", eco_cone, eco_net), ("frozen", frozen_cone, frozen_net)):
            netlist = self.models[side].netlist
            variables = {name: leaf(literal) for name, literal in leaves.items()}
            for current in order:
                cell, pin = netlist.driver[current]
                master_name, connections = netlist.cells[cell]
                master = netlist.masters[master_name]
                inputs = [variables[connections[name]] if connections.get(name) is not None else leaf(-TRUE)
                          for name in master.inputs]
                output = fresh()
                variables[current] = output
                for row, high in self.truth_table(master, pin):
                    clauses.append([-inputs[index] if (row >> index) & 1 else inputs[index]
                                    for index in range(len(inputs))] + [output if high else -output])
            outputs.append(variables[net])
        eco_output, frozen_output = outputs

        # The miter asks for a difference, so no solution proves the nets alike.
        for polarity in (1, -1):
            solver = Solver(count)
            for clause in clauses:
                solver.add(clause)
            solver.add([eco_output, polarity * frozen_output])
            solver.add([-eco_output, -polarity * frozen_output])
            result = solver.solve(self.conflict_limit)
            if result is False:
                return polarity

            # A difference on cones down to the cut points is a real one.
            if result and deep and polarity == 1:
                self.counterexamples.append({variable: solver.values[shared[variable]] > 0
                                             for variable in shared if variable != TRUE})
        return None

    def truth_table(self, master, pin):
        key = (master.name, pin)
        if key not in self.tables:
            count = len(master.inputs)
            masks, mask = truth_masks(count)
            value = self.frozen.function(master, pin)(masks, mask) & mask
            self.tables[key] = [(row, (value >> row) & 1) for row in range(1 << count)]
        return self.tables[key]

    def same(self, eco_net, frozen_net):
        eco_literal = self.literal("eco", eco_net)
        if eco_literal is not None and eco_literal == self.literal("frozen", frozen_net):
            return True
        return self.check(eco_net, frozen_net) == 1

    def sweep(self, values_frozen, values_eco, mask):
        """Every ECO logic net against the frozen nets of its simulated value.

        Differences found on cones down to the cut points are simulated as
        new patterns, so that frozen nets of the same value but another
        function stop being candidates."""
        self.values = {"frozen": dict(values_frozen), "eco": dict(values_eco)}
        self.width = mask.bit_length()
        self.table = self.candidates()
        eco_netlist = self.eco.netlist
        for cell in self.eco.order:
            master_name, connections = eco_netlist.cells[cell]
            for pin in eco_netlist.masters[master_name].outputs:
                net = connections.get(pin)
                if net is None or net in self.eco.clock_nets or self.literal("eco", net) is not None:
                    continue
                self.match(net)
                if len(self.counterexamples) >= 32:
                    self.refine()

    def match(self, net):
        mask = (1 << self.width) - 1
        value = self.values["eco"].get(net, 0)
        candidates = self.table.get(value, [])[:8] + self.table.get(value ^ mask, [])[:8]
        for frozen_net in candidates:
            polarity = self.check(net, frozen_net)
            if polarity:
                frozen_literal = self.literal("frozen", frozen_net)
                if frozen_literal is None:
                    frozen_literal = self.new_variable()
                    self.bind("frozen", frozen_net, frozen_literal)
                self.bind("eco", net, polarity * frozen_literal)
                self.proved += 1
                break
        else:
            self.unproved += 1
            if candidates:
                self.failed += 1
            return

        # Frozen copies of the same function take the same variable, so
        # later cones meet wherever either copy is used.
        for other in candidates:
            if self.literal("frozen", other) is None:
                polarity = self.check(net, other)
                if polarity:
                    self.bind("frozen", other, polarity * self.literal("eco", net))

    def candidates(self):
        frozen_netlist = self.frozen.netlist
        table = collections.defaultdict(list)
        for net, value in self.values["frozen"].items():
            driver = frozen_netlist.driver.get(net)
            if net.startswith("<") or net in self.frozen.clock_nets or driver is None:
                continue
            if driver[0] != "port" and frozen_netlist.masters[frozen_netlist.cells[driver[0]][0]].kind == "gate":
                continue
            table[value].append(net)
        for nets in table.values():
            nets.sort(key=self.rank)
        return table

    def refine(self):
        examples = self.counterexamples
        self.counterexamples = []
        generator = random.Random(self.width)
        width = len(examples)
        sources = {"frozen": {}, "eco": {}}
        for variable, keys in self.sources.items():
            bits = 0
            for index, example in enumerate(examples):
                bit = example.get(variable)
                bits |= (generator.getrandbits(1) if bit is None else int(bit)) << index
            for side, key in keys:
                sources[side][key] = bits
        for side in ("frozen", "eco"):
            new_values = self.models[side].simulate(sources[side], (1 << width) - 1)
            values = self.values[side]
            for net in set(values) | set(new_values):
                values[net] = values.get(net, 0) | (new_values.get(net, 0) << self.width)
        self.width += width
        self.refinements += 1
        self.table = self.candidates()

    def rank(self, net):
        """Known nets first, then logic before buffers, then light loads."""
        netlist = self.frozen.netlist
        driver = netlist.driver[net]
        buffered = driver[0] != "port" and BUFFER.match(netlist.cells[driver[0]][0]) is not None
        return (self.literal("frozen", net) is None, buffered, len(netlist.loads.get(net, [])), net)


# ============================================================================
# Patch
# ============================================================================


class Patch:
    def __init__(self, comparison, prover, prefix, inverter, ties):
        self.comparison = comparison
        self.prover = prover
        self.frozen = comparison.frozen
        self.eco = comparison.eco
        self.prefix = prefix
        self.inverter_master = inverter
        self.tie_masters = ties
        self.cells = {}
        self.nets = []
        self.reconnect = []
        self.resolved = {}
        self.inverters = {}
        self.ties = {}
        self.counter = 0

    def new_name(self, kind):
        self.counter += 1
        return f"{self.prefix}{kind}{self.counter}"

    def new_net(self):
        net = self.new_name("net")
        self.nets.append(net)
        return net

    # ------------------------------------------------------------------------
    # Cone of new cells
    # ------------------------------------------------------------------------
    def resolve(self, net):
        """Frozen net that carries the ECO net's function, built if needed."""
        if net in self.resolved:
            return self.resolved[net]
        literal = self.prover.literal("eco", net)
        if literal is not None and abs(literal) == TRUE:
            result = self.tie(literal > 0)
        elif literal is not None and literal in self.prover.carriers:
            result = self.prover.carriers[literal]
        elif literal is not None:
            result = self.inverter(self.prover.carriers[-literal])
        else:
            driver = self.eco.netlist.driver.get(net)
            if driver is None or driver[0] == "port" or self.eco.kind(driver[0]) != "logic":
                raise ValueError(f"ECO net {net} has no frozen counterpart and no logic driver")
            master = self.eco.masters[self.eco.netlist.cells[driver[0]][0]]
            if len(master.inputs) == 1 and master.functions[driver[1]] == master.inputs[0]:
                # ECO buffers only share load, which the repair redoes.
                result = self.resolve(self.eco.netlist.cells[driver[0]][1][master.inputs[0]])
            else:
                result = self.copy_cell(driver[0], driver[1])
        self.resolved[net] = result
        return result

    def inverter(self, net):
        if net not in self.inverters:
            output = self.new_net()
            self.cells[self.new_name("inv")] = {"master": self.inverter_master, "connections": {"A": net, "Y": output}}
            self.inverters[net] = output
        return self.inverters[net]

    def tie(self, high):
        if high not in self.ties:
            master_name = self.tie_masters[high]
            master = self.frozen.masters[master_name]
            output = self.new_net()
            self.cells[self.new_name("tie")] = {"master": master_name, "connections": {master.outputs[0]: output}}
            self.ties[high] = output
        return self.ties[high]

    def copy_cell(self, eco_cell, output_pin):
        master_name, connections = self.eco.netlist.cells[eco_cell]
        master = self.eco.masters[master_name]
        new_connections = {}
        self.cells[self.new_name("cell")] = {"master": master_name, "connections": new_connections}
        for pin in master.outputs:
            if pin in connections:
                new_connections[pin] = self.new_net()
                self.resolved[connections[pin]] = new_connections[pin]
        for pin in master.inputs:
            if pin in connections:
                new_connections[pin] = self.resolve(connections[pin])
        return new_connections[output_pin]

    # ------------------------------------------------------------------------
    # Changed endpoints
    # ------------------------------------------------------------------------
    def build(self):
        """Reconnect every endpoint that is not proved unchanged."""
        frozen_netlist = self.frozen.netlist
        eco_netlist = self.eco.netlist
        changed = []
        gates = collections.defaultdict(set)
        for eco_flop, frozen_flop in sorted(self.comparison.flop_pairs.items()):
            frozen_gate = self.frozen.clock_gate(frozen_flop)
            eco_gate = self.eco.clock_gate(eco_flop)
            if (frozen_gate is None) != (eco_gate is None):
                raise ValueError(f"{eco_flop} gains or loses its clock gate, which this patch cannot rebuild")
            reasons = []
            if frozen_gate is not None:
                if not self.prover.same(eco_netlist.cells[eco_gate][1]["ENA"], frozen_netlist.cells[frozen_gate][1]["ENA"]):
                    gates[frozen_gate].add(eco_gate)
                    reasons.append("enable")
            eco_data = eco_netlist.cells[eco_flop][1]["D"]
            if not self.prover.same(eco_data, frozen_netlist.cells[frozen_flop][1]["D"]):
                self.connect_endpoint(frozen_flop, "D", eco_data)
                reasons.append("data")
            if reasons:
                changed.append(("flop", eco_flop, reasons))

        # Every flop behind a frozen clock gate must take the same new enable,
        # as the gate is reconnected, not split.
        for frozen_gate, eco_gates in sorted(gates.items()):
            enables = set()
            for frozen_flop in self.comparison.flops(frozen_netlist):
                if self.frozen.clock_gate(frozen_flop) == frozen_gate:
                    eco_flop = self.comparison.frozen_pairs[frozen_flop]
                    eco_gate = self.eco.clock_gate(eco_flop)
                    enable = eco_netlist.cells[eco_gate][1]["ENA"]
                    enables.add(self.prover.literal("eco", enable) or enable)
            if len(enables) != 1:
                raise ValueError(f"the flops of clock gate {frozen_gate} need {len(enables)} different enables")
            self.connect_endpoint(frozen_gate, "ENA", eco_netlist.cells[sorted(eco_gates)[0]][1]["ENA"])

        for name in self.comparison.blacks(eco_netlist):
            master = eco_netlist.masters[eco_netlist.cells[name][0]]
            for pin in master.inputs:
                eco_net = eco_netlist.cells[name][1].get(pin)
                if pin in master.clocks or eco_net is None:
                    continue
                if not self.prover.same(eco_net, frozen_netlist.cells[name][1].get(pin)):
                    self.connect_endpoint(name, pin, eco_net)
                    changed.append(("pin", f"{name}/{pin}", ["data"]))
        for bit in eco_netlist.output_ports():
            if any(fnmatch.fnmatchcase(bit, pattern) for pattern in self.comparison.skipped_outputs):
                continue
            if not self.prover.same(bit, bit):
                raise ValueError(f"output port {bit} changed, which this patch cannot rebuild")

        return changed

    def shown(self, kind, name):
        """True if a pattern, counterexamples included, tells the endpoint apart."""
        eco_netlist = self.eco.netlist
        frozen_netlist = self.frozen.netlist
        pairs = []
        if kind == "flop":
            frozen_flop = self.comparison.flop_pairs[name]
            pairs.append((eco_netlist.cells[name][1]["D"], frozen_netlist.cells[frozen_flop][1]["D"]))
            eco_gate = self.eco.clock_gate(name)
            frozen_gate = self.frozen.clock_gate(frozen_flop)
            if eco_gate is not None and frozen_gate is not None:
                pairs.append((eco_netlist.cells[eco_gate][1]["ENA"], frozen_netlist.cells[frozen_gate][1]["ENA"]))
        else:
            cell, pin = name.split("/", 1)
            pairs.append((eco_netlist.cells[cell][1][pin], frozen_netlist.cells[cell][1][pin]))
        values = self.prover.values
        return any(values["eco"].get(eco_net) != values["frozen"].get(net) for eco_net, net in pairs)

    def share_load(self, limit, buffer_master):
        """Buffers between a frozen net and its new loads where they are many.

        The flops' and ports' own nets carry the new logic's inputs, and a
        reset or compare register can gain dozens of loads that the frozen
        buffer tree never saw. Each buffer takes up to limit of them, in the
        order that the cones were built, which keeps one endpoint's cells
        together."""
        new_nets = set(self.nets)
        loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            master = self.frozen.masters[cell["master"]]
            for pin in master.inputs:
                net = cell["connections"].get(pin)
                if net is not None and net not in new_nets:
                    loads[net].append(("cell", name, pin))
        for index, item in enumerate(self.reconnect):
            if item["net"] not in new_nets:
                loads[item["net"]].append(("pin", index, item["pin"]))
        added = 0
        for net, users in sorted(loads.items()):
            if len(users) <= limit:
                continue
            for start in range(0, len(users), limit):
                output = self.new_net()
                self.cells[self.new_name("buffer")] = {"master": buffer_master, "connections": {"A": net, "Y": output}}
                added += 1
                for kind, key, pin in users[start:start + limit]:
                    if kind == "cell":
                        self.cells[key]["connections"][pin] = output
                    else:
                        self.reconnect[key]["net"] = output
        return added

    def same_structure(self, eco_net, net, seen):
        """True if the patched net is built like the ECO net on proved nets.

        The new cells copy ECO cells, so a pin's cone matches the ECO cone
        cell by cell down to nets of the same variable. ECO buffers, which
        the patch leaves out, are passed."""
        key = (eco_net, net)
        if key in seen:
            return seen[key]
        eco_literal = self.prover.literal("eco", eco_net)
        frozen_literal = self.prover.literal("frozen", net)
        eco_netlist = self.eco.netlist
        netlist = self.frozen.netlist
        eco_driver = eco_netlist.driver.get(eco_net)
        driver = netlist.driver.get(net)
        result = False
        if eco_literal is not None and frozen_literal is not None:
            result = eco_literal == frozen_literal
        elif eco_driver is not None and eco_driver[0] != "port" and self.eco.kind(eco_driver[0]) == "logic":
            eco_master_name, eco_connections = eco_netlist.cells[eco_driver[0]]
            eco_master = self.eco.masters[eco_master_name]
            if len(eco_master.inputs) == 1 and eco_master.functions[eco_driver[1]] == eco_master.inputs[0]:
                result = self.same_structure(eco_connections[eco_master.inputs[0]], net, seen)
            elif driver is not None and driver[0] != "port" and driver[1] == eco_driver[1]:
                master_name, connections = netlist.cells[driver[0]]
                result = master_name == eco_master_name and all(
                    self.same_structure(eco_connections.get(pin), connections.get(pin), seen)
                    for pin in eco_master.inputs)
        seen[key] = result
        return result

    def connect_endpoint(self, cell, pin, eco_net):
        new_net = self.resolve(eco_net)
        old_net = self.frozen.netlist.cells[cell][1].get(pin)
        if new_net != old_net:
            self.reconnect.append({"inst": cell, "pin": pin, "net": new_net, "old_net": old_net, "eco_net": eco_net})

    # ------------------------------------------------------------------------
    # Patched netlist and sweep
    # ------------------------------------------------------------------------
    def apply(self, netlist):
        """Apply the patch to a netlist in place and sweep what drives nothing."""
        for cell, data in self.cells.items():
            netlist.cells[cell] = (data["master"], dict(data["connections"]))
        for item in self.reconnect:
            netlist.cells[item["inst"]][1][item["pin"]] = item["net"]
        netlist.index()
        removed_cells = []
        removed_nets = set()
        work = [item["old_net"] for item in self.reconnect]
        while work:
            net = work.pop()
            if net is None or netlist.loads.get(net) or net in removed_nets:
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                removed_nets.add(net)
                continue
            if driver[0] == "port":
                continue
            cell = driver[0]
            master = netlist.masters[netlist.cells[cell][0]]
            outputs = [netlist.cells[cell][1].get(pin) for pin in master.outputs]
            if master.kind != "logic" or any(netlist.loads.get(other) for other in outputs if other):
                continue
            for pin in master.inputs:
                input_net = netlist.cells[cell][1].get(pin)
                if input_net is not None:
                    netlist.loads[input_net] = [load for load in netlist.loads[input_net] if load[0] != cell]
                    work.append(input_net)
            del netlist.cells[cell]
            removed_cells.append((cell, master.name))
            for other in outputs:
                if other is not None:
                    netlist.driver.pop(other, None)
                    removed_nets.add(other)
        netlist.index()
        return removed_cells, sorted(removed_nets)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="routed netlist of the frozen design")
    parser.add_argument("eco", help="netlist synthesized from the ECO RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch (JSON)")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held in simulation, PORT=0|1")
    parser.add_argument("--reset", nargs="*", default=[], help="reset ports and their active level, PORT=0|1")
    parser.add_argument("--skip-outputs", nargs="*", default=[], help="outputs not compared")
    parser.add_argument("--prefix", default="eco_patch_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--fanout", type=int, default=8, help="most new loads on one frozen net")
    parser.add_argument("--ties", nargs=2, default=["TIELOx1_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L"])
    parser.add_argument("--blocks", type=int, default=16, help="blocks of 1024 random patterns")
    parser.add_argument("--walk-cycles", type=int, default=64, help="cycles of the walk from reset")
    parser.add_argument("--support", type=int, default=18, help="most variables of one local proof")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", help="check this patch instead of building one")
    args = parser.parse_args()

    masters = read_liberty(args.liberty)
    frozen = Model(Netlist(args.frozen, masters))
    eco = Model(Netlist(args.eco, masters))
    holds = dict((port, int(value)) for port, value in (item.split("=") for item in args.hold))
    resets = dict((port, int(value)) for port, value in (item.split("=") for item in args.reset))
    comparison = Comparison(frozen, eco, holds, args.skip_outputs, args.seed, args.blocks)

    # simulated values
    walked = comparison.walk(resets, args.walk_cycles, 8, 4, args.seed + 1)
    patterns = Patterns(args.seed, args.blocks, walked)
    sources_frozen, sources_eco = comparison.sources(patterns)
    values_frozen = frozen.simulate(sources_frozen, patterns.mask)
    values_eco = eco.simulate(sources_eco, patterns.mask)
    points = comparison.endpoints(values_frozen, values_eco, sources_frozen, sources_eco, patterns.mask)
    witnessed = {point[1] for point in points if point[2] != point[3]}
    print(f"eco_patch: {patterns.width} patterns, {len(witnessed)} endpoints differ in simulation")

    # proof of the matches
    prover = Prover(comparison, args.support, 400)
    ties = {False: args.ties[0], True: args.ties[1]}
    patch = Patch(comparison, prover, args.prefix, args.inverter, ties)
    prover.sweep(values_frozen, values_eco, patterns.mask)
    print(f"eco_patch: {prover.proved} ECO nets proved equal to frozen nets, {prover.unproved} not, "
          f"{prover.failed} of them against a frozen net of the same simulated value")
    print(f"eco_patch: {prover.width - patterns.width} patterns added from {prover.refinements} "
          f"rounds of differences found by proof")
    if args.check:
        data = json.loads(Path(args.check).read_text())
        patch.cells = {cell["name"]: {"master": cell["master"], "connections": cell["connections"]}
                       for cell in data["cells"]}
        patch.reconnect = data["reconnect"]
        changed = [(kind, name, reasons) for kind, name, reasons in data["changed"]]
    else:
        changed = patch.build()
        buffers = patch.share_load(args.fanout, args.buffer)
        print(f"eco_patch: {buffers} buffers between frozen nets and more than {args.fanout} new loads")
    # Endpoints that no pattern tells apart are rebuilt all the same, since
    # they are not proved unchanged either.
    shown = [name for kind, name, _ in changed if name in witnessed or patch.shown(kind, name)]
    missed = witnessed - {name for _, name, _ in changed}
    if missed:
        raise ValueError(f"endpoints that differ in simulation but were not changed: {' '.join(sorted(missed)[:8])}")
    for cell in patch.cells.values():
        if cell["master"] not in masters:
            raise ValueError(f"patch cell master {cell['master']} is not in the Liberty")
    removed_cells, removed_nets = patch.apply(frozen.netlist)

    # Each reconnected pin is proved equal to its ECO net on the patched
    # netlist, over the cut points and the nets proved before the patch.
    unproved = [f"{item['inst']}/{item['pin']}" for item in patch.reconnect
                if not patch.same_structure(item["eco_net"], item["net"], {})
                and prover.check(item["eco_net"], item["net"]) != 1]
    print(f"eco_patch: {len(patch.reconnect) - len(unproved)} of {len(patch.reconnect)} reconnected pins "
          f"proved equal to the ECO netlist")
    for name in unproved[:20]:
        print(f"eco_patch: ERROR {name} is not proved equal to the ECO netlist")
    if unproved:
        sys.exit(1)

    # counts
    new_types = collections.Counter(cell["master"] for cell in patch.cells.values())
    swept_types = collections.Counter(master for _, master in removed_cells)
    groups = collections.Counter(bus_of(name.replace("\\", ""))[0] for _, name, _ in changed)
    print(f"eco_patch: {len(changed)} changed endpoints, {len(shown)} of them different in simulation")
    for group, count in sorted(groups.items()):
        print(f"eco_patch:   {group:44s} {count}")
    print(f"eco_patch: {len(patch.reconnect)} pins reconnected")
    print(f"eco_patch: {len(patch.cells)} new cells")
    for master, count in sorted(new_types.items()):
        print(f"eco_patch:   {master:44s} {count}")
    print(f"eco_patch: {len(removed_cells)} swept cells, {len(removed_nets)} swept nets")
    for master, count in sorted(swept_types.items()):
        print(f"eco_patch:   {master:44s} {count}")

    # new patterns on the patched netlist
    patched = Model(frozen.netlist)
    comparison.frozen = patched
    fresh = Patterns(args.seed + 1000, args.blocks, comparison.walk(resets, args.walk_cycles, 10, 4, args.seed + 1001))
    sources_frozen, sources_eco = comparison.sources(fresh)
    values_frozen = patched.simulate(sources_frozen, fresh.mask)
    values_eco = eco.simulate(sources_eco, fresh.mask)
    points = comparison.endpoints(values_frozen, values_eco, sources_frozen, sources_eco, fresh.mask)
    failing = [point[1] for point in points if point[2] != point[3]]
    print(f"eco_patch: {len(points)} endpoints compared on {fresh.width} new patterns after the patch, "
          f"{len(failing)} differ")
    for name in failing[:20]:
        print(f"eco_patch: ERROR {name} differs from the ECO netlist after the patch")
    if failing:
        sys.exit(1)
    if args.check:
        print("eco_patch: the patch holds")
        return
    if not changed:
        sys.exit("eco_patch: no endpoint changed, so the ECO netlist is the frozen design")

    result = {
        "frozen": args.frozen,
        "eco": args.eco,
        "changed": [[kind, name, reasons] for kind, name, reasons in changed],
        "cells": [{"name": name, "master": data["master"], "connections": data["connections"]}
                  for name, data in patch.cells.items()],
        "nets": patch.nets,
        "reconnect": patch.reconnect,
        "remove_cells": [name for name, _ in removed_cells],
        "remove_nets": removed_nets,
        "counts": {
            "changed_endpoints": len(changed),
            "reconnected_pins": len(patch.reconnect),
            "new_cells": dict(sorted(new_types.items())),
            "swept_cells": dict(sorted(swept_types.items())),
        },
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"eco_patch: ERROR {error}")
