#!/usr/bin/env python3
# Clock-gate share of the flops

import argparse
import os
import re
import sys

from netlist import Netlist, NetlistError

TARGET_PCT = 90.0
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE_HIGH = "sg13g2_tiehi"

# The capture path forwards the passing bus and is left out of power, so of the share too
EXCLUDED = ("u_capture_pipe/",)

PREFIX = "clock_gate_share:"


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def held_open(netlist, gate):
    """A gate whose enable is tied high passes every edge, so it gates nothing."""
    bit = netlist.pin(gate, "GATE")
    if bit == "1":
        return True
    driver = netlist.drivers.get(bit)
    return driver is not None and driver[0] is not None and netlist.kind(driver[0]) == TIE_HIGH


def trace_clock(netlist, bit, memo):
    """Follow a clock pin's net back to a port; return (root, gates on the way, open gates)."""
    path = []
    while True:
        if bit in memo:
            root, gates, opened = memo[bit]
            break
        path.append(bit)
        if bit in ("0", "1", "x", "z", None):
            root, gates, opened = f"constant {bit}", (), ()
            break
        driver = netlist.drivers.get(bit)
        if driver is None:
            root, gates, opened = "undriven", (), ()
            break
        cell, pin = driver
        if cell is None:
            root, gates, opened = pin, (), ()
            break
        kind = netlist.kind(cell)
        if BUFFER.match(kind) or INVERTER.match(kind):
            bit = netlist.pin(cell, "A")
            continue
        if GATE.match(kind) and pin == "GCLK":
            root, gates, opened = trace_clock(netlist, netlist.pin(cell, "CLK"), memo)
            gates = gates + (cell,)
            if held_open(netlist, cell):
                opened = opened + (cell,)
            break
        root, gates, opened = f"{kind} {cell}", (), ()
        break
    for step in path:
        memo[step] = (root, gates, opened)
    return root, gates, opened


def register_of(name):
    """Module path and register name of a flop, without its bit index and mapping suffix."""
    module, _, leaf = name.rpartition("/")
    leaf = re.sub(r"\$_.*$", "", leaf)
    leaf = re.sub(r"\[\d+\]$", "", leaf)
    return module or "(top)", leaf


def measure(path, top, show):
    say(f"reading {path}")
    if not os.path.exists(path):
        say(f"FAIL no netlist {path}")
        return None
    try:
        netlist = Netlist(path, top)
    except NetlistError as error:
        say(f"FAIL {error}")
        return None

    flops = sorted(name for name, cell in netlist.cells.items() if FLOP.match(cell["type"]))
    excluded = [name for name in flops if name.startswith(EXCLUDED)]
    counted = [name for name in flops if not name.startswith(EXCLUDED)]
    gates = [name for name, cell in netlist.cells.items() if GATE.match(cell["type"])]
    say(f"{len(flops)} flops, {len(gates)} clock gates, {len(excluded)} capture-path flops left out")
    if not excluded:
        say("FAIL no flop matches the capture path " + ", ".join(EXCLUDED))
        return None

    # Trace each flop's clock to its port
    memo = {}
    gated = []
    ungated = []
    opened = []
    unresolved = []
    roots = {}
    for name in counted:
        root, through, open_gates = trace_clock(netlist, netlist.pin(name, "CLK"), memo)
        roots[root] = roots.get(root, 0) + 1
        if not re.match(r"^(compute_clk|fabric_clk)\[0\]$", root):
            unresolved.append((name, root))
        elif len(through) > len(open_gates):
            gated.append(name)
        elif through:
            opened.append((name, open_gates[-1]))
        else:
            ungated.append(name)
    say("clock roots: " + ", ".join(f"{root.replace('[0]', '')} {count}"
                                    for root, count in sorted(roots.items())))
    if unresolved:
        for name, root in unresolved[:10]:
            say(f"FAIL clock of {name} comes from {root}, not a clock port")
        return None

    share = 100.0 * len(gated) / len(counted)
    say(f"{len(gated)} of {len(counted)} flops behind clock gates ({share:.1f}%), "
        f"{len(ungated)} on a free clock, {len(opened)} behind a gate tied open")

    # List the ungated flops by module, then by register
    modules = {}
    for name in ungated + [name for name, _ in opened]:
        module, register = register_of(name)
        modules.setdefault(module, {}).setdefault(register, 0)
        modules[module][register] += 1
    if modules:
        say("ungated flops by module:")
        for module, registers in sorted(modules.items(), key=lambda item: -sum(item[1].values()))[:show]:
            largest = sorted(registers.items(), key=lambda item: -item[1])
            listed = ", ".join(f"{register} {count}" for register, count in largest[:4])
            more = f", {len(largest) - 4} more" if len(largest) > 4 else ""
            say(f"  {sum(registers.values()):6d}  {module}: {listed}{more}")
    for name, gate in opened[:5]:
        say(f"  {name} is behind {gate}, whose enable is tied high")
    return share


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates, capture path left out.")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists")
    parser.add_argument("--top", default="adwa_acq")
    parser.add_argument("--show", type=int, default=12, help="modules listed with ungated flops")
    arguments = parser.parse_args()

    verdicts = []
    failed = False
    for path in arguments.netlists:
        share = measure(path, arguments.top, arguments.show)
        if share is None:
            verdicts.append(f"{os.path.basename(path)} unreadable")
            failed = True
        else:
            verdicts.append(f"{os.path.basename(path)} {share:.1f}%")
            failed |= share < TARGET_PCT
    say(("FAIL" if failed else "PASS") + f" (target {TARGET_PCT:.0f}%): " + ", ".join(verdicts))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
