#!/usr/bin/env python3
# Functional ECO difference

import argparse
import functools
import gzip
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")
FUNCTION = re.compile(r"^([A-Z0-9]+)x")
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4", "NAND5",
             "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
REGISTER = re.compile(r"^(DFF|SDF)")
CONSTANT_CELLS = {"TIELO": "0", "TIEHI": "1"}

# Random patterns of the signatures, by the odds of a one at each leaf
# Skewed odds reach what uniform patterns seldom do, such as two long words
# that are equal or a counter that is full.
SEGMENTS = [(2048, 1, 2), (1024, 1, 4), (1024, 3, 4), (1024, 1, 8), (1024, 7, 8),
            (1024, 1, 16), (1024, 15, 16), (1024, 1, 32), (1024, 31, 32)]
PATTERNS = sum(size for size, _, _ in SEGMENTS)
MASK = (1 << PATTERNS) - 1

# Endpoints in one miter of the cone proof
CHUNK = 512

# Cut points: fewest changed endpoints behind one, candidates tried in a round,
# most released nets behind one, and most nets of the changed synthesis searched
# for its new signal
CUT_COVER = 8
CUT_TRIES = 40
CUT_CONE = 1000
CUT_POOL = 20000
CUT_PROOFS = 80
CUT_CHOICES = 8
CUT_CELLS = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R"}
CUT_INVERTER = "INVx1_ASAP7_75t_R"

# Fewest ones or zeros in a signature before it alone may pair a new net with
# a released one
STRONG = 64


class NetlistError(Exception):
    pass


def progress(message):
    print(f"eco_diff: {message}", flush=True)


# Cell views

def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_functions(liberty_paths):
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def parse_function(text):
    """Liberty function as a tree of ('not', x), ('and', x, y), ('xor', x, y), ('or', x, y), pins and constants."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise NetlistError(f"Liberty function '{text}' is not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def binary(operators, name, lower):
        tree = lower()
        while peek() in operators:
            take()
            tree = (name, tree, lower())
        return tree

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            tree = either()
            if take() != ")":
                raise NetlistError(f"Liberty function '{text}' is not read")
            return tree
        return token

    def both():
        return binary(("*", "&"), "and", unary)

    def exclusive():
        return binary(("^",), "xor", both)

    def either():
        return binary(("+", "|"), "or", exclusive)

    tree = either()
    if peek() is not None:
        raise NetlistError(f"Liberty function '{text}' is not read")
    return tree


def evaluate(tree, values):
    if isinstance(tree, str):
        return {"0": 0, "1": MASK}.get(tree, values.get(tree))
    if tree[0] == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return left & right if tree[0] == "and" else left ^ right if tree[0] == "xor" else left | right


def smt(tree, terms):
    if isinstance(tree, str):
        return {"0": "false", "1": "true"}.get(tree) or terms[tree]
    if tree[0] == "not":
        return f"(not {smt(tree[1], terms)})"
    return f"({tree[0]} {smt(tree[1], terms)} {smt(tree[2], terms)})"


def function_of(cell):
    match = FUNCTION.match(cell)
    return match.group(1) if match else cell


# Netlist reading

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = []
        self.driver = {}
        self.loads = defaultdict(list)


def parse_netlist(path, top, directions):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist(path)
    widths = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}' but found '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    # Escaped names take the layout database's form, with brackets escaped
    def name(token):
        if not token.startswith("\\"):
            return token
        return token[1:].replace("[", "\\[").replace("]", "\\]")

    def span():
        if peek() != "[":
            return None
        take("[")
        msb = int(take())
        lsb = msb
        if peek() == ":":
            take(":")
            lsb = int(take())
        take("]")
        return msb, lsb

    def bits_of(base, index):
        if index is not None:
            return [f"{base}[{index}]"]
        if base in widths:
            msb, lsb = widths[base]
            step = -1 if msb >= lsb else 1
            return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [base]

    def expression():
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token == ")":
            return []
        token = take()
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"1'b{digit}" for digit in digits]
        base = name(token)
        index = None
        if peek() == "[":
            take("[")
            index = int(take())
            if peek() == ":":
                raise NetlistError(f"{path}: part selects are not read")
            take("]")
        return bits_of(base, index)

    while peek() is not None and peek() != "module":
        take()
    take("module")
    module = name(take())
    if module != top:
        raise NetlistError(f"{path}: first module is {module}, not {top}")
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")

    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            bus = span()
            while True:
                signal = name(take())
                if bus is not None:
                    widths[signal] = bus
                if token == "input":
                    netlist.inputs.update(bits_of(signal, None))
                elif token == "output":
                    netlist.outputs.update(bits_of(signal, None))
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if token == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)}")
            netlist.aliases.extend(zip(target, source))
            continue
        cell = token
        instance = Instance(name(take()), cell)
        take("(")
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            bits = expression()
            take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if cell not in directions:
            raise NetlistError(f"{path}: no view of cell {cell} ({instance.name})")
        netlist.instances[instance.name] = instance

    # Drivers and loads of every net
    for instance in netlist.instances.values():
        view = directions[instance.cell]
        for pin, net in instance.pins.items():
            direction = view.get(pin)
            if direction is None:
                raise NetlistError(f"{path}: {instance.cell} has no pin {pin} ({instance.name})")
            if direction == "OUTPUT":
                if net in netlist.driver:
                    raise NetlistError(f"{path}: net {net} has two drivers")
                netlist.driver[net] = (instance.name, pin)
            else:
                netlist.loads[net].append((instance.name, pin))
    return netlist


# Cone values

def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def digest(*parts):
    return hashlib.sha1("\0".join(parts).encode()).hexdigest()[:20]


def uniform(seed, size):
    blocks = [hashlib.sha256(seed + index.to_bytes(4, "little")).digest() for index in range((size + 255) // 256)]
    return int.from_bytes(b"".join(blocks), "little") & ((1 << size) - 1)


def pattern(*parts):
    # Same leaf, same random bits, in either netlist
    seed = "\0".join(parts).encode()
    value = 0
    offset = 0
    for number, (size, ones, total) in enumerate(SEGMENTS):
        draws = [uniform(seed + bytes([number, draw]), size) for draw in range(total.bit_length() - 1)]
        if ones * 2 > total:
            bits = (1 << size) - 1
            for draw in draws:
                bits &= draw
            bits ^= (1 << size) - 1
        elif ones * 2 < total:
            bits = (1 << size) - 1
            for draw in draws:
                bits &= draw
        else:
            bits = draws[0]
        value |= bits << offset
        offset += size
    return value


class Cones:
    """A value of each net's driving cone, with ports, registers, macros and constants as leaves."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.alias = dict(netlist.aliases)
        self.values = {}

    def leaf_kind(self, net):
        if net.startswith("1'b"):
            return ("constant", net[3:])
        if net in self.alias:
            return None
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance = self.netlist.instances[driver[0]]
        function = function_of(instance.cell)
        if function in CONSTANT_CELLS:
            return ("constant", CONSTANT_CELLS[function])
        if REGISTER.match(instance.cell):
            return ("register", register_key(instance.name), driver[1])
        if instance.cell.startswith("fakeram"):
            return ("macro", instance.name, driver[1])
        return None

    def inputs_of(self, instance):
        view = self.directions[instance.cell]
        return {pin: net for pin, net in instance.pins.items() if view.get(pin) != "OUTPUT"}

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind = self.leaf_kind(current)
            if kind is not None:
                self.values[current] = self.leaf(kind)
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            instance_name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[instance_name]
            inputs = self.inputs_of(instance)
            missing = [source for source in inputs.values() if source not in self.values]
            if missing:
                if current in visiting:
                    raise NetlistError(f"{self.netlist.path}: combinational loop through {current}")
                visiting.add(current)
                stack.extend(missing)
                continue
            self.values[current] = self.combine(instance, pin, {name: self.values[source] for name, source in inputs.items()})
            stack.pop()
        return self.values[net]


class Structure(Cones):
    """Structural hash: the same cells on the same leaves, sizes and thresholds aside."""

    def leaf(self, kind):
        return digest(*kind)

    def combine(self, instance, pin, inputs):
        function = function_of(instance.cell)
        if function in BUFFERS:
            return inputs["A"]
        if function in SYMMETRIC:
            shape = sorted(inputs.values())
        elif all(re.fullmatch(r"[A-Z]\d*", name) for name in inputs):
            groups = defaultdict(list)
            for name, value in inputs.items():
                groups[name[0]].append(value)
            shape = sorted(tuple(sorted(group)) for group in groups.values())
        else:
            shape = sorted(inputs.items())
        return digest("cell", function, pin, json.dumps(shape))


class Signature(Cones):
    """Values under the same random patterns at the leaves of both netlists."""

    def __init__(self, netlist, directions, functions, trees):
        super().__init__(netlist, directions)
        self.functions = functions
        self.trees = trees

    def leaf(self, kind):
        if kind[0] == "constant":
            return MASK if kind[1] == "1" else 0
        return pattern(*kind)

    def combine(self, instance, pin, inputs):
        function = self.functions.get(instance.cell, {}).get(pin)
        if function is not None:
            return evaluate(self.trees(function), inputs)
        # A clock gate's output stands for its inputs, as no pattern runs a clock
        if function_of(instance.cell) == "ICG":
            return pattern("gate", *(format(inputs[name], "x") for name in sorted(inputs)))
        raise NetlistError(f"no function of {instance.cell}/{pin} ({instance.name})")


class Witnesses(Cones):
    """Values under the counterexamples of the proofs, one bit for each.

    Evaluation runs on the full width of the random patterns, so that the
    Liberty functions' inversions need no other mask; only the low bits, one
    for each counterexample, mean anything."""

    def __init__(self, netlist, directions, functions, trees, witnesses):
        super().__init__(netlist, directions)
        self.functions = functions
        self.trees = trees
        self.witnesses = witnesses[:PATTERNS]
        self.mask = (1 << len(self.witnesses)) - 1

    def leaf(self, kind):
        if kind[0] == "constant":
            return MASK if kind[1] == "1" else 0
        name = "leaf_" + digest(*kind)
        value = 0
        for index, (values, default) in enumerate(self.witnesses):
            value |= values.get(name, default) << index
        return value

    def combine(self, instance, pin, inputs):
        function = self.functions.get(instance.cell, {}).get(pin)
        if function is not None:
            return evaluate(self.trees(function), inputs)
        if function_of(instance.cell) == "ICG":
            return evaluate(("and", "CLK", ("or", "ENA", "SE")), inputs)
        raise NetlistError(f"no function of {instance.cell}/{pin} ({instance.name})")

    def of(self, net):
        return super().of(net) & self.mask


def strong(value):
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) >= STRONG


# Cone proofs

@functools.lru_cache(maxsize=None)
def truth_table(tree, pins):
    rows = []
    for row in range(1 << len(pins)):
        values = {pin: MASK if row >> index & 1 else 0 for index, pin in enumerate(pins)}
        if evaluate(tree, values) & 1:
            rows.append("".join(str(row >> index & 1) for index in range(len(pins))))
    return rows


class Prover:
    """Proves pairs of released and new cones equal, or shows them different, with ABC's cec."""

    def __init__(self, old, new, directions, functions, trees, seconds, folder):
        self.sides = {"old": (old, Structure(old, directions)), "new": (new, Structure(new, directions))}
        self.functions = functions
        self.trees = trees
        self.seconds = seconds
        self.folder = Path(folder)
        self.folder.mkdir(parents=True, exist_ok=True)
        # Leaf assignments that separated a pair, each with the value of the
        # leaves that it leaves out: patterns that the random ones missed
        self.witnesses = []

    def cones(self, side, nets):
        """BLIF gates of the cones of these nets, and the leaves that they read."""
        netlist, cones = self.sides[side]
        names = {}
        gates = []
        leaves = {}
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in names:
                continue
            kind = cones.leaf_kind(current)
            if kind is not None:
                if kind[0] == "constant":
                    names[current] = f"{side}_const{kind[1]}"
                    gates.append(f".names {names[current]}" + ("\n1" if kind[1] == "1" else ""))
                else:
                    names[current] = "leaf_" + digest(*kind)
                    leaves[names[current]] = kind
                continue
            names[current] = f"{side}_{len(names)}"
            if current in cones.alias:
                source = cones.alias[current]
                gates.append((current, [source], ["1"]))
                stack.append(source)
                continue
            instance_name, pin = netlist.driver[current]
            instance = netlist.instances[instance_name]
            inputs = cones.inputs_of(instance)
            function = self.functions.get(instance.cell, {}).get(pin)
            if function is not None:
                tree = self.trees(function)
            elif function_of(instance.cell) == "ICG":
                # The same model of a clock gate on both sides
                tree = ("and", "CLK", ("or", "ENA", "SE"))
            else:
                raise NetlistError(f"no function of {instance.cell}/{pin} ({instance.name})")
            pins = sorted(inputs)
            gates.append((current, [inputs[name] for name in pins], truth_table(tree, tuple(pins))))
            stack.extend(inputs.values())
        lines = []
        for gate in gates:
            if isinstance(gate, str):
                lines.append(gate)
                continue
            output, sources, rows = gate
            lines.append(f".names {' '.join(names[source] for source in sources)} {names[output]}")
            lines.extend(f"{row} 1" for row in rows)
        return names, lines, leaves

    def write(self, side, pairs, leaves):
        nets = [pair[0 if side == "old" else 1] for pair in pairs]
        names, lines, _ = self.cones(side, nets)
        outputs = [f"endpoint_{index}" for index in range(len(pairs))]
        body = [f".model {side}", f".inputs {' '.join(sorted(leaves))}", f".outputs {' '.join(outputs)}"]
        body += lines
        body += [f".names {names[net]} {output}\n1 1" for net, output in zip(nets, outputs)]
        path = self.folder / f"{side}.blif"
        path.write_text("\n".join(body) + "\n.end\n")
        return path

    def check(self, pairs):
        leaves = {}
        for side in ("old", "new"):
            leaves.update(self.cones(side, [pair[0 if side == "old" else 1] for pair in pairs])[2])
        old_path = self.write("old", pairs, leaves)
        new_path = self.write("new", pairs, leaves)
        try:
            result = subprocess.run(["yosys-abc", "-c", f"cec -T {self.seconds} {old_path} {new_path}"],
                                    capture_output=True, text=True, timeout=self.seconds + 120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise NetlistError(f"the cone proof did not run: {error}")
        output = result.stdout + result.stderr
        if "Networks are equivalent" in output:
            return "equal", []
        if "NOT EQUIVALENT" in output:
            match = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", output)
            if not match:
                raise NetlistError(f"the cone proof named no failing output: {output[-400:]}")
            # The checker lists at most three outputs and then "...": take the names alone
            failing = [int(number) for number in re.findall(r"\bendpoint_(\d+)\b", match.group(1))]
            if not failing:
                raise NetlistError(f"the cone proof named no failing output: {output[-400:]}")
            # Every pair that the counterexample also separates differs too, so
            # that one round settles all endpoints that fail on one pattern
            counterexample = re.search(r"Input pattern:\s*(.*)", output)
            if counterexample:
                values = dict(re.findall(r"(leaf_[0-9a-f]+)=([01])", counterexample.group(1)))
                values = {name: int(bit) for name, bit in values.items()}
                # The output that the pattern was printed for must come out separated,
                # or the pattern lacks leaves that matter, and only the outputs that
                # the checker names count. The checker prints no value for some
                # leaves, which are tried at 0, then at 1. Either way a pair called
                # different only takes its new cone, so the patch stays correct.
                shown = re.search(r"Output endpoint_(\d+): Value in Network1", output)
                for default in (0, 1):
                    separated = self.separated(pairs, values, default)
                    if not shown or int(shown.group(1)) in separated:
                        failing = sorted(set(failing) | set(separated))
                        if separated:
                            self.witnesses.append((values, default))
                        break
            return "different", failing
        if "UNDECIDED" in output:
            return "open", []
        raise NetlistError(f"the cone proof gave no verdict: {output[-400:]}")

    def value(self, side, net, leaves, default, memo):
        """Value of a net under one assignment of the leaves, or None where a leaf has none."""
        netlist, cones = self.sides[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            kind = cones.leaf_kind(current)
            if kind is not None:
                if kind[0] == "constant":
                    memo[current] = int(kind[1])
                else:
                    # A leaf that the pattern leaves out takes the default: any full
                    # assignment is a witness, since both values come from this evaluation
                    memo[current] = leaves.get("leaf_" + digest(*kind), default)
                stack.pop()
                continue
            if current in cones.alias:
                sources, rows = [cones.alias[current]], None
            else:
                instance_name, pin = netlist.driver[current]
                instance = netlist.instances[instance_name]
                inputs = cones.inputs_of(instance)
                pins = sorted(inputs)
                sources = [inputs[name] for name in pins]
                function = self.functions.get(instance.cell, {}).get(pin)
                if function is not None:
                    rows = truth_table(self.trees(function), tuple(pins))
                elif function_of(instance.cell) == "ICG":
                    rows = truth_table(("and", "CLK", ("or", "ENA", "SE")), tuple(pins))
                else:
                    raise NetlistError(f"no function of {instance.cell}/{pin} ({instance.name})")
            missing = [source for source in sources if source not in memo]
            if missing:
                stack.extend(missing)
                continue
            bits = [memo[source] for source in sources]
            if None in bits:
                memo[current] = None
            elif rows is None:
                memo[current] = bits[0]
            else:
                memo[current] = int("".join(str(bit) for bit in bits) in rows)
            stack.pop()
        return memo[net]

    def separated(self, pairs, leaves, default):
        """Positions of the pairs whose two cones differ under one assignment of the leaves."""
        memos = {"old": {}, "new": {}}
        positions = []
        for position, (before, after) in enumerate(pairs):
            old_value = self.value("old", before, leaves, default, memos["old"])
            new_value = self.value("new", after, leaves, default, memos["new"])
            if old_value is not None and new_value is not None and old_value != new_value:
                positions.append(position)
        return positions

    def run(self, pairs):
        # Prove in chunks of neighbouring endpoints, so that a round that finds a
        # few differences redoes one small miter, not all of them
        answers = []
        for start in range(0, len(pairs), CHUNK):
            answers += self.run_chunk(pairs[start:start + CHUNK])
        return answers

    def run_chunk(self, pairs):
        answers = ["equal"] * len(pairs)
        remaining = list(range(len(pairs)))
        while remaining:
            verdict, failing = self.check([pairs[index] for index in remaining])
            if verdict == "equal":
                break
            if verdict == "different":
                for position in failing:
                    answers[remaining[position]] = "different"
                remaining = [index for position, index in enumerate(remaining) if position not in failing]
                progress(f"cone proof: {len(failing)} more endpoints differ, {len(remaining)} left to prove")
                continue
            # Prove each pair alone where the whole miter stays open
            for index in remaining:
                single, _ = self.check([pairs[index]])
                answers[index] = {"equal": "equal", "different": "different"}.get(single, "unknown")
            break
        return answers


# Layout references

def quoted(word):
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", word):
        return word
    if "{" in word or "}" in word or word.endswith("\\"):
        raise NetlistError(f"name {word} cannot be written as a Tcl word")
    return "{" + word + "}"


class Resolver:
    """Finds the released layout's signal for a net of the released synthesis."""

    def __init__(self, old, layout, directions):
        self.old = old
        self.layout = layout
        self.cut_cones = set()
        self.directions = directions

    def reference(self, net):
        if net.startswith("1'b"):
            return ("tie", net[3:])
        if net in self.old.inputs:
            if net not in self.layout.inputs:
                return None
            return ("port", net)
        driver = self.old.driver.get(net)
        if driver is not None:
            instance = self.old.instances[driver[0]]
            function = function_of(instance.cell)
            if function in CONSTANT_CELLS:
                return ("tie", CONSTANT_CELLS[function])
            placed = self.layout.instances.get(driver[0])
            if placed is not None and function_of(placed.cell) == function:
                return ("pin", driver[0], driver[1])
            if placed is not None and REGISTER.match(placed.cell) and REGISTER.match(instance.cell):
                return ("pin", driver[0], driver[1])
            if placed is not None and function_of(placed.cell) in ("ICG",) and function == "ICG":
                return ("pin", driver[0], driver[1])
        return None


def best_reference(candidates, resolver, old):
    # Prefer a port, a register or a gate over a buffer
    def rank(net):
        driver = old.driver.get(net)
        if driver is None:
            return 0
        return 2 if function_of(old.instances[driver[0]].cell) in BUFFERS else 1
    for net in sorted(candidates, key=rank):
        found = resolver.reference(net)
        if found is not None:
            return net, found
    return None, None


# Difference

def created_name(net):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")


class Difference:
    """Endpoints whose function changed, and the cells that their new cones need."""

    def __init__(self, old, new, layout, directions, functions):
        self.old = old
        self.new = new
        self.directions = directions
        self.old_structure = Structure(old, directions)
        self.new_structure = Structure(new, directions)
        self.functions = functions
        self.trees = functools.lru_cache(maxsize=None)(parse_function)
        self.old_signature = Signature(old, directions, functions, self.trees)
        self.new_signature = Signature(new, directions, functions, self.trees)
        self.layout = layout
        self.cut_cones = set()
        self.resolver = Resolver(old, layout, directions)
        self.layout_names = set(layout.instances)
        # Copies of a driver that the layout's repair made, which would read a
        # cut net's inputs and not the net itself
        self.layout_clones = sorted(name for name in layout.instances if name.startswith("clone"))

        # Index the released nets by signature
        self.by_signature = defaultdict(list)
        for net in set(old.driver) | set(old.loads) | old.inputs | old.outputs:
            self.by_signature[self.old_signature.of(net)].append(net)
        progress(f"released synthesis: {len(old.instances)} cells, {len(self.by_signature)} distinct signatures")

        self.old_registers = {register_key(name): name for name, instance in old.instances.items() if REGISTER.match(instance.cell)}
        self.new_registers = {register_key(name): name for name, instance in new.instances.items() if REGISTER.match(instance.cell)}
        self.macros = {name for name, instance in old.instances.items() if instance.cell.startswith("fakeram")}
        for name, instance in new.instances.items():
            if instance.cell.startswith("fakeram") and name not in self.macros:
                raise NetlistError(f"new macro {name}: the ECO adds no macro")
        for port in new.inputs ^ old.inputs | new.outputs ^ old.outputs:
            raise NetlistError(f"port {port} is not in both netlists: the ECO keeps the ports")
        self.matches = {}

    def same(self, old_net, new_net):
        return self.old_signature.of(old_net) == self.new_signature.of(new_net)

    def match(self, net):
        """The released net that carries the same signal, with its layout reference, or None."""
        if net in self.matches:
            return self.matches[net]
        value = self.new_signature.of(net)
        candidates = [old_net for old_net in self.by_signature.get(value, []) if old_net not in self.cut_cones]
        if not strong(value):
            structure = self.new_structure.of(net)
            candidates = [old_net for old_net in candidates if self.old_structure.of(old_net) == structure]
        else:
            structure = self.new_structure.of(net)
            candidates = sorted(candidates, key=lambda old_net: self.old_structure.of(old_net) != structure)
        old_net, found = best_reference(candidates, self.resolver, self.old)
        self.matches[net] = None if found is None else (old_net, found)
        return self.matches[net]

    def endpoints(self):
        """Pins of kept registers and macros, and output ports, each with its net in both netlists."""
        for key, name in sorted(self.new_registers.items()):
            if key not in self.old_registers:
                continue
            old_name = self.old_registers[key]
            view = self.directions[self.new.instances[name].cell]
            for pin, net in sorted(self.new.instances[name].pins.items()):
                if view.get(pin) != "OUTPUT":
                    yield old_name, pin, self.old.instances[old_name].pins.get(pin), net
        for name in sorted(self.macros):
            instance = self.new.instances.get(name)
            if instance is None:
                raise NetlistError(f"macro {name} is missing from the changed synthesis")
            view = self.directions[instance.cell]
            for pin, net in sorted(instance.pins.items()):
                if view.get(pin) != "OUTPUT":
                    yield name, pin, self.old.instances[name].pins.get(pin), net
        for port in sorted(self.new.outputs):
            yield None, port, port, port

    def run(self, limit, seconds):
        self.proof_seconds = seconds
        prover = Prover(self.old, self.new, self.directions, self.functions, self.trees, seconds, self.proof_folder)
        self.layout_prover = Prover(self.old, self.layout, self.directions, self.functions, self.trees, seconds,
                                    Path(self.proof_folder) / "layout")

        # Split the endpoints by simulation, then prove every one that it calls unchanged
        # A signature that differs shows a change; an equal one may hide a rare difference.
        changed = []
        kept = []
        for endpoint in self.endpoints():
            instance, pin, before, after = endpoint
            if before is None or not self.same(before, after):
                changed.append(endpoint)
            else:
                kept.append(endpoint)
        progress(f"{len(changed)} endpoints changed their function by simulation of {PATTERNS} patterns; "
                 f"proving the other {len(kept)} unchanged")
        answers = prover.run([(before, after) for _, _, before, after in kept])
        changed += [item for item, answer in zip(kept, answers) if answer == "different"]
        unknown = [item for item, answer in zip(kept, answers) if answer == "unknown"]
        progress(f"endpoint proof: {answers.count('equal')} equal, {answers.count('different')} different, "
                 f"{answers.count('unknown')} open, which take their new cones")
        # Changed endpoints by register or macro, bits of a bus together
        groups = defaultdict(int)
        for instance, pin, _, _ in changed + unknown:
            groups[re.sub(r"\\\[\d+\\\]|\[\d+\]|\$_[A-Z0-9_]+_$", "", instance or pin) + f"/{pin}"] += 1
        for name, count in sorted(groups.items()):
            progress(f"changed endpoint {name}: {count}")

        # The proof's counterexamples reach states that the random patterns
        # missed, and the cut points are judged on them too
        self.old_witness = Witnesses(self.old, self.directions, self.functions, self.trees, prover.witnesses)
        self.new_witness = Witnesses(self.new, self.directions, self.functions, self.trees, prover.witnesses)
        progress(f"{len(self.old_witness.witnesses)} counterexamples of the endpoint proof join the patterns of the cut points")
        cuts, changed = self.cut_points(changed, None)
        targets = [after for _, _, _, after in changed + unknown] + [spec[1] for _, spec, _, _ in cuts if spec[0] == "net"]
        new_flops = [name for key, name in sorted(self.new_registers.items()) if key not in self.old_registers]
        for name in new_flops:
            instance = self.new.instances[name]
            view = self.directions[instance.cell]
            targets.extend(net for pin, net in instance.pins.items() if view.get(pin) != "OUTPUT")

        # Walk the new cones back to released signals, and prove each one reused
        # A signal whose proof fails or stays open is built anew from its own cone.
        proved = set()
        rounds = 0
        while True:
            added, created, reused = self.walk(targets, new_flops)
            pending = sorted(net for net in reused if net not in proved)
            if not pending:
                break
            rounds += 1
            answers = prover.run([(self.matches[net][0], net) for net in pending])
            # The patch reads the layout's net, which must carry the same signal
            same = self.layout_equal([self.matches[net][0] for net, answer in zip(pending, answers) if answer == "equal"])
            kept = 0
            for net, answer in zip(pending, answers):
                if answer == "equal" and same[self.matches[net][0]]:
                    proved.add(net)
                    kept += 1
                else:
                    self.matches[net] = None
            progress(f"reuse proof, round {rounds}: {answers.count('equal')} of {len(pending)} released signals equal, "
                     f"{kept} of them also in the layout")
        if len(added) > limit:
            raise NetlistError(f"{len(added)} cells to add, over the limit of {limit}")
        self.changed = changed
        self.cuts = cuts
        self.open_endpoints = unknown
        self.added = added
        self.created = created
        return self.patch()

    def layout_equal(self, nets):
        """Whether the layout's net for each released net is proved to carry the same signal.

        The resolver pairs a released net with the layout's net of the same
        driver, by name and function. The layout's restructuring can keep a
        cell's name and function while its inputs change meaning, so each
        pairing that a patch uses is proved."""
        if not hasattr(self, "layout_verdicts"):
            self.layout_verdicts = {}
        pending = []
        for net in dict.fromkeys(nets):
            if net in self.layout_verdicts:
                continue
            found = self.resolver.reference(net)
            if found is None:
                self.layout_verdicts[net] = False
            elif found[0] != "pin":
                self.layout_verdicts[net] = True  # a port or a tie is the same in both
            else:
                pending.append((net, self.layout.instances[found[1]].pins[found[2]]))
        if pending:
            answers = self.layout_prover.run(pending)
            for (net, _), answer in zip(pending, answers):
                self.layout_verdicts[net] = answer == "equal"
            differ = [net for (net, _), answer in zip(pending, answers) if answer != "equal"]
            progress(f"layout proof: {len(pending) - len(differ)} of {len(pending)} released signals the same in the layout"
                     + (f"; not {', '.join(differ[:5])}" + (" and more" if len(differ) > 5 else "") if differ else ""))
        return {net: self.layout_verdicts[net] for net in nets}

    # Cut points
    # A change often reaches many endpoints through one signal, such as a write
    # enable that now waits for one more condition. Building each of those
    # endpoints' cones anew redraws all the logic behind that signal. A cut
    # point is a released net whose loads, all moved to one net of the changed
    # synthesis, make every endpoint behind it right; the patch then adds that
    # net's cone and moves the loads.

    def reverse_aliases(self):
        if not hasattr(self, "_reverse_aliases"):
            self._reverse_aliases = defaultdict(list)
            for target, source in self.old.aliases:
                self._reverse_aliases[source].append(target)
        return self._reverse_aliases

    def fan_in(self, net):
        """Released nets in the logic cone of a net, leaves excluded."""
        cones = self.old_signature
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or cones.leaf_kind(current) is not None:
                continue
            seen.add(current)
            if current in cones.alias:
                stack.append(cones.alias[current])
                continue
            instance = self.old.instances[self.old.driver[current][0]]
            stack.extend(cones.inputs_of(instance).values())
        return seen

    def fan_out(self, cut, most):
        """Released nets behind a net up to the endpoints, and those endpoints, or None past most nets."""
        cone = set()
        endpoints = []
        stack = [cut]
        seen = {cut}
        while stack:
            net = stack.pop()
            if net in self.old.outputs:
                endpoints.append((None, net, net))
            followers = list(self.reverse_aliases().get(net, []))
            for instance_name, pin in self.old.loads.get(net, []):
                instance = self.old.instances[instance_name]
                if REGISTER.match(instance.cell) or instance.cell.startswith("fakeram"):
                    endpoints.append((instance_name, pin, net))
                    continue
                view = self.directions[instance.cell]
                followers.extend(out for name, out in instance.pins.items() if view.get(name) == "OUTPUT")
            for follower in followers:
                if follower not in seen:
                    seen.add(follower)
                    cone.add(follower)
                    stack.append(follower)
            if len(cone) > most:
                return None
        return cone, endpoints

    def forced(self, cut, value, cone, nets, cones=None):
        """Released signatures of nets with the cut net held at a value."""
        cones = cones or self.old_signature
        memo = {cut: value}
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current not in cone:
                    memo[current] = cones.of(current)
                    stack.pop()
                    continue
                if current in cones.alias:
                    source = cones.alias[current]
                    if source in memo:
                        memo[current] = memo[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                instance_name, pin = self.old.driver[current]
                instance = self.old.instances[instance_name]
                inputs = cones.inputs_of(instance)
                missing = [source for source in inputs.values() if source not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[current] = cones.combine(instance, pin, {name: memo[source] for name, source in inputs.items()})
                stack.pop()
        return memo

    def new_fan_in(self, nets, most):
        cones = self.new_signature
        seen = set()
        stack = list(nets)
        while stack and len(seen) <= most:
            current = stack.pop()
            if current in seen or cones.leaf_kind(current) is not None:
                continue
            seen.add(current)
            if current in cones.alias:
                stack.append(cones.alias[current])
                continue
            instance = self.new.instances[self.new.driver[current][0]]
            stack.extend(cones.inputs_of(instance).values())
        return seen

    def cut_points(self, changed, new_flops):
        """Cut points that settle groups of changed endpoints, and the endpoints that remain."""
        after_of = {(instance, pin): after for instance, pin, _, after in self.endpoints()}
        remaining = [item for item in changed if item[0] is not None]
        ports = [item for item in changed if item[0] is None]
        taken = set()
        cuts = []
        while True:
            cover = defaultdict(int)
            for _, _, before, _ in remaining:
                for net in self.fan_in(before):
                    cover[net] += 1
            candidates = [net for net, count in cover.items() if count >= CUT_COVER and net not in taken]
            # The nets with the fewest unchanged endpoints behind them, and then
            # the most changed ones: a net that also reaches many unchanged
            # endpoints is seldom the signal that the change touched
            changed_nets = {item[2] for item in remaining}
            outs = {}
            for cut in candidates:
                found = self.fan_out(cut, CUT_CONE)
                if found is not None and not found[0] & taken:
                    outs[cut] = found

            def unchanged(net):
                return sum(1 for _, _, endpoint in outs[net][1] if endpoint not in changed_nets)

            ranked = sorted(outs, key=lambda net: (unchanged(net), -cover[net], net))
            ranked = [net for net in ranked if self.layout_loads(net) is not None]
            options = []
            tried = 0
            width = len(self.old_witness.witnesses)
            for cut in ranked:
                if tried == CUT_TRIES:
                    break
                cone, endpoints = outs[cut]
                # Values that the cut must take under each pattern for every
                # endpoint behind it to give the changed synthesis's value, on
                # the random patterns and on the counterexamples
                nets = [net for _, _, net in endpoints]
                allowed = []
                for cones, new_cones, mask in ((self.old_signature, self.new_signature, MASK),
                                               (self.old_witness, self.new_witness, self.old_witness.mask)):
                    low = self.forced(cut, 0, cone, nets, cones)
                    high = self.forced(cut, MASK, cone, nets, cones)
                    allow_low = allow_high = mask
                    for instance, pin, net in endpoints:
                        after = after_of.get((instance, pin)) if instance is not None else net
                        if after is None:
                            continue  # a released register that the change no longer has
                        target = new_cones.of(after)
                        allow_low &= ~(low[net] ^ target)
                        allow_high &= ~(high[net] ^ target)
                    allowed.append((allow_low & mask, allow_high & mask))
                if any((low | high) != mask for (low, high), mask in zip(allowed, (MASK, self.old_witness.mask))):
                    continue
                tried += 1
                # Both kinds of pattern side by side: the counterexamples above
                # the random patterns
                (allow_low, allow_high), (witness_low, witness_high) = allowed
                allow_low |= witness_low << PATTERNS
                allow_high |= witness_high << PATTERNS
                wide = (1 << (PATTERNS + width)) - 1
                ones = allow_high & ~allow_low & wide
                zeros = allow_low & ~allow_high & wide
                # A net of the changed synthesis with those values, built from the
                # fewest new cells
                fixed = [item for item in remaining if item[2] in cone or item[2] == cut]
                pool = self.new_fan_in([after for _, _, _, after in fixed], CUT_POOL)
                choices = []
                for net in sorted(pool):
                    value = self.new_signature.of(net) | self.new_witness.of(net) << PATTERNS
                    if value & zeros or ones & ~value:
                        continue
                    added, _, _ = self.walk([net], [])
                    if len(added) < len(fixed):
                        choices.append((len(added), net))
                # Several nets can agree with the cut's values on every pattern
                # and still differ, so the cheapest few go to the proof
                for cost, net in sorted(choices)[:CUT_CHOICES]:
                    options.append((len(fixed), cost, cut, ("net", net), cone, fixed, endpoints, 0))
                # Or one new gate: the cut net and a released signal, which holds
                # the condition that the change adds to it
                units = {instance.split(".")[0] for instance, _, _ in endpoints if instance is not None and "." in instance}
                for rank, (operation, signal) in enumerate(self.gate_choices(cut, cone, ones, zeros, units, wide)):
                    options.append((len(fixed), 1 + operation.endswith("n"), cut, (operation, signal), cone, fixed, endpoints,
                                    rank))
            # Simulation only proposes: the first option that the proof confirms is taken
            progress(f"cut points: {len(options)} options that simulation allows")
            accepted = None
            # The best choice of every cut goes to the proof before the second
            # choice of any; the sort keeps the cuts' own order within a rank
            options.sort(key=lambda item: (item[3][0] == "net", -item[0], item[7]))
            for option in options[:CUT_PROOFS]:
                count, cost, cut, net, cone, fixed, endpoints, _ = option
                # The patch moves the loads of the cut's layout net and gates it
                # with the signal's layout net, so both must be the released ones
                same = self.layout_equal([cut] + ([net[1]] if net[0] != "net" else []))
                if not all(same.values()):
                    progress(f"cut point {cut} to {' '.join(net)}: the layout's signal differs")
                    continue
                verdict = self.prove_cut(cut, net, endpoints, after_of)
                progress(f"cut point {cut} to {' '.join(net)}: {verdict}")
                if verdict == "equal":
                    accepted = option
                    break
            if accepted is None:
                break
            count, cost, cut, net, cone, fixed, endpoints, _ = accepted
            progress(f"cut point {cut}: its loads move to {' '.join(net)} ({cost} new cells), which settles {count} changed endpoints")
            cuts.append((cut, net, count, cost))
            taken |= cone | {cut}
            remaining = [item for item in remaining if item not in fixed]
        # Released signals behind a cut point change their meaning, so no new cone may reuse them
        self.cut_cones = taken
        self.matches = {}
        return cuts, remaining + ports

    def gate_choices(self, cut, cone, ones, zeros, units, wide):
        """Released signals that, through one gate with the cut net, give the cut's values.

        An AND takes the cut net and a signal or its inverse, an OR likewise.
        Of the signals that fit every pattern, those that change the cut net on
        the fewest patterns come first, since the change is the smallest one
        that the patterns demand. Among equals, the gates whose signal decides
        their output on the fewest patterns come first: a change that the
        patterns hardly show adds a condition that they hardly reach.

        The signals are the released nets of a strong signature, one for each
        signature, and the data nets of the registers of the units behind the
        cut, whatever their signature. A change often adds a condition that the
        unit already stores, such as an error flag, and a rare flag has a weak
        or even constant signature, since the patterns seldom or never set it."""
        def wide_value(net):
            return self.old_signature.of(net) | self.old_witness.of(net) << PATTERNS

        value = wide_value(cut)
        signals = []
        for signal_value, nets in self.by_signature.items():
            if signal_value in (0, MASK) or not strong(signal_value):
                continue
            net = next((net for net in nets if net != cut and net not in cone and self.resolver.reference(net) is not None), None)
            if net is not None:
                signals.append((wide_value(net), net))
        for net in self.stored_conditions(units):
            if net != cut and net not in cone and self.resolver.reference(net) is not None:
                signals.append((wide_value(net), net))
        found = {}
        for signal_value, net in signals:
            for inverted in (False, True):
                signal = signal_value ^ wide if inverted else signal_value
                if not ones & ~value and not ones & ~signal and not signal & zeros & value:
                    # The AND decides its output where the signal is 0
                    operation, changes, decides = "and", value & ~signal, ~signal & wide
                elif not zeros & value and not signal & zeros and not ones & ~value & ~signal:
                    # The OR decides its output where the signal is 1
                    operation, changes, decides = "or", ~value & signal & wide, signal
                else:
                    continue
                key = (operation + ("n" if inverted else ""), net)
                found[key] = (bin(changes).count("1"), bin(decides).count("1"), key[0], net)
        ranked = sorted(found.values())
        return [(operation, net) for _, _, operation, net in ranked[:CUT_CHOICES]]

    def stored_conditions(self, units):
        """Data nets of the released registers of the given units."""
        if not hasattr(self, "_stored"):
            self._stored = defaultdict(list)
            for name, instance in self.old.instances.items():
                if REGISTER.match(instance.cell) and "." in name and "D" in instance.pins:
                    self._stored[name.split(".")[0]].append(instance.pins["D"])
        return sorted({net for unit in units for net in self._stored.get(unit, [])})

    def prove_cut(self, cut, net, endpoints, after_of):
        """Proof that moving the loads of a cut net to a new signal makes every endpoint behind it right."""
        patched = Netlist(self.old.path + " with a cut point")
        patched.inputs = self.old.inputs
        patched.outputs = self.old.outputs
        patched.instances = dict(self.old.instances)
        patched.aliases = list(self.old.aliases)
        patched.driver = dict(self.old.driver)
        kind, net = net
        if kind != "net":
            if kind.endswith("n"):
                inverter = Instance("cut/inverter", CUT_INVERTER)
                inverter.pins = {"A": net, "Y": "cut/inverted"}
                patched.instances[inverter.name] = inverter
                patched.driver["cut/inverted"] = (inverter.name, "Y")
                net = "cut/inverted"
            gate = Instance("cut/gate", CUT_CELLS[kind.rstrip("n")])
            gate.pins = {"A": cut, "B": net, "Y": "cut/gate"}
            patched.instances[gate.name] = gate
            patched.driver["cut/gate"] = (gate.name, "Y")
            return self.prove_moved(patched, cut, "cut/gate", endpoints, after_of)
        # The new net's cone, copied under new names down to leaves that the
        # released synthesis has, so that both sides read the same leaves
        cones = self.new_signature
        names = {}

        def copy(source):
            if source in names:
                return names[source]
            kind = cones.leaf_kind(source)
            if kind is not None and kind[0] == "register" and kind[1] in self.old_registers:
                instance = self.old.instances[self.old_registers[kind[1]]]
                names[source] = instance.pins[kind[2]]
            elif kind is not None and kind[0] in ("port", "constant"):
                names[source] = source
            elif kind is not None and kind[0] == "macro":
                names[source] = self.old.instances[kind[1]].pins[kind[2]]
            else:
                names[source] = "cut/" + source
            return names[source]

        stack = [net]
        done = set()
        while stack:
            source = stack.pop()
            if source in done:
                continue
            done.add(source)
            target = copy(source)
            if not target.startswith("cut/"):
                continue
            if source in cones.alias:
                patched.aliases.append((target, copy(cones.alias[source])))
                stack.append(cones.alias[source])
                continue
            driver_name, driver_pin = self.new.driver[source]
            instance = self.new.instances[driver_name]
            # A register that only the changed synthesis has keeps its name, so
            # that it is the same leaf on both sides
            copied = Instance(driver_name if REGISTER.match(instance.cell) else "cut/" + driver_name, instance.cell)
            view = self.directions[instance.cell]
            for pin, pin_net in instance.pins.items():
                copied.pins[pin] = copy(pin_net)
                if view.get(pin) == "OUTPUT":
                    patched.driver[copy(pin_net)] = (copied.name, pin)
                elif not REGISTER.match(instance.cell):
                    stack.append(pin_net)
            patched.instances[copied.name] = copied
        return self.prove_moved(patched, cut, names[net], endpoints, after_of)

    def prove_moved(self, patched, cut, moved, endpoints, after_of):
        # The cut's loads read the new signal
        for instance_name, pin in self.old.loads.get(cut, []):
            if patched.instances[instance_name] is self.old.instances[instance_name]:
                copied = Instance(instance_name, self.old.instances[instance_name].cell)
                copied.pins = dict(self.old.instances[instance_name].pins)
                patched.instances[instance_name] = copied
            patched.instances[instance_name].pins[pin] = moved
        patched.aliases = [(target, moved if source == cut else source) for target, source in patched.aliases]
        pairs = []
        for instance, pin, endpoint_net in endpoints:
            after = after_of.get((instance, pin)) if instance is not None else endpoint_net
            if after is None:
                continue
            pairs.append((moved if endpoint_net == cut else endpoint_net, after))
        prover = Prover(patched, self.new, self.directions, self.functions, self.trees, self.proof_seconds,
                        Path(self.proof_folder) / "cut")
        # The first chunk that differs or stays open rejects the cut
        for start in range(0, len(pairs), CHUNK):
            verdict, failing = prover.check(pairs[start:start + CHUNK])
            if verdict == "different":
                return f"{len(failing)} or more of {len(pairs)} endpoints different"
            if verdict != "equal":
                return f"the proof of {len(pairs)} endpoints stayed open"
        return "equal"

    def layout_loads(self, cut):
        """Pins of the released layout that read a cut net, or None where the layout cannot show them."""
        found = self.resolver.reference(cut)
        if found is None or found[0] != "pin":
            return None
        driver = self.layout.instances[found[1]]
        net = driver.pins.get(found[2])
        if net is None:
            return None
        loads = set(self.layout.loads.get(net, []))
        # Repair can move loads behind buffers or a clone of the driver: every load
        # of the synthesis must be a load of that net or lie behind its buffers
        behind = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for instance_name, pin in self.layout.loads.get(current, []):
                behind.add((instance_name, pin))
                instance = self.layout.instances[instance_name]
                if function_of(instance.cell) in BUFFERS:
                    view = self.directions[instance.cell]
                    stack.extend(out for name, out in instance.pins.items() if view.get(name) == "OUTPUT")
        synthesized = list(self.old.loads.get(cut, []))
        for target in self.reverse_aliases().get(cut, []):
            synthesized.extend(self.old.loads.get(target, []))
        for instance_name, pin in synthesized:
            instance = self.layout.instances.get(instance_name)
            if instance is None and not self.layout_clones:
                # A cell that the layout's restructuring replaced: the cells
                # that took its function read the net or lie behind its
                # buffers, since the layout has no copy of any driver
                continue
            if instance is None:
                return None
            if pin not in instance.pins:
                return None
            if (instance_name, pin) not in behind:
                loads.add((instance_name, pin))
        return sorted(loads)

    def walk(self, targets, new_flops):
        added = {name: self.new.instances[name] for name in new_flops}
        created = {}
        reused = set()
        stack = list(targets)
        while stack:
            net = stack.pop()
            if net in created or net.startswith("1'b"):
                continue
            if self.match(net) is not None:
                reused.add(net)
                continue
            if net in self.new.inputs:
                raise NetlistError(f"input port {net} has no net in the released layout")
            driver = self.new.driver.get(net)
            if driver is None:
                raise NetlistError(f"net {net} of the changed synthesis has no driver")
            instance = self.new.instances[driver[0]]
            if instance.cell.startswith("fakeram"):
                raise NetlistError(f"macro output {net} has no net in the released layout")
            if REGISTER.match(instance.cell) and register_key(instance.name) in self.old_registers:
                raise NetlistError(f"register {instance.name} has no net in the released layout")
            created[net] = created_name(net)
            if instance.name not in added:
                added[instance.name] = instance
                view = self.directions[instance.cell]
                stack.extend(source for pin, source in instance.pins.items() if view.get(pin) != "OUTPUT")
        return added, created, reused

    def connection(self, net, clock):
        if net in self.created:
            return ("net", self.created[net])
        if net.startswith("1'b"):
            return ("tie", net[3:])
        old_net, found = self.match(net)
        if clock and found[0] in ("pin", "port"):
            return ("clock",) + found
        return found

    def patch(self):
        cells = []
        names = set(self.layout_names)
        for source, instance in sorted(self.added.items()):
            is_register = bool(REGISTER.match(instance.cell))
            cell_name = source if is_register else ("eco" if source.startswith("_") else "eco_") + source
            if cell_name in names:
                raise NetlistError(f"added cell {cell_name} has the name of a released cell")
            names.add(cell_name)
            view = self.directions[instance.cell]
            pins = []
            for pin, net in sorted(instance.pins.items()):
                if view.get(pin) == "OUTPUT":
                    pins.append((pin, ("net", self.created[net]) if net in self.created else ("open",)))
                else:
                    pins.append((pin, self.connection(net, pin in ("CLK", "clk"))))
            cells.append((cell_name, instance.cell, source, pins))
        reconnects = []
        ports = []
        for instance, pin, before, after in self.changed + self.open_endpoints:
            if instance is None:
                ports.append((pin, self.connection(after, False), before, after))
            else:
                reconnects.append((instance, pin, self.connection(after, pin in ("CLK", "clk")), before, after))
        # The loads of each cut point move to its new signal
        for number, (cut, spec, _, _) in enumerate(self.cuts):
            if spec[0] == "net":
                target = self.connection(spec[1], False)
            else:
                # The gate's cells and nets have names of their own: a netlist
                # cannot give one name to a cell and a net
                name = f"eco_cut{number}"
                for used in (name + "_gate", name + "_inverter"):
                    if used in names:
                        raise NetlistError(f"added cell {used} has the name of a released cell")
                    names.add(used)
                target = ("net", name)
                signal = self.resolver.reference(spec[1])
                if spec[0].endswith("n"):
                    cells.append((name + "_inverter", CUT_INVERTER, f"cut {cut}",
                                  [("A", signal), ("Y", ("net", name + "_inverted"))]))
                    signal = ("net", name + "_inverted")
                cells.append((name + "_gate", CUT_CELLS[spec[0].rstrip("n")], f"cut {cut}",
                              [("A", self.resolver.reference(cut)), ("B", signal), ("Y", target)]))
            for instance, pin in self.layout_loads(cut):
                reconnects.append((instance, pin, target, cut, " ".join(spec)))
        removed = sorted(name for key, name in self.old_registers.items() if key not in self.new_registers)
        return {
            "cells": cells,
            "reconnects": reconnects,
            "ports": ports,
            "removed_registers": removed,
            "changed": len(self.changed),
            "cuts": self.cuts,
            "open": len(self.open_endpoints),
            "old_cells": len(self.old.instances),
            "new_cells": len(self.new.instances),
        }


def words(connection):
    return " ".join(quoted(word) for word in connection)


def write_patch(path, result, sources):
    used = {connection[1] for _, _, _, pins in result["cells"] for _, connection in pins if connection[0] == "net"}
    used |= {connection[1] for _, _, connection, _, _ in result["reconnects"] if connection[0] == "net"}
    used |= {connection[1] for _, connection, _, _ in result["ports"] if connection[0] == "net"}
    # A netlist cannot give one name to a cell and a net
    for cell_name, _, _, _ in result["cells"]:
        if cell_name in used:
            raise NetlistError(f"added cell {cell_name} has the name of an added net")
    lines = [
        "# Functional ECO patch",
        "# Generated by flow/eco_diff.py; rerun it rather than editing this file.",
    ]
    lines += [f"# {label}: {value}" for label, value in sources]
    lines += [
        f"# {result['changed']} endpoints changed their function and {result['open']} were left open by the proof,",
        f"# {len(result['cells'])} cells added, {len(result['reconnects'])} pins and {len(result['ports'])} ports reconnected,",
        f"# {len(used)} nets added, {len(result['removed_registers'])} released registers left without a reader",
        "",
    ]
    lines.append("# New nets")
    for net in sorted(used):
        lines.append(f"net {quoted(net)}")
    lines.append("")
    lines.append("# Added cells and their connections")
    for cell_name, master, source, pins in result["cells"]:
        lines.append(f"cell {quoted(cell_name)} {master}")
        for pin, connection in pins:
            lines.append(f"connect {quoted(cell_name)} {quoted(pin)} {words(connection)}")
        lines.append("")
    lines.append("# Released pins that connect elsewhere")
    for instance, pin, connection, before, after in result["reconnects"]:
        lines.append(f"reconnect {quoted(instance)} {quoted(pin)} {words(connection)}")
    for port, connection, before, after in result["ports"]:
        lines.append(f"port {quoted(port)} {words(connection)}")
    lines.append("")
    if result["removed_registers"]:
        lines.append("# Released registers that the change no longer has, left in place")
        for name in result["removed_registers"]:
            lines.append(f"# removed {name}")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(used)


def main():
    parser = argparse.ArgumentParser(description="Find the cells and connections that turn the released layout into the changed synthesis.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--limit", type=int, default=400, help="most cells that a patch may add")
    parser.add_argument("--proof-seconds", type=int, default=300, help="time limit of the cone proof")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        directions = read_pin_directions(args.lef)
        functions = read_functions(args.lib)
        progress(f"reading {args.old}")
        old = parse_netlist(args.old, args.top, directions)
        progress(f"reading {args.new}")
        new = parse_netlist(args.new, args.top, directions)
        progress(f"reading {args.layout}")
        layout = parse_netlist(args.layout, args.top, directions)
        difference = Difference(old, new, layout, directions, functions)
        difference.proof_folder = Path(args.patch).parent / "cone_proof"
        result = difference.run(args.limit, args.proof_seconds)
    except (NetlistError, OSError) as error:
        print(f"eco_diff: FAIL: {error}", file=sys.stderr)
        return 1

    sources = [("release synthesis", args.old), ("changed synthesis", args.new), ("release layout", args.layout)]
    try:
        nets = write_patch(args.patch, result, sources)
    except NetlistError as error:
        print(f"eco_diff: FAIL: {error}", file=sys.stderr)
        return 1
    summary = {
        "cells_added": len(result["cells"]),
        "pins_reconnected": len(result["reconnects"]),
        "ports_reconnected": len(result["ports"]),
        "nets_added": nets,
        "endpoints_changed": result["changed"],
        "endpoints_open": result["open"],
        "registers_removed": result["removed_registers"],
        "cut_points": [{"net": cut, "new_signal": " ".join(spec), "endpoints_settled": count, "cells": cost}
                       for cut, spec, count, cost in result["cuts"]],
        "release_cells": result["old_cells"],
        "changed_cells": result["new_cells"],
        "added": [{"name": name, "master": master, "synthesized_as": source} for name, master, source, _ in result["cells"]],
        "reconnected": [{"instance": instance, "pin": pin, "before": before, "after": after}
                        for instance, pin, _, before, after in result["reconnects"]],
        "ports": [{"port": port, "before": before, "after": after} for port, _, before, after in result["ports"]],
    }
    Path(args.json).write_text(json.dumps(summary, indent=2) + "\n")
    progress(f"{len(result['cells'])} cells to add, {len(result['reconnects'])} pins and {len(result['ports'])} ports "
             f"to reconnect, {nets} new nets; patch in {args.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
