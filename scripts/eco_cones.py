#!/usr/bin/env python3
"""Edit list of a functional ECO: the start layout's netlist against the patched RTL's synthesis."""

import argparse
import gzip
import hashlib
import math
import random
import re
import sys
import threading
import traceback
from collections import defaultdict

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
DRIVE = re.compile(r"^(.+?)x(p?\d+)(p\d+)?[a-zA-Z]*$")
SYMMETRIC = re.compile(r"^(AND[2-5]|OR[2-5]|NAND[2-3]|NOR[2-3]|XOR2|XNOR2|MAJ)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)

# Random patterns
# Each leaf gets the same bits in both netlists, drawn from its name. Runs of the patterns lean towards 0 or 1,
# so that wide ANDs and ORs (a counter's end, a compare with all ones) are seen to switch.
PATTERN_RUNS = [(0, 1, 2048), (1, 2, 512), (2, 2, 512), (1, 3, 256), (2, 3, 256), (1, 5, 256), (2, 5, 256)]
BASE_WIDTH = sum(bits for _, _, bits in PATTERN_RUNS)
WIDTH = BASE_WIDTH
MASK = (1 << WIDTH) - 1
# A patch that changes a rare condition (a grant on a clash) shows in few patterns. The patterns where the
# first comparison finds a difference each get neighbours, up to this many rows in all.
AROUND_ROWS = 12288
AROUND_SEEDS = 256
# A net that is 1 (or 0) in under this many patterns is not told apart from others by its patterns alone.
RARE = 40
# Rare nets are compared by truth table: up to 2**20 rows at a time, and up to 28 inputs in all.
TABLE_LEAVES = 20
PROOF_LEAVES = 28
# Base nets reused for patched logic are checked by truth table up to this many leaves.
EXACT_LEAVES = 22
RARE_CANDIDATES = 50
# Base nets tried as places where the patched logic can take over their loads
RECTIFY_CANDIDATES = 40
RECTIFY_ROUNDS = 24
DESCENT_LEVELS = 8
# A patched net that is an OR of base nets, each in either polarity, is built on them (up to this many)
COVER_LITERALS = 12
# Driver of the loads that move to a patched net
MOVE_BUFFER = "BUFx12f_ASAP7_75t_SL"
# Covers save cells but add gates on the way: the rotation's grant, built on covers, missed setup by 68 ps.
COVERS = True
COVER_LEAVES = 22
# Pairs found with the new registers at rest, and partners of one base signal among them
AT_REST_CANDIDATES = 120
AT_REST_PARTNERS = 6


def family(master):
    """Cell function without drive strength and Vt (NAND2x1_ASAP7_75t_SL gives NAND2)."""
    base = CELL_SUFFIX.sub("", master)
    match = DRIVE.match(base)
    return match.group(1) if match else base


def kind(master):
    name = family(master)
    if name in ("DFFHQN", "SDFH"):
        return "register"
    if name == "ICG":
        return "gate"
    if name in ("TIELO", "TIEHI"):
        return "tie"
    if name in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "buffer"
    if master.startswith("fakeram"):
        return "macro"
    return "logic"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(instance):
    return REGISTER_SUFFIX.sub("", instance)


def read_lef_directions(files):
    directions = defaultdict(dict)
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_liberty_functions(files):
    """Output pin functions of the combinational cells, as Python functions of bit patterns."""
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                    if "IQ" in names or "IQN" in names:
                        continue
                    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    python = re.sub(r"\b1\b", "-1", python)
                    functions[(cell, pin)] = (names, eval(f"lambda {', '.join(names)}: {python}"))
    return functions


PATTERN_CACHE = {}
# Patterns drawn around a first difference: the seed patterns, and the rows that each gets
SEEDS = []
SEED_ROWS = 0


def leaf_pattern(name):
    if name in PATTERN_CACHE:
        return PATTERN_CACHE[name]
    generator = random.Random(int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big"))
    value = 0
    shift = 0
    for lean, depth, bits in PATTERN_RUNS:
        if lean == 0:
            run = generator.getrandbits(bits)
        elif lean == 1:
            run = (1 << bits) - 1
            for _ in range(depth):
                run &= generator.getrandbits(bits)
        else:
            run = 0
            for _ in range(depth):
                run |= generator.getrandbits(bits)
        value |= run << shift
        shift += bits
    if SEEDS:
        block = (1 << SEED_ROWS) - 1
        around = 0
        for index, seed in enumerate(SEEDS):
            if value >> seed & 1:
                around |= block << (index * SEED_ROWS)
        rows = SEED_ROWS * len(SEEDS)
        flips = (1 << rows) - 1
        for _ in range(6):
            flips &= generator.getrandbits(rows)
        value |= (around ^ flips) << shift
    PATTERN_CACHE[name] = value
    return value


def draw_around(seeds, rows):
    """Adds rows of patterns drawn around the seed patterns: each leaf keeps its seed value but for one
    turn in 64, so that a change seen in a seed pattern is seen again in its neighbours."""
    global SEEDS, SEED_ROWS, WIDTH, MASK
    SEEDS = list(seeds)
    SEED_ROWS = rows // len(SEEDS)
    WIDTH = BASE_WIDTH + SEED_ROWS * len(SEEDS)
    MASK = (1 << WIDTH) - 1
    PATTERN_CACHE.clear()


# Leaf marks
# Each leaf sets a few bits of a wide word, so that two nets that read the same leaves have the same mark and
# nets that read others most likely not, as long as their marks are not nearly full.
MARK_BITS = 2048
MARK_SET = 3


def leaf_mark(name):
    digest = hashlib.sha256(("mark:" + name).encode()).digest()
    mark = 0
    for index in range(MARK_SET):
        mark |= 1 << (int.from_bytes(digest[4 * index:4 * index + 4], "big") % MARK_BITS)
    return mark


def rare(value):
    ones = value.bit_count()
    return ones < RARE or WIDTH - ones < RARE


def variable_pattern(index, bits):
    """Truth-table column of variable index over 2**bits rows."""
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    width = 2 * block
    while width < (1 << bits):
        pattern |= pattern << width
        width *= 2
    return pattern


# Polarity twins
# A cell whose function is another's with its output inverted, with all of its inputs inverted (De Morgan), or
# both. A gate can then read the complements that the base already holds, or give the complement that its
# loads want, where an inverter would be added otherwise. The narrow drives (xp) stay out, since synthesis
# never uses them.
NARROW = re.compile(r"x1p|xp")


def drive_order(master):
    match = DRIVE.match(CELL_SUFFIX.sub("", master))
    drive = match.group(2) if match else "1"
    return float("0." + drive[1:]) if drive.startswith("p") else float(drive)


def polarity_twins(functions, directions):
    """Each logic cell's twins, by (inputs inverted, output inverted), as master and output pin. The twin of the
    nearest drive is taken, so that a cell that synthesis sized up for its loads stays strong."""
    output_pins = defaultdict(list)
    for cell, pin in functions:
        output_pins[cell].append(pin)
    shapes = defaultdict(list)
    for cell, pins in output_pins.items():
        if len(pins) != 1 or NARROW.search(cell) or cell not in directions or kind(cell) != "logic":
            continue
        names, _ = functions[(cell, pins[0])]
        inputs = tuple(sorted(pin for pin, direction in directions[cell].items() if direction == "INPUT"))
        if inputs and tuple(names) == inputs:
            shapes[inputs].append((cell, pins[0]))
    generator = random.Random(1)
    width = 256
    full = (1 << width) - 1
    twins = {}
    for inputs, cells in shapes.items():
        values = [generator.getrandbits(width) for _ in inputs]
        results = {}
        for cell, pin in cells:
            _, function = functions[(cell, pin)]
            results[cell] = (pin, function(*values) & full, function(*(~item & full for item in values)) & full)
        for cell, (pin, plain_value, inverted_value) in results.items():
            vt = CELL_SUFFIX.search(cell)
            options = {}
            for other, (other_pin, other_plain, other_inverted) in results.items():
                for inverted_inputs, inverted_output in ((False, True), (True, False), (True, True)):
                    have = other_inverted if inverted_inputs else other_plain
                    want = ~plain_value & full if inverted_output else plain_value
                    if have == want:
                        options.setdefault((inverted_inputs, inverted_output), []).append(other)
            twins[cell] = {(False, False): (cell, pin)}
            for option, others in options.items():
                others.sort(key=lambda item: (not vt or CELL_SUFFIX.search(item) is None
                                              or CELL_SUFFIX.search(item).group(0) != vt.group(0),
                                              abs(math.log(drive_order(item) / drive_order(cell))), item))
                twins[cell][option] = (others[0], results[others[0]][0])
    return twins


class Netlist:
    """One flat structural Verilog module, as synthesis or the layout writes it."""

    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]

        self.ports = {}
        for direction, high, low, name in PORT_DECLARATION.findall(body):
            name = plain(name)
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

        for master, name, connections in INSTANCE.findall(body):
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = [plain(item) for item in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.cells[name] = (master, pins)
            pin_directions = directions.get(master, {})
            for pin, net in pins.items():
                if pin_directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def nets(self):
        return set(self.driver) | set(self.loads)


class Logic:
    """Pattern value and structural signature of each net of one netlist.

    Leaves are ports, constants, and the outputs of registers (by register name), clock gates and macros.
    Equal values over the patterns mean equal logic of the leaves, unless the value is rare. The structural
    signature (cell function and pin names over the inputs' signatures) decides between rare ones.
    """

    def __init__(self, netlist, directions, functions, table):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.table = table
        self.value = {}
        self.signature = {}
        # Leaves that each net reads, as a mark of a few bits for each leaf
        self.support = {}
        # Leaves held at one value, by leaf (new registers at rest)
        self.fixed = {}
        # Gates between each net and its furthest leaf
        self.depth = {}

    def intern(self, item):
        return self.table.setdefault(item, len(self.table))

    def leaf(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return ("open", net)
        name, pin = source
        if name == "port":
            return ("port", pin)
        master, pins = self.netlist.cells[name]
        role = kind(master)
        if role == "register":
            return ("register", register_key(name), pin)
        if role == "gate":
            return ("clock gate", name)
        if role == "macro":
            return ("macro", name, pin)
        if role == "tie":
            return ("constant", family(master))
        return None

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        directions = self.directions.get(master, {})
        return sorted((pin, net) for pin, net in pins.items() if directions.get(pin) == "INPUT")

    def evaluate(self, net):
        if net in self.value:
            return
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.value:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.value[current] = MASK if leaf[1] == "TIEHI" else 0
                else:
                    self.value[current] = self.fixed.get(leaf, leaf_pattern(repr(leaf)))
                self.support[current] = 0 if leaf[0] == "constant" else leaf_mark(repr(leaf))
                self.depth[current] = 0
                self.signature[current] = self.intern(leaf)
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.inputs(name)
            if not expanded:
                if current in open_nets:
                    raise SystemExit(f"eco: combinational loop through {name}")
                open_nets.add(current)
                stack.append((current, True))
                stack.extend((input_net, False) for _, input_net in inputs if input_net not in self.value)
                continue
            open_nets.discard(current)
            master = self.netlist.cells[name][0]
            if kind(master) == "buffer":
                self.value[current] = self.value[inputs[0][1]]
                self.signature[current] = self.signature[inputs[0][1]]
                self.support[current] = self.support[inputs[0][1]]
                self.depth[current] = self.depth[inputs[0][1]] + 1
                continue
            if (master, pin) not in self.functions:
                raise SystemExit(f"eco: no Liberty function for {master} pin {pin}")
            names, function = self.functions[(master, pin)]
            values = dict((input_pin, self.value[input_net]) for input_pin, input_net in inputs)
            self.value[current] = function(*(values.get(item, 0) for item in names)) & MASK
            support = 0
            for _, input_net in inputs:
                support |= self.support[input_net]
            self.support[current] = support
            self.depth[current] = 1 + max((self.depth[input_net] for _, input_net in inputs), default=0)
            logic = family(master)
            pairs = [(input_pin, self.signature[input_net]) for input_pin, input_net in inputs]
            if SYMMETRIC.match(logic):
                pairs = sorted(item for _, item in pairs)
            self.signature[current] = self.intern((logic, pin, tuple(pairs)))

    def cone(self, net, cuts=frozenset()):
        """Gates of a net's cone in evaluation order, and its inputs.

        The cone stops at leaves and at nets whose value, or its complement, is among the cuts."""
        order = []
        leaves = {}
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves[current] = (leaf, False)
                continue
            self.evaluate(current)
            value = self.value[current]
            if current != net and ("structure", self.signature[current]) in cuts:
                leaves[current] = (("structure", self.signature[current]), False)
                continue
            if current != net and ("value", canonical(value)) in cuts:
                leaves[current] = (("value", canonical(value)), value != canonical(value))
                continue
            stack.append((current, True))
            name, _ = self.netlist.driver[current]
            stack.extend((input_net, False) for _, input_net in self.inputs(name))
        return order, leaves

    def cut_points(self, net):
        """Where the cone may be cut: values of nets that are not rare, and structures of those that are."""
        order, _ = self.cone(net)
        points = set()
        for current in order[:-1]:
            value = self.value[current]
            points.add(("structure", self.signature[current]) if rare(value) else ("value", canonical(value)))
        return points

    def truth_table(self, cone, columns, bits):
        order, leaves = cone
        full = (1 << (1 << bits)) - 1
        values = {}
        for current, (leaf, inverted) in leaves.items():
            if leaf[0] == "constant":
                values[current] = full if leaf[1] == "TIEHI" else 0
            else:
                values[current] = (~columns[leaf] & full) if inverted else columns[leaf]
        for current in order:
            name, pin = self.netlist.driver[current]
            inputs = self.inputs(name)
            master = self.netlist.cells[name][0]
            if kind(master) == "buffer":
                values[current] = values[inputs[0][1]]
                continue
            names, function = self.functions[(master, pin)]
            by_pin = dict((input_pin, values[input_net]) for input_pin, input_net in inputs)
            values[current] = function(*(by_pin.get(item, 0) for item in names)) & full
        return values[order[-1]] if order else values[next(iter(leaves))]

    def key(self, net):
        """What two nets must share to count as the same logic."""
        self.evaluate(net)
        value = self.value[net]
        return ("structure", self.signature[net]) if rare(value) else ("value", value)


def canonical(value):
    return min(value, ~value & MASK)


def leaf_order(leaf):
    return tuple(hex(item) if isinstance(item, int) else item for item in leaf)


def tables_agree(first, first_cone, second, second_cone, inverted=False):
    """Truth tables of two cones over the union of their inputs, taken as free of each other.

    Inputs past the table's width are fixed for each block of rows. With inverted set, the second must be
    the complement of the first."""
    support = {leaf for leaf, _ in first_cone[1].values() if leaf[0] != "constant"}
    support |= {leaf for leaf, _ in second_cone[1].values() if leaf[0] != "constant"}
    support = sorted(support, key=leaf_order)
    bits = min(len(support), TABLE_LEAVES)
    columns = {leaf: variable_pattern(index, bits) for index, leaf in enumerate(support[:bits])}
    high = support[bits:]
    ones = (1 << (1 << bits)) - 1
    for block in range(1 << len(high)):
        for index, leaf in enumerate(high):
            columns[leaf] = ones if block >> index & 1 else 0
        other = second.truth_table(second_cone, columns, bits)
        if first.truth_table(first_cone, columns, bits) != (~other & ones if inverted else other):
            return False
    return True


def inputs_of(cone):
    return {leaf for leaf, _ in cone[1].values() if leaf[0] != "constant"}


def same_logic(first, first_net, second, second_net):
    """Whether two rare nets that agree on every pattern are equal.

    Over up to PROOF_LEAVES leaves the truth tables decide exactly. Larger cones are cut where both
    share the value of a net that is not rare, since such values stand for their logic everywhere else in
    this script, and a cut that only one side reaches is dropped until both have the same inputs. What is
    still too large, or never meets, is judged on patterns drawn around its rare value."""
    first.evaluate(first_net)
    second.evaluate(second_net)
    if first.value[first_net] != second.value[second_net]:
        return False
    if first.signature[first_net] == second.signature[second_net]:
        return True
    first_cone = first.cone(first_net)
    second_cone = second.cone(second_net)
    if len(inputs_of(first_cone) | inputs_of(second_cone)) <= PROOF_LEAVES:
        return tables_agree(first, first_cone, second, second_cone)

    cuts = first.cut_points(first_net) & second.cut_points(second_net)
    while True:
        first_cone = first.cone(first_net, frozenset(cuts))
        second_cone = second.cone(second_net, frozenset(cuts))
        support = inputs_of(first_cone)
        other = inputs_of(second_cone)
        if support == other:
            break
        lone = (support ^ other) & cuts
        if not lone:
            return sampled_agree(first, first_net, second, second_net)
        cuts -= lone
    if len(support) > PROOF_LEAVES:
        return sampled_agree(first, first_net, second, second_net)
    return tables_agree(first, first_cone, second, second_cone)


def sampled_agree(first, first_net, second, second_net):
    """Whether two rare nets agree around the patterns where they take their rare value.

    Each of up to 64 such patterns is taken again with a few leaves turned over at random, about two in
    each, so that both nets are seen on either side of their rare condition."""
    first_cone = first.cone(first_net)
    second_cone = second.cone(second_net)
    support = sorted(inputs_of(first_cone) | inputs_of(second_cone), key=leaf_order)
    value = first.value[first_net]
    minority = value if value.bit_count() * 2 <= WIDTH else ~value & MASK
    seeds = [bit for bit in range(WIDTH) if minority >> bit & 1][:64]
    if not seeds or not support:
        return False
    bits = 12
    rows = 1 << bits
    block = rows // len(seeds)
    depth = max(1, round(math.log2(max(len(support), 2) / 2)))
    generator = random.Random(len(support))
    columns = {}
    for leaf in support:
        pattern = leaf_pattern(repr(leaf))
        column = 0
        for index, seed in enumerate(seeds):
            if pattern >> seed & 1:
                column |= ((1 << block) - 1) << (index * block)
        flips = (1 << rows) - 1
        for _ in range(depth):
            flips &= generator.getrandbits(rows)
        columns[leaf] = column ^ flips
    return first.truth_table(first_cone, columns, bits) == second.truth_table(second_cone, columns, bits)


class Layout:
    """Which nets of the start layout may take new loads."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.reused = set()

    def net_for(self, base, net):
        source = self.netlist.driver.get(net)
        if source is None or not self.netlist.loads.get(net) and source[0] == "port":
            return None
        if source[0] != "port" and source[0].startswith("spare_"):
            return None
        self.reused.add(net)
        return net


def safe(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def tcl_word(text):
    return "{" + text + "}"


class Plan:
    """Edits that give the layout the patched netlist's logic, with the base's logic reused where it can be."""

    def __init__(self, base, base_logic, patched, patched_logic, layout, directions, prefix):
        self.base = base
        self.base_logic = base_logic
        self.patched = patched
        self.patched_logic = patched_logic
        self.layout = layout
        self.directions = directions
        self.prefix = prefix
        self.edits = []
        self.built = {}
        # Layout nets that carry a patched net's complement, and base nets found for either polarity
        self.complement = {}
        self.drivers = {}
        self.found = {}
        self.twins = polarity_twins(base_logic.functions, directions)
        self.pool = None
        self.summary = defaultdict(list)
        self.pending = []
        self.changed_pairs = []
        self.unchanged_pairs = []
        self.excluded = set()

        # Layout nets by their logic
        # A buffer's output shares its input's logic. A net that a gate drives is preferred to one behind a
        # buffer, and both to a port's own net, which only its port buffer may load. Rare nets that differ in
        # structure are also kept by value, to be compared by truth table.
        self.by_key = defaultdict(list)
        self.by_rare_value = defaultdict(list)
        for net in base.nets():
            source = base.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                rank = 2
            else:
                rank = 1 if kind(base.cells[source[0]][0]) == "buffer" else 0
            # Of nets with the same logic, the shallowest comes first: a register's own output, not a far copy
            # behind a chain of repair inverters.
            key = base_logic.key(net)
            self.by_key[key].append((rank, base_logic.depth[net], net))
            if key[0] == "structure":
                self.by_rare_value[base_logic.value[net]].append((rank, base_logic.depth[net], net))
        for item in list(self.by_key.values()) + list(self.by_rare_value.values()):
            item.sort()

        # Logic that reads a register the base lacks has changed, however seldom it shows in the patterns: a
        # result queue's order that depends on a new register acts only when both contexts push at once.
        # A base that already reads it through a copy of patched logic is compared as usual.
        copied = getattr(base, "copied", set())
        known = {register_key(name) for name in base.cells if name not in copied}
        new_registers = {register_key(name) for name, (master, _) in patched.cells.items()
                         if kind(master) == "register" and register_key(name) not in known}
        self.behind_new = fan_out(patched, [pins["QN"] for name, (master, pins) in patched.cells.items()
                                            if register_key(name) in new_registers and "QN" in pins])
        self.base_behind_new = fan_out(base, [pins["QN"] for name, (master, pins) in base.cells.items()
                                              if register_key(name) in new_registers and "QN" in pins])
        self.registers = {register_key(name): name for name, (master, _) in base.cells.items()
                          if kind(master) == "register" and name not in copied}
        self.patched_registers = {register_key(name): name for name, (master, _) in patched.cells.items()
                                  if kind(master) == "register"}

    def agrees(self, net, base_net, inverted=False):
        """Whether a base net found by its patterns holds the patched net's logic, or its complement.

        Equal patterns miss a difference that needs a rare condition: the margin register's reuse of a base
        write enable lost its reset when a read-back was pending, which no pattern showed. Where both cones
        read few leaves, their truth tables decide. Larger ones rest on the patterns, and the equivalence
        check of the result decides them."""
        marks = self.patched_logic.support[net] | self.base_logic.support[base_net]
        if marks.bit_count() > MARK_SET * EXACT_LEAVES:
            return True
        first = self.patched_logic.cone(net)
        second = self.base_logic.cone(base_net)
        if len(inputs_of(first) | inputs_of(second)) > EXACT_LEAVES:
            return True
        return tables_agree(self.patched_logic, first, self.base_logic, second, inverted)

    def base_net_of(self, key, support=None, net=None, inverted=False):
        candidates = [base_net for *_, base_net in self.by_key.get(key, []) if base_net not in self.excluded]
        if net is not None:
            candidates = [base_net for base_net in candidates if self.agrees(net, base_net, inverted)]
        # Equal patterns can hide a difference that needs a rare condition: in run 11 the next value of a
        # register whose enable seldom holds (a mux of the old value and a new one) had the patterns of the
        # register itself, and the patched logic read it in place of the register. Where the patched net's
        # leaves are known, a base net must read no leaf that it does not read, and one that reads the same
        # leaves comes first.
        if support is not None and (support.bit_count() < MARK_BITS // 2):
            marks = self.base_logic.support
            candidates = [base_net for base_net in candidates if not marks[base_net] & ~support]
            candidates.sort(key=lambda base_net: marks[base_net] != support)
        for base_net in candidates:
            found = self.layout.net_for(self.base, base_net)
            if found:
                return found
        return None

    def base_net_for(self, net):
        # Equal patterns prove nothing where a new register acts seldom.
        if net in self.behind_new and not self.base_behind_new:
            return None
        key = self.patched_logic.key(net)
        found = self.base_net_of(key, self.patched_logic.support[net], net)
        if found or key[0] == "value":
            return found
        for *_, base_net in self.by_rare_value.get(self.patched_logic.value[net], [])[:RARE_CANDIDATES]:
            if base_net not in self.excluded and same_logic(self.patched_logic, net, self.base_logic, base_net):
                found = self.layout.net_for(self.base, base_net)
                if found:
                    return found
        return None

    def new_net(self, net):
        self.built[net] = f"{self.prefix}{safe(net)}"
        return self.built[net]

    def available(self, net, inverted):
        """Layout net that already carries the patched net's logic, or its complement."""
        cache = self.complement if inverted else self.built
        if net in cache:
            return cache[net]
        if (net, inverted) not in self.found:
            found = None
            if not inverted:
                found = self.base_net_for(net)
            elif self.patched_logic.key(net)[0] == "value":
                found = self.base_net_of(("value", ~self.patched_logic.value[net] & MASK),
                                         self.patched_logic.support[net], net, True)
            self.found[(net, inverted)] = found
        return self.found[(net, inverted)]

    def estimate(self, net, inverted, memo):
        """New cells that one polarity of a patched net costs, counting shared inputs again."""
        if (net, inverted) in memo:
            return memo[(net, inverted)]
        memo[(net, inverted)] = 0
        if self.available(net, inverted):
            cost = 0
        elif self.available(net, not inverted):
            cost = 1
        else:
            source = self.patched.driver.get(net)
            name = source[0] if source else "port"
            master, pins = self.patched.cells[name] if name != "port" else ("", {})
            inputs = self.patched_logic.inputs(name) if name != "port" else []
            if kind(master) == "buffer":
                cost = self.estimate(inputs[0][1], inverted, memo)
            elif name == "port" or kind(master) != "logic" or master not in self.twins:
                cost = 1 if inverted else 0
            elif family(master) == "INV":
                cost = self.estimate(inputs[0][1], not inverted, memo)
            else:
                costs = [1 + sum(self.estimate(item, inputs_inverted, memo) for _, item in inputs)
                         for inputs_inverted, output_inverted in self.twins[master] if output_inverted == inverted]
                if inverted:
                    costs.append(1 + self.estimate(net, False, memo))
                cost = min(costs)
        memo[(net, inverted)] = cost
        return cost

    def inverter(self, net, inverted):
        """One polarity of a patched net by an inverter on the other."""
        source = self.layout_net(net, not inverted)
        if inverted:
            output = self.complement[net] = f"{self.prefix}complement_{safe(net)}"
            self.edits.append(["cell", f"{self.prefix}ninv_{safe(net)}", "INVx1_ASAP7_75t_L",
                               {"A": source, "Y": output}])
            self.summary["cells"].append(f"inverter for the complement of {net}")
        else:
            output = self.new_net(net)
            self.edits.append(["cell", f"{self.prefix}inv_{safe(net)}", "INVx1_ASAP7_75t_L",
                               {"A": source, "Y": output}])
            self.summary["cells"].append(f"inverter for {net}")
        return output

    def cover(self, net):
        """Base nets whose OR, each net taken in one polarity, is the patched net's logic or its complement.

        Synthesis groups wide terms (the request and clash terms of a grant) in its own way, so the patched net
        often has no equal in the base while every term of it does. A term counts where its value lies within
        the net's on every pattern and it reads no leaf that the net does not read."""
        if self.pool is None:
            self.pool = [(key[1], self.base_logic.support[members[0][-1]], key)
                         for key, members in self.by_key.items() if key[0] == "value"]
        self.patched_logic.evaluate(net)
        value = self.patched_logic.value[net]
        support = self.patched_logic.support[net]
        if support.bit_count() >= MARK_BITS // 2:
            return None
        inside = [(item, key) for item, mark, key in self.pool if not mark & ~support]
        best = None
        for target_inverted in (False, True):
            target = ~value & MASK if target_inverted else value
            terms = []
            for item, key in inside:
                if not item & ~target:
                    terms.append((item, key, False))
                elif not ~item & ~target & MASK:
                    terms.append((~item & MASK, key, True))
            left = target
            chosen = []
            while left and terms and len(chosen) <= COVER_LITERALS:
                item, key, term_inverted = max(terms, key=lambda term: (term[0] & left).bit_count())
                terms.remove((item, key, term_inverted))
                if not item & left:
                    break
                layout = self.base_net_of(key, support)
                if layout is None:
                    continue
                chosen.append((layout, term_inverted))
                left &= ~item
            if left or len(chosen) < 2 or len(chosen) > COVER_LITERALS:
                continue
            if not self.cover_agrees(net, chosen, target_inverted):
                continue
            cost = self.or_tree(net, chosen, False, emit=False)
            if best is None or cost < best[0]:
                best = (cost, target_inverted, chosen)
        return best

    def cover_agrees(self, net, terms, inverted):
        """Whether the OR of the terms is the patched net's logic (or its complement) by truth table, where the
        cones read few leaves. A rare condition that no pattern reaches (a reset while a read-back is pending)
        would otherwise go unseen. Larger cones rest on the patterns and the equivalence check."""
        first = self.patched_logic.cone(net)
        cones = [self.base_logic.cone(layout) for layout, _ in terms]
        support = inputs_of(first)
        for cone in cones:
            support |= inputs_of(cone)
        if len(support) > COVER_LEAVES:
            return True
        support = sorted(support, key=leaf_order)
        bits = min(len(support), TABLE_LEAVES)
        columns = {leaf: variable_pattern(index, bits) for index, leaf in enumerate(support[:bits])}
        high = support[bits:]
        ones = (1 << (1 << bits)) - 1
        for block in range(1 << len(high)):
            for index, leaf in enumerate(high):
                columns[leaf] = ones if block >> index & 1 else 0
            union = 0
            for (_, term_inverted), cone in zip(terms, cones):
                table = self.base_logic.truth_table(cone, columns, bits)
                union |= ~table & ones if term_inverted else table
            table = self.patched_logic.truth_table(first, columns, bits)
            if union != (~table & ones if inverted else table):
                return False
        return True

    def or_tree(self, net, terms, output_inverted, emit=True):
        """OR of the terms (layout net, taken inverted), or its complement, from two- and three-input gates.
        Gives the output net, or with emit unset the count of gates."""
        items = list(terms)
        count = 0
        while True:
            polarities = {term_inverted for _, term_inverted in items}
            if len(items) == 1:
                layout, term_inverted = items[0]
                if term_inverted == output_inverted:
                    return layout if emit else count
                group, inputs_inverted, last = items, term_inverted, True
            elif len(items) <= 3 and len(polarities) == 1:
                group, inputs_inverted, last = items, polarities.pop(), True
            else:
                flipped = [item for item in items if item[1]]
                plain_items = [item for item in items if not item[1]]
                larger = flipped if len(flipped) >= len(plain_items) else plain_items
                if len(larger) == 1:
                    larger = flipped
                group, inputs_inverted, last = larger[:3], larger[0][1], False
            count += 1
            output_complemented = output_inverted if last else False
            if len(group) == 1:
                master, pin, pins = "INVx1_ASAP7_75t_L", "Y", ["A"]
            else:
                family_master = "OR2x2_ASAP7_75t_L" if len(group) == 2 else "OR3x1_ASAP7_75t_L"
                master, pin = self.twins[family_master][(inputs_inverted, output_complemented)]
                pins = ["A", "B", "C"][:len(group)]
            if last and emit:
                if output_inverted:
                    output = self.complement[net] = f"{self.prefix}complement_{safe(net)}"
                else:
                    output = self.new_net(net)
            else:
                output = f"{self.prefix}cover_{safe(net)}_{count}"
            if emit:
                connections = {item_pin: layout for item_pin, (layout, _) in zip(pins, group)}
                connections[pin] = output
                self.edits.append(["cell", f"{self.prefix}cover_{safe(net)}_{count}_{'n' if output_inverted else 'p'}",
                                   master, connections])
                self.summary["cells"].append(f"cover of {net} {master}")
            if last:
                return output if emit else count
            for item in group:
                items.remove(item)
            items.append((output, False))

    def layout_net(self, net, inverted=False):
        """Layout net that carries the patched net's logic (or its complement), built where the start layout
        has none."""
        cache = self.complement if inverted else self.built
        if net in cache:
            return cache[net]
        found = self.available(net, inverted)
        if found:
            cache[net] = found
            return found
        source = self.patched.driver.get(net)
        if source is None:
            raise SystemExit(f"eco: patched net {net} has no driver")
        name, pin = source
        if name == "port":
            if inverted:
                return self.inverter(net, inverted)
            raise SystemExit(f"eco: input port {pin} is not in the start layout")
        master, pins = self.patched.cells[name]
        role = kind(master)
        if role == "buffer":
            cache[net] = self.layout_net(self.patched_logic.inputs(name)[0][1], inverted)
            return cache[net]
        if role in ("gate", "macro"):
            raise SystemExit(f"eco: {name} ({master}) is new; the ECO adds no clock gate or macro")
        if role == "register":
            if inverted:
                return self.inverter(net, inverted)
            return self.new_register(register_key(name))

        # The other polarity in the base or among the new cells costs one inverter in place of a cone.
        if self.available(net, not inverted):
            return self.inverter(net, inverted)

        # Terms of the base, where they cost fewer cells than the patched cone. Equal patterns prove nothing
        # where a new register acts seldom, so logic behind one is copied.
        if COVERS and self.patched_logic.key(net)[0] == "value" and \
                not (net in self.behind_new and not self.base_behind_new):
            cover = self.cover(net)
            if cover and cover[0] < self.estimate(net, inverted, {}):
                _, target_inverted, terms = cover
                return self.or_tree(net, terms, target_inverted != inverted)

        # An inverter of the patched netlist goes into the polarity of its input.
        inputs = self.patched_logic.inputs(name)
        if family(master) == "INV" and master in self.twins:
            cache[net] = self.layout_net(inputs[0][1], not inverted)
            return cache[net]

        # A twin of the cell on the complements of its inputs, or with the output inverted, where the
        # complements cost fewer cells. Ties keep the patched cell.
        outputs = [item for item in pins if self.directions.get(master, {}).get(item) == "OUTPUT"]
        choice = None
        if len(outputs) == 1 and master in self.twins:
            memo = {}
            options = []
            for (inputs_inverted, output_inverted), (twin, twin_pin) in self.twins[master].items():
                if output_inverted == inverted:
                    cost = sum(self.estimate(item, inputs_inverted, memo) for _, item in inputs)
                    options.append((cost, inputs_inverted, twin, twin_pin))
            if inverted:
                options.append((1 + self.estimate(net, False, memo), None, None, None))
            if options:
                choice = min(options, key=lambda item: (item[0], item[1] is None, item[1] is True))
        if inverted and (choice is None or choice[1] is None):
            return self.inverter(net, inverted)
        if choice is not None and (choice[1] or inverted):
            _, inputs_inverted, twin, twin_pin = choice
            connections = {}
            for input_pin, input_net in inputs:
                connections[input_pin] = self.layout_net(input_net, inputs_inverted)
            if inverted:
                output = self.complement[net] = f"{self.prefix}complement_{safe(net)}"
            else:
                output = self.new_net(net)
            connections[twin_pin] = output
            self.edits.append(["cell", f"{self.prefix}{safe(name)}", twin, connections])
            self.summary["cells"].append(f"{name} {twin} for {master}")
            return output

        output = self.new_net(net)
        connections = {}
        for input_pin, input_net in inputs:
            connections[input_pin] = self.layout_net(input_net)
        # The other output of a two-output cell (a full adder's carry or sum) stays open where the layout
        # or another new cell already carries its logic, since a net may have one driver only.
        for output_pin in outputs:
            other = pins[output_pin]
            if other == net or other not in self.built:
                connections[output_pin] = output if other == net else self.new_net(other)
        self.edits.append(["cell", f"{self.prefix}{safe(name)}", master, connections])
        self.summary["cells"].append(f"{name} {master}")
        return output

    def clock_source(self, name):
        net = self.patched.cells[name][1]["CLK"]
        source = self.patched.driver.get(net)
        if source is None:
            raise SystemExit(f"eco: clock of {name} has no driver")
        if source[0] == "port":
            return ["port", source[1]]
        return ["gate", source[0]]

    def new_register(self, key):
        name = self.patched_registers[key]
        output = self.new_net(self.patched.cells[name][1]["QN"])
        self.pending.append(name)
        return output

    def flush_registers(self):
        while self.pending:
            name = self.pending.pop(0)
            master, pins = self.patched.cells[name]
            self.edits.append(["register", name, master.replace("DFFHQN", "SDFH"), self.clock_source(name),
                               {"D": self.layout_net(pins["D"]), "QN": self.built[pins["QN"]]}])
            self.summary["new registers"].append(name)

    def changed(self, net, base_net):
        self.patched_logic.evaluate(net)
        self.base_logic.evaluate(base_net)
        if net in self.behind_new and base_net not in self.base_behind_new:
            return True
        key = self.patched_logic.key(net)
        if key != self.base_logic.key(base_net):
            if key[0] == "value" or same_logic(self.patched_logic, net, self.base_logic, base_net):
                return key[0] == "value"
            # A net whose rare value no pattern reaches (a histogram bin that all eight samples of a beat fall
            # into) can be neither told apart nor sampled. Where both nets hold one value over every pattern,
            # read the same leaves and no new register is behind them, it counts as unchanged, and the
            # equivalence check decides it with the rest.
            value = self.patched_logic.value[net]
            return not (value in (0, MASK) and value == self.base_logic.value[base_net]
                        and self.patched_logic.support[net] == self.base_logic.support[base_net])
        return not self.agrees(net, base_net)

    def compare(self, net, base_net):
        """Sorts a sink into the pairs that changed and those that did not, and tells which."""
        if self.changed(net, base_net):
            self.changed_pairs.append((base_net, net))
            return True
        self.unchanged_pairs.append((base_net, net))
        return False

    def move(self, base_net, net, inverted):
        """Loads of a base net go to the layout net of a patched one, or of its complement, through a buffer.

        The loads of a signal with a wide fan-out (a grant) had a driver that repair sized for them, and the
        patched cell is sized for none: B0's grant drove 30 fF from an OAI21x1, at 309 ps of slew. So each
        polarity of a patched net drives the loads that move to it through one strong buffer."""
        source = self.layout.net_for(self.base_original, base_net)
        if (net, inverted) not in self.drivers:
            target = self.layout_net(net, inverted)
            # The buffer and its net are named apart, since a netlist reader refuses a cell and a net of one name.
            name = f"{self.prefix}drive_{'n' if inverted else 'p'}_{safe(net)}"
            output = f"{self.prefix}driven_{'n' if inverted else 'p'}_{safe(net)}"
            self.edits.append(["cell", name, MOVE_BUFFER, {"A": target, "Y": output}])
            self.summary["cells"].append(f"buffer for the loads that move to {net}")
            self.drivers[(net, inverted)] = output
        self.edits.append(["move", source, self.drivers[(net, inverted)]])
        self.summary["moved loads"].append(f"{base_net} to {'the complement of ' if inverted else ''}{net}")

    def run(self, moves=(), build=True):
        """Compares every sink, and with build set also makes the edits."""
        patched = self.patched
        if not build:
            self.layout_net = lambda net, inverted=False: None
            self.new_register = lambda key: None
        for base_net, net, inverted in moves:
            self.move(base_net, net, inverted)
        # Base nets found while the moved nets were barred may be taken now.
        self.excluded = set()
        self.found = {}

        # Registers whose logic changed, and new registers
        for key, name in sorted(self.patched_registers.items()):
            pins = patched.cells[name][1]
            if key not in self.registers:
                if pins["QN"] not in self.built:
                    self.new_register(key)
                continue
            base_name = self.registers[key]
            base_pins = self.base.cells[base_name][1]
            if base_name != name:
                self.edits.append(["rename", base_name, name])
                self.summary["renamed"].append(f"{base_name} {name}")
            if self.compare(pins["D"], base_pins["D"]):
                self.edits.append(["connect", name, "D", self.layout_net(pins["D"])])
                self.summary["changed registers"].append(name)
            if self.changed(pins["CLK"], base_pins["CLK"]):
                self.edits.append(["clock", name, self.clock_source(name)])
                self.summary["changed clocks"].append(name)
        self.flush_registers()
        for key, name in sorted(self.registers.items()):
            if key not in self.patched_registers and not name.startswith("spare_"):
                self.summary["registers left in place"].append(name)

        # Clock-gate enables, macro inputs and output ports
        for name, (master, pins) in sorted(patched.cells.items()):
            if kind(master) not in ("gate", "macro"):
                continue
            if name not in self.base.cells:
                raise SystemExit(f"eco: {name} ({master}) is new; the ECO adds no clock gate or macro")
            base_pins = self.base.cells[name][1]
            for pin, net in sorted(pins.items()):
                if self.directions.get(master, {}).get(pin) != "INPUT" or pin in ("clk", "CLK"):
                    continue
                if self.compare(net, base_pins.get(pin, "")):
                    self.edits.append(["connect", name, pin, self.layout_net(net)])
                    self.summary["changed pins"].append(f"{name}/{pin}")
        self.flush_registers()
        # The scan outputs are the chains' own, which synthesis ties low.
        for port, direction in sorted(patched.ports.items()):
            if direction == "output" and not port.startswith("scan_out") and self.compare(port, port):
                self.edits.append(["port", port, self.layout_net(port)])
                self.summary["changed ports"].append(port)
        return self

    def size(self):
        return len(self.summary["cells"]) + len(self.summary["new registers"])


class Propagation:
    """Values of the base nets when some of them are given other values."""

    def __init__(self, logic):
        self.logic = logic
        netlist = logic.netlist
        self.order = []
        self.gates = {}
        seen = set()
        for net in sorted(netlist.nets()):
            logic.evaluate(net)
        # Nets in an order where every input comes first
        for net in sorted(netlist.nets()):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    self.order.append(current)
                    continue
                if current in seen or logic.leaf(current) is not None:
                    continue
                seen.add(current)
                name, pin = netlist.driver[current]
                inputs = logic.inputs(name)
                master = netlist.cells[name][0]
                if kind(master) == "buffer":
                    self.gates[current] = (None, [inputs[0][1]])
                else:
                    names, function = logic.functions[(master, pin)]
                    by_pin = dict(inputs)
                    self.gates[current] = (function, [by_pin.get(item) for item in names])
                stack.append((current, True))
                stack.extend((input_net, False) for _, input_net in inputs)

        self.position = {net: index for index, net in enumerate(self.order)}
        self.readers = defaultdict(list)
        for net, (_, inputs) in self.gates.items():
            for item in inputs:
                if item is not None:
                    self.readers[item].append(net)

    def __call__(self, overrides):
        value = self.logic.value
        values = dict(overrides)
        reached = set()
        stack = list(overrides)
        while stack:
            for reader in self.readers.get(stack.pop(), []):
                if reader not in reached:
                    reached.add(reader)
                    stack.append(reader)
        for net in sorted(reached, key=self.position.__getitem__):
            if net in overrides:
                continue
            function, inputs = self.gates[net]
            if not any(item in values for item in inputs if item is not None):
                continue
            arguments = [values.get(item, value.get(item, 0)) if item is not None else 0 for item in inputs]
            result = arguments[0] if function is None else function(*arguments) & MASK
            if result != value[net]:
                values[net] = result
        return values


def fan_in(netlist, logic, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if logic.leaf(net) is not None:
            continue
        name, _ = netlist.driver[net]
        stack.extend(input_net for _, input_net in logic.inputs(name))
    return seen


def rectification(plan, base, base_logic, patched, patched_logic, layout, at_rest=()):
    """Base nets whose loads can take a patched net's logic, so that the logic behind them stays.

    A patch that changes a signal with a wide fan-out (a grant, an enable) changes every register behind it,
    and copying their cones would rebuild all that logic. Base nets whose logic the patched netlist no longer
    has, and that lie behind several changed registers, are paired with the new patched net (or its
    complement) that differs from them in the fewest patterns. Pairings are then taken one at a time, the one
    that leaves fewest sinks differing first, as long as each takes that count down."""
    if not plan.changed_pairs:
        return []
    base_keys = {base_logic.key(net) for net in base.nets()}
    reach = defaultdict(int)
    for base_net, _ in plan.changed_pairs:
        for net in fan_in(base, base_logic, [base_net]):
            reach[net] += 1
    patched_keys = {patched_logic.key(net) for net in patched.nets()}
    gone = []
    for net, count in reach.items():
        if count < 2 or base_logic.leaf(net) is not None or rare(base_logic.value[net]):
            continue
        if base_logic.key(net) in patched_keys or ("value", ~base_logic.value[net] & MASK) in patched_keys:
            continue
        if not layout.net_for(base, net) or any(load[0] == "port" for load in base.loads.get(net, [])):
            continue
        gone.append(net)
    new = [net for net in fan_in(patched, patched_logic, [p for _, p in plan.changed_pairs])
           if patched_logic.leaf(net) is None and not rare(patched_logic.value[net])
           and patched_logic.key(net) not in base_keys]

    # Pairs found by descending from each changed register through gates of the same function to the one
    # input that differs. Where synthesis kept the logic behind a changed signal, this reaches the signal
    # itself (a grant under a new order), even where its old logic still stands in the patched netlist.
    votes = defaultdict(int)
    for base_net, net in plan.changed_pairs:
        for _ in range(DESCENT_LEVELS):
            source = base.driver.get(base_net)
            other = patched.driver.get(net)
            if base_logic.leaf(base_net) is not None or patched_logic.leaf(net) is not None:
                break
            base_inputs = [item for _, item in base_logic.inputs(source[0])]
            patched_inputs = [item for _, item in patched_logic.inputs(other[0])]
            base_master = base.cells[source[0]][0]
            patched_master = patched.cells[other[0]][0]
            if kind(base_master) == "buffer" or kind(patched_master) == "buffer":
                base_net = base_inputs[0] if kind(base_master) == "buffer" else base_net
                net = patched_inputs[0] if kind(patched_master) == "buffer" else net
                continue
            if family(base_master) != family(patched_master) or len(base_inputs) != len(patched_inputs):
                break
            left = list(base_inputs)
            differing = []
            for item in patched_inputs:
                match = next((candidate for candidate in left
                              if base_logic.value.get(candidate) == patched_logic.value[item]), None)
                if match is None:
                    differing.append(item)
                else:
                    left.remove(match)
            if len(differing) != 1 or len(left) != 1:
                break
            base_net, net = left[0], differing[0]
            if not rare(base_logic.value[base_net]) and not rare(patched_logic.value[net]) \
                    and layout.net_for(base, base_net) \
                    and not any(load[0] == "port" for load in base.loads.get(base_net, [])):
                votes[(base_net, net)] += 1

    # Nets of one logic, in either polarity, move together: repair copies gates and inverts nets, so one
    # signal of the synthesis can stand on several nets of the layout.
    by_value = defaultdict(list)
    for net in base.nets():
        if base_logic.leaf(net) is None and net in base_logic.value:
            by_value[canonical(base_logic.value[net])].append(net)
    # The nearest pairs come first: a patched signal that replaces a base one differs from it only where the
    # patch acts, which the patterns drawn around the first differences make a small share of them.
    pairs = []
    for net in gone if new else []:
        value = base_logic.value[net]
        distance, partner, inverted = min(
            min(((value ^ patched_logic.value[item]).bit_count(), item, False),
                ((value ^ ~patched_logic.value[item] & MASK).bit_count(), item, True)) for item in new)
        if distance < WIDTH // 8:
            pairs.append((distance, -reach[net], net, partner, inverted))
    descended = sorted(votes.items(), key=lambda item: -item[1])[:RECTIFY_CANDIDATES // 2]
    pairs = [(0, 0, net, partner, False) for (net, partner), _ in descended] + sorted(pairs)
    # Pairs found with the new registers at rest come first. One base signal may have several patched
    # partners there (each step of a selection by a new register), so each partner is a candidate of its own
    # and the scoring picks the one that leaves the logic behind it unchanged.
    pairs = [(-1, 0, net, partner, inverted) for net, partner, inverted in at_rest] + pairs
    candidates = []
    seen = set()
    seen_at_rest = set()
    for distance, _, net, partner, inverted in pairs:
        value = base_logic.value[net]
        if distance < 0:
            if (canonical(value), partner) in seen_at_rest:
                continue
            seen_at_rest.add((canonical(value), partner))
        elif canonical(value) in seen:
            continue
        seen.add(canonical(value))
        members = set(by_value[canonical(value)])
        group = []
        for member in sorted(members):
            name, _ = base.driver[member]
            if kind(base.cells[name][0]) == "buffer" and base_logic.inputs(name)[0][1] in members:
                continue
            if not layout.net_for(base, member) or any(load[0] == "port" for load in base.loads.get(member, [])):
                continue
            group.append((member, partner, inverted != (base_logic.value[member] != value)))
        if group:
            candidates.append(group)
        if len(candidates) >= RECTIFY_CANDIDATES + len(at_rest):
            break
    if not candidates:
        return []

    propagate = Propagation(base_logic)
    patched_values = {p: patched_logic.value[p] for _, p in plan.changed_pairs + plan.unchanged_pairs}

    # Sinks that still differ, with the loads of the chosen nets moved. Those that a move breaks are counted
    # too, since their cones are then copied like any other.
    def score(groups):
        overrides = {}
        for net, partner, inverted in [pair for group in groups for pair in group]:
            value = patched_logic.value[partner]
            overrides[net] = ~value & MASK if inverted else value
        values = propagate(overrides)
        return sum(1 for b, p in plan.changed_pairs + plan.unchanged_pairs
                   if values.get(b, base_logic.value[b]) != patched_values[p])

    chosen = []
    best = len(plan.changed_pairs)
    for _ in range(RECTIFY_ROUNDS):
        scored = [(score(chosen + [candidate]), candidate) for candidate in candidates]
        scored = [item for item in scored if item[0] < best]
        if not scored:
            break
        best, candidate = min(scored, key=lambda item: item[0])
        chosen.append(candidate)
        candidates = [item for _, item in scored if item != candidate]
    return [pair for group in chosen for pair in group]


def load_signature(netlist, logic, net):
    """What the loads of a net do with it: each load's function and the logic of its other inputs."""
    signature = defaultdict(int)
    for name, pin in netlist.loads.get(net, []):
        if name == "port":
            continue
        master, pins = netlist.cells[name]
        others = []
        for other_pin, other in sorted(pins.items()):
            if other_pin != pin and other in logic.value and other != net:
                others.append(canonical(logic.value[other]))
        signature[(family(master), tuple(sorted(others)))] += 1
    return signature


def new_register_fronts(plan, base, base_logic, patched, patched_logic, layout):
    """Base nets that the logic just behind a new register takes over.

    A new register that acts seldom (the order of two results pushed in one cycle) leaves the patterns of the
    logic behind it equal to the base's, so neither the changed registers nor the nets to pair show in them.
    Each net that reads a new register directly, or one level further, is paired with the base nets of the
    same patterns whose loads do the same with them, in either polarity. The loads then read the new
    logic, and the equivalence check decides the rest."""
    new_outputs = [pins["QN"] for name, (master, pins) in patched.cells.items()
                   if kind(master) == "register" and register_key(name) not in plan.registers and "QN" in pins]
    if not new_outputs:
        return []
    readers = defaultdict(list)
    for name, (master, pins) in patched.cells.items():
        if kind(master) not in ("logic", "buffer"):
            continue
        outputs = [net for pin, net in pins.items() if patched.driver.get(net) == (name, pin)]
        for pin, net in pins.items():
            if net not in outputs:
                readers[net].extend(outputs)
    by_value = defaultdict(list)
    for net in base.nets():
        if base_logic.leaf(net) is None and net in base_logic.value and layout.net_for(base, net):
            by_value[canonical(base_logic.value[net])].append(net)

    pairs = []
    taken = set()
    level = list(new_outputs)
    for _ in range(2):
        following = []
        for source in level:
            for net in readers.get(source, []):
                if net in taken:
                    continue
                taken.add(net)
                following.append(net)
                patched_logic.evaluate(net)
                value = patched_logic.value[net]
                candidates = by_value.get(canonical(value), [])
                if not candidates or len(patched.loads.get(net, [])) < 2:
                    continue
                wanted = load_signature(patched, patched_logic, net)
                size = sum(wanted.values())
                chosen = []
                for candidate in candidates[:RARE_CANDIDATES * 20]:
                    loads = base.loads.get(candidate, [])
                    if not loads or any(load[0] == "port" for load in loads):
                        continue
                    inverted = base_logic.value[candidate] != value
                    have = load_signature(base, base_logic, candidate)
                    if inverted:
                        continue
                    shared = sum(min(count, have.get(key, 0)) for key, count in wanted.items())
                    if shared * 2 >= min(size, sum(have.values())):
                        chosen.append((candidate, net, inverted))
                if chosen:
                    pairs.extend(chosen)
                    following.remove(net)
        level = following
    return pairs


def at_rest_fronts(plan, base, base_logic, patched, patched_logic, layout, directions, functions):
    """Base signals that logic behind a new register takes over, found with the new registers at rest.

    Each patch gives its new registers a value at which the revision before it is kept: a margin of 0, the
    rotation's first engine at 0. With every new register held at 0, a patched net behind them that equals a
    base net is a place where the patch acts on that base signal (a grant under a new order), and moving
    the base net's loads to it leaves the logic behind it as it stands. The pairs, nearest the new registers
    first, go to rectification, whose scoring decides which are taken; the equivalence check decides the
    result."""
    new_keys = {register_key(name) for name, (master, _) in patched.cells.items()
                if kind(master) == "register" and register_key(name) not in plan.registers}
    if not new_keys:
        return []
    rest = Logic(patched, directions, functions, {})
    starts = []
    for name, (master, pins) in patched.cells.items():
        if kind(master) == "register" and register_key(name) in new_keys and "QN" in pins:
            # QN at 1 is the register at 0.
            rest.fixed[("register", register_key(name), "QN")] = MASK
            starts.append(pins["QN"])
    readers = defaultdict(list)
    for name, (master, pins) in patched.cells.items():
        if kind(master) not in ("logic", "buffer"):
            continue
        outputs = [net for pin, net in pins.items() if patched.driver.get(net) == (name, pin)]
        for pin, net in pins.items():
            if net not in outputs:
                readers[net].extend(outputs)
    depth = {net: 0 for net in starts}
    level = list(starts)
    while level:
        following = []
        for source in level:
            for net in readers.get(source, []):
                if net not in depth:
                    depth[net] = depth[source] + 1
                    following.append(net)
        level = following
    by_value = defaultdict(list)
    for net in base.nets():
        if base_logic.leaf(net) is None and net in base_logic.value and layout.net_for(base, net) \
                and not any(load[0] == "port" for load in base.loads.get(net, [])):
            by_value[canonical(base_logic.value[net])].append(net)
    # Synthesis may copy a signal for its loads, and each step of a selection by a new register equals the
    # base signal at rest too, so each base signal keeps a few partners.
    pairs = []
    partners = defaultdict(int)
    for net, level in sorted(depth.items(), key=lambda item: (item[1], item[0])):
        if level == 0 or patched_logic.leaf(net) is not None:
            continue
        rest.evaluate(net)
        patched_logic.evaluate(net)
        value = rest.value[net]
        if rare(value) or value == patched_logic.value[net]:
            continue
        members = by_value.get(canonical(value))
        if not members or partners[canonical(value)] >= AT_REST_PARTNERS:
            continue
        partners[canonical(value)] += 1
        member = min(members, key=lambda item: (kind(base.cells[base.driver[item][0]][0]) == "buffer", item))
        pairs.append((member, net, base_logic.value[member] != value))
        if len(pairs) >= AT_REST_CANDIDATES:
            break
    return pairs


def substituted(base, patched, patched_logic, pairs, registers):
    """The base netlist with each paired net's loads on a copy of the patched net's cone."""
    netlist = Netlist.__new__(Netlist)
    netlist.ports = base.ports
    netlist.cells = dict(base.cells)
    netlist.driver = dict(base.driver)
    netlist.loads = defaultdict(list, {net: list(loads) for net, loads in base.loads.items()})
    netlist.copied = set()
    copies = {}

    def copy(net):
        if net in copies:
            return copies[net]
        leaf = patched_logic.leaf(net)
        if leaf is not None:
            if leaf[0] == "port":
                copies[net] = net
            elif leaf[0] == "register" and leaf[1] in registers:
                copies[net] = base.cells[registers[leaf[1]]][1][leaf[2]]
            elif leaf[0] in ("clock gate", "macro") and leaf[1] in base.cells:
                copies[net] = base.cells[leaf[1]][1][leaf[-1] if leaf[0] == "macro" else "GCLK"]
            else:
                # A new register keeps its own name, so that its patterns stay those of the patched netlist.
                name, pin = patched.driver.get(net, (None, None))
                copies[net] = f"P:{net}"
                if name is not None:
                    copy_name = name if leaf[0] == "register" else f"P:{name}"
                    netlist.cells[copy_name] = (patched.cells[name][0], {pin: copies[net]})
                    netlist.driver[copies[net]] = (copy_name, pin)
                    netlist.copied.add(copy_name)
            return copies[net]
        name, _ = patched.driver[net]
        master, pins = patched.cells[name]
        connections = {}
        for pin, other in pins.items():
            if patched_logic.directions.get(master, {}).get(pin) == "OUTPUT":
                copies[other] = f"P:{other}"
                connections[pin] = copies[other]
                netlist.driver[copies[other]] = (f"P:{name}", pin)
        for pin, other in patched_logic.inputs(name):
            connections[pin] = copy(other)
            netlist.loads[connections[pin]].append((f"P:{name}", pin))
        netlist.cells[f"P:{name}"] = (master, connections)
        netlist.copied.add(f"P:{name}")
        return copies[net]

    for net, partner, inverted in pairs:
        target = copy(partner)
        if inverted:
            inverter = f"P:inverter:{net}"
            netlist.cells[inverter] = ("INVx1_ASAP7_75t_L", {"A": target, "Y": f"P:inverted:{net}"})
            netlist.copied.add(inverter)
            netlist.loads[target].append((inverter, "A"))
            target = f"P:inverted:{net}"
            netlist.driver[target] = (inverter, "Y")
        for load in netlist.loads.pop(net, []):
            name, pin = load
            master, pins = netlist.cells[name]
            pins = dict(pins)
            pins[pin] = target
            netlist.cells[name] = (master, pins)
            netlist.loads[target].append(load)
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--no-covers", action="store_true", help="copy the patched gates, never covers of base nets")
    arguments = parser.parse_args()
    global COVERS
    COVERS = not arguments.no_covers

    # The start layout is compared with the patched netlist directly. Its nets mostly keep the names that
    # synthesis gave them, but placement and repair also rebuild logic under the old names: in run 09, 316
    # of 85,129 nets that kept their name and driver carried the complement of their synthesised logic.
    directions = read_lef_directions(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    base = Netlist(arguments.layout, directions)
    patched = Netlist(arguments.patched, directions)
    layout = Layout(base)

    table = {}
    base_logic = Logic(base, directions, functions, table)
    patched_logic = Logic(patched, directions, functions, table)

    # Plans
    # The first copies the cones of the changed registers. The second first moves the loads of the base nets
    # that rectification pairs, on a base netlist where these loads already read the patched logic, and is
    # taken if it needs fewer new cells.
    plan = Plan(base, base_logic, patched, patched_logic, layout, directions, arguments.prefix)
    plan.base_original = base
    plan.run(build=False)
    print(f"eco: on {WIDTH} patterns, {len(plan.changed_pairs)} changed sinks")
    differences = 0
    for base_net, net in plan.changed_pairs:
        differences |= base_logic.value[base_net] ^ patched_logic.value[net]
    seeds = [bit for bit in range(WIDTH) if differences >> bit & 1]
    if seeds:
        step = max(1, len(seeds) // AROUND_SEEDS)
        draw_around(seeds[::step][:AROUND_SEEDS], AROUND_ROWS)
        table = {}
        base_logic = Logic(base, directions, functions, table)
        patched_logic = Logic(patched, directions, functions, table)
    plan = Plan(base, base_logic, patched, patched_logic, layout, directions, arguments.prefix)
    plan.base_original = base
    plan.run()
    print(f"eco: cones alone, on {WIDTH} patterns, {len(plan.changed_pairs)} changed sinks and "
          f"{plan.size()} new cells")
    pairs = new_register_fronts(plan, base, base_logic, patched, patched_logic, layout)
    if pairs:
        print(f"eco: {len(pairs)} base nets paired with the logic behind new registers")
        moved = substituted(base, patched, patched_logic, pairs, plan.registers)
        moved_logic = Logic(moved, directions, functions, table)
        other = Plan(moved, moved_logic, patched, patched_logic, layout, directions, arguments.prefix)
        other.base_original = base
        other.run(build=False)
        rest = at_rest_fronts(other, moved, moved_logic, patched, patched_logic, layout, directions, functions)
        pairs += rectification(other, moved, moved_logic, patched, patched_logic, layout, rest)
    else:
        rest = at_rest_fronts(plan, base, base_logic, patched, patched_logic, layout, directions, functions)
        print(f"eco: {len(rest)} base nets that patched logic equals with the new registers at rest")
        pairs = rectification(plan, base, base_logic, patched, patched_logic, layout, rest)
    if pairs:
        moved = substituted(base, patched, patched_logic, pairs, plan.registers)
        moved_logic = Logic(moved, directions, functions, table)
        other = Plan(moved, moved_logic, patched, patched_logic, layout, directions, arguments.prefix)
        other.base_original = base
        other.excluded = fan_out(moved, [target for target in {moved.cells[load[0]][1][load[1]]
                                                               for net, _, _ in pairs for load in
                                                               base.loads.get(net, [])}])
        other.run(moves=pairs)
        print(f"eco: {len(pairs)} base nets moved to patched logic, {len(other.changed_pairs)} changed sinks "
              f"and {other.size()} new cells")
        if other.size() < plan.size():
            plan = other
    edits = plan.edits
    summary = plan.summary

    # Edit list
    with open(arguments.edits, "w") as handle:
        for edit in edits:
            words = []
            for item in edit:
                if isinstance(item, dict):
                    words.append(tcl_word(" ".join(f"{pin} {tcl_word(net)}" for pin, net in item.items())))
                elif isinstance(item, list):
                    words.append(tcl_word(" ".join(tcl_word(word) for word in item)))
                else:
                    words.append(tcl_word(item))
            handle.write(" ".join(words) + "\n")

    figures = {"registers": len(summary["changed registers"]), "new": len(summary["new registers"]),
               "cells": len(summary["cells"]), "clocks": len(summary["changed clocks"]),
               "pins": len(summary["changed pins"]), "ports": len(summary["changed ports"]),
               "moves": len(summary["moved loads"])}
    lines = ["eco: %(registers)d registers with new logic, %(new)d new registers, %(cells)d new gates, "
             "%(moves)d nets whose loads move, %(clocks)d clock changes, %(pins)d clock-gate and macro pins, "
             "%(ports)d ports" % figures]
    taken = set(plan.built.values()) | set(plan.complement.values())
    lines.append(f"eco: {len(taken & layout.reused)} layout nets take new loads")
    for title in ("changed registers", "new registers", "moved loads", "changed clocks", "changed pins",
                  "changed ports", "renamed", "registers left in place", "cells"):
        for item in summary[title]:
            lines.append(f"{title}: {item}")
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:3]:
        print(line)


def fan_out(netlist, nets):
    """Nets that depend on the given ones, themselves included."""
    readers = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if kind(master) not in ("logic", "buffer"):
            continue
        outputs = [net for pin, net in pins.items() if (name, pin) == netlist.driver.get(net)]
        for pin, net in pins.items():
            if net not in outputs:
                readers[net].extend(outputs)
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        stack.extend(readers.get(net, []))
    return seen


def run(outcome):
    try:
        main()
    except SystemExit as stop:
        outcome.append(stop.code)
    except BaseException:
        traceback.print_exc()
        outcome.append(1)


if __name__ == "__main__":
    # Cones are followed by recursion, which needs a deep stack of its own.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=run, args=(outcome,))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 0)
