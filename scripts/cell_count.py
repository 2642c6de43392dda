#!/usr/bin/env python3
# Cell count against the plan

import argparse
import os
import re
import sys

from netlist import Netlist, NetlistError

PLANNED_CELLS = 60000
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
MACRO = re.compile(r"^RM_IHPSG13_")

PREFIX = "cell_count:"


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def read_stat(path):
    """Cell counts by type from the whole-design section of a Yosys stat report."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("=== design hierarchy ===")
    if start < 0:
        raise ValueError("no design hierarchy section")
    section = text[start:]
    end = section.find("Chip area for top module")
    if end < 0:
        raise ValueError("no top module area line")
    section = section[:end]

    # The last table of the section lists the leaf cells of the whole design
    counts = {}
    total = None
    for line in section.splitlines():
        match = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
        if match:
            total = int(match.group(1))
            counts = {}
            continue
        match = re.match(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)$", line)
        if match and total is not None:
            counts[match.group(2)] = int(match.group(1))
    if total is None or not counts:
        raise ValueError("no cell table in the design hierarchy section")
    if sum(counts.values()) != total:
        raise ValueError(f"cell lines add up to {sum(counts.values())}, the total line says {total}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count the synthesized cells against the planned size.")
    parser.add_argument("netlist", help="synthesized gate-level netlist")
    parser.add_argument("--stat", help="Yosys stat report of the same netlist, to compare with")
    parser.add_argument("--top", default="adwa_acq")
    arguments = parser.parse_args()

    # Count the flattened netlist by cell type
    say(f"reading {arguments.netlist}")
    if not os.path.exists(arguments.netlist):
        say(f"FAIL no netlist {arguments.netlist}")
        return 1
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except NetlistError as error:
        say(f"FAIL {error}")
        return 1
    types = {}
    for cell in netlist.cells.values():
        types[cell["type"]] = types.get(cell["type"], 0) + 1
    unmapped = sorted(kind for kind in types if kind.startswith("$"))
    if unmapped:
        say("FAIL the netlist holds unmapped logic: " + ", ".join(unmapped))
        return 1

    # Compare with the synthesis report
    if arguments.stat:
        say(f"reading {arguments.stat}")
        try:
            reported = read_stat(arguments.stat)
        except (OSError, ValueError) as error:
            say(f"FAIL stat report {arguments.stat} unreadable: {error}")
            return 1
        differences = sorted(kind for kind in set(types) | set(reported)
                             if types.get(kind, 0) != reported.get(kind, 0))
        for kind in differences[:10]:
            say(f"  {kind}: {types.get(kind, 0)} in the netlist, {reported.get(kind, 0)} in the report")
        if differences:
            say(f"FAIL the netlist and the stat report differ on {len(differences)} cell types")
            return 1
        say(f"stat report agrees on all {len(types)} cell types")
    else:
        say("no stat report given, so the netlist count is not compared with one")

    # Sort into groups
    groups = {"logic": 0, "buffers": 0, "tie cells": 0, "macros": 0}
    for kind, count in types.items():
        if MACRO.match(kind):
            groups["macros"] += count
        elif BUFFER.match(kind):
            groups["buffers"] += count
        elif TIE.match(kind):
            groups["tie cells"] += count
        else:
            groups["logic"] += count
    total = groups["logic"] + groups["buffers"] + groups["tie cells"]
    for group in ("logic", "buffers", "tie cells"):
        say(f"  {group:10s} {groups[group]:8,d}")
    say(f"  {'total':10s} {total:8,d}  (planned {PLANNED_CELLS:,d}, {100.0 * total / PLANNED_CELLS:.0f}% of plan)")
    say(f"  {'macros':10s} {groups['macros']:8,d}  (not counted as cells)")

    if total > PLANNED_CELLS:
        say(f"FAIL {total:,d} cells, {total - PLANNED_CELLS:,d} over the planned {PLANNED_CELLS:,d}")
        return 1
    say(f"PASS {total:,d} cells, within the planned {PLANNED_CELLS:,d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
