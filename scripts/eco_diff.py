#!/usr/bin/env python3
# Edit list for a functional ECO

import argparse
import collections
import fnmatch
import functools
import gzip
import hashlib
import math
import operator
import os
import re
import sys
import time

ALU_PATTERN = re.compile(r"^u_bank_\d+\.u_alu\.")
DRIVE_SUFFIX = re.compile(r"^(?P<family>.+?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(L|R|SL|SRAM)$")


def progress(message):
    print(f"eco_diff: {message}", flush=True)


def fail(message):
    print(f"eco_diff: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Liberty functions as Python expressions over a list of input words

def translate_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!*&+|^()']|[01]", text)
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
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(mask ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "1":
            value = "mask"
        elif token == "0":
            value = "0"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value = f"(mask ^ {value})"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed tail in function {text!r}")
    return expression


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = False
        self.area = 0.0

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_start = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|area)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with opener(path, "rt") as file:
            for line in file:
                match = cell_start.match(line)
                if match and cell is None:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    match = pin_start.match(line)
                    if match and pin is None and depth == cell_depth + 1:
                        pin = match.group(2)
                        pin_depth = depth
                    elif pin is None and re.match(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                        cell.state = True
                    elif re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                        cell.state = True
                    match = attribute.match(line)
                    if match and pin is None and match.group(1) == "area" and depth == cell_depth + 1:
                        cell.area = float(match.group(2))
                    if match and pin is not None and depth == pin_depth + 1:
                        key, value = match.groups()
                        if key == "direction":
                            cell.directions[pin] = value.strip()
                        elif key == "function":
                            cell.functions[pin] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


class Library:
    """Logic of every cell: a compiled function for each output, or a state element."""

    def __init__(self, cells, width):
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.compiled = {}
        self.kind = {}
        self.order = {}
        self.broken_symmetry = []
        self._or_groups = {}
        self._extensions = {}
        for name, cell in cells.items():
            self.classify(cell)

    def classify(self, cell):
        inputs = cell.inputs
        outputs = cell.outputs
        if cell.state or not outputs or any(pin not in cell.functions for pin in outputs):
            self.kind[cell.name] = "state"
            return
        try:
            functions = {pin: eval(f"lambda v, mask: {translate_function(cell.functions[pin], inputs)}")
                         for pin in outputs}
        except KeyError:
            self.kind[cell.name] = "state"
            return
        self.compiled[cell.name] = functions
        tables = self.truth_tables(cell.name, inputs)
        if not inputs:
            self.kind[cell.name] = "tie"
        elif len(inputs) == 1 and len(outputs) == 1:
            table = tables[outputs[0]]
            self.kind[cell.name] = {0b10: "buffer", 0b01: "inverter"}.get(table, "gate")
        else:
            self.kind[cell.name] = "gate"
        self.order[cell.name] = self.symmetric_groups(cell, inputs, tables)

    def truth_tables(self, master, inputs):
        count = len(inputs)
        size = 1 << count
        words = []
        for index in range(count):
            word = 0
            for row in range(size):
                if row >> index & 1:
                    word |= 1 << row
            words.append(word)
        table_mask = (1 << size) - 1
        return {pin: function(words, table_mask) & table_mask
                for pin, function in self.compiled[master].items()}

    def symmetric_groups(self, cell, inputs, tables):
        # Group pins by their letters (A1 A2 A3 | B1 B2 | C); pins within a
        # group, and groups of equal size, are taken as interchangeable, which
        # the truth table must confirm.
        groups = collections.OrderedDict()
        for pin in inputs:
            groups.setdefault(re.sub(r"\d+$", "", pin), []).append(pin)
        groups = list(groups.values())
        if self.kind[cell.name] != "gate" or self.symmetry_holds(cell.name, inputs, groups, tables):
            return groups
        self.broken_symmetry.append(cell.name)
        return None

    def symmetry_holds(self, master, inputs, groups, tables):
        def swapped(first, second):
            permutation = list(range(len(inputs)))
            for a, b in zip(first, second):
                i, j = inputs.index(a), inputs.index(b)
                permutation[i], permutation[j] = j, i
            size = 1 << len(inputs)
            words = []
            for index in range(len(inputs)):
                word = 0
                for row in range(size):
                    if row >> permutation[index] & 1:
                        word |= 1 << row
                words.append(word)
            table_mask = (1 << size) - 1
            return {pin: function(words, table_mask) & table_mask
                    for pin, function in self.compiled[master].items()}

        for group in groups:
            for first, second in zip(group, group[1:]):
                if swapped([first], [second]) != tables:
                    return False
        for first, second in zip(groups, groups[1:]):
            if len(first) == len(second) and swapped(first, second) != tables:
                return False
        for index, group in enumerate(groups):
            for other in groups[index + 1:]:
                if len(group) == len(other) and swapped(group, other) != tables:
                    return False
        return True

    def family(self, master):
        kind = self.kind.get(master)
        if kind == "inverter":
            return "INV"
        if kind == "buffer":
            return "BUF"
        match = DRIVE_SUFFIX.match(master)
        return match.group("family") if match else master

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return None
        base = pin.split("[")[0]
        return cell.directions.get(pin) or cell.directions.get(base)

    def or_groups(self, master):
        """Pin groups of a cell that is an OR of ANDs (AO, OR and AND cells), or None."""
        if master in self._or_groups:
            return self._or_groups[master]
        result = None
        cell = self.cells.get(master)
        if self.kind.get(master) == "gate" and len(cell.outputs) == 1:
            inputs = cell.inputs
            table = self.truth_tables(master, inputs)[cell.outputs[0]]
            by_letter = collections.OrderedDict()
            for pin in inputs:
                by_letter.setdefault(re.sub(r"\d+$", "", pin), []).append(pin)
            for groups in (list(by_letter.values()), [list(inputs)]):
                size = 1 << len(inputs)
                expected = 0
                for row in range(size):
                    if any(all(row >> inputs.index(pin) & 1 for pin in group) for group in groups):
                        expected |= 1 << row
                if expected == table:
                    result = groups
                    break
        self._or_groups[master] = result
        return result

    @staticmethod
    def usable(master):
        """Sizes that the layout's repairs may also use; the smallest ones are barred there."""
        return not re.search(r"x1p\d|xp\d", master)

    def vt(self, master):
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        return match.group(1) if match else ""

    def extension(self, master, size):
        """Smallest cell of the same threshold that computes this cell's
        function OR an AND of size more inputs, with the pin map, or None."""
        key = (master, size)
        if key in self._extensions:
            return self._extensions[key]
        result = None
        groups = self.or_groups(master)
        if groups is not None:
            wanted = sorted([len(group) for group in groups] + [size], reverse=True)
            best = None
            for other in self.cells:
                if self.vt(other) != self.vt(master) or self.kind.get(other) != "gate" or not self.usable(other):
                    continue
                other_groups = self.or_groups(other)
                if other_groups is None or sorted((len(group) for group in other_groups), reverse=True) != wanted:
                    continue
                if best is None or self.cells[other].area < self.cells[best[0]].area:
                    best = (other, other_groups)
            if best is not None:
                other, other_groups = best
                free = list(other_groups)
                pin_map = {}
                for group in sorted(groups, key=len, reverse=True):
                    target = next(candidate for candidate in free if len(candidate) == len(group))
                    free.remove(target)
                    pin_map.update(zip(group, target))
                new_pins = next(candidate for candidate in free if len(candidate) == size)
                result = (other, pin_map, list(new_pins))
        self._extensions[key] = result
        return result


# Verilog netlists as written by synthesis and by the router

class Netlist:
    def __init__(self, path, library, ports=None, instances=None):
        self.path = path
        self.ports = {} if ports is None else ports
        self.instances = {} if instances is None else instances
        if instances is None:
            self.read(path, library)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if library.direction(master, pin) == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def unescape(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def read(self, path, library):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + identifier + r")?\s*\)")
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire", "assign", "supply0", "supply1"):
                if keyword == "assign":
                    fail(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                direction, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = self.unescape(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: statement not understood: {statement[:120]}")
            master, name, body = match.groups()
            name = self.unescape(name)
            pins = {}
            for pin, net in connection.findall(body):
                if net.startswith("{"):
                    bits = [self.net_name(bit) for bit in net[1:-1].split(",")]
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
                else:
                    pins[pin] = self.net_name(net) if net else None
            if master not in library.kind:
                if not any(pins.values()):
                    continue
                fail(f"{path}: cell {master} of {name} is in no Liberty file given")
            self.instances[name] = (master, pins)

    def net_name(self, text):
        text = text.strip()
        if re.fullmatch(r"\d+'[bh][01xzXZ]+", text):
            fail(f"{self.path}: constant {text} on a pin is not read")
        text = self.unescape(text)
        return re.sub(r"\s+\[", "[", text)

    @staticmethod
    def statements(text):
        start = 0
        while True:
            end = text.find(";", start)
            if end < 0:
                return
            yield text[start:end].strip()
            start = end + 1


# Structure and simulated values of every net

class Circuit:
    """A netlist as sources (registers, clock gates, macros, ports, ties) and
    gates in topological order, with a structural hash for every net:
    function name and input hashes, symmetric inputs sorted, buffers transparent."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.sources = {}
        self.gates = []
        self.structure = {}
        self.root = {}
        self.undriven = set()
        self.order()
        self.hash_structure()

    def source_key(self, net):
        netlist = self.netlist
        if net in netlist.driver:
            instance, pin = netlist.driver[net]
            master = netlist.instances[instance][0]
            kind = self.library.kind[master]
            if kind == "state":
                return f"state:{instance}:{pin}"
            if kind == "tie":
                return f"const:{self.library.compiled[master][pin]([], 1)}"
            return None
        if netlist.ports.get(net) == "input":
            return f"port:{net}"
        self.undriven.add(net)
        return f"undriven:{net}"

    def order(self):
        netlist = self.netlist
        done = set()
        for start in list(netlist.driver) + list(netlist.loads):
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    instance, pin = netlist.driver[net]
                    master, pins = netlist.instances[instance]
                    inputs = [pins[name] for name in self.library.cells[master].inputs]
                    self.gates.append((net, master, pin, inputs))
                    continue
                if net in done:
                    continue
                done.add(net)
                key = self.source_key(net)
                if key is not None:
                    self.sources[net] = key
                    continue
                stack.append((net, True))
                instance, pin = netlist.driver[net]
                master, pins = netlist.instances[instance]
                for name in self.library.cells[master].inputs:
                    if pins.get(name) is None:
                        fail(f"{netlist.path}: {instance} ({master}) has an open input {name}")
                    if pins[name] not in done:
                        stack.append((pins[name], False))
        position = {net: index for index, (net, _, _, _) in enumerate(self.gates)}
        for index, (net, master, pin, inputs) in enumerate(self.gates):
            for source in inputs:
                if source in position and position[source] > index:
                    fail(f"{netlist.path}: combinational loop through {net}")

    @staticmethod
    def digest(text):
        return hashlib.blake2b(text.encode(), digest_size=16).hexdigest()

    def hash_structure(self):
        for net, key in self.sources.items():
            self.structure[net] = self.digest(key)
            self.root[net] = net
        for net, master, pin, inputs in self.gates:
            kind = self.library.kind[master]
            if kind == "buffer":
                self.structure[net] = self.structure[inputs[0]]
                self.root[net] = self.root[inputs[0]]
                continue
            groups = self.library.order[master]
            names = self.library.cells[master].inputs
            hashes = dict(zip(names, (self.structure[source] for source in inputs)))
            if groups is None:
                keyed = [hashes[name] for name in names]
            else:
                keyed = sorted((sorted(hashes[name] for name in group) for group in groups),
                               key=lambda group: (len(group), group))
            self.structure[net] = self.digest(f"{self.library.family(master)}:{pin}:{keyed}")
            self.root[net] = net

    def simulate(self, words, mask=None):
        library = self.library
        mask = library.mask if mask is None else mask
        values = {}
        for net, key in self.sources.items():
            values[net] = words[key]
        for net, master, pin, inputs in self.gates:
            values[net] = library.compiled[master][pin]([values[source] for source in inputs], mask) & mask
        return values

    def sinks(self):
        """Pins that end a cone: inputs of registers, clock gates and macros, and output ports."""
        ends = {}
        for instance, (master, pins) in self.netlist.instances.items():
            if self.library.kind[master] != "state":
                continue
            for pin, net in pins.items():
                if net is not None and self.library.direction(master, pin) != "output":
                    ends[(instance, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                ends[("port", port)] = port
        return ends


class Stimulus:
    """Words of random patterns for every source, drawn again each round.
    Every register, port or macro bus takes one mode for each segment of 16
    patterns (held low or high, mostly low or high, or even), so that wide
    conditions such as a carry out of all ones are met often. The share of
    each mode changes from round to round."""

    SEGMENT = 16
    PROFILES = [
        (("low", 64), ("high", 64), ("rare", 32), ("common", 32), ("even", 64)),
        (("low", 102), ("high", 102), ("even", 52)),
        (("sparse", 77), ("dense", 77), ("even", 102)),
        (("low", 26), ("high", 26), ("rare", 26), ("common", 26), ("even", 152)),
    ]

    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        self.mask = (1 << width) - 1

    @staticmethod
    def group(key):
        return re.sub(r"\[\d+\]", "", key)

    def words(self, keys, round_number):
        width = self.width
        size = width // 8
        segments = width // self.SEGMENT
        profile = self.PROFILES[round_number % len(self.PROFILES)]
        modes = {}
        words = {}
        for key in keys:
            if key.startswith("const:"):
                words[key] = self.mask if key.endswith("1") else 0
                continue
            group = self.group(key)
            if group not in modes:
                draw = hashlib.shake_256(f"{self.seed}:{round_number}:{group}".encode()).digest(segments)
                masks = {}
                start = 0
                for mode, share in profile:
                    masks[mode] = int.from_bytes(b"".join(b"\xff\xff" if start <= value < start + share
                                                          else b"\x00\x00" for value in draw), "little")
                    start += share
                modes[group] = masks
            masks = modes[group]
            draw = hashlib.shake_256(f"{self.seed}:{round_number}:{key}".encode()).digest(4 * size)
            a, b, c, d = (int.from_bytes(draw[index * size:(index + 1) * size], "little") for index in range(4))
            word = masks.get("high", 0) | (masks["even"] & a)
            word |= masks.get("rare", 0) & a & b & c & d
            word |= masks.get("common", 0) & (a | b | c | d)
            word |= masks.get("sparse", 0) & a & b
            word |= masks.get("dense", 0) & (a | b)
            words[key] = word
        return words


class Fingerprints:
    """Simulated values of every net over all rounds, folded into one key.
    Each net is taken in the polarity whose first pattern is 0, so that a net
    and its complement share the key and differ in polarity."""

    def __init__(self):
        self.key = {}
        self.polarity = {}
        self.patterns = 0
        self.telling = []

    def add(self, values, mask, width):
        size = width // 8
        first = not self.key
        for net, value in values.items():
            if first:
                self.polarity[net] = value & 1
                previous = b""
            else:
                previous = self.key[net]
            canonical = value ^ mask if self.polarity[net] else value
            self.key[net] = hashlib.blake2b(previous + canonical.to_bytes(size, "little"), digest_size=16).digest()
        self.patterns += width

    def same(self, net, other, other_net):
        return self.key[net] == other.key[other_net] and self.polarity[net] == other.polarity[other_net]


def amplify(sample, keys, differing, rounds, seed):
    """Patterns around those on which the netlists differ (one word of them for
    each changed sink, taken in turn, so that rare changes get their share):
    each copies one of them and draws about a quarter of the register, port
    and macro buses anew,
    so that rare changes, such as a saturated add seen through a meter's
    stamp, are met often enough to tell good edits from bad."""
    groups = []
    for word in differing:
        positions = []
        while word and len(positions) < 4096:
            lowest = word & -word
            positions.append(lowest.bit_length() - 1)
            word ^= lowest
        if positions:
            groups.append(positions)
    if not groups:
        return {key: 0 for key in keys}, 0
    segments = 64
    full = (1 << 64) - 1
    result = dict.fromkeys(keys, 0)
    for round_number in range(rounds):
        draw = hashlib.shake_256(f"{seed}:{round_number}:positions".encode()).digest(8 * segments)
        chosen = []
        for index in range(segments):
            group = groups[int.from_bytes(draw[8 * index:8 * index + 4], "little") % len(groups)]
            chosen.append(group[int.from_bytes(draw[8 * index + 4:8 * index + 8], "little") % len(group)])
        masks = {}
        for key in keys:
            if key.startswith("const:"):
                if key.endswith("1"):
                    result[key] |= ((1 << (64 * segments)) - 1) << (round_number * 64 * segments)
                continue
            group = Stimulus.group(key)
            if group not in masks:
                bits = hashlib.shake_256(f"{seed}:{round_number}:{group}".encode()).digest(16 * segments)
                masks[group] = [int.from_bytes(bits[16 * index:16 * index + 8], "little")
                                & int.from_bytes(bits[16 * index + 8:16 * index + 16], "little")
                                for index in range(segments)]
            fresh = hashlib.shake_256(f"{seed}:{round_number}:{key}".encode()).digest(8 * segments)
            value = sample[key]
            word = 0
            for index, position in enumerate(chosen):
                mask = masks[group][index]
                copy = full if value >> position & 1 else 0
                random_bits = int.from_bytes(fresh[8 * index:8 * index + 8], "little")
                word |= ((copy & ~mask) | (random_bits & mask)) << (64 * index)
            result[key] |= word << (round_number * 64 * segments)
    return result, rounds * 64 * segments


def simulate_pair(circuits, width, seed, rounds, watch=None, settle=0, limit=0, prints=None):
    """Simulate circuits on the same patterns, into new fingerprints or onto
    given ones. With watch (pairs of nets in the first and second circuit),
    rounds go on until the set of pairs that differ has stayed the same for
    settle rounds, up to limit rounds."""
    stimulus = Stimulus(width, seed)
    keys = set()
    for circuit in circuits:
        keys.update(circuit.sources.values())
    if prints is None:
        prints = [Fingerprints() for _ in circuits]
    differing = set()
    quiet = 0
    round_number = 0
    while True:
        words = stimulus.words(keys, round_number)
        for circuit, fingerprint in zip(circuits, prints):
            fingerprint.add(circuit.simulate(words), stimulus.mask, width)
        round_number += 1
        if watch is None:
            if round_number >= rounds:
                return prints
            continue
        now = {pair for pair in watch if not prints[0].same(pair[0], prints[1], pair[1])}
        quiet = quiet + 1 if now == differing else 0
        if now != differing:
            progress(f"round {round_number}: {len(now)} sinks differ")
            prints[0].telling.append(round_number - 1)
        differing = now
        if round_number >= rounds and (quiet >= settle or round_number >= limit):
            return prints


def register_of(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


# The base as it is edited, with sample values of every net

class Design:
    def __init__(self, base, library, words, mask):
        self.library = library
        self.mask = mask
        self.ports = base.ports
        self.instances = {name: [master, dict(pins)] for name, (master, pins) in base.instances.items()}
        self.driver = dict(base.driver)
        self.loads = collections.defaultdict(list)
        for net, pins in base.loads.items():
            self.loads[net] = list(pins)
        self.words = {}
        self.index = collections.defaultdict(set)
        self.changed_nets = set()
        for net, word in words.items():
            self.set_word(net, word)
        self.new_cells = collections.OrderedDict()
        self.new_nets = []

    def canonical(self, word):
        return word ^ self.mask if word & 1 else word

    def set_word(self, net, word):
        old = self.words.get(net)
        if old is not None:
            self.index[self.canonical(old)].discard(net)
            if old != word:
                self.changed_nets.add(net)
        self.words[net] = word
        self.index[self.canonical(word)].add(net)

    def nets_with(self, word, exclude=()):
        return [net for net in self.index.get(self.canonical(word), ())
                if self.words[net] == word and net not in exclude]

    def kind(self, instance):
        return self.library.kind[self.instances[instance][0]]

    def is_root(self, net):
        driver = self.driver.get(net)
        return driver is None or self.kind(driver[0]) != "buffer"

    def add_cell(self, master, origin):
        name = f"eco_cell_{len(self.new_cells) + 1}"
        self.new_cells[name] = origin
        self.instances[name] = [master, {}]
        return name

    def add_net(self):
        name = f"eco_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return name

    def connect(self, instance, pin, net):
        master, pins = self.instances[instance]
        old = pins.get(pin)
        output = self.library.direction(master, pin) == "output"
        if old is not None:
            if output:
                self.driver.pop(old, None)
            else:
                self.loads[old].remove((instance, pin))
        pins[pin] = net
        if output:
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))

    def remove(self, instance):
        master, pins = self.instances[instance]
        for pin, net in list(pins.items()):
            if net is None:
                continue
            if self.library.direction(master, pin) == "output":
                self.driver.pop(net, None)
            else:
                self.loads[net].remove((instance, pin))
        del self.instances[instance]

    def evaluate(self, instance, override=None):
        master, pins = self.instances[instance]
        cell = self.library.cells[master]
        words = override or self.words
        values = [words.get(pins[name], self.words.get(pins[name])) for name in cell.inputs]
        return {pin: function(values, self.mask) & self.mask
                for pin, function in self.library.compiled[master].items() if pins.get(pin) is not None}

    def forward(self, nets):
        """Gates in the fan-out of nets up to the state elements, in order, and the sinks reached."""
        gates = set()
        sinks = set()
        work = list(nets)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                sinks.add(("port", net))
            for instance, pin in self.loads.get(net, ()):
                if self.kind(instance) == "state":
                    sinks.add((instance, pin))
                elif instance not in gates:
                    gates.add(instance)
                    work.extend(net for pin, net in self.instances[instance][1].items()
                                if net is not None and self.library.direction(self.instances[instance][0], pin) == "output")
        waiting = {}
        ready = []
        for instance in gates:
            master, pins = self.instances[instance]
            count = 0
            for name in self.library.cells[master].inputs:
                driver = self.driver.get(pins[name])
                if driver is not None and driver[0] in gates:
                    count += 1
            waiting[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            master, pins = self.instances[instance]
            for pin, net in pins.items():
                if net is None or self.library.direction(master, pin) != "output":
                    continue
                for load, _ in self.loads.get(net, ()):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(gates):
            fail("combinational loop in the edited base")
        return order, sinks

    def propagate(self, order, override):
        """Values of the gates in order with some nets held at given words, not committed."""
        words = dict(override)
        for instance in order:
            for pin, word in self.evaluate(instance, words).items():
                net = self.instances[instance][1][pin]
                if net not in override:
                    words[net] = word
        return words

    def sink_net(self, key):
        return key[1] if key[0] == "port" else self.instances[key[0]][1].get(key[1])

    def as_netlist(self, path):
        instances = {name: (master, dict(pins)) for name, (master, pins) in self.instances.items()}
        return Netlist(path, self.library, dict(self.ports), instances)


class Rectifier:
    """Turns the base into the patched netlist at the changed sinks, first in
    the base's own logic (see differences), then by copying what is left of
    the patched cones down to nets that the base already has."""

    def __init__(self, design, base, patched, patched_circuit, patched_words, library, options, prints):
        self.design = design
        self.patched_prints, self.base_prints = prints
        self.base = base
        self.patched = patched
        self.circuit = patched_circuit
        self.pwords = patched_words
        self.library = library
        self.options = options
        self.cost_memo = {}
        self.replaced = {}
        self.log = collections.Counter()
        self.history = []
        self.training_mask = design.mask

    # Patched nets as base nets

    def agrees(self, patched_net, base_net, complement=False):
        """Whether the long simulation, where it applies, agrees that two nets are equal or complementary."""
        if base_net in self.design.changed_nets or base_net not in self.base_prints.key:
            return True
        return self.patched_prints.key[patched_net] == self.base_prints.key[base_net] and \
            (self.patched_prints.polarity[patched_net] != self.base_prints.polarity[base_net]) == complement

    def available(self, net, exclude=()):
        net = self.circuit.root[net]
        nets = [candidate for candidate in self.design.nets_with(self.pwords[net], exclude)
                if self.agrees(net, candidate)]
        if not nets:
            return None
        design = self.design
        structure = self.circuit.structure[net]

        def rank(candidate):
            driver = design.driver.get(candidate)
            tie = driver is not None and design.kind(driver[0]) == "tie"
            return (tie, not design.is_root(candidate), candidate)
        return min(nets, key=rank)

    def cost(self, net):
        net = self.circuit.root[net]
        if net in self.cost_memo:
            return self.cost_memo[net]
        self.cost_memo[net] = 0
        if self.available(net) is not None or net in self.circuit.sources:
            value = 0
        else:
            instance, _ = self.patched.driver[net]
            master, pins = self.patched.instances[instance]
            value = min(1 + sum(self.cost(pins[name]) for name in self.library.cells[master].inputs), 10 ** 6)
        self.cost_memo[net] = value
        return value

    def build(self, net, exclude=(), built=None):
        """Base net with the function of a patched net, making cells as needed."""
        net = self.circuit.root[net]
        built = {} if built is None else built
        if net in built:
            return built[net]
        existing = self.available(net, exclude)
        if existing is not None:
            return existing
        design = self.design
        key = self.circuit.sources.get(net)
        if key is not None:
            if not key.startswith("const:"):
                fail(f"patched net {net} starts at {key}, which the base does not have")
            master = self.tie_master(key.endswith("1"))
            cell = design.add_cell(master, f"constant {key[-1]}")
            result = design.add_net()
            design.connect(cell, self.library.cells[master].outputs[0], result)
            design.set_word(result, self.pwords[net])
            built[net] = result
            return result
        instance, pin = self.patched.driver[net]
        master, pins = self.patched.instances[instance]
        complement = [candidate for candidate in design.nets_with(self.pwords[net] ^ design.mask, exclude)
                      if self.agrees(net, candidate, complement=True)]
        if complement and self.cost(net) > 1:
            inverter = self.inverter_master()
            cell = design.add_cell(inverter, f"complement of {complement[0]}")
            result = design.add_net()
            design.connect(cell, self.library.cells[inverter].inputs[0], complement[0])
            design.connect(cell, self.library.cells[inverter].outputs[0], result)
            design.set_word(result, self.pwords[net])
            built[net] = result
            return result
        cell = design.add_cell(master, instance)
        outputs = {}
        for output in self.library.cells[master].outputs:
            driven = self.circuit.root.get(pins.get(output)) if pins.get(output) else None
            if driven is not None:
                outputs[output] = design.add_net()
                design.connect(cell, output, outputs[output])
                built[driven] = outputs[output]
        for name in self.library.cells[master].inputs:
            design.connect(cell, name, self.build(pins[name], exclude, built))
        for output, word in design.evaluate(cell).items():
            design.set_word(outputs[output], word)
        return built[net]

    def inverter_master(self):
        for name in ("INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_R"):
            if self.library.kind.get(name) == "inverter":
                return name
        fail("no inverter in the libraries")

    def tie_master(self, high):
        for name, kind in sorted(self.library.kind.items()):
            if kind == "tie" and self.library.compiled[name][self.library.cells[name].outputs[0]]([], 1) == int(high):
                return name
        fail("no tie cell in the libraries")

    def gate_master(self, family, like):
        vt = self.library.vt(like) if like else "SL"
        for name in sorted(self.library.cells, key=lambda name: self.library.cells[name].area):
            if self.library.family(name) == family and self.library.vt(name) == vt \
                    and self.library.kind.get(name) == "gate" and self.library.usable(name):
                return name
        fail(f"no {family} cell of threshold {vt}")

    def redirect(self, old, new, keep):
        for instance, pin in list(self.design.loads.get(old, ())):
            if instance not in keep:
                self.design.connect(instance, pin, new)
        if self.design.ports.get(old) == "output":
            fail(f"net {old} is an output port and cannot be moved")

    def literal(self, word, source, inverted, blocked):
        """Net for a literal: a base net, or a patched net made in the base, maybe inverted."""
        design = self.design
        kind, net = source
        net = self.build(net, blocked) if kind == "patched" else net
        if not inverted:
            return net
        prints = self.base_prints
        existing = [candidate for candidate in design.nets_with(design.words[net] ^ design.mask, blocked)
                    if candidate in design.changed_nets or net in design.changed_nets
                    or candidate not in prints.key or net not in prints.key
                    or (prints.key[candidate] == prints.key[net] and prints.polarity[candidate] != prints.polarity[net])]
        if existing:
            return existing[0]
        inverter = self.inverter_master()
        cell = design.add_cell(inverter, f"complement of {net}")
        result = design.add_net()
        design.connect(cell, self.library.cells[inverter].inputs[0], net)
        design.connect(cell, self.library.cells[inverter].outputs[0], result)
        design.set_word(result, design.words[net] ^ design.mask)
        return result

    def commit(self, nets, mismatched, patched_sinks):
        """Propagate new values from nets and return the sinks they set right."""
        design = self.design
        order, sinks = design.forward(nets)
        start = {}
        for net in nets:
            driver = design.driver.get(net)
            start[net] = design.words[net]
            if driver is not None and design.kind(driver[0]) == "gate":
                start[net] = design.evaluate(driver[0])[driver[1]]
        values = design.propagate(order, start)
        for changed_net, word in values.items():
            design.set_word(changed_net, word)
        fixed = {key for key in sinks & mismatched
                 if design.words.get(design.sink_net(key)) == self.pwords[patched_sinks[key]]}
        broken = {key for key in sinks - mismatched
                  if key in patched_sinks and design.words.get(design.sink_net(key)) != self.pwords[patched_sinks[key]]}
        if broken:
            fail(f"a substitution at {' '.join(nets)} put {len(broken)} right sinks wrong, such as {sorted(broken)[0]}")
        return fixed

    def differences(self, mismatched, patched_sinks):
        """Substitutions found from the patterns on which the sinks are wrong.
        For a base net X whose flip on exactly those patterns sets sinks
        right, look for a term Z, an AND of up to three nets or their
        complements, that covers them and no pattern where a flip hurts, and
        make X | Z or X & ~Z, taking the OR into X's driver where a larger
        cell allows. A term is chosen on the sample and made only if the
        held-out patterns agree with it."""
        design = self.design
        mask = design.mask
        training = self.training_mask
        cones = {}

        def base_cone(key):
            if key not in cones:
                cone = set()
                work = [design.sink_net(key)]
                while work:
                    net = work.pop()
                    if net in cone or net is None:
                        continue
                    cone.add(net)
                    driver = design.driver.get(net)
                    if driver is None or design.kind(driver[0]) in ("state", "tie"):
                        continue
                    master, pins = design.instances[driver[0]]
                    work.extend(pins[name] for name in self.library.cells[master].inputs)
                cones[key] = cone
            return cones[key]

        patched_cones = {}

        def patched_cone(key):
            if key in patched_cones:
                return patched_cones[key]
            cone = set()
            work = [patched_sinks[key]]
            while work:
                net = self.circuit.root[work.pop()]
                if net in cone:
                    continue
                cone.add(net)
                if net in self.circuit.sources:
                    continue
                instance, _ = self.patched.driver[net]
                master, pins = self.patched.instances[instance]
                work.extend(pins[name] for name in self.library.cells[master].inputs)
            patched_cones[key] = cone
            return cone

        tries = 0
        progress_made = True
        while mismatched and progress_made:
            progress_made = False
            # Nets before the changed sinks, grouped by the sinks they reach,
            # largest groups first and in each the nets nearest the sinks
            # first; then the nets right at each changed sink
            usable = lambda net: design.is_root(net) and design.driver.get(net) is not None \
                and design.kind(design.driver[net][0]) == "gate"
            reach = collections.defaultdict(list)
            distance = {}
            for index, key in enumerate(sorted(mismatched)):
                level = {design.sink_net(key): 0}
                work = collections.deque([design.sink_net(key)])
                while work:
                    net = work.popleft()
                    if net is None:
                        continue
                    reach[net].append(index)
                    distance[net] = max(distance.get(net, 0), level[net])
                    driver = design.driver.get(net)
                    if driver is None or design.kind(driver[0]) in ("state", "tie"):
                        continue
                    master, pins = design.instances[driver[0]]
                    for name in self.library.cells[master].inputs:
                        if pins[name] not in level:
                            level[pins[name]] = level[net] + 1
                            work.append(pins[name])
            classes = collections.defaultdict(list)
            for net, indices in reach.items():
                if usable(net):
                    classes[tuple(indices)].append(net)
            shared = []
            for members in sorted(classes.values(), key=lambda members: -len(reach[members[0]])):
                shared += sorted(members, key=lambda net: (distance[net], net))[:self.options.class_nets]
            shared = shared[:self.options.shared_nets]
            own = []
            for key in sorted(mismatched):
                net = design.sink_net(key)
                while net is not None and not design.is_root(net):
                    driver = design.driver[net][0]
                    net = design.instances[driver][1][self.library.cells[design.instances[driver][0]].inputs[0]]
                if net is not None and usable(net) and net not in own:
                    own.append(net)
            candidates = shared + own
            tried = set()
            patched_nets = set()
            for key in mismatched:
                patched_nets |= patched_cone(key)
            patched_nets = [net for net in patched_nets if net not in self.circuit.sources]
            for base_net in candidates:
                if not mismatched:
                    break
                if base_net in tried or base_net not in design.words:
                    continue
                tries += 1

                # Take the net with its copies, such as the clones that a
                # repair split a large load between, so that all flip together
                word_x = design.words[base_net]
                twins = sorted(net for net in design.nets_with(word_x) if net in reach and usable(net))
                if base_net not in twins:
                    twins = [base_net]
                tried.update(twins)
                order, sinks = design.forward(twins)
                relevant = [key for key in sinks if key in patched_sinks]
                if not set(relevant) & mismatched:
                    continue
                flipped = design.propagate(order, {net: word_x ^ mask for net in twins})

                # Sinks that a flip of the net on their wrong patterns would set
                # right, where it puts no right sink wrong, and the patterns on
                # which the flip must come or must not. Other changed sinks
                # behind the net may change how they are wrong, and are left
                # to later substitutions.
                hurt = 0
                wrong = {}
                for key in relevant:
                    net = design.sink_net(key)
                    goal = self.pwords[patched_sinks[key]]
                    now = ~(design.words[net] ^ goal) & training
                    after = ~(flipped.get(net, design.words[net]) ^ goal) & training
                    if key not in mismatched:
                        hurt |= now & ~after
                    elif not (~now & ~after & training):
                        wrong[key] = ~now & training
                        hurt |= now & ~after
                must = 0
                for key, patterns in wrong.items():
                    if not patterns & hurt:
                        must |= patterns
                if not must:
                    continue
                # An XOR with a term can right almost any net on a sample by
                # chance, so only OR and AND NOT are tried
                if not must & word_x:
                    form, forbid = "or", hurt & ~word_x
                elif not must & ~word_x & training:
                    form, forbid = "andnot", hurt & word_x
                else:
                    continue
                blocked = set(twins)
                for instance in order:
                    blocked.update(net for pin, net in design.instances[instance][1].items()
                                   if net is not None and self.library.direction(design.instances[instance][0], pin) == "output")
                # Terms from registers, ports and macros before the sinks,
                # from nets made earlier, and from the patched cones; other
                # base nets are left out, because on the sample some of them
                # stand in for the true term only by chance
                pool = []
                near = set()
                for key in relevant:
                    near |= base_cone(key)
                for net in list(near) + design.new_nets:
                    if net in blocked or net not in design.words:
                        continue
                    driver = design.driver.get(net)
                    if net in design.new_nets or driver is None or design.kind(driver[0]) == "state":
                        for inverted in (False, True):
                            word = design.words[net] ^ (mask if inverted else 0)
                            if not must & ~word:
                                pool.append((0 + inverted, word, ("net", net), inverted))
                for net in patched_nets:
                    for inverted in (False, True):
                        word = self.pwords[net] ^ (mask if inverted else 0)
                        if must & ~word:
                            continue
                        existing = self.available(net, blocked)
                        if existing is not None:
                            pool.append((0 + inverted, design.words[existing] ^ (mask if inverted else 0),
                                         ("net", existing), inverted))
                        elif self.cost(net) <= self.options.term_cost:
                            pool.append((self.cost(net) + inverted, word, ("patched", net), inverted))
                # Try each term on all patterns, held-out ones included, before making it
                accepted = None
                for chosen in self.covers(pool, forbid):
                    term = functools.reduce(operator.and_, (item[1] for item in chosen), mask)
                    new_word = {"or": word_x | term, "andnot": word_x & ~term & mask, "xor": word_x ^ term}[form]
                    trial = design.propagate(order, {net: new_word for net in twins})
                    gained = lost = 0
                    for key in relevant:
                        net = design.sink_net(key)
                        right = trial.get(net, design.words[net]) == self.pwords[patched_sinks[key]]
                        if key in mismatched and right:
                            gained += 1
                        elif key not in mismatched and not right:
                            lost += 1
                    if gained and not lost:
                        accepted = chosen
                        break
                if accepted is None:
                    continue
                chosen = accepted
                before = len(design.new_cells)
                nets = [self.literal(word, source, inverted, blocked) for _, word, source, inverted in chosen]

                # Make a term of several inputs once, as a net of its own, so
                # that the other registers it rights take it as one input
                if form == "or" and len(nets) > 1:
                    master = self.gate_master(f"AND{len(nets)}", None)
                    nets = [self.place_gate(master, dict(zip(self.library.cells[master].inputs, nets)), "term")]
                results = []
                absorbed = 0
                for twin in twins:
                    driver_instance = design.driver[twin][0]
                    extension = self.library.extension(design.instances[driver_instance][0], len(nets)) \
                        if form == "or" else None
                    if extension is not None:
                        self.absorb(driver_instance, extension, nets)
                        results.append(twin)
                        absorbed += 1
                    else:
                        results.append(self.combine(form, twin, nets)[0])
                cells = len(design.new_cells) - before
                fixed = self.commit(results, mismatched, patched_sinks)
                mismatched -= fixed
                self.cost_memo = {}
                self.log["substitutions"] += 1
                self.log["absorbed"] += absorbed
                self.history.append((twins, form, nets, set(relevant), fixed))
                progress(f"difference at {' '.join(twins)} ({form}, {len(nets)} terms, {cells} new cells, "
                         f"{absorbed} taken into a driver): {len(fixed)} sinks right, {len(mismatched)} left")
                progress_made = True
        progress(f"{tries} nets tried for substitutions from the differences, {self.log['substitutions']} made")
        return mismatched

    @staticmethod
    def covers(pool, forbid, width=8, most=3):
        """ANDs of up to three literals that are 0 on every forbidden pattern,
        cheapest first: each of the best few first literals, completed greedily."""
        if not pool:
            return []
        if not forbid:
            return [[item] for item in sorted(pool, key=lambda item: item[0])[:width]]
        firsts = sorted(pool, key=lambda item: (-(forbid & ~item[1]).bit_count(), item[0]))[:width]
        found = []
        for first in firsts:
            chosen = [first]
            left = forbid & first[1]
            while left and len(chosen) < most:
                following = max(pool, key=lambda item: ((left & ~item[1]).bit_count(), -item[0]))
                if not left & ~following[1]:
                    break
                chosen.append(following)
                left &= following[1]
            if not left:
                found.append((sum(item[0] for item in chosen) + len(chosen), chosen))
        found.sort(key=lambda entry: entry[0])
        return [chosen for _, chosen in found]

    def absorb(self, instance, extension, nets):
        design = self.design
        master, pins = design.instances[instance]
        new_master, pin_map, new_pins = extension
        original = self.replaced.get(instance, (master, {pin: pin for pin in pins}))
        connections = {pin_map.get(pin, pin): net for pin, net in pins.items()}
        design.remove(instance)
        design.instances[instance] = [new_master, {}]
        for pin, net in connections.items():
            design.connect(instance, pin, net)
        for pin, net in zip(new_pins, nets):
            design.connect(instance, pin, net)
        if instance in self.base.instances:
            self.replaced[instance] = (original[0], {old: pin_map.get(new, new) for old, new in original[1].items()})

    def combine(self, form, base_net, nets):
        """New cells that make base_net OR, AND NOT or XOR the AND of nets; loads move to the result."""
        design = self.design
        driver = design.driver.get(base_net)
        like = design.instances[driver[0]][0] if driver else None
        cells = 0
        if form == "or" and len(nets) <= 3:
            family = {1: "OR2", 2: "AO21", 3: "AO31"}[len(nets)]
            master = self.gate_master(family, like)
            inputs = self.library.cells[master].inputs
            wiring = dict(zip(inputs, nets + [base_net]))
            made = [self.place_gate(master, wiring, f"or on {base_net}")]
        else:
            term = nets[0]
            made = []
            if len(nets) > 1:
                master = self.gate_master(f"AND{len(nets)}", like)
                term = self.place_gate(master, dict(zip(self.library.cells[master].inputs, nets)), "term")
                made.append(term)
            if form == "andnot":
                inverter = self.inverter_master()
                term = self.place_gate(inverter, {self.library.cells[inverter].inputs[0]: term}, "term")
                made.append(term)
                family = "AND2"
            else:
                family = "XOR2"
            master = self.gate_master(family, like)
            inputs = self.library.cells[master].inputs
            made.append(self.place_gate(master, {inputs[0]: base_net, inputs[1]: term}, f"{form} on {base_net}"))
        result = made[-1]
        keep = {design.driver[net][0] for net in made}
        self.redirect(base_net, result, keep)
        self.log["new gate"] += len(made)
        return result, len(made)

    def place_gate(self, master, wiring, origin):
        design = self.design
        cell = design.add_cell(master, origin)
        result = design.add_net()
        design.connect(cell, self.library.cells[master].outputs[0], result)
        for pin, net in wiring.items():
            design.connect(cell, pin, net)
        design.set_word(result, design.evaluate(cell)[self.library.cells[master].outputs[0]])
        return result

    def reconnect_point(self, instance, pin):
        """Last pin on the base's buffer chain that serves this sink alone."""
        design = self.design
        net = design.instances[instance][1][pin]
        while True:
            driver = design.driver.get(net)
            if driver is None or len(design.loads[net]) != 1 or design.kind(driver[0]) != "buffer":
                return instance, pin
            instance = driver[0]
            pin = self.library.cells[design.instances[instance][0]].inputs[0]
            net = design.instances[instance][1][pin]


def sweep(design, library, protected):
    """Cells of the edited base that reach no register, port or macro."""
    reached = set()
    work = []
    for instance, (master, pins) in design.instances.items():
        if library.kind[master] == "state":
            work.extend(net for pin, net in pins.items()
                        if net is not None and library.direction(master, pin) != "output")
    work.extend(port for port, direction in design.ports.items() if direction == "output")
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] in reached:
            continue
        reached.add(driver[0])
        master, pins = design.instances[driver[0]]
        if library.kind[master] != "state":
            work.extend(pins[name] for name in library.cells[master].inputs if pins.get(name) is not None)
    return sorted(instance for instance, (master, _) in design.instances.items()
                  if instance not in reached and library.kind[master] != "state" and instance not in protected)


# Placement of the base, for spare selection

def read_placement(path):
    places = {}
    scale = 1000.0
    inside = False
    pending = ""
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 pending, re.S)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(4)) / scale,
                                                                int(match.group(5)) / scale)
                pending = ""
    return places


def estimate_places(design, cells, places, rounds=20):
    """Centroid of each new cell's connections: drivers of the base nets it
    reads, the base cells it drives, and the estimates of new cells beside it."""
    anchors = collections.defaultdict(list)
    neighbours = collections.defaultdict(set)
    for cell in cells:
        master, pins = design.instances[cell]
        for pin, net in pins.items():
            if net is None:
                continue
            members = []
            if design.library.direction(master, pin) == "output":
                members = [instance for instance, _ in design.loads.get(net, ())]
            elif net in design.driver:
                members = [design.driver[net][0]]
            for member in members:
                if member in cells:
                    neighbours[cell].add(member)
                    neighbours[member].add(cell)
                elif member in places:
                    anchors[cell].append(places[member])
    estimate = {cell: mean(points) for cell, points in anchors.items() if points}
    for _ in range(rounds):
        for cell in cells:
            points = anchors[cell] + [estimate[other] for other in neighbours[cell] if other in estimate]
            if points:
                estimate[cell] = mean(points)
    return estimate


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Edit list that turns a routed netlist into a patched one")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--base-def", help="DEF of the base, for the places of spare cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", default="eco_spare_*", help="pattern of spare cell names")
    parser.add_argument("--spare-reach", type=float, default=30.0,
                        help="farthest a spare may stand from its new cell's connections, in um")
    parser.add_argument("--scope", default=ALU_PATTERN.pattern,
                        help="instances whose inputs may change (regular expression)")
    parser.add_argument("--scan-ports", default="scan_out*",
                        help="output ports that the layout's scan chains drive")
    parser.add_argument("--width", type=int, default=4096, help="patterns simulated at once")
    parser.add_argument("--rounds", type=int, default=8, help="least rounds of patterns")
    parser.add_argument("--settle", type=int, default=8,
                        help="rounds without a new difference that end the simulation")
    parser.add_argument("--max-rounds", type=int, default=64)
    parser.add_argument("--sample-rounds", type=int, default=12, help="rounds of patterns behind the edits")
    parser.add_argument("--amplify-rounds", type=int, default=4,
                        help="rounds of 4,096 patterns drawn around those that show a change")
    parser.add_argument("--term-cost", type=int, default=40, help="most cells to make one extra term")
    parser.add_argument("--shared-nets", type=int, default=0,
                        help="nets behind several changed sinks tried in each round of substitutions; "
                             "off by default, because in trials such rightings held on the sample and failed "
                             "on fresh patterns")
    parser.add_argument("--class-nets", type=int, default=60,
                        help="nets tried among those that reach the same changed sinks")
    parser.add_argument("--attempts", type=int, default=4, help="edits checked on fresh patterns before giving up")
    parser.add_argument("--held-rounds", type=int, default=8,
                        help="rounds of 4,096 patterns, and as many drawn around the changes, that judge each edit")
    parser.add_argument("--leave", help="changed register or macro inputs to leave as they are, for trials "
                                        "of part of a change (pattern of instance names)")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    started = time.time()
    scope = re.compile(options.scope)
    scan_port = lambda key: key[0] == "port" and fnmatch.fnmatchcase(key[1], options.scan_ports)

    # Read the libraries and both netlists
    library = Library(read_liberty(options.liberty), options.width)
    progress(f"{len(library.cells)} cells read from {len(options.liberty)} Liberty files")
    if library.broken_symmetry:
        progress(f"{len(library.broken_symmetry)} cells whose pin groups are not interchangeable keep their order")
    patched = Netlist(options.patched, library)
    base = Netlist(options.base, library)
    progress(f"patched netlist: {len(patched.instances)} cells; base netlist: {len(base.instances)} cells")

    # Hash the structure and simulate both netlists until no new sink differs
    patched_circuit = Circuit(patched, library)
    base_circuit = Circuit(base, library)
    for name, circuit in (("base", base_circuit), ("patched", patched_circuit)):
        if circuit.undriven:
            progress(f"{name}: {len(circuit.undriven)} undriven nets taken as free inputs, "
                     f"such as {sorted(circuit.undriven)[0]}")
    base_sinks = base_circuit.sinks()
    patched_sinks = patched_circuit.sinks()
    missing = [key for key in patched_sinks if key not in base_sinks]
    if missing:
        fail(f"{len(missing)} sinks of the patched netlist are not in the base, such as {missing[0]}")
    watch = [(net, base_sinks[key]) for key, net in patched_sinks.items() if not scan_port(key)]
    patched_prints, base_prints = simulate_pair([patched_circuit, base_circuit], options.width, 1, options.rounds,
                                                watch, options.settle, options.max_rounds)
    progress(f"hashed and simulated {len(base_prints.key)} base and {len(patched_prints.key)} patched nets "
             f"on {patched_prints.patterns} patterns in {time.time() - started:.0f} s")

    # Compare every sink of the patched netlist with the base
    changed = []
    restructured = []
    outside = []
    for key, net in sorted(patched_sinks.items()):
        if scan_port(key):
            continue
        base_net = base_sinks[key]
        same_values = patched_prints.same(net, base_prints, base_net)
        same_structure = patched_circuit.structure[net] == base_circuit.structure[base_net]
        if same_structure and not same_values:
            fail(f"{key} has the same structure in both netlists but not the same simulated values")
        if same_values and not same_structure:
            restructured.append(key)
        if not same_values:
            changed.append(key)
            if key[0] == "port" or not scope.match(key[0]):
                outside.append(key)
    changed_registers = collections.Counter(re.sub(r"\[\d+\]", "", register_of(instance)) for instance, _ in changed)
    progress(f"{len(changed)} sinks changed; {len(restructured)} others differ in structure "
             f"but not in simulated values")
    for register, count in sorted(changed_registers.items()):
        progress(f"  changed: {register} ({count} bits)")
    if outside:
        for key in outside[:20]:
            progress(f"  outside {options.scope}: {key[0]}/{key[1]}")
        fail(f"{len(outside)} changed sinks lie outside {options.scope}")
    if not changed:
        fail("no sink changed")

    # Leave some changed sinks as they are, for trials of part of a change
    left_out = {key for key in changed if options.leave and fnmatch.fnmatchcase(key[0], options.leave)}
    changed = [key for key in changed if key not in left_out]
    if left_out:
        progress(f"{len(left_out)} changed sinks left as they are (--leave {options.leave}); "
                 f"the edits do not make the revision")
    ignored = lambda key: scan_port(key) or key in left_out

    # Sample values of both netlists for the edits, on the rounds that first
    # showed a difference and the rounds after the first
    chosen = patched_prints.telling[-options.sample_rounds:]
    chosen += [number for number in range(patched_prints.patterns // options.width) if number not in chosen]
    chosen = sorted(chosen[:options.sample_rounds])
    keys = set(base_circuit.sources.values()) | set(patched_circuit.sources.values())
    sample = dict.fromkeys(keys, 0)
    sample_width = 0

    def add_patterns(words, width):
        nonlocal sample_width
        for key in keys:
            sample[key] |= words[key] << sample_width
        sample_width += width

    stimulus = Stimulus(options.width, 1)
    for round_number in chosen:
        add_patterns(stimulus.words(keys, round_number), options.width)
    mask = (1 << sample_width) - 1
    base_words = base_circuit.simulate(sample, mask)
    patched_words = patched_circuit.simulate(sample, mask)
    differing = [base_words[base_sinks[key]] ^ patched_words[patched_sinks[key]] for key in changed]
    progress(f"{sample_width} sample patterns, {functools.reduce(operator.or_, differing, 0).bit_count()} "
             f"of them showing a change")
    add_patterns(*amplify(sample, keys, differing, options.amplify_rounds, 5))
    spares = {name for name, (master, _) in base.instances.items()
              if fnmatch.fnmatchcase(name, options.spares) and library.kind[master] != "tie"}
    places = read_placement(options.base_def) if spares and options.base_def else {}
    if spares and not places:
        fail("spare cells need --base-def for their places")

    # Patterns that only judge the edits: a substitution is chosen on the
    # sample, and made only if these patterns agree with it
    held_out = dict.fromkeys(keys, 0)
    held_stimulus = Stimulus(options.width, 50)
    for round_number in range(options.held_rounds):
        words = held_stimulus.words(keys, round_number)
        for key in keys:
            held_out[key] |= words[key] << (round_number * options.width)
    held_width = options.width * options.held_rounds
    held_base = base_circuit.simulate(held_out, (1 << held_width) - 1)
    held_patched = patched_circuit.simulate(held_out, (1 << held_width) - 1)
    differing = [held_base[base_sinks[key]] ^ held_patched[patched_sinks[key]] for key in changed]
    around, around_width = amplify(held_out, keys, differing, options.held_rounds, 51)
    for key in keys:
        held_out[key] |= around[key] << held_width
    held_width += around_width

    # Edit and check until fresh patterns find no difference; each time
    # they find one, the patterns that showed it join the sample
    for attempt in range(1, options.attempts + 1):
        training_mask = (1 << sample_width) - 1
        mask = (1 << (sample_width + held_width)) - 1
        combined = {key: sample[key] | (held_out[key] << sample_width) for key in keys}
        base_words = base_circuit.simulate(combined, mask)
        patched_words = patched_circuit.simulate(combined, mask)
        progress(f"attempt {attempt}: editing on {sample_width} sample patterns, judged on {held_width} more")
        design = Design(base, library, base_words, mask)
        dead_before = set(sweep(design, library, set()))
        mismatched = {key for key in changed if design.words[base_sinks[key]] != patched_words[patched_sinks[key]]}
        if len(mismatched) != len(changed):
            fail(f"{len(changed) - len(mismatched)} changed sinks show no difference on the sample patterns; "
                 f"raise --sample-rounds")

        # Right the changed sinks by substitutions, then copy the rest of their cones
        rectifier = Rectifier(design, base, patched, patched_circuit, patched_words, library, options,
                              (patched_prints, base_prints))
        rectifier.training_mask = training_mask
        left = rectifier.differences(set(mismatched), patched_sinks)
        progress(f"{len(mismatched) - len(left)} changed sinks righted by substitutions, {len(left)} copied")
        for register, count in sorted(collections.Counter(re.sub(r"\[\d+\]", "", register_of(instance))
                                                          for instance, _ in left).items()):
            progress(f"  copied: {register} ({count} bits)")
        targets = []
        for instance, pin in sorted(left):
            target = rectifier.build(patched_sinks[(instance, pin)])
            point = rectifier.reconnect_point(instance, pin)
            design.connect(point[0], point[1], target)
            targets.append(target)
        if targets:
            order, _ = design.forward(targets)
            for net, word in design.propagate(order, {net: design.words[net] for net in targets}).items():
                design.set_word(net, word)

        # Sweep what no longer reaches a register, port or macro
        removed = [name for name in sweep(design, library, spares) if name not in dead_before]
        new_cells = [cell for cell in design.new_cells if cell not in removed]
        for name in removed:
            design.remove(name)
        removed_base = [name for name in removed if name in base.instances]

        # Map new cells onto spare cells of the same function, nearest first
        used_spares = {}
        if spares:
            estimate = estimate_places(design, set(new_cells), places)
            free = collections.defaultdict(list)
            for name in sorted(spares):
                if name in places:
                    free[library.family(base.instances[name][0])].append(name)
            for cell in sorted(new_cells, key=lambda cell: (-len(design.instances[cell][1]), cell)):
                family = library.family(design.instances[cell][0])
                if not free[family] or cell not in estimate:
                    continue
                x, y = estimate[cell]
                spare = min(free[family], key=lambda name: math.hypot(places[name][0] - x, places[name][1] - y))
                distance = math.hypot(places[spare][0] - x, places[spare][1] - y)
                if distance > options.spare_reach:
                    continue
                free[family].remove(spare)
                used_spares[cell] = (spare, distance)
            freed = collections.Counter()
            for spare, _ in used_spares.values():
                master, pins = design.instances[spare]
                for pin, net in pins.items():
                    if net is not None and library.direction(master, pin) != "output":
                        freed[net] += 1
            for spare, _ in used_spares.values():
                design.remove(spare)
            for net, count in freed.items():
                driver = design.driver.get(net)
                if driver and library.kind[design.instances[driver[0]][0]] == "tie" and not design.loads.get(net):
                    removed_base.append(driver[0])
                    design.remove(driver[0])

        # Check the edited base against the patched netlist on fresh patterns
        edited = design.as_netlist(f"{options.base} (edited)")
        edited_circuit = Circuit(edited, library)
        edited_sinks = edited_circuit.sinks()
        pairs = [(net, edited_sinks[key]) for key, net in patched_sinks.items() if not ignored(key)]

        # Check that the values carried along the edits are those of the edited netlist
        replayed = edited_circuit.simulate(combined, mask)
        stale = [net for net, word in replayed.items() if net in design.words and design.words[net] != word]
        if stale:
            for net in sorted(stale)[:5]:
                driver = design.driver.get(net)
                progress(f"  stale: {net}, driven by {driver} ({design.instances[driver[0]][0] if driver else ''})")
            fail(f"{len(stale)} nets of the edited base carry stale sample values, such as {sorted(stale)[0]}")
        rounds = patched_prints.patterns // options.width
        seed = 100 + attempt
        check_patched, check_edited = simulate_pair([patched_circuit, edited_circuit], options.width, seed, rounds,
                                                    pairs, 0, rounds)
        mismatches = [key for key, net in patched_sinks.items()
                      if not ignored(key) and not check_patched.same(net, check_edited, edited_sinks[key])]
        check_stimulus = Stimulus(options.width, seed)
        if mismatches:
            for round_number in check_patched.telling[:4]:
                words = check_stimulus.words(keys, round_number)
                add_patterns(words, options.width)
                patched_round = patched_circuit.simulate(words)
                edited_round = edited_circuit.simulate(words)
                wrong = [patched_round[net] ^ edited_round[edited_net] for net, edited_net in pairs]
                add_patterns(*amplify(words, keys, wrong, 1, 200 + attempt))
        else:
            fresh = dict.fromkeys(keys, 0)
            for round_number in range(options.amplify_rounds):
                words = check_stimulus.words(keys, rounds + round_number)
                for key in keys:
                    fresh[key] |= words[key] << (round_number * options.width)
            fresh_mask = (1 << (options.width * options.amplify_rounds)) - 1
            patched_fresh = patched_circuit.simulate(fresh, fresh_mask)
            base_fresh = base_circuit.simulate(fresh, fresh_mask)
            differing = [base_fresh[base_sinks[key]] ^ patched_fresh[patched_sinks[key]] for key in changed]
            around, around_width = amplify(fresh, keys, differing, options.amplify_rounds, 300 + attempt)
            around_mask = (1 << around_width) - 1
            patched_around = patched_circuit.simulate(around, around_mask)
            edited_around = edited_circuit.simulate(around, around_mask)
            mismatches = [key for key, net in patched_sinks.items()
                          if not ignored(key) and patched_around[net] != edited_around[edited_sinks[key]]]
            progress(f"check around the changes: {functools.reduce(operator.or_, differing, 0).bit_count()} "
                     f"fresh patterns show one, {around_width} drawn around them, {len(mismatches)} sinks differ")
            if mismatches:
                add_patterns(around, around_width)
        for key in mismatches[:10]:
            behind = [f"{' '.join(twins)} ({form}, {len(fixed)} right)"
                      for twins, form, _, relevant, fixed in rectifier.history if key in relevant]
            copied = " (copied)" if key in left else ""
            progress(f"  edited base differs at {key[0]}/{key[1]}{copied}; substitutions before it: "
                     f"{'; '.join(behind[-3:]) or 'none'}")
        if not mismatches:
            progress(f"edited base matches the patched netlist at all {len(pairs)} sinks on "
                     f"{check_patched.patterns} fresh patterns and the patterns drawn around the changes")
            break
        progress(f"attempt {attempt}: the edited base differs at {len(mismatches)} sinks; "
                 f"the patterns that show it join the sample")

    # Write the edit list
    used_nets = set()
    for name, (master, pins) in design.instances.items():
        used_nets.update(net for net in pins.values() if net is not None)
    replaced = {name: data for name, data in rectifier.replaced.items() if name in design.instances}
    reconnected = []
    for name, (master, pins) in base.instances.items():
        if name in removed_base or name in design.new_cells or name not in design.instances \
                or any(name == spare for spare, _ in used_spares.values()):
            continue
        now = design.instances[name][1]
        pin_map = replaced[name][1] if name in replaced else {pin: pin for pin in pins}
        for pin, net in pins.items():
            if now.get(pin_map[pin]) != net:
                reconnected.append((name, pin_map[pin], now.get(pin_map[pin])))
    with open(options.edits + ".partial", "w") as file:
        file.write(f"# edits from {options.patched} onto {options.base}\n")
        for cell in new_cells:
            master = design.instances[cell][0]
            if cell in used_spares:
                file.write(f"spare {cell} {used_spares[cell][0]} {master}\n")
            else:
                file.write(f"cell {cell} {master}\n")
        for net in design.new_nets:
            if net in used_nets:
                file.write(f"net {net}\n")
        for name, (old_master, pin_map) in sorted(replaced.items()):
            mapping = " ".join(f"{old}={new}" for old, new in sorted(pin_map.items()))
            file.write(f"replace {name} {design.instances[name][0]} {mapping}\n")
        for cell in new_cells:
            for pin, net in design.instances[cell][1].items():
                if net is not None:
                    file.write(f"connect {cell} {pin} {net}\n")
        for name, (old_master, pin_map) in sorted(replaced.items()):
            mapped = set(pin_map.values())
            for pin, net in design.instances[name][1].items():
                if pin not in mapped and net is not None:
                    file.write(f"connect {name} {pin} {net}\n")
        for name, pin, net in reconnected:
            file.write(f"reconnect {name} {pin} {net}\n")
        for name in sorted(removed_base):
            file.write(f"remove {name}\n")

    # Report the match and the edits
    added = collections.Counter(design.instances[cell][0] for cell in new_cells if cell not in used_spares)
    families = collections.Counter(library.family(design.instances[cell][0]) for cell in new_cells)
    removed_masters = collections.Counter(base.instances[name][0] for name in removed_base)
    swapped = sum(1 for cell, (spare, _) in used_spares.items()
                  if base.instances[spare][0] != design.instances[cell][0])
    lines = [
        f"Patched netlist  {options.patched} ({len(patched.instances)} cells)",
        f"Base netlist     {options.base} ({len(base.instances)} cells)",
        f"Patterns         {patched_prints.patterns} to compare, {mask.bit_length()} "
        f"behind the edits, {check_patched.patterns} to check",
        f"Check            {'passed' if not mismatches else f'failed at {len(mismatches)} sinks'}",
        "",
        f"Sinks compared                     {len(patched_sinks)}",
        f"Sinks changed                      {len(changed) + len(left_out)}",
        f"  left as they are (--leave)       {len(left_out)}",
        f"Same values, other structure       {len(restructured)}",
        f"Righted by substitutions           {len(mismatched) - len(left)}",
        f"Copied from the patched cones      {len(left)}",
        "",
        "Changed registers (bits)",
    ]
    lines += [f"  {register:<44} {count:4d}" for register, count in sorted(changed_registers.items())]
    lines += [
        "",
        f"Substitutions                      {rectifier.log['substitutions']}",
        f"  terms taken into a base cell     {rectifier.log['absorbed']}",
        f"New cells                          {len(new_cells)}",
        f"  placed as new cells              {len(new_cells) - len(used_spares)}",
        f"  taken from spares                {len(used_spares)} ({swapped} with another master)",
        f"Base cells replaced by a larger function {len(replaced)}",
        f"Pins reconnected                   {len(reconnected)}",
        f"Base cells removed                 {len(removed_base)}",
        f"Spare cells in the base            {len(spares)}",
        "",
        "New cells by master",
    ]
    lines += [f"  {master:<32} {count:4d}" for master, count in sorted(added.items())]
    lines += ["", "New cells by function"]
    lines += [f"  {family:<32} {count:4d}" for family, count in sorted(families.items())]
    lines += ["", "Replaced cells (old master, new master)"]
    replaced_masters = collections.Counter((data[0], design.instances[name][0]) for name, data in replaced.items())
    lines += [f"  {old:<28} {new:<28} {count:4d}" for (old, new), count in sorted(replaced_masters.items())]
    lines += ["", "Removed cells by master"]
    lines += [f"  {master:<32} {count:4d}" for master, count in sorted(removed_masters.items())]
    if used_spares:
        lines += ["", "Spares used (new cell, spare, its master, wanted master, distance in um)"]
        for cell, (spare, distance) in sorted(used_spares.items()):
            lines.append(f"  {cell:<16} {spare:<28} {base.instances[spare][0]:<24} "
                         f"{design.instances[cell][0]:<24} {distance:7.1f}")
    lines += ["", f"Run time {time.time() - started:.0f} s"]
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines[4:]:
        if line:
            progress(line.strip())
    if mismatches:
        fail(f"the edited base differs from the patched netlist at {len(mismatches)} sinks on fresh patterns; "
             f"raise --sample-rounds")
    os.replace(options.edits + ".partial", options.edits)


if __name__ == "__main__":
    main()
