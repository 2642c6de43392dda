#!/usr/bin/env python3
# Power by unit and by part

import argparse
import os
import re
import subprocess
import sys

RUNS = ["idle", "partial", "workload"]

# Parts inside the ratio, then the two that the ratio leaves out, with short column names
PARTS = [
    "compute clock tree, ungated",
    "fabric clock tree, ungated",
    "gated clock nets",
    "registers",
    "combinational data",
    "leakage",
]
OUTSIDE = ["SRAMs", "capture path"]
COLUMNS = {
    "compute clock tree, ungated": "compute tree",
    "fabric clock tree, ungated": "fabric tree",
    "gated clock nets": "gated nets",
    "registers": "registers",
    "combinational data": "logic",
    "leakage": "leakage",
    "SRAMs": "SRAMs",
    "capture path": "capture",
}

# The clock-tree builder names the buffers that it adds to balance latency
DELAY_BUFFER = re.compile(r"(^|/)delaybuf_\d+_")

CORNERS = {
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


class BreakdownError(Exception):
    pass


def say(text):
    sys.stdout.write(f"power-breakdown: {text}\n")
    sys.stdout.flush()


def liberty_files(corner):
    cell_lib, sram_corner = CORNERS[corner]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_libs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    files = [os.path.join(platform, "lib", f"{cell_lib}.lib")]
    files += [os.path.join(sram_libs, f"{name}_{sram_corner}.lib") for name in SRAMS]
    for path in files:
        if not os.path.isfile(path):
            raise BreakdownError(f"Liberty {path} is missing")
    return files


# Dump the clock network of the database
def read_clock_network(args, folder):
    clocks = os.path.join(folder, "clock_network.tsv")
    log = os.path.join(folder, "clock_network.log")
    env = dict(os.environ, POWER_ODB=os.path.abspath(args.odb), POWER_CLOCKS=os.path.abspath(clocks),
               POWER_LIBERTY=" ".join(liberty_files(args.corner)))
    say(f"walking the clock network of {args.odb} ({log})")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                                 os.path.abspath("scripts/clock_network.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(clocks):
        raise BreakdownError(f"OpenROAD could not walk the clock network (see {log})")

    nets = {}
    loads = {}
    with open(clocks) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                _, clock, net, driver = fields
                nets[net] = (clock, driver)
                loads.setdefault(net, [])
            elif fields[0] == "load":
                _, clock, net, inst, master, pin, kind = fields
                loads.setdefault(net, []).append((inst, master, pin, kind))
    if not any(driver == "port:compute_clk" for _, driver in nets.values()):
        raise BreakdownError(f"no compute_clk root in {clocks}")
    return nets, loads


# Give each clock cell its role, from the clock port down
# A repeater or a gate is ungated when no clock gate stands between it and the port.
# Cells behind a gate remember the nearest gate, which names their unit.
def classify_clock_cells(nets, loads):
    outputs = {}
    for net, (_, driver) in nets.items():
        outputs.setdefault(driver, []).append(net)

    roles = {}
    pending = [(net, clock, None) for net, (clock, driver) in nets.items() if driver.startswith("port:")]
    while pending:
        net, clock, gate = pending.pop()
        for inst, _, pin, kind in loads.get(net, []):
            if inst in roles:
                continue
            if kind == "repeater":
                roles[inst] = ("repeater", clock, gate)
                pending += [(child, clock, gate) for child in outputs.get(inst, [])]
            elif kind == "gate" and pin == "CLK":
                roles[inst] = ("gate", clock, gate)
                pending += [(child, clock, inst) for child in outputs.get(inst, [])]
            elif kind in ("register", "macro"):
                roles[inst] = (kind, clock, gate)
    return roles


def unit_of(name):
    path = name.split("/")
    if len(path) == 1:
        return "top level"
    if path[0] == "u_engine" and len(path) > 2:
        return "/".join(path[:2])
    return path[0]


# Split one instance's power into parts, and name its unit
def split(name, group, internal, switching, leakage, roles):
    if group == "macro":
        return unit_of(name), [("SRAMs", internal + switching + leakage)]
    if group == "capture":
        return "u_capture_pipe", [("capture path", internal + switching + leakage)]
    role, clock, gate = roles.get(name, (None, None, None))
    active = internal + switching
    if role == "repeater" and gate is None:
        part = "compute clock tree, ungated" if clock == "compute_clk" else "fabric clock tree, ungated"
        return f"clock trunk, {clock}", [(part, active), ("leakage", leakage)]
    if role == "repeater":
        return unit_of(gate), [("gated clock nets", active), ("leakage", leakage)]

    # A gate's internal power follows the clock on its CLK pin, its output net is gated
    if role == "gate":
        if gate is None:
            tree = "compute clock tree, ungated" if clock == "compute_clk" else "fabric clock tree, ungated"
        else:
            tree = "gated clock nets"
        return unit_of(name), [(tree, internal), ("gated clock nets", switching), ("leakage", leakage)]
    if role == "register":
        return unit_of(name), [("registers", active), ("leakage", leakage)]
    return unit_of(name), [("combinational data", active), ("leakage", leakage)]


def read_run(path, run, roles):
    if not os.path.isfile(path):
        raise BreakdownError(f"{run}: no per-instance power {path} (run make power-ratio first)")
    parts = {}
    units = {}
    matrix = {}
    delays = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("annotation "):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] != "inst":
                raise BreakdownError(f"{run}: unreadable line in {path}: {line.strip()}")
            _, name, _, group, internal, switching, leakage = fields
            unit, shares = split(name, group, float(internal), float(switching), float(leakage), roles)
            if group == "cell" and DELAY_BUFFER.search(name) and roles.get(name, ("",))[0] == "repeater":
                side = "ungated" if roles[name][2] is None else "behind gates"
                count, power = delays.get((roles[name][1], side), (0, 0.0))
                delays[(roles[name][1], side)] = (count + 1, power + float(internal) + float(switching))
            for part, power in shares:
                parts[part] = parts.get(part, 0.0) + power
                units[unit] = units.get(unit, 0.0) + power
                matrix[(unit, part)] = matrix.get((unit, part), 0.0) + power
    return {"parts": parts, "units": units, "matrix": matrix, "delays": delays}


def structure(roles):
    lines = []
    for clock in ("compute_clk", "fabric_clk"):
        repeaters = sum(1 for role, owner, gate in roles.values() if owner == clock and role == "repeater" and gate is None)
        gates = sum(1 for role, owner, gate in roles.values() if owner == clock and role == "gate" and gate is None)
        registers = sum(1 for role, owner, gate in roles.values() if owner == clock and role == "register" and gate is None)
        behind = sum(1 for role, owner, gate in roles.values() if owner == clock and role == "repeater" and gate)
        nested = sum(1 for role, owner, gate in roles.values() if owner == clock and role == "gate" and gate)
        lines.append(f"{clock}: {repeaters} tree cells ahead of any gate feed {gates} clock gates and {registers} "
                     f"registers, {behind} tree cells and {nested} more gates sit behind gates")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of each run by unit and by part")
    parser.add_argument("--odb", required=True, help="database that the power was reported on")
    parser.add_argument("--power", default="build/power/power", help="folder with each run's per-instance power")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.odb):
            raise BreakdownError(f"database {args.odb} is missing")
        for run in RUNS:
            if not os.path.isfile(os.path.join(args.power, f"{run}.tsv")):
                raise BreakdownError(f"{run}: no per-instance power in {args.power} (run make power-ratio first)")
        nets, loads = read_clock_network(args, args.power)
        roles = classify_clock_cells(nets, loads)
        results = {}
        for run in RUNS:
            say(f"{run}: splitting {os.path.join(args.power, run + '.tsv')}")
            results[run] = read_run(os.path.join(args.power, f"{run}.tsv"), run, roles)
    except (BreakdownError, OSError, KeyError, ValueError) as error:
        print(f"power-breakdown: error: {error}", flush=True)
        return 2

    lines = [f"database {args.odb}, per-instance power from {args.power}, corner {args.corner}"]
    lines += structure(roles)

    # Parts
    lines.append("")
    lines.append("Power by part (mW)")
    lines.append(f"{'part':<30} " + " ".join(f"{run:>10}" for run in RUNS))
    for part in PARTS:
        lines.append(f"{part:<30} " + " ".join(f"{1e3 * results[run]['parts'].get(part, 0.0):>10.3f}" for run in RUNS))
    lines.append(f"{'sum, standard cells':<30} " + " ".join(
        f"{1e3 * sum(results[run]['parts'].get(part, 0.0) for part in PARTS):>10.3f}" for run in RUNS))
    for part in OUTSIDE:
        lines.append(f"{part + ' (outside the ratio)':<30} " + " ".join(
            f"{1e3 * results[run]['parts'].get(part, 0.0):>10.3f}" for run in RUNS))

    # Latency-balancing buffers, which the clock parts above include
    lines.append("")
    lines.append("Delay buffers of the clock-tree builder, within the clock parts above (mW)")
    lines.append(f"{'clock and side':<30} {'buffers':>7} " + " ".join(f"{run:>10}" for run in RUNS))
    for key in sorted(results["workload"]["delays"]):
        count = results["workload"]["delays"][key][0]
        lines.append(f"{key[0] + ', ' + key[1]:<30} {count:>7} " + " ".join(
            f"{1e3 * results[run]['delays'].get(key, (0, 0.0))[1]:>10.3f}" for run in RUNS))

    # Units, largest first at full load, and each unit's parts
    full = results["workload"]["units"]
    units = sorted(full, key=lambda unit: -full[unit])
    lines.append("")
    lines.append("Power by unit, SRAMs and the capture path included (mW)")
    lines.append(f"{'unit':<30} " + " ".join(f"{run:>10}" for run in RUNS))
    for unit in units:
        lines.append(f"{unit:<30} " + " ".join(f"{1e3 * results[run]['units'].get(unit, 0.0):>10.3f}" for run in RUNS))
    for run in RUNS:
        lines.append("")
        lines.append(f"{run}: power by unit and part (mW)")
        columns = PARTS + OUTSIDE
        lines.append(f"{'unit':<30} " + " ".join(f"{COLUMNS[part]:>12}" for part in columns))
        for unit in units:
            lines.append(f"{unit:<30} " + " ".join(
                f"{1e3 * results[run]['matrix'].get((unit, part), 0.0):>12.3f}" for part in columns))

    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    report = os.path.join(args.power, "breakdown.txt")
    with open(report, "w") as handle:
        handle.write(text)
    say(f"wrote {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
