#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import re
import shutil
import subprocess
import sys

from netlist import Netlist, NetlistError, kit_file, liberty_files, run_yosys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
BUILD_SECONDS = 3600
RUN_SECONDS = 1200

PREFIX = "scan_shift:"


class CheckError(Exception):
    pass


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def forward(netlist, bit, inverted):
    """Scan data pins and ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(bit, inverted)]
    while pending:
        bit, inverted = pending.pop()
        for cell, pin in netlist.loads.get(bit, []):
            if cell is None:
                found.append(("port", pin, inverted))
                continue
            kind = netlist.kind(cell)
            if BUFFER.match(kind) and pin == "A":
                pending.append((netlist.pin(cell, "X"), inverted))
            elif INVERTER.match(kind) and pin == "A":
                pending.append((netlist.pin(cell, "Y"), not inverted))
            elif SCAN_FLOP.match(kind) and pin == "SCD":
                found.append(("flop", cell, inverted))
    return found


def trace_chain(netlist, index):
    """Flops of one chain in shift order, and whether scan_out sees the data inverted."""
    bit = netlist.port_bit("scan_in", index)
    starts = [(bit, False)]
    chain = []
    seen = set()
    while True:
        reached = []
        for start, inverted in starts:
            reached += forward(netlist, start, inverted)
        steps = [item for item in reached if item[0] == "flop" or item[1].startswith("scan_out[")]
        where = f"after {chain[-1]}" if chain else "at scan_in"
        if not steps:
            raise CheckError(f"chain {index} is broken {where}: no scan data pin or scan_out follows")
        if len(steps) > 1:
            raise CheckError(f"chain {index} forks {where}: " + ", ".join(item[1] for item in steps[:4]))
        kind, name, inverted = steps[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise CheckError(f"chain {index} ends on {name}")
            return chain, inverted
        if name in seen:
            raise CheckError(f"chain {index} loops back to {name}")
        seen.add(name)
        chain.append(name)
        starts = [(netlist.pin(name, "Q"), inverted)]
        if "Q_N" in netlist.cells[name]["connections"]:
            starts.append((netlist.pin(name, "Q_N"), not inverted))


def trace_chains(path, top):
    say(f"reading {path}")
    netlist = Netlist(path, top)
    count = len(netlist.ports.get("scan_in", {}).get("bits", []))
    if count == 0 or count != len(netlist.ports.get("scan_out", {}).get("bits", [])):
        raise CheckError("scan_in and scan_out are missing or differ in width")
    chains = []
    for index in range(count):
        flops, inverted = trace_chain(netlist, index)
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        say(f"chain {index}: {len(flops)} flops, {flops[0]} to {flops[-1]}"
            + (", inverted at scan_out" if inverted else ""))
        chains.append((flops, inverted))
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"])}
    chained = sum(len(flops) for flops, _ in chains)
    say(f"{chained} of {len(scan_flops)} scan flops on the {count} chains")
    if chained != len(scan_flops):
        raise CheckError(f"{len(scan_flops) - chained} scan flops are on no chain, so shift does not reach them")
    macros = sorted({cell["type"] for cell in netlist.cells.values() if cell["type"].startswith("RM_IHPSG13_")})
    return chains, macros


def read_case(path):
    case = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            key, _, value = line.partition(" ")
            if key not in ("chain", "position", "pin", "value"):
                raise CheckError(f"unknown line in {path}: {line}")
            case[key] = value.strip()
    if set(case) != {"chain", "position", "pin", "value"}:
        raise CheckError(f"{path} must give chain, position, pin and value")
    return case


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def apply_case(netlist_path, case_path, chains, work):
    """Tie one pin of one chain flop to a constant, in a copy of the netlist."""
    case = read_case(case_path)
    flops = chains[int(case["chain"])][0]
    position = {"first": 0, "middle": len(flops) // 2, "last": len(flops) - 1}.get(case["position"])
    if position is None:
        position = int(case["position"])
    flop = flops[position]
    with open(netlist_path) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(verilog_name(flop)) + r"\s*\(", text)
    if start is None:
        raise CheckError(f"instance {flop} not found in {netlist_path}")
    end = text.index(";", start.end())
    body = text[start.end():end]
    pattern = r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(case["pin"])
    edited, replaced = re.subn(pattern, f".{case['pin']}(1'b{case['value']})", body)
    if replaced != 1:
        raise CheckError(f"pin {case['pin']} of {flop} not found")
    copy = os.path.join(work, "edited_" + os.path.basename(netlist_path))
    with open(copy, "w") as handle:
        handle.write(text[:start.end()] + edited + text[end:])
    say(f"case {case_path}: {case['pin']} of {flop} (chain {case['chain']}, flop {position}) "
        f"tied to {case['value']} in {copy}")
    return copy


def build(netlist_path, macros, work):
    # Write the kit's cells as functional Verilog; the clock gates come from the project's model
    cells = os.path.join(work, "kit_cells.v")
    say(f"writing cell models from {liberty_files()[0]}")
    run_yosys(f"read_liberty -ignore_miss_func {liberty_files()[0]}; write_verilog -noattr {cells}",
              os.path.join(work, "kit_cells.log"))

    # Add the SRAMs' functional models
    memories = kit_file("libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for macro in macros:
        memories += kit_file(f"libs.ref/sg13g2_sram/verilog/{macro}.v")

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique",
               "-Mdir", objects, "-o", "scan_shift_sim",
               os.path.join(SCRIPTS, "scan_shift_tb.sv"), os.path.join(SCRIPTS, "clock_gate_cells.v"),
               cells] + memories + [netlist_path]
    say(f"building the simulation with Verilator in {objects}")
    log_path = os.path.join(work, "verilator.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"Verilator build ran past {BUILD_SECONDS} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            print(log.read()[-3000:])
        raise CheckError(f"Verilator build failed (log {log_path})")
    return os.path.join(objects, "scan_shift_sim")


def simulate(binary, cycles, seed, work):
    say(f"shifting {cycles} cycles (seed {seed})")
    log_path = os.path.join(work, "simulation.log")
    command = [binary, f"+cycles={cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    streams = {"SCAN_IN": {}, "SCAN_OUT": {}}
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan_shift_tb:"):
                    print(line.rstrip(), flush=True)
                    continue
                fields = line.split()
                if len(fields) == 3 and fields[0] in streams:
                    streams[fields[0]][int(fields[1])] = fields[2]
            process.wait(timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"simulation ran past {RUN_SECONDS} s (log {log_path})")
    if process.returncode != 0:
        raise CheckError(f"simulation exited with {process.returncode} (log {log_path})")
    return streams["SCAN_IN"], streams["SCAN_OUT"]


def arrival(stream_in, stream_out, inverted, delay):
    """Mismatches of scan_out against scan_in delayed by a number of cycles, and the first one."""
    flip = "1" if inverted else "0"
    mismatches = 0
    first = None
    for cycle in range(delay, len(stream_out)):
        expected = str(int(stream_in[cycle - delay]) ^ int(flip))
        if stream_out[cycle] != expected:
            mismatches += 1
            if first is None:
                first = cycle
    return mismatches, first


def compare(chains, stream_in, stream_out, cycles):
    misses = []
    for index, (flops, inverted) in enumerate(chains):
        length = len(flops)
        if index not in stream_in or index not in stream_out \
                or len(stream_in[index]) != cycles or len(stream_out[index]) != cycles:
            misses.append(f"chain {index} not reported")
            say(f"chain {index}: FAIL the simulation did not report its streams")
            continue
        mismatches, first = arrival(stream_in[index], stream_out[index], inverted, length)
        compared = cycles - length
        if mismatches == 0:
            say(f"chain {index}: ok, {compared} bits arrive after exactly {length} cycles")
            continue

        # Look for the delay at which the pattern does arrive, for the report
        found = None
        for delay in range(0, cycles - 2 * length):
            if arrival(stream_in[index], stream_out[index], inverted, delay)[0] == 0 \
                    or arrival(stream_in[index], stream_out[index], not inverted, delay)[0] == 0:
                found = delay
                break
        seen = f"the pattern arrives after {found} cycles" if found is not None else "no delay matches"
        say(f"chain {index}: FAIL {mismatches} of {compared} bits wrong, first in cycle {first}; "
            f"expected after {length} cycles, {seen}")
        misses.append(f"chain {index}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", default="build/flow/final/adwa_acq.v", help="netlist with scan stitched")
    parser.add_argument("--edit", help="test case that breaks a chain in a copy of the netlist")
    parser.add_argument("--work", default="build/checks/scan_shift", help="build folder")
    parser.add_argument("--top", default="adwa_acq")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        if not os.path.exists(arguments.netlist):
            raise CheckError(f"no netlist {arguments.netlist}")
        os.makedirs(arguments.work, exist_ok=True)

        # Trace the chains, on the edited copy when a case is given
        chains, macros = trace_chains(arguments.netlist, arguments.top)
        netlist_path = os.path.abspath(arguments.netlist)
        if arguments.edit:
            netlist_path = apply_case(netlist_path, arguments.edit, chains, arguments.work)
            chains, macros = trace_chains(netlist_path, arguments.top)

        # Shift a random pattern of at least twice the longest chain through every chain
        longest = max(len(flops) for flops, _ in chains)
        cycles = 3 * longest + 16
        binary = build(netlist_path, macros, arguments.work)
        stream_in, stream_out = simulate(binary, cycles, arguments.seed, arguments.work)
        misses = compare(chains, stream_in, stream_out, cycles)
    except (CheckError, NetlistError, OSError, ValueError, IndexError) as error:
        say(f"FAIL {error}")
        return 1

    lengths = "/".join(str(len(flops)) for flops, _ in chains)
    if misses:
        say(f"FAIL {len(misses)} of {len(chains)} chains miss: " + ", ".join(misses))
        return 1
    say(f"PASS {len(chains)} chains shift through exactly their length ({lengths} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
