#!/usr/bin/env python3
"""Keep the start's synthesis of a changed module and graft in only its changed cones.

A functional ECO edits the routed database of the start, whose cells come from the
start's synthesis. Synthesised anew, a changed module is mapped otherwise even where
its logic did not change: release 1.2.1's abort gate in the sample loader left the
loader's wipe-off adders mapped differently, and equiv could not decide five of its
registers against the routed database (run release_1_2_1_signoff). With this step the
changed module keeps the start's cells. Each sink whose function changed (a register's
or clock gate's input, or an output port) gets the patched synthesis's cone, copied in
under new names up to registers, clock gates and input ports, and start cells that
then drive nothing are swept.

The sinks are compared by random simulation of both modules (4,096 patterns, with
the same values on input ports and on the outputs of registers of the same name). A
sink that the simulation leaves equal keeps the start's cone; the sign-off's equiv
and rtl checks prove the result against the database and the RTL.
"""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import (CELL, EcoError, module_cells, module_ports, netlist_chunks, plain, port_bits,  # noqa: E402
                       read_liberty, rtl_module)
from netlist import Netlist, NetlistError  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
ANONYMOUS = re.compile(r"^_\d+_$")
CONSTANT = re.compile(r"^\d+'[hbd]([0-9a-fA-F]+)$")


def random_word(key):
    """A fixed pseudo-random word of PATTERNS bits for a leaf's key."""
    data = b""
    counter = 0
    while len(data) * 8 < PATTERNS:
        data += hashlib.sha256(f"{key}:{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(data, "little") & MASK


def escaped(name):
    """A new scalar net or cell name, always an escaped identifier."""
    return "\\splice_" + plain(name).strip() + " "


class Module:
    """One module of a gate-level netlist: cells, drivers, loads and leaf identities."""

    def __init__(self, label, chunk, types):
        self.label = label
        self.chunk = chunk
        self.ports = module_ports(chunk)
        self.cells = module_cells(chunk)
        self.types = types
        unknown = sorted({master for master, _ in self.cells.values() if master not in types})
        if unknown:
            raise EcoError(f"{label}: cells without a Liberty view: {' '.join(unknown[:5])}")
        self.inputs = {bit for port, (direction, width) in self.ports.items() if direction == "input"
                       for bit in port_bits(port, width)}
        self.outputs = [bit for port, (direction, width) in self.ports.items() if direction == "output"
                        for bit in port_bits(port, width)]
        self.driver = {}
        self.loads = {}
        for cell, (master, pins) in self.cells.items():
            kind = types[master]
            for pin, net in pins.items():
                if pin not in kind.inputs:
                    if net in self.driver:
                        raise EcoError(f"{label}: net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
        self.sequential = {cell for cell, (master, _) in self.cells.items()
                           if types[master].kind in ("flop", "latch", "gate")}
        self.identities = {}
        for cell in self.sequential:
            self.identity(cell, set())
        self.by_identity = {}
        for cell, key in self.identities.items():
            if key in self.by_identity:
                raise EcoError(f"{label}: cells {plain(cell)} and {plain(self.by_identity[key])} "
                               "have the same identity")
            self.by_identity[key] = cell

    def identity(self, cell, seen):
        """A register's or named cell's name; an anonymous clock gate's, the set of what it clocks."""
        if cell in self.identities:
            return self.identities[cell]
        name = plain(cell).strip()
        if not ANONYMOUS.match(name):
            key = name
        else:
            if cell in seen:
                raise EcoError(f"{self.label}: clock gates clock each other in a loop at {name}")
            seen.add(cell)
            master, pins = self.cells[cell]
            kind = self.types[master]
            if kind.kind != "gate":
                raise EcoError(f"{self.label}: anonymous register {name}")
            loads = []
            for pin, net in pins.items():
                if pin not in kind.inputs:
                    loads.extend(f"{self.identity(load, seen) if load in self.sequential else plain(load)}.{load_pin}"
                                 for load, load_pin in self.loads.get(net, []))
            if not loads:
                raise EcoError(f"{self.label}: clock gate {name} clocks nothing")
            key = "gate{" + ",".join(sorted(loads)) + "}"
        self.identities[cell] = key
        return key

    def simulate(self):
        """Each net's word under the leaves' random values."""
        values = {}

        def leaf(net):
            match = CONSTANT.match(net)
            if match:
                return MASK if int(match.group(1), 16) else 0
            if net in self.inputs:
                return random_word("port:" + net)
            if net not in self.driver:
                raise EcoError(f"{self.label}: net {net} has no driver")
            cell, pin = self.driver[net]
            if cell in self.sequential:
                return random_word(f"cell:{self.identities[cell]}.{pin}")
            return None

        for root in list(self.driver) + list(self.inputs):
            if root in values:
                continue
            stack = [root]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                word = leaf(net)
                if word is not None:
                    values[net] = word
                    stack.pop()
                    continue
                cell, pin = self.driver[net]
                master, pins = self.cells[cell]
                kind = self.types[master]
                if kind.kind == "tie":
                    values[net] = MASK if kind.outputs[pin] == "1" else 0
                    stack.pop()
                    continue
                missing = [pins[name] for name in kind.inputs if pins[name] not in values]
                if missing:
                    if len(stack) > 100000:
                        raise EcoError(f"{self.label}: combinational loop through {plain(cell)}")
                    stack.extend(missing)
                    continue
                inputs = {name: values[pins[name]] for name in kind.inputs}
                values[net] = eval(kind.code[pin], {}, inputs) & MASK
                stack.pop()
        return values

    def sinks(self):
        """Every input pin of a register or clock gate, and every output port bit, by identity."""
        found = {}
        for cell in self.sequential:
            master, pins = self.cells[cell]
            for pin in self.types[master].inputs:
                if pin in pins:
                    found[(self.identities[cell], pin)] = pins[pin]
        for bit in self.outputs:
            found[("port", bit)] = bit
        return found


def graft(name, start_chunk, patched_chunk, types, limit=400):
    """The start's module with the patched module's changed cones, or None with the reason."""
    start_ports = module_ports(start_chunk)
    patched_ports = module_ports(patched_chunk)
    if start_ports != patched_ports:
        return None, "the ports differ"
    for chunk in (start_chunk, patched_chunk):
        if re.search(r"^  assign ", chunk, re.M):
            return None, "a module has assignments"
    try:
        start = Module("start", start_chunk, types)
        patched = Module("patched", patched_chunk, types)
    except EcoError as error:
        return None, str(error)
    if set(start.by_identity) != set(patched.by_identity):
        only = sorted(set(start.by_identity) ^ set(patched.by_identity))
        return None, f"registers or clock gates differ: {' '.join(only[:5])}"

    start_values = start.simulate()
    patched_values = patched.simulate()
    start_sinks = start.sinks()
    patched_sinks = patched.sinks()
    if set(start_sinks) != set(patched_sinks):
        return None, "the registers' pins differ"
    changed = sorted(sink for sink, net in patched_sinks.items()
                     if patched_values[net] != start_values[start_sinks[sink]])
    if not changed:
        return None, "no sink changed in simulation"
    if any(kind == "port" for kind, _ in changed):
        return None, "an output port changed: " + " ".join(bit for kind, bit in changed if kind == "port")

    # The patched cones of the changed sinks, down to leaves, which map to the start's nets
    def start_net(net):
        if CONSTANT.match(net) or net in patched.inputs:
            return net
        cell, pin = patched.driver[net]
        if cell in patched.sequential:
            return start.cells[start.by_identity[patched.identities[cell]]][1][pin]
        return None

    cone = []
    mapping = {}
    stack = [patched_sinks[sink] for sink in changed]
    while stack:
        net = stack.pop()
        if net in mapping:
            continue
        leaf = start_net(net)
        if leaf is not None:
            mapping[net] = leaf
            continue
        mapping[net] = escaped(net)
        cell, _ = patched.driver[net]
        if cell in cone:
            continue
        cone.append(cell)
        if len(cone) > limit:
            return None, f"the changed cones hold over {limit} cells"
        master, pins = patched.cells[cell]
        kind = types[master]
        stack.extend(pins[pin] for pin in kind.inputs if pin in pins)
        for pin in pins:
            if pin not in kind.inputs and pins[pin] not in mapping:
                mapping[pins[pin]] = escaped(pins[pin])

    # Rewire the changed sinks, then sweep start cells whose outputs nothing reads
    rewired = {}
    for sink in changed:
        identity, pin = sink
        rewired.setdefault(start.by_identity[identity], {})[pin] = mapping[patched_sinks[sink]]
    cells = {cell: (master, dict(pins)) for cell, (master, pins) in start.cells.items()}
    for cell, pins in rewired.items():
        cells[cell][1].update(pins)
    read = {net for master, pins in cells.values() for pin, net in pins.items()
            if pin in types[master].inputs}
    read.update(start.outputs)
    swept = set()
    while True:
        dead = [cell for cell, (master, pins) in cells.items()
                if cell not in start.sequential and cell not in swept
                and not any(pins[pin] in read for pin in pins if pin not in types[master].inputs)]
        if not dead:
            break
        swept.update(dead)
        read = {net for cell, (master, pins) in cells.items() if cell not in swept
                for pin, net in pins.items() if pin in types[master].inputs}
        read.update(start.outputs)

    # Write the module: the start's text with rewired cells, swept cells left out and the cone added
    def spelled(name):
        name = name.strip()
        return name + " " if name.startswith("\\") else name

    def instance(master, cell, pins):
        connections = ",\n".join(f"    .{pin}({spelled(net)})" for pin, net in pins.items())
        return f"  {master} {spelled(cell)} (\n{connections}\n  );\n"

    pieces = []
    position = 0
    for match in CELL.finditer(start_chunk):
        cell = match.group(2).strip()
        if cell not in cells:
            continue
        pieces.append(start_chunk[position:match.start()])
        if cell in rewired:
            master, pins = cells[cell]
            pieces.append(instance(master, cell, pins))
        elif cell not in swept:
            pieces.append(match.group(0))
        position = match.end()
    body = start_chunk[position:]
    end = body.rindex("endmodule")
    added = []
    for net in sorted({escaped_net for escaped_net in mapping.values() if escaped_net.startswith("\\splice_")}):
        added.append(f"  wire {spelled(net)};\n")
    for cell in sorted(cone):
        master, pins = patched.cells[cell]
        added.append(instance(master, escaped(cell), {pin: mapping[net] for pin, net in pins.items()}))
    text = "".join(pieces) + body[:end] + "".join(added) + body[end:]

    # The result must simulate as the patched module at every sink
    result = Module("grafted", text, types)
    result_values = result.simulate()
    result_sinks = result.sinks()
    wrong = [sink for sink, net in patched_sinks.items() if result_values[result_sinks[sink]] != patched_values[net]]
    if wrong:
        raise EcoError(f"{plain(name)}: the grafted module differs from the patched one at "
                       + " ".join(f"{identity}.{pin}" for identity, pin in wrong[:5]))
    def described(identity, pin):
        if identity.startswith("gate{"):
            loads = identity[5:-1].split(",")
            return f"{pin} of the clock gate of {loads[0].split('$')[0]} and {len(loads) - 1} more"
        return f"{identity.split('$')[0]}.{pin}"
    return text, (f"{len(changed)} changed sinks ({', '.join(described(*sink) for sink in changed[:6])}"
                  f"{' ...' if len(changed) > 6 else ''}), {len(cone)} cells of their patched cones copied in, "
                  f"{len(swept)} start cells swept")


def splice(args):
    for path in [args.release, args.patched] + args.liberty:
        if not os.path.isfile(path):
            raise EcoError(f"missing input {path}")
    types = read_liberty(args.liberty)
    release = dict(netlist_chunks(args.release))
    patched = netlist_chunks(args.patched)
    changed = set(args.changed)
    flattened = sorted(changed - {rtl_module(name) for name, _ in patched})
    if flattened:
        raise EcoError(f"changed RTL modules {' '.join(flattened)} are flattened into others, so no module "
                       "can keep the start's synthesis")
    kept = grafted = 0
    with open(args.out, "w") as handle:
        for name, chunk in patched:
            if rtl_module(name) not in changed and name in release:
                handle.write(release[name])
                kept += 1
            elif name in release:
                text, reason = graft(name, release[name], chunk, types)
                print(f"eco_graft: {plain(name)}: " + ("start's synthesis kept, " if text else "patched synthesis, ")
                      + reason, flush=True)
                handle.write(text or chunk)
                grafted += 1 if text else 0
            else:
                handle.write(chunk)
    Netlist(args.out, args.top)
    print(f"eco_graft: {kept} of {len(patched)} modules keep the start's synthesis, {grafted} more with their "
          f"changed cones grafted in; {len(patched) - kept - grafted} come from the patched synthesis "
          f"({' '.join(sorted(changed))} changed)")


def main():
    parser = argparse.ArgumentParser(description="Splice a patched synthesis into the start's, "
                                     "grafting only the changed cones of changed modules")
    parser.add_argument("--release", required=True, help="the start's synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", nargs="*", default=[], help="RTL modules that the patch changes")
    parser.add_argument("--top", default="adwa_acq")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    splice(parser.parse_args())


if __name__ == "__main__":
    try:
        main()
    except (EcoError, NetlistError) as error:
        print(f"eco_graft: error: {error}", file=sys.stderr)
        sys.exit(1)
