#!/usr/bin/env python3
# Functional ECO cone matching

import argparse
import fnmatch
import hashlib
import itertools
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

RANDOM_PATTERNS = 4096
SCAN_PINS = {"SCD", "SCE"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# Patch gates of two inputs, the old net and a divisor, looked up by truth table
PATCH_MASTERS = ["sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_xor2_1",
                 "sg13g2_xnor2_1", "sg13g2_nand2b_1", "sg13g2_nor2b_1"]
INVERTER = "sg13g2_inv_1"


class EcoError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return REGISTER_SUFFIX.sub("", plain(name))


# Liberty cell functions

class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.tables = {}
        self.code = {}
        self.symmetries = []

    def finish(self):
        if self.kind != "comb":
            return
        if not self.outputs:
            self.kind = "physical"
            return
        if all(function in ("0", "1") for function in self.outputs.values()):
            self.kind = "tie"
            return
        self.inputs = sorted(self.inputs)
        count = len(self.inputs)
        for pin, function in self.outputs.items():
            self.code[pin] = compile_function(function)
            self.tables[pin] = (count, truth_table(self.code[pin], self.inputs))

        # Input orders that leave every output unchanged
        for order in itertools.permutations(range(count)):
            if all(permuted_table(table, order) == table for _, table in self.tables.values()):
                self.symmetries.append(order)

    def is_buffer(self):
        return self.kind == "comb" and list(self.tables.values()) == [(1, 0b10)]

    def is_inverter(self):
        return self.kind == "comb" and list(self.tables.values()) == [(1, 0b01)]


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    return compile(expression.strip(), text, "eval")


def truth_table(code, inputs):
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        if eval(code, {}, values) & 1:
            table |= 1 << row
    return table


def permuted_table(table, order):
    result = 0
    for row in range(1 << len(order)):
        source = 0
        for index, position in enumerate(order):
            source |= ((row >> position) & 1) << index
        if (table >> source) & 1:
            result |= 1 << row
    return result


def read_liberty(paths):
    types = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    if cell is not None:
                        cell.finish()
                    cell = CellType(match.group(1))
                    types[cell.name] = cell
                    pin = None
                    depth = 0
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    pin = match.group(1)
                elif re.match(r"(ff|latch)\s*\(", stripped) and depth == 1:
                    cell.kind = "flop" if stripped.startswith("ff") else "latch"
                elif "clock_gating_integrated_cell" in stripped:
                    cell.kind = "gate"
                elif pin and depth == 2:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match and match.group(1) == "input":
                        cell.inputs.append(pin)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell.outputs[pin] = match.group(1)
                    if re.match(r"clock\s*:\s*\"?true", stripped):
                        cell.clock_pins.add(pin)
                depth += stripped.count("{") - stripped.count("}")
        if cell is not None:
            cell.finish()
    if not types:
        raise EcoError(f"no cells in {' '.join(paths)}")
    return types


# Netlists: the database's connectivity and the patched synthesis

class Design:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.in_ports = {}
        self.out_ports = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, (direction, net) in pins.items():
            if direction == "output":
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads[net].append((name, pin))


def read_database(path):
    design = Design("database")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                _, name, direction, net = fields
                if not net:
                    continue
                if direction == "INPUT":
                    design.in_ports[name] = net
                    design.driver[net] = ("port", name, None)
                elif direction == "OUTPUT":
                    design.out_ports[name] = net
            elif fields[0] == "cell":
                pins = {}
                for index in range(3, len(fields), 3):
                    pin, direction, net = fields[index:index + 3]
                    pins[pin] = ("output" if direction == "OUTPUT" else "input", net)
                design.add_cell(fields[1], fields[2], pins)
    if not design.cells:
        raise EcoError(f"no cells in {path}")
    return design


def bit_name(name, index, width):
    return f"{name}[{index}]" if width > 1 else name


def read_patched(path, top):
    netlist = Netlist(path, top)
    design = Design("patched")

    def net_of(bit):
        if bit in ("0", "x", "z"):
            return "const0"
        if bit == "1":
            return "const1"
        return bit

    for name, port in netlist.ports.items():
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            pin = bit_name(name, index, width)
            if port["direction"] == "input":
                design.in_ports[pin] = bit
                design.driver[bit] = ("port", pin, None)
            else:
                design.out_ports[pin] = net_of(bit)
    for name, cell in netlist.cells.items():
        pins = {}
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            for index, bit in enumerate(bits):
                pins[bit_name(pin, index, len(bits))] = (direction, net_of(bit))
        design.add_cell(name, cell["type"], pins)
    design.driver["const0"] = ("const", "0", None)
    design.driver["const1"] = ("const", "1", None)
    design.netnames = netlist.netnames
    return design


# Structural keys, shared by both netlists, and their simulation signatures
#
# A key is a constant, a source (port, register, macro or gate output), an
# inverter of a key, or a function of keys with its inputs in a canonical order.
# Buffers and inverter pairs leave the key of their input. Keys are made
# children first, so the key list is in topological order.

class Matcher:
    def __init__(self, types):
        self.types = types
        self.keys = {}
        self.key_list = []
        self.functions = {}
        self.function_code = []
        self.patterns = []
        self.signatures = []
        self.width = RANDOM_PATTERNS
        self.mask = (1 << self.width) - 1

    def intern(self, key):
        found = self.keys.get(key)
        if found is None:
            found = len(self.key_list)
            self.keys[key] = found
            self.key_list.append(key)
        return found

    def function(self, table, code, inputs):
        if table not in self.functions:
            self.functions[table] = len(self.function_code)
            self.function_code.append((code, inputs))
        return self.functions[table]

    def complement(self, key_id):
        key = self.key_list[key_id]
        if key[0] == "N":
            return key[1]
        return self.intern(("N", key_id))

    def kind(self, design, cell):
        cell_type = self.types.get(design.cells[cell][0])
        return cell_type.kind if cell_type else "macro"

    def analyse(self, design, seeds=None):
        design.key = dict(seeds or {})
        for net in list(design.driver) + list(design.loads):
            if net not in design.key:
                self.evaluate(design, net)

    def evaluate(self, design, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in design.key:
                stack.pop()
                continue
            source = design.driver.get(net)
            if source is None or source[0] == "const":
                design.key[net] = self.intern(("C", 1 if source is not None and source[1] == "1" else 0))
                stack.pop()
                continue
            if source[0] == "port":
                design.key[net] = self.intern(("P", source[1]))
                stack.pop()
                continue
            _, cell, pin = source
            master, pins = design.cells[cell]
            cell_type = self.types.get(master)
            kind = cell_type.kind if cell_type else "macro"
            if kind == "tie":
                design.key[net] = self.intern(("C", 1 if cell_type.outputs[pin] == "1" else 0))
                stack.pop()
                continue
            if kind != "comb":
                prefix = {"flop": "R", "latch": "L", "gate": "G", "macro": "M"}.get(kind, "X")
                name = register_key(cell) if kind in ("flop", "latch") else plain(cell)
                design.key[net] = self.intern((prefix, name, pin))
                stack.pop()
                continue
            inputs = [pins.get(name, (None, "const0"))[1] for name in cell_type.inputs]
            waiting = [input_net for input_net in inputs if input_net not in design.key]
            if waiting:
                if len(stack) > 200000:
                    raise EcoError(f"combinational loop through {cell} in the {design.label} netlist")
                stack.extend(waiting)
                continue
            stack.pop()
            children = [design.key[input_net] for input_net in inputs]
            if cell_type.is_buffer():
                design.key[net] = children[0]
            elif cell_type.is_inverter():
                design.key[net] = self.complement(children[0])
            else:
                function = self.function(cell_type.tables[pin], cell_type.code[pin], cell_type.inputs)
                ordered = min(tuple(children[index] for index in order) for order in cell_type.symmetries)
                design.key[net] = self.intern(("F", function, ordered))

    # Random patterns, then the counterexamples that ABC has found
    def source_signature(self, key):
        digest = hashlib.shake_256(repr(key).encode()).digest((RANDOM_PATTERNS + len(self.patterns)) // 8 + 1)
        value = int.from_bytes(digest, "little") & self.mask
        for index, pattern in enumerate(self.patterns):
            if key in pattern:
                bit = 1 << (RANDOM_PATTERNS + index)
                value = (value | bit) if pattern[key] else (value & ~bit)
        return value

    def simulate(self):
        self.width = RANDOM_PATTERNS + len(self.patterns)
        self.mask = (1 << self.width) - 1
        signatures = []
        for key in self.key_list:
            if key[0] == "C":
                signatures.append(self.mask if key[1] else 0)
            elif key[0] == "N":
                signatures.append(~signatures[key[1]] & self.mask)
            elif key[0] == "F":
                code, inputs = self.function_code[key[1]]
                values = {name: signatures[child] for name, child in zip(inputs, key[2])}
                signatures.append(eval(code, {}, values) & self.mask)
            else:
                signatures.append(self.source_signature(key))
        self.signatures = signatures

    def signature(self, key_id):
        # Keys made after the last simulation (patch gates) are simulated on demand
        while len(self.signatures) <= key_id:
            key = self.key_list[len(self.signatures)]
            if key[0] == "N":
                self.signatures.append(~self.signatures[key[1]] & self.mask)
            elif key[0] == "F":
                code, inputs = self.function_code[key[1]]
                values = {name: self.signatures[child] for name, child in zip(inputs, key[2])}
                self.signatures.append(eval(code, {}, values) & self.mask)
            else:
                self.signatures.append(self.source_signature(key))
        return self.signatures[key_id]


# Proofs with ABC

def write_miter(matcher, pairs, path):
    needed = set()
    stack = [key for pair in pairs for key in pair]
    while stack:
        key_id = stack.pop()
        if key_id in needed:
            continue
        needed.add(key_id)
        key = matcher.key_list[key_id]
        if key[0] == "N":
            stack.append(key[1])
        elif key[0] == "F":
            stack.extend(key[2])
    inputs = []
    lines = []
    tables = {index: table for table, index in matcher.functions.items()}
    for key_id in sorted(needed):
        key = matcher.key_list[key_id]
        if key[0] == "C":
            lines.append(f".names k{key_id}\n" + ("1\n" if key[1] else ""))
        elif key[0] == "N":
            lines.append(f".names k{key[1]} k{key_id}\n0 1\n")
        elif key[0] == "F":
            count, table = tables[key[1]]
            names = " ".join(f"k{child}" for child in key[2])
            rows = ["".join(str((row >> index) & 1) for index in range(count)) + " 1\n"
                    for row in range(1 << count) if (table >> row) & 1]
            lines.append(f".names {names} k{key_id}\n" + "".join(rows))
        else:
            inputs.append(f"k{key_id}")
    with open(path, "w") as handle:
        handle.write(".model miter\n.inputs " + " ".join(inputs) + "\n")
        handle.write(".outputs " + " ".join(f"p{index}" for index in range(len(pairs))) + "\n")
        handle.writelines(lines)
        for index, (left, right) in enumerate(pairs):
            handle.write(f".names k{left} k{right} p{index}\n10 1\n01 1\n")
        handle.write(".end\n")


def run_abc(script, log_path):
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise EcoError(f"ABC failed, log in {log_path}")
    return run.stdout


def prove(matcher, pairs, folder):
    """Indices of the key pairs that are equal.

    SAT sweeping settles most pairs. Each one left gets a SAT call of its own,
    and a pair found unequal gives a counterexample, which joins the simulation
    patterns. The undecided ones, arithmetic mostly, go to ABC's equivalence
    checker together."""
    if not pairs:
        return set()
    miter = os.path.join(folder, "miter.blif")
    swept = os.path.join(folder, "miter_swept.blif")
    write_miter(matcher, pairs, miter)
    run_abc(f"read_blif {miter}; strash; fraig -C 1000; write_blif {swept}", os.path.join(folder, "fraig.log"))
    proven = set()
    with open(swept) as handle:
        text = handle.read()
    for match in re.finditer(r"^\.names (p\d+)\n(?: 0\n|(?=\.))", text, re.M):
        proven.add(int(match.group(1)[1:]))
    left = [index for index in range(len(pairs)) if index not in proven]
    if not left:
        return proven

    # Decide the rest one output at a time
    rest = os.path.join(folder, "miter_rest.blif")
    write_miter(matcher, [pairs[index] for index in left], rest)
    commands = [f"read_blif {rest}", "strash", "&get -n"]
    for position in range(len(left)):
        cex = os.path.join(folder, f"cex_{position}.txt")
        if os.path.exists(cex):
            os.remove(cex)
        commands += ["&put", f"cone -O {position}", "dsat -C 20000", f"write_cex -n {cex}"]
    output = run_abc("; ".join(commands), os.path.join(folder, "dsat.log"))
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", output, re.M)
    if len(verdicts) != len(left):
        raise EcoError(f"ABC gave {len(verdicts)} verdicts for {len(left)} outputs, log in {folder}/dsat.log")
    undecided = []
    for position, (index, verdict) in enumerate(zip(left, verdicts)):
        cex = os.path.join(folder, f"cex_{position}.txt")
        if verdict == "UNSATISFIABLE":
            proven.add(index)
        elif verdict == "UNDECIDED":
            undecided.append(index)
        elif os.path.exists(cex):
            pattern = {}
            with open(cex) as handle:
                for line in handle:
                    match = re.match(r"k(\d+)@0=([01])", line)
                    if match:
                        pattern[matcher.key_list[int(match.group(1))]] = int(match.group(2))
            matcher.patterns.append(pattern)
    if undecided:
        hard = os.path.join(folder, "miter_hard.blif")
        write_miter(matcher, [pairs[index] for index in undecided], hard)
        output = run_abc(f"read_blif {hard}; strash; &get -n; &cec -m", os.path.join(folder, "cec.log"))
        if re.search(r"^Networks are equivalent", output, re.M):
            proven.update(undecided)
    return proven


# Clock sources

def trace_clocks(matcher, design):
    """Map every clock pin to its source (a clock gate, a port or a constant) and the net on the pin."""
    design.clock_source = {}
    design.clock_nets = set()
    for name, (master, pins) in design.cells.items():
        cell_type = matcher.types.get(master)
        for pin, (direction, net) in pins.items():
            if direction != "input":
                continue
            if (cell_type is None and "CLK" not in pin) or (cell_type is not None and pin not in cell_type.clock_pins):
                continue
            current = net
            while True:
                design.clock_nets.add(current)
                source = design.driver.get(current)
                if source is None or source[0] != "cell":
                    root = ("port", source[1]) if source else ("none", current)
                    break
                driver_type = matcher.types.get(design.cells[source[1]][0])
                if driver_type is not None and driver_type.kind == "gate":
                    root = ("gate", source[1])
                    break
                if driver_type is not None and driver_type.kind == "tie":
                    root = ("const", driver_type.outputs[source[2]])
                    break
                if driver_type is None or not (driver_type.is_buffer() or driver_type.is_inverter()):
                    root = ("cell", plain(source[1]))
                    break
                current = design.cells[source[1]][1][driver_type.inputs[0]][1]
            design.clock_source[(name, pin)] = (root, net)


def element_key(matcher, design, cell, pin):
    kind = matcher.kind(design, cell)
    if kind in ("flop", "latch"):
        return ("reg", register_key(cell), pin)
    if kind == "macro":
        return ("macro", plain(cell), pin)
    return None


# The patch

class Builder:
    def __init__(self, args, types, matcher, start, patched):
        self.args = args
        self.types = types
        self.matcher = matcher
        self.start = start
        self.patched = patched
        self.refuted = set()
        self.folder = os.path.splitext(args.out)[0] + "_proofs"
        os.makedirs(self.folder, exist_ok=True)
        self.scan_flops = dict(pair.split("=") for pair in args.scan_flop)

        # Database nets by key, clock nets left out
        self.by_key = defaultdict(list)
        for net in start.key:
            if net in start.driver and net not in start.clock_nets:
                self.by_key[start.key[net]].append(net)

        self.start_registers = {}
        for name in start.cells:
            if matcher.kind(start, name) in ("flop", "latch"):
                self.start_registers[register_key(name)] = name
        self.patched_registers = {}
        for name in patched.cells:
            if matcher.kind(patched, name) in ("flop", "latch"):
                self.patched_registers[register_key(name)] = name

        # Two-input patch gates by truth table over (old, divisor)
        self.patch_gates = {}
        for master in PATCH_MASTERS:
            cell_type = types[master]
            pin = next(iter(cell_type.tables))
            for first, second in itertools.permutations(cell_type.inputs):
                table = truth_table(cell_type.code[pin], [first, second])
                self.patch_gates.setdefault(table, (master, first, second, pin))

    def log(self, text):
        print(f"eco_cones: {text}", flush=True)

    def index_signatures(self):
        self.by_signature = defaultdict(list)
        for key_id in self.by_key:
            self.by_signature[self.matcher.signature(key_id)].append(key_id)

    # Rank database nets of one function: logic outputs first, delay cells last
    def rank(self, net):
        source = self.start.driver[net]
        order = 0
        if source[0] == "cell":
            master = self.start.cells[source[1]][0]
            cell_type = self.types.get(master)
            if master.startswith("sg13g2_dlygate"):
                order = 2
            elif cell_type is not None and cell_type.is_buffer():
                order = 1
        return (order, len(self.start.loads.get(net, [])), net)

    def sinks(self, design):
        found = {}
        for name, (master, pins) in design.cells.items():
            if self.matcher.kind(design, name) not in ("flop", "latch", "macro"):
                continue
            for pin, (direction, net) in pins.items():
                if direction != "input" or pin in SCAN_PINS or (name, pin) in design.clock_source:
                    continue
                found[element_key(self.matcher, design, name, pin)] = (name, pin, net)
        for port, net in design.out_ports.items():
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.args.ignore_port):
                found[("port", port)] = (None, port, net)
        return found

    # Pair each database clock gate with the patched gate whose registers it clocks
    def map_gates(self):
        patched_elements = {}
        for (cell, pin), (root, _) in self.patched.clock_source.items():
            key = element_key(self.matcher, self.patched, cell, pin)
            if key is not None:
                patched_elements[key] = root
        self.gate_map = {}
        votes = defaultdict(Counter)
        gate_children = defaultdict(list)
        for (cell, pin), (root, _) in self.start.clock_source.items():
            if root[0] != "gate":
                continue
            key = element_key(self.matcher, self.start, cell, pin)
            if key is None:
                if self.matcher.kind(self.start, cell) == "gate":
                    gate_children[root[1]].append(cell)
                continue
            patched_root = patched_elements.get(key)
            if patched_root is not None and patched_root[0] == "gate":
                votes[root[1]][patched_root[1]] += 1
        for gate, counter in votes.items():
            self.gate_map[gate] = counter.most_common(1)[0][0]

        # A gate that clocks only other gates takes the source of their patched gates
        for gate, children in gate_children.items():
            if gate in self.gate_map:
                continue
            sources = Counter()
            for child in children:
                if child in self.gate_map:
                    sources[self.patched.clock_source[(self.gate_map[child], "CLK")][0]] += 1
            if sources:
                root = sources.most_common(1)[0][0]
                if root[0] == "gate":
                    self.gate_map[gate] = root[1]
        self.copies = defaultdict(list)
        for gate, patched_gate in self.gate_map.items():
            self.copies[patched_gate].append(gate)

    def same_clock(self, patched_root, start_root):
        if patched_root[0] == "gate":
            return start_root[0] == "gate" and self.gate_map.get(start_root[1]) == patched_root[1]
        return patched_root == start_root

    def leaf_nets(self, patched_root):
        if patched_root[0] == "gate":
            roots = {("gate", gate) for gate in self.copies.get(patched_root[1], [])}
        else:
            roots = {patched_root}
        leaves = set()
        for (cell, pin), (root, net) in self.start.clock_source.items():
            if root in roots and self.matcher.kind(self.start, cell) in ("flop", "latch"):
                leaves.add(net)
        if not leaves:
            raise EcoError(f"no clock branch in the database for {patched_root[0]} {plain(patched_root[1])}: "
                           "the ECO adds no clock gate")
        return sorted(leaves)

    def compare(self, patched_net, start_net):
        left = self.patched.key[patched_net]
        right = self.start.key[start_net]
        if left == right:
            return "same"
        if (left, right) not in self.refuted and self.matcher.signature(left) == self.matcher.signature(right):
            return "similar"
        return "changed"

    def prove_pairs(self, pairs):
        proven = prove(self.matcher, pairs, self.folder)
        failed = [pair for index, pair in enumerate(pairs) if index not in proven]
        self.refuted.update(failed)
        if failed:
            self.matcher.simulate()
            self.index_signatures()
        return len(pairs) - len(failed), failed

    # Find a database net, or its complement, with the function of a patched key
    def match(self, key_id):
        found = self.by_key.get(key_id)
        if found:
            return ("net", min(found, key=self.rank)), None
        complement = self.matcher.complement(key_id)
        found = self.by_key.get(complement)
        if found:
            return ("invert", min(found, key=self.rank)), None
        signature = self.matcher.signature(key_id)
        for polarity, wanted in (("net", signature), ("invert", ~signature & self.matcher.mask)):
            candidates = [(self.rank(net), net, start_key) for start_key in self.by_signature.get(wanted, [])
                          for net in self.by_key[start_key]]
            candidates = [item for item in candidates if (key_id if polarity == "net" else complement,
                                                          item[2]) not in self.refuted]
            if candidates:
                _, net, start_key = min(candidates)
                return (polarity, net), (key_id if polarity == "net" else complement, start_key)
        return None, None

    # Cells needed to build a patched net, without building it
    def cost(self, patched_net, seen, limit=40):
        if patched_net in self.realized or patched_net in seen or len(seen) > limit:
            return 0
        seen.add(patched_net)
        found, _ = self.match(self.patched.key[patched_net])
        if found is not None:
            return 0 if found[0] == "net" or ("invert", ("net", found[1])) in self.inverters else 1
        source = self.patched.driver.get(patched_net, ("const", "0", None))
        if source[0] != "cell":
            return 1 if source[0] == "const" else 0
        master, pins = self.patched.cells[source[1]]
        cell_type = self.types.get(master)
        if cell_type is None or cell_type.kind != "comb":
            return limit
        inputs = [pins[name][1] for name in cell_type.inputs]
        own = 0 if cell_type.is_buffer() else 1
        return own + sum(self.cost(net, seen, limit) for net in inputs)

    def realize(self, patched_net):
        if patched_net in self.realized:
            return self.realized[patched_net]
        found, pending = self.match(self.patched.key[patched_net])
        if pending is not None:
            self.pending.append(pending)
        if found is None:
            reference = self.build(patched_net)
        elif found[0] == "net":
            reference = ("net", found[1])
            self.reused += 1
        else:
            reference = self.inverter(found[1])
            self.reused += 1
        self.realized[patched_net] = reference
        return reference

    def inverter(self, source):
        reference = source if isinstance(source, tuple) else ("net", source)
        if ("invert", reference) not in self.inverters:
            name = self.new_name("cell")
            net = self.new_name("net")
            self.cells.append((name, INVERTER))
            self.nets.append(net)
            self.connections.append((name, "A", reference))
            self.connections.append((name, "Y", ("new", net)))
            self.inverters[("invert", reference)] = ("new", net)
        return self.inverters[("invert", reference)]

    def new_name(self, kind):
        self.counter += 1
        return f"{self.args.prefix}_{kind}_{self.counter}"

    def build(self, patched_net):
        source = self.patched.driver.get(patched_net, ("const", "0", None))
        if source[0] == "port":
            if source[1] not in self.start.in_ports:
                raise EcoError(f"input port {source[1]} is not in the database")
            return ("net", self.start.in_ports[source[1]])
        if source[0] == "const":
            master, pin = ("sg13g2_tiehi", "L_HI") if source[1] == "1" else ("sg13g2_tielo", "L_LO")
            name = self.new_name("tie")
            net = self.new_name("net")
            self.cells.append((name, master))
            self.nets.append(net)
            self.connections.append((name, pin, ("new", net)))
            return ("new", net)
        _, cell, pin = source
        master, pins = self.patched.cells[cell]
        cell_type = self.types.get(master)
        kind = self.matcher.kind(self.patched, cell)
        if kind == "comb" and cell_type.is_buffer():
            return self.realize(pins[cell_type.inputs[0]][1])
        if kind == "flop":
            if master not in self.scan_flops:
                raise EcoError(f"new register {plain(cell)} is a {master}, which has no scan flop given")
            name = plain(cell).replace("[", "\\[").replace("]", "\\]")
            self.flops.append((name, self.scan_flops[master]))
        elif kind == "comb":
            name = self.new_name("cell")
            self.cells.append((name, master))
        else:
            raise EcoError(f"the patched netlist needs a new {kind} {plain(cell)} ({master}), "
                           "which the ECO does not make")
        net = self.new_name("net")
        self.nets.append(net)
        self.connections.append((name, pin, ("new", net)))
        self.realized[patched_net] = ("new", net)
        for input_pin, (direction, input_net) in sorted(pins.items()):
            if direction != "input" or input_pin in SCAN_PINS:
                continue
            if (cell, input_pin) in self.patched.clock_source:
                root = self.patched.clock_source[(cell, input_pin)][0]
                self.clocks.append((name, input_pin, self.leaf_nets(root)))
                continue
            self.connections.append((name, input_pin, self.realize(input_net)))
        return ("new", net)

    # Divisors for a changed sink: nets near the top of its patched cone, and nets already built
    def divisors(self, patched_net, depth=6, limit=80):
        found = []
        seen = {patched_net}
        frontier = [patched_net]
        for _ in range(depth):
            following = []
            for net in frontier:
                source = self.patched.driver.get(net)
                if source is None or source[0] != "cell":
                    continue
                master, pins = self.patched.cells[source[1]]
                cell_type = self.types.get(master)
                if cell_type is None or cell_type.kind != "comb":
                    continue
                for name in cell_type.inputs:
                    input_net = pins[name][1]
                    if input_net not in seen:
                        seen.add(input_net)
                        following.append(input_net)
                        found.append(input_net)
            frontier = following
        found = found[:limit]
        found += [net for net in self.realized if self.realized[net][0] == "new" and net not in seen]
        return found

    # A patch is a tree of two-input gates over the old net and divisors
    def plan_key(self, plan):
        if plan[0] == "old":
            return self.start.key[plan[1]]
        if plan[0] == "divisor":
            return self.patched.key[plan[1]]
        _, table, left, right = plan
        master, first, second, output = self.patch_gates[table]
        function = self.matcher.function((2, table), self.types[master].code[output], [first, second])
        return self.matcher.intern(("F", function, (self.plan_key(left), self.plan_key(right))))

    def plan_cost(self, plan):
        if plan[0] == "old":
            return 0
        if plan[0] == "divisor":
            return self.cost(plan[1], set())
        if self.plan_key(plan) in self.patch_nets:
            return 0
        return 1 + self.plan_cost(plan[2]) + self.plan_cost(plan[3])

    def realize_plan(self, plan):
        if plan[0] == "old":
            return ("net", plan[1])
        if plan[0] == "divisor":
            return self.realize(plan[1])
        key = self.plan_key(plan)
        if key not in self.patch_nets:
            _, table, left, right = plan
            master, first, second, output = self.patch_gates[table]
            name = self.new_name("cell")
            net = self.new_name("net")
            self.cells.append((name, master))
            self.nets.append(net)
            self.connections.append((name, first, self.realize_plan(left)))
            self.connections.append((name, second, self.realize_plan(right)))
            self.connections.append((name, output, ("new", net)))
            self.patch_nets[key] = ("new", net)
        return self.patch_nets[key]

    # Truth table of a two-input gate that gives ones on need_one and zeros on need_zero, if one exists
    def gate_table(self, first, second, need_one, need_zero):
        mask = self.matcher.mask
        table = 0
        free = 0
        for row, region in enumerate((~first & ~second & mask, first & ~second, ~first & second & mask,
                                      first & second)):
            one = region & need_one
            zero = region & need_zero
            if one and zero:
                return None
            if one:
                table |= 1 << row
            elif not zero:
                free |= 1 << row
        for choice in range(16):
            if choice & ~free:
                continue
            if table | choice in self.patch_gates:
                return table | choice
        return None

    # Patch a changed sink from its old net: a gate of the old net and one divisor, or of the old net
    # and a gate of two divisors
    def resubstitute(self, patched_net, start_net):
        target = self.matcher.signature(self.patched.key[patched_net])
        old = self.matcher.signature(self.start.key[start_net])
        mask = self.matcher.mask
        target_key = self.patched.key[patched_net]
        divisors = [(net, self.matcher.signature(self.patched.key[net])) for net in self.divisors(patched_net)]
        options = []

        def consider(plan):
            if (target_key, self.plan_key(plan)) not in self.refuted:
                options.append((self.plan_cost(plan), len(options), plan))

        for net, value in divisors:
            table = self.gate_table(old, value, target, ~target & mask)
            if table is not None:
                consider(("gate", table, ("old", start_net), ("divisor", net)))
        if not options:
            # What the inner gate z must give for each outer form: T = O & z, O & !z, O | z, O | !z, O ^ z
            forms = []
            if not target & ~old:
                forms.append((target, old & ~target))
                forms.append((old & ~target, target))
            if not old & ~target:
                forms.append((target & ~old, ~target & mask))
                forms.append((~target & mask, target & ~old))
            forms.append((target ^ old, ~(target ^ old) & mask))
            for index, (first, first_value) in enumerate(divisors):
                for second, second_value in divisors[index + 1:]:
                    for need_one, need_zero in forms:
                        inner = self.gate_table(first_value, second_value, need_one, need_zero)
                        if inner is None:
                            continue
                        inner_plan = ("gate", inner, ("divisor", first), ("divisor", second))
                        inner_value = self.matcher.signature(self.plan_key(inner_plan))
                        outer = self.gate_table(old, inner_value, target, ~target & mask)
                        if outer is not None:
                            consider(("gate", outer, ("old", start_net), inner_plan))
                            break
        return min(options)[2] if options else None

    def patch_sink(self, patched_net, start_net):
        full = self.cost(patched_net, set())
        plan = self.resubstitute(patched_net, start_net)
        if plan is None or self.plan_cost(plan) >= full:
            return self.realize(patched_net)
        self.pending.append((self.patched.key[patched_net], self.plan_key(plan)))
        self.resubstituted += 1
        return self.realize_plan(plan)

    # Database nets that the patched design computes anew at a named point. Each pair names a
    # kept net of the patched netlist with the start's function and the net that replaces it.
    # Every database net with the old function, or its complement, is proved equal to it and
    # keyed as the new one, so the logic behind it matches the patched design unchanged.
    def bits_of(self, name):
        if name in self.patched.netnames:
            return self.patched.netnames[name]
        bits = []
        while f"{name}[{len(bits)}]" in self.patched.netnames:
            bits += self.patched.netnames[f"{name}[{len(bits)}]"]
        return bits or None

    def find_substitutions(self):
        found = []
        for pair in self.args.substitute:
            old_name, new_name = pair.split("=")
            old_bits = self.bits_of(old_name)
            new_bits = self.bits_of(new_name)
            if old_bits is None or new_bits is None or len(old_bits) != len(new_bits):
                raise EcoError(f"substitution {pair}: no kept nets of equal width in the patched netlist")
            for old_bit, new_bit in zip(old_bits, new_bits):
                old_key = self.patched.key[old_bit]
                signature = self.matcher.signature(old_key)
                candidates = []
                for polarity, wanted in (("net", signature), ("invert", ~signature & self.matcher.mask)):
                    for start_key in self.by_signature.get(wanted, []):
                        for net in self.by_key[start_key]:
                            candidates.append((polarity, net, start_key))
                pairs = [(old_key if polarity == "net" else self.matcher.complement(old_key), start_key)
                         for polarity, _, start_key in candidates]
                proven = prove(self.matcher, pairs, self.folder) if pairs else set()
                kept = [candidates[index] for index in sorted(proven)]
                if not kept:
                    raise EcoError(f"substitution {pair}: no database net has the function of bit {old_bit}")
                for polarity, net, _ in kept:
                    found.append((net, polarity, new_bit))
        return found

    def fed_by_substitution(self, net, seeds):
        seen = {net}
        pending = [net]
        while pending:
            driver = self.start.driver.get(pending.pop())
            if not driver or driver[0] != "cell":
                continue
            master, pins = self.start.cells[driver[1]]
            cell_type = self.matcher.types.get(master)
            if cell_type is None or cell_type.kind != "comb":
                continue
            for direction, source in pins.values():
                if direction == "output" or source in seen:
                    continue
                if source in seeds:
                    return True
                seen.add(source)
                pending.append(source)
        return False

    def apply_substitutions(self, found):
        seeds = {}
        for net, polarity, new_bit in found:
            new_key = self.patched.key[new_bit]
            seeds[net] = new_key if polarity == "net" else self.matcher.complement(new_key)
        old_keys = {net: self.start.key[net] for net in seeds}
        self.matcher.analyse(self.start, seeds)
        self.matcher.simulate()
        self.by_key = defaultdict(list)
        for net in self.start.key:
            if net in self.start.driver and net not in self.start.clock_nets and net not in seeds:
                self.by_key[self.start.key[net]].append(net)
        # A substituted net keeps its old function for new logic to read only while no other
        # substituted net feeds its driver: the complement of the eligibility, driven by an
        # inverter on the eligibility net, follows the new function once that inverter's input
        # moves, and reading it as the old complement closed combinational loops (the final
        # netlist of run release_1_3_f, 77 loops that equiv found)
        kept_old = 0
        for net, key in old_keys.items():
            if not self.fed_by_substitution(net, seeds):
                self.by_key[key].append(net)
                kept_old += 1
        self.log(f"{kept_old} of {len(old_keys)} substituted nets keep their old function for the new logic")
        self.index_signatures()
        self.substitutions = found
        self.log(f"{len(found)} database nets keyed as their patched replacements, "
                 f"{sum(len(self.start.loads.get(net, [])) for net, _, _ in found)} loads to move")

    def run(self):
        self.matcher.simulate()
        self.index_signatures()
        self.substitutions = []
        if self.args.substitute:
            self.apply_substitutions(self.find_substitutions())
        patched_sinks = self.sinks(self.patched)
        start_sinks = self.sinks(self.start)
        self.map_gates()
        self.log(f"{len(patched_sinks)} patched sinks, {len(start_sinks)} database sinks, "
                 f"{len(self.gate_map)} database clock gates paired with {len(self.copies)} patched gates")

        # Gate enables are sinks too
        for gate, patched_gate in self.gate_map.items():
            patched_sinks[("gate", gate)] = (patched_gate, "GATE", self.patched.cells[patched_gate][1]["GATE"][1])
            start_sinks[("gate", gate)] = (gate, "GATE", self.start.cells[gate][1]["GATE"][1])

        # Chained gates must keep their source
        for gate, patched_gate in self.gate_map.items():
            start_root = self.start.clock_source[(gate, "CLK")][0]
            patched_root = self.patched.clock_source[(patched_gate, "CLK")][0]
            if not self.same_clock(patched_root, start_root):
                raise EcoError(f"clock gate {plain(gate)} changes its clock source, which the ECO does not handle")

        # Compare every sink, and prove the ones that only simulate alike
        shared = sorted((key for key in patched_sinks if key in start_sinks), key=str)
        decisions = {key: self.compare(patched_sinks[key][2], start_sinks[key][2]) for key in shared}
        counts = Counter(decisions.values())
        self.log(f"sinks: {counts['same']} structurally equal, {counts['similar']} alike in simulation, "
                 f"{counts['changed']} changed")
        similar = [(self.patched.key[patched_sinks[key][2]], self.start.key[start_sinks[key][2]])
                   for key in shared if decisions[key] == "similar"]
        proven, failed = self.prove_pairs(similar)
        self.log(f"ABC proved {proven} of {len(similar)} alike sinks equal, "
                 f"{len(self.matcher.patterns)} counterexamples added to the patterns")
        changed = [key for key in shared if decisions[key] == "changed" or (
            decisions[key] == "similar" and (self.patched.key[patched_sinks[key][2]],
                                             self.start.key[start_sinks[key][2]]) in self.refuted)]

        # Registers that move to another clock branch
        clock_moves = []
        for (cell, pin), (root, _) in sorted(self.patched.clock_source.items()):
            key = element_key(self.matcher, self.patched, cell, pin)
            if key is None:
                continue
            start_cell = self.start_registers.get(key[1]) if key[0] == "reg" else \
                (cell if cell in self.start.cells else None)
            if start_cell is None:
                continue
            start_root = self.start.clock_source[(start_cell, pin)][0]
            if not self.same_clock(root, start_root):
                clock_moves.append((start_cell, pin, self.leaf_nets(root)))

        # Build the changed cones until every net reused by simulation is proved
        for attempt in range(1, 21):
            self.realized = {}
            self.inverters = {}
            self.patch_nets = {}
            self.pending = []
            self.cells = []
            self.nets = []
            self.flops = []
            self.connections = []
            self.clocks = []
            self.counter = 0
            self.reused = 0
            self.resubstituted = 0
            moves = []
            for net, polarity, new_bit in self.substitutions:
                reference = self.realize(new_bit)
                if polarity == "invert":
                    reference = self.inverter(reference)
                for cell, pin in self.start.loads.get(net, []):
                    moves.append((("substitute", net), cell, pin, reference))
            for key in changed:
                patched_net = patched_sinks[key][2]
                start_cell, start_pin, start_net = start_sinks[key]
                if key[0] == "port":
                    reference = self.realize(patched_net)
                else:
                    reference = self.patch_sink(patched_net, start_net)
                moves.append((key, start_cell, start_pin, reference))
            proven, failed = self.prove_pairs(self.pending)
            self.log(f"build {attempt}: {len(self.cells)} new cells, {len(self.flops)} new registers, "
                     f"{self.reused} nets reused, {self.resubstituted} sinks patched from their old net, "
                     f"{proven} of {len(self.pending)} simulation matches proved")
            if not failed:
                break
        else:
            raise EcoError("proofs of reused nets still failed after 20 builds")

        removed = sorted(name for key, name in self.start_registers.items() if key not in self.patched_registers)
        self.write(changed, moves, clock_moves, removed)
        found = patch_loops(self.types, self.start, self.args.out)
        for loop in found:
            self.log("loop " + " -> ".join(plain(net) for net in loop))
        if found:
            raise EcoError(f"the patch closes combinational loops, {len(found)} shown")
        self.log("the patch closes no combinational loop")

    def write(self, changed, moves, clock_moves, removed):
        with open(self.args.out, "w") as handle:
            for name, master in self.cells:
                handle.write(f"cell\t{name}\t{master}\n")
            for name, master in self.flops:
                handle.write(f"flop\t{name}\t{master}\n")
            for name in self.nets:
                handle.write(f"net\t{name}\n")
            for name, pin, reference in self.connections:
                handle.write("\t".join(["connect", name, pin, *reference]) + "\n")
            for key, start_cell, start_pin, reference in moves:
                if key[0] == "port":
                    handle.write("\t".join(["port", start_pin, *reference]) + "\n")
                else:
                    handle.write("\t".join(["sink", start_cell, start_pin, *reference]) + "\n")
            for name, pin, leaves in self.clocks + clock_moves:
                handle.write("\t".join(["clock", name, pin, *leaves]) + "\n")
            for name in removed:
                handle.write(f"remove\t{name}\n")

        with open(self.args.report, "w") as handle:
            handle.write(f"changed sinks: {len(changed)}\n")
            for key in changed:
                handle.write("  " + " ".join(plain(str(part)) for part in key) + "\n")
            handle.write(f"new cells: {len(self.cells)}\n")
            for master, count in sorted(Counter(master for _, master in self.cells).items()):
                handle.write(f"  {master} {count}\n")
            handle.write(f"new registers: {len(self.flops)}\n")
            for name, master in self.flops:
                handle.write(f"  {plain(name)} {master}\n")
            handle.write(f"registers moved to another clock branch: {len(clock_moves)}\n")
            for name, _, _ in clock_moves:
                handle.write(f"  {plain(name)}\n")
            handle.write(f"registers removed: {len(removed)}\n")
            for name in removed:
                handle.write(f"  {plain(name)}\n")
        self.log(f"{len(changed)} changed sinks, {len(self.cells)} new cells, {len(self.flops)} new registers, "
                 f"{len(clock_moves)} clock moves, {len(removed)} registers removed; patch in {self.args.out}")


# Combinational loops that a patch closes in the database
# The patch's new cells, connections and moved sinks are applied to the database's
# connectivity, and every path through combinational cells is followed from net to net.

def patch_loops(types, start, patch_path, limit=5):
    pins = {name: dict(cell_pins) for name, (_, cell_pins) in start.cells.items()}
    masters = {name: master for name, (master, _) in start.cells.items()}
    with open(patch_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            action = fields[0]
            if action in ("cell", "flop"):
                masters[fields[1]] = fields[2]
                pins[fields[1]] = {}
            elif action in ("connect", "sink"):
                name, pin, _, net = fields[1:5]
                cell_type = types.get(masters[name])
                direction = pins[name][pin][0] if pin in pins[name] else \
                    ("output" if cell_type is not None and pin in cell_type.outputs else "input")
                pins[name][pin] = (direction, net)
            elif action == "remove":
                pins.pop(fields[1], None)
    fanout = defaultdict(list)
    for name, cell_pins in pins.items():
        cell_type = types.get(masters[name])
        if cell_type is None or cell_type.kind != "comb":
            continue
        outputs = [net for direction, net in cell_pins.values() if direction == "output"]
        for direction, net in cell_pins.values():
            if direction == "input":
                fanout[net].extend((name, out) for out in outputs)
    loops = []
    state = {}
    for root in list(fanout):
        if root in state:
            continue
        state[root] = 1
        stack = [(root, iter(fanout[root]))]
        path = [root]
        while stack:
            net, edges = stack[-1]
            for cell, out in edges:
                if state.get(out) == 1:
                    loops.append(path[path.index(out):] + [out])
                    if len(loops) >= limit:
                        return loops
                elif out not in state:
                    state[out] = 1
                    stack.append((out, iter(fanout.get(out, []))))
                    path.append(out)
                    break
            else:
                state[net] = 2
                stack.pop()
                path.pop()
    return loops


def loops(args):
    types = read_liberty(args.liberty)
    start = read_database(args.start)
    found = patch_loops(types, start, args.patch)
    for loop in found:
        print("eco_cones: loop " + " -> ".join(plain(net) for net in loop))
    if found:
        raise EcoError(f"the patch closes combinational loops, {len(found)} shown")
    print("eco_cones: the patch closes no combinational loop")


# Keep the start's synthesis of every module whose RTL is unchanged

def netlist_chunks(path):
    """Each module of a Yosys netlist with the attribute lines above it, by module name."""
    with open(path) as handle:
        text = handle.read()
    chunks = []
    start = 0
    for match in re.finditer(r"^endmodule\n", text, re.M):
        chunk = text[start:match.end()]
        name = re.search(r"^module (\S+?)\s*\(", chunk, re.M)
        if name is None:
            raise EcoError(f"no module line before endmodule in {path}")
        chunks.append((name.group(1), chunk))
        start = match.end()
    return chunks


def rtl_module(name):
    return name.lstrip("\\").split("$")[0]


# A changed module whose patch only brings an internal signal out to a new output
# Release 1.3's patch gives the sample loader one new output, draining, a signal that
# it already had. Synthesised anew, the module's adders were mapped otherwise, and
# equiv could not decide twelve of its wipe-off registers against the routed
# database (run release_1_3_g_probe). Such a module keeps the start's synthesis, and
# the new outputs' cones, which end at registers and input ports, are copied into it
# from the patched synthesis under new names.

DECLARATION = re.compile(r"^  (input|output|inout)\s+(\[[^\]]*\]\s+)?(\S+)\s*;", re.M)
CELL = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^  assign (.+?) = (.+?);\n", re.M)


def module_ports(chunk):
    return {match.group(3): (match.group(1), (match.group(2) or "").strip())
            for match in DECLARATION.finditer(chunk)}


def module_cells(chunk):
    cells = {}
    for match in CELL.finditer(chunk):
        if match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        cells[match.group(2).strip()] = (match.group(1), pins)
    return cells


def port_bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def spliced_name(name):
    return "\\splice_" + name.lstrip("\\") + " " if name.startswith("\\") else "splice_" + name


def graft_outputs(name, start_chunk, patched_chunk, types, limit=200):
    """The start's module with the patched module's added outputs, or None with the reason."""
    start_ports = module_ports(start_chunk)
    patched_ports = module_ports(patched_chunk)
    for port, form in start_ports.items():
        if patched_ports.get(port) != form:
            return None, f"port {port} differs"
    added = {port: form for port, form in patched_ports.items() if port not in start_ports}
    if not added or any(direction != "output" for direction, _ in added.values()):
        return None, "the patch adds no output or adds an input"
    if ASSIGN.search(patched_chunk):
        return None, "the patched module has assignments"
    start_cells = module_cells(start_chunk)
    patched_cells = module_cells(patched_chunk)
    unknown = sorted({master for master, _ in list(start_cells.values()) + list(patched_cells.values())
                      if master not in types})
    if unknown:
        return None, f"cells without a Liberty view: {' '.join(unknown[:5])}"

    driver = {}
    for cell, (master, pins) in patched_cells.items():
        for pin in types[master].outputs:
            if pins.get(pin):
                driver[pins[pin]] = cell
    start_driver = {}
    for cell, (master, pins) in start_cells.items():
        for pin in types[master].outputs:
            if pins.get(pin):
                start_driver[pins[pin]] = cell
    inputs = {bit for port, (direction, width) in patched_ports.items() if direction == "input"
              for bit in port_bits(port, width)}
    cone = []
    boundary = set()
    seen = set()
    stack = [bit for port, (_, width) in added.items() for bit in port_bits(port, width)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs or re.fullmatch(r"\d+'[hbd][0-9a-fA-Fxz]+", net):
            boundary.add(net)
            continue
        cell = driver.get(net)
        if cell is None:
            return None, f"net {net} has no driver"
        master, pins = patched_cells[cell]
        if types[master].kind != "comb":
            if start_driver.get(net) != cell:
                return None, f"register output {net} is not the same register's in the start"
            boundary.add(net)
            continue
        cone.append(cell)
        if len(cone) > limit:
            return None, f"the new outputs' cones hold over {limit} cells"
        stack.extend(pins[pin] for pin in types[master].inputs if pin in pins)
    outputs = {bit for port, (_, width) in added.items() for bit in port_bits(port, width)}

    def rename(net):
        net = net if net in boundary or net in outputs else spliced_name(net)
        return net + " " if net.startswith("\\") and not net.endswith(" ") else net
    header = re.search(r"^module .*?\);\n", patched_chunk, re.S | re.M)
    start_header = re.search(r"^module .*?\);\n", start_chunk, re.S | re.M)
    lines = []
    for port, (direction, width) in added.items():
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};\n  wire {width + ' ' if width else ''}{port};\n")
    internal = sorted({rename(net) for cell in cone for net in patched_cells[cell][1].values()
                       if net not in boundary and net not in outputs})
    lines.extend(f"  wire {net};\n" for net in internal)
    for cell in sorted(cone):
        master, pins = patched_cells[cell]
        connections = ",\n".join(f"    .{pin}({rename(net)})" for pin, net in pins.items())
        lines.append(f"  {master} {spliced_name(cell)} (\n{connections}\n  );\n")
    body = start_chunk[start_header.end():]
    end = body.rindex("endmodule")
    text = start_chunk[:start_header.start()] + header.group(0) + body[:end] + "".join(lines) + body[end:]
    return text, f"{len(cone)} cells of the new outputs {' '.join(added)} copied in"


def splice(args):
    for path in (args.release, args.patched):
        if not os.path.isfile(path):
            raise EcoError(f"missing input {path}")
    release = dict(netlist_chunks(args.release))
    patched = netlist_chunks(args.patched)
    changed = set(args.changed)
    kept_modules = {rtl_module(name) for name, _ in patched}
    flattened = sorted(changed - kept_modules)
    if flattened:
        raise EcoError(f"changed RTL modules {' '.join(flattened)} are flattened into others, so no module "
                       "can keep the start's synthesis")
    types = read_liberty(args.liberty) if args.graft_outputs else None
    kept = []
    grafted = []
    with open(args.out, "w") as handle:
        for name, chunk in patched:
            if rtl_module(name) not in changed and name in release:
                handle.write(release[name])
                kept.append(name)
            elif types is not None and name in release:
                text, reason = graft_outputs(name, release[name], chunk, types)
                print(f"eco_cones: {plain(name)}: " + ("start's synthesis kept, " if text else "patched synthesis, ")
                      + reason)
                if text:
                    handle.write(text)
                    grafted.append(name)
                else:
                    handle.write(chunk)
            else:
                handle.write(chunk)
    Netlist(args.out, args.top)
    print(f"eco_cones: {len(kept)} of {len(patched)} modules keep the start's synthesis, "
          f"{len(grafted)} more with new outputs copied in; "
          f"{len(patched) - len(kept) - len(grafted)} come from the patched synthesis "
          f"({' '.join(sorted(changed))} changed)")


def match(args):
    for path in [args.start, args.patched] + args.liberty:
        if not os.path.isfile(path):
            raise EcoError(f"missing input {path}")

    print("eco_cones: reading the cell library", flush=True)
    types = read_liberty(args.liberty)
    matcher = Matcher(types)
    print(f"eco_cones: reading the database connectivity {args.start}", flush=True)
    start = read_database(args.start)
    print(f"eco_cones: reading the patched netlist {args.patched}", flush=True)
    patched = read_patched(args.patched, args.top)
    print(f"eco_cones: {len(start.cells)} database cells, {len(patched.cells)} patched cells", flush=True)

    trace_clocks(matcher, start)
    trace_clocks(matcher, patched)
    matcher.analyse(start)
    matcher.analyse(patched)
    print(f"eco_cones: {len(matcher.key_list)} structural keys", flush=True)
    Builder(args, types, matcher, start, patched).run()


def main():
    parser = argparse.ArgumentParser(description="Netlist work for a functional ECO on a routed database")
    commands = parser.add_subparsers(dest="command", required=True)

    matching = commands.add_parser("match", help="match a patched netlist's cones against the database")
    matching.add_argument("--start", required=True, help="connectivity of the database (TSV)")
    matching.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    matching.add_argument("--top", default="adwa_acq")
    matching.add_argument("--liberty", nargs="+", required=True)
    matching.add_argument("--ignore-port", action="append", default=[], help="output ports left out (glob)")
    matching.add_argument("--scan-flop", action="append", default=[], help="PLAIN=SCAN flop master pair")
    matching.add_argument("--prefix", default="eco")
    matching.add_argument("--substitute", action="append", default=[],
                          help="OLD=NEW kept nets of the patched netlist: database nets with OLD's function "
                               "take NEW's, and their loads move to it")
    matching.add_argument("--out", required=True)
    matching.add_argument("--report", required=True)
    matching.set_defaults(run=match)

    looping = commands.add_parser("loops", help="find combinational loops that a patch closes in the database")
    looping.add_argument("--start", required=True, help="connectivity of the database (TSV)")
    looping.add_argument("--patch", required=True, help="the patch that match wrote")
    looping.add_argument("--liberty", nargs="+", required=True)
    looping.set_defaults(run=loops)

    splicing = commands.add_parser("splice", help="keep the start's synthesis of unchanged modules")
    splicing.add_argument("--release", required=True, help="the start's synthesized netlist")
    splicing.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    splicing.add_argument("--changed", nargs="*", default=[], help="RTL modules that the patch changes")
    splicing.add_argument("--top", default="adwa_acq")
    splicing.add_argument("--graft-outputs", action="store_true",
                          help="a changed module that only adds outputs keeps the start's synthesis")
    splicing.add_argument("--liberty", nargs="*", default=[])
    splicing.add_argument("--out", required=True)
    splicing.set_defaults(run=splice)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    try:
        main()
    except (EcoError, NetlistError) as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        sys.exit(1)
