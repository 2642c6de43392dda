#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib

# Floorplan targets of the specification
UTILIZATION = 0.54
DIE_UM = (2444.64, 1648.08)
LIMITS = os.path.join(os.path.dirname(__file__), "..", "signoff", "adwa_acq.limits.toml")
ASPECT = 1.5
HALO = 10.0
STRIP = 4 * 3.78
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
ORIENTATIONS = {"ws0": "R0", "ws1": "R0", "cg0": "MX", "cg1": "MX",
                "rep": "R0", "nc0": "R0", "nc1": "MX", "tw": "MX"}
WEST = ["ws0", "cg0", "rep"]
EAST = ["ws1", "cg1", "nc0", "nc1"]
PIN_SIDES = [
    ("north", ["replay_*", "replica_*", "compute_clk", "compute_rst_n"]),
    ("south", ["result_*", "reg_*", "irq", "fabric_clk", "fabric_rst_n", "scan_enable",
               "test_mode", "scan_in*", "scan_out*"]),
    ("west", ["capture_in_*"]),
    ("east", ["capture_out_*"]),
]
UNIT_REGIONS = [
    ("fft_region", "u_engine/fft/"),
    ("samples_region", "u_engine/samples/"),
    ("power_region", "u_engine/power/"),
    ("result_region", "u_result_port/"),
    ("scheduler_region", "u_scheduler/"),
]
CHAINS = {index: "compute_clk" for index in range(7)}
CHAINS[7] = "fabric_clk"

# Dump what the checks need from a database, after the edits of a test case
DUMP = r"""
read_db $::env(CHECK_ODB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set out [open $::env(CHECK_FACTS) w]
set block [ord::get_db_block]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set group [$inst getGroup]
  puts $out [list inst [$inst getName] [$master getName] [$master isBlock] [$inst getOrient] \
    [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [expr {$group eq "NULL" ? "" : [$group getName]}]]
}
foreach region [$block getRegions] {
  set line [list region [$region getName] [$region getRegionType]]
  foreach box [$region getBoundaries] {
    lappend line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $out $line
}
foreach net [$block getNets] {
  set line [list net [$net getName] [$net getSigType]]
  foreach iterm [$net getITerms] {
    lappend line [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]]
  }
  foreach bterm [$net getBTerms] {
    lappend line [list PORT [$bterm getName] [$bterm getIoType]]
  }
  puts $out $line
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      puts $out [list swire [$net getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[$decoder getLayer] ne "NULL"} {
        puts $out [list wire [$net getName] [[$decoder getLayer] getName]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [list pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $out
"""


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, what, detail=""):
        status = "ok" if condition else "FAIL"
        print(f"check_floorplan: {status:4} {what}" + (f" ({detail})" if detail else ""))
        if not condition:
            self.failures.append(what)


def read_facts(odb, edit):
    if not os.path.exists(odb):
        sys.exit(f"check_floorplan: FAIL no database {odb}")
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        facts_file = os.path.join(folder, "facts.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, CHECK_ODB=odb, CHECK_FACTS=facts_file,
                           CHECK_EDIT=os.path.abspath(edit) if edit else "")
        print(f"check_floorplan: reading {odb}" + (f" with {edit}" if edit else ""))
        run = subprocess.run(["openroad", "-exit", "-no_init", script], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode != 0 or not os.path.exists(facts_file):
            print(run.stdout[-3000:])
            sys.exit("check_floorplan: FAIL the database could not be read")
        facts = {"inst": {}, "net": {}, "swire": [], "wire": set(), "pin": [], "region": {}}
        with open(facts_file) as handle:
            for line in handle:
                kind, rest = line.split(" ", 1)
                if kind in ("dbu", "die", "core"):
                    values = [int(value) for value in rest.split()]
                    facts[kind] = values[0] if kind == "dbu" else values
                    continue
                fields = tcl_list(rest)
                if kind == "inst":
                    name, master, block, orient, status = fields[:5]
                    facts["inst"][name] = {"master": master, "block": block == "1", "orient": orient,
                                           "status": status, "box": [int(v) for v in fields[5:9]],
                                           "group": fields[9] if len(fields) > 9 else ""}
                elif kind == "region":
                    facts["region"][fields[0]] = {"type": fields[1],
                                                  "boxes": [[int(v) for v in box.split()] for box in fields[2:]]}
                elif kind == "net":
                    facts["net"][fields[0]] = {"type": fields[1],
                                               "terms": [tcl_list(term) for term in fields[2:]]}
                elif kind == "swire":
                    facts["swire"].append((fields[0], fields[1], [int(v) for v in fields[2:6]]))
                elif kind == "wire":
                    facts["wire"].add((fields[0], fields[1]))
                elif kind == "pin":
                    facts["pin"].append((fields[0], fields[1], fields[2], [int(v) for v in fields[3:7]]))
                else:
                    sys.exit(f"check_floorplan: FAIL unparsed line: {line.strip()}")
    return facts


def tcl_list(text):
    """Split a Tcl list, braces and backslashes as Tcl writes them."""
    items = []
    index = 0
    text = text.strip()
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1 if text[index] != "\\" else 2
            items.append(re.sub(r"\\(.)", r"\1", text[start:index]))
    return items


def wrapper_of(name):
    for wrapper in ORIENTATIONS:
        if re.search(rf"(^|[/.]){wrapper}[/.]", name):
            return wrapper
    return None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def die_area_limit():
    with open(LIMITS, "rb") as limits:
        goals = tomllib.load(limits).get("goal", [])
    for goal in goals:
        if goal.get("figure") == "die_area_um2":
            return goal["max"]
    raise SystemExit("check_floorplan: no die_area_um2 goal in " + LIMITS)


def check_outline(check, facts, start):
    dbu = facts["dbu"]
    core = facts["core"]
    die = facts["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    check.expect(abs(die_width - DIE_UM[0]) < 0.005 and abs(die_height - DIE_UM[1]) < 0.005,
                 f"die {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um, fixed at RTL freeze",
                 f"{die_width:.2f} x {die_height:.2f} um")
    limit = die_area_limit()
    check.expect(die_width * die_height <= limit, f"die area at most {limit:,} um2",
                 f"{die_width * die_height:,.0f} um2")
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    check.expect(abs(width / height - ASPECT) < 0.01, "core aspect ratio 1.5 to 1",
                 f"{width:.2f} x {height:.2f} um")
    used = sum(area(inst["box"]) for inst in start["inst"].values())
    utilization = used / area(start["core"])
    check.expect(abs(utilization - UTILIZATION) < 0.005,
                 "starting utilization 54%, cells and macros over the core", f"{100 * utilization:.1f}%")
    placed = sum(area(inst["box"]) for inst in facts["inst"].values()
                 if not re.match(r"sg13g2_(fill|decap)", inst["master"]))
    print(f"check_floorplan: note placed utilization {100 * placed / area(core):.1f}%")
    unplaced = [name for name, inst in facts["inst"].items() if inst["status"] in ("NONE", "UNPLACED")]
    check.expect(not unplaced, "every instance placed", f"{len(unplaced)} unplaced")


def check_macros(check, facts):
    dbu = facts["dbu"]
    core = facts["core"]
    macros = {}
    for name, inst in facts["inst"].items():
        if inst["block"]:
            macros[wrapper_of(name)] = (name, inst)
    check.expect(sorted(macros) == sorted(ORIENTATIONS), "eight SRAMs, one in each wrapper",
                 ", ".join(sorted(str(key) for key in macros)))
    for wrapper, orient in ORIENTATIONS.items():
        if wrapper not in macros:
            continue
        name, inst = macros[wrapper]
        box = inst["box"]
        check.expect(inst["orient"] == orient, f"{wrapper} orientation {orient}", inst["orient"])
        check.expect(inst["status"] in ("FIRM", "LOCKED", "COVER"), f"{wrapper} fixed", inst["status"])
        if wrapper in WEST:
            check.expect(box[0] == core[0], f"{wrapper} flush with the west core edge")
        if wrapper in EAST:
            check.expect(box[2] == core[2], f"{wrapper} flush with the east core edge")
    if all(wrapper in macros for wrapper in ORIENTATIONS):
        box = {wrapper: macros[wrapper][1]["box"] for wrapper in macros}
        check.expect(box["ws0"][3] == core[3] and box["ws1"][3] == core[3], "row 1 flush with the north core edge")
        check.expect(box["nc1"][1] == core[1], "row 4 flush with the south core edge")
        check.expect(box["ws0"][1] > box["cg0"][3] > box["cg0"][1] > box["rep"][3] > box["rep"][1],
                     "west rows 1 to 3 in order from north")
        check.expect(box["ws1"][1] > box["cg1"][3] > box["cg1"][1] > box["nc0"][3] > box["nc0"][1] > box["nc1"][3],
                     "east rows 1 to 4 in order from north")
        check.expect(box["cg0"][1] == box["cg1"][1] and box["rep"][3] == box["nc0"][3],
                     "rows 2 and 3 level on both edges")
        middle = (core[0] + core[2]) / 2
        check.expect(box["tw"][0] > box["ws0"][2] and box["tw"][2] < box["ws1"][0]
                     and abs((box["tw"][0] + box["tw"][2]) / 2 - middle) < 2 * dbu,
                     "tw centred in the centre column")
        west_row4 = [core[0], core[1], box["ws0"][2], box["rep"][1]]
        check.expect(not any(overlap(macro[1]["box"], west_row4) for macro in macros.values()),
                     "west row 4 free of SRAMs for the slot table")

    # Keep-outs
    halo = int(HALO * dbu) - 1
    intruders = []
    for name, inst in facts["inst"].items():
        if inst["block"]:
            continue
        for macro_name, macro in macros.values():
            grown = [macro["box"][0] - halo, macro["box"][1] - halo, macro["box"][2] + halo, macro["box"][3] + halo]
            if overlap(inst["box"], grown):
                intruders.append(name)
    check.expect(not intruders, f"no cell within the {HALO:.0f} um keep-out of an SRAM",
                 f"{len(intruders)} inside, first {intruders[:3]}" if intruders else "")
    return macros


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_capture_strips(check, facts, macros):
    dbu = facts["dbu"]
    insts = facts["inst"]
    loads = {}
    outputs = {}
    for net_name, net in facts["net"].items():
        for term in net["terms"]:
            if term[0] == "PORT":
                continue
            if term[2] == "INPUT":
                loads.setdefault(net_name, []).append(term[0])
            else:
                outputs.setdefault(term[0], []).append(net_name)
    reach = (HALO + STRIP) * dbu + 1
    for wrapper, (name, macro) in sorted(macros.items()):
        box = macro["box"]
        pin_edge = box[3] if macro["orient"] == "MX" else box[1]

        # Find the first registers that the read data reach, through the enable logic
        front = {net_name for net_name, net in facts["net"].items()
                 if any(term[0] == name and term[1].startswith("A_DOUT") for term in net["terms"])}
        registers = set()
        for _ in range(4):
            cells = {cell for net_name in front for cell in loads.get(net_name, []) if cell != name}
            registers |= {cell for cell in cells if insts[cell]["master"].startswith("sg13g2_sdf")}
            front = {net_name for cell in cells - registers for net_name in outputs.get(cell, [])}
        far = [register for register in registers
               if min(abs(insts[register]["box"][1] - pin_edge),
                      abs(insts[register]["box"][3] - pin_edge)) > reach]
        check.expect(registers and not far, f"{wrapper} read-capture registers along its pin edge",
                     f"{len(registers)} registers, {len(far)} farther than {reach / dbu:.1f} um")


def unit_bands(facts, macros):
    """Each fence's band: the box it must lie in, and the edges it must reach."""
    dbu = facts["dbu"]
    core = facts["core"]
    halo = int(HALO * dbu)
    box = {wrapper: macros[wrapper][1]["box"] for wrapper in macros}
    centre_x0 = box["ws0"][2] + halo
    centre_x1 = box["ws1"][0] - halo
    return {
        "fft_region": ("band A, from the ws0 and cg0 pin edges to the ws1 and cg1 pin edges",
                       [core[0], box["cg0"][3] + halo, core[2], box["ws0"][1] - halo],
                       lambda b: b[0] <= box["ws0"][0] and b[2] >= box["ws1"][2]),
        "samples_region": ("centre column above tw, on the north edge",
                           [centre_x0, box["tw"][3] + halo, centre_x1, core[3]],
                           lambda b: b[3] == core[3]),
        "result_region": ("centre column, on the south edge",
                          [centre_x0, core[1], centre_x1, box["rep"][1] - halo],
                          lambda b: b[1] == core[1]),
        "scheduler_region": ("west row 4 and band B west, on the south edge",
                             [core[0], core[1], (core[0] + core[2]) // 2, box["rep"][1] - halo],
                             lambda b: b[0] == core[0] and b[1] == core[1] and b[2] >= box["rep"][2]),
        "power_region": ("band B, from the centre column to the nc0 and nc1 pin edges",
                         [centre_x0, box["nc1"][3] + halo, core[2], box["nc0"][1] - halo],
                         lambda b: b[0] < box["nc0"][0] and b[2] >= box["nc0"][2]),
    }


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def check_regions(check, facts, macros):
    dbu = facts["dbu"]
    regions = facts["region"]
    if not all(wrapper in macros for wrapper in ORIENTATIONS):
        check.expect(False, "unit fences", "SRAMs missing, bands unknown")
        return
    bands = unit_bands(facts, macros)
    for name, prefix in UNIT_REGIONS:
        region = regions.get(name)
        check.expect(region is not None and len(region["boxes"]) == 1 and region["type"] == "EXCLUSIVE",
                     f"{name} present, one fence box",
                     "missing" if region is None else f"{region['type']}, {len(region['boxes'])} boxes")
        if region is None or not region["boxes"]:
            continue
        box = region["boxes"][0]
        text, band, reaches = bands[name]
        microns = " ".join(f"{value / dbu:.2f}" for value in box)
        check.expect(inside(box, band) and reaches(box), f"{name} in {text}", f"box {microns} um")
        cells = [cell for cell_name, cell in facts["inst"].items()
                 if cell_name.startswith(prefix) and not cell["group"].endswith("_capture")]
        # Repair buffers take the unit's name but join the fence only where they stand in it
        members = [cell for cell in cells if cell["group"] == name]
        outside = [cell for cell in members if not inside(cell["box"], box)]
        stray = [cell for cell in cells if cell["group"] != name
                 and not re.match(r"sg13g2_(buf|inv|dlygate)", cell["master"])]
        buffers = len(cells) - len(members) - len(stray)
        check.expect(members and not outside and not stray, f"{prefix.rstrip('/')} cells inside {name}",
                     f"{len(members)} cells" + (f", {len(outside)} outside" if outside else "")
                     + (f", {len(stray)} logic cells not in the fence" if stray else "")
                     + (f", {buffers} repair buffers outside" if buffers else ""))

    # Keep fences off the SRAM keep-outs and apart from each other
    halo = int(HALO * dbu) - 1
    boxes = [(name, box) for name, region in regions.items() for box in region["boxes"]]
    grown = [[m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo]
             for _, m in macros.values()]
    over_macro = [name for name, box in boxes if any(overlap(box, keep_out) for keep_out in grown)]
    check.expect(not over_macro, "no region over an SRAM or its keep-out", ", ".join(sorted(set(over_macro))))
    crossing = [f"{a} and {b}" for index, (a, box_a) in enumerate(boxes)
                for b, box_b in boxes[index + 1:] if overlap(box_a, box_b)]
    check.expect(not crossing, "regions apart", ", ".join(crossing[:3]))


def check_pins(check, facts, macros):
    die = facts["die"]
    sides = {}
    layers = set()
    for name, kind, layer, box in facts["pin"]:
        if kind in ("POWER", "GROUND"):
            continue
        layers.add(layer)
        if box[3] == die[3]:
            sides[name] = "north"
        elif box[1] == die[1]:
            sides[name] = "south"
        elif box[0] == die[0]:
            sides[name] = "west"
        elif box[2] == die[2]:
            sides[name] = "east"
        else:
            sides[name] = "inside"
    for side, patterns in PIN_SIDES:
        names = [name for name in sides if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = [name for name in names if sides[name] != side]
        check.expect(names and not wrong, f"{side} pins on the {side} edge",
                     f"{len(names)} pins" + (f", {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))
    if "cg0" in macros and "rep" in macros:
        bottom = macros["rep"][1]["box"][3]
        top = macros["cg0"][1]["box"][1]
        outside = [name for name, kind, layer, box in facts["pin"]
                   if name.startswith("capture_") and not (bottom <= box[1] and box[3] <= top)]
        check.expect(not outside, "capture pins in the corridor between rows 2 and 3",
                     f"{len(outside)} outside" if outside else "")
    extra = layers - set(SIGNAL_LAYERS)
    check.expect(not extra, "signal pins on Metal1 to Metal5", ", ".join(sorted(layers)))


def check_layers(check, facts, macros, flow_settings):
    text = open(flow_settings).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text)
    check.expect(bool(match), f"signal routing layers set in {flow_settings}")
    if match:
        low, high = match.groups()
        check.expect(low in SIGNAL_LAYERS and high == "Metal5",
                     "signals route within Metal1 to Metal5", f"{low} to {high}")
    above = {layer for net, layer in facts["wire"] if layer not in SIGNAL_LAYERS}
    check.expect(not above, "no signal wire above Metal5", ", ".join(sorted(above)))


def check_grid(check, facts, macros):
    dbu = facts["dbu"]
    layers = {layer for net, layer, box in facts["swire"]}
    check.expect(layers == GRID_LAYERS, "grid on Metal1 followpins, Metal5 and TopMetal1",
                 ", ".join(sorted(layers)))
    check.expect("TopMetal2" not in layers, "nothing on TopMetal2")
    boxes = [macro["box"] for name, macro in macros.values()]
    stripes = [box for net, layer, box in facts["swire"]
               if layer == "Metal5" and max(box[2] - box[0], box[3] - box[1]) > 20 * dbu]
    stray = [box for box in stripes
             if not any(box[0] >= m[0] - dbu and box[2] <= m[2] + dbu
                         and box[1] >= m[1] - dbu and box[3] <= m[3] + dbu for m in boxes)]
    check.expect(stripes and not stray, "Metal5 stripes only over the SRAMs",
                 f"{len(stripes)} stripes" + (f", {len(stray)} elsewhere" if stray else ""))
    for net in ("VDD", "VSS"):
        pins = [layer for name, kind, layer, box in facts["pin"] if name == net]
        check.expect(pins and set(pins) == {"TopMetal1"}, f"{net} block pins are TopMetal1 stripes",
                     f"{len(pins)} pins on {', '.join(sorted(set(pins)))}")


def check_chains(check, facts):
    nets = facts["net"]
    insts = facts["inst"]
    loads = {}
    drivers = {}
    for name, net in nets.items():
        for term in net["terms"]:
            if (term[0] == "PORT") == (term[2] == "INPUT"):
                drivers[name] = term
            else:
                loads.setdefault(name, []).append(term)
    pin_net = {}
    for name, net in nets.items():
        for term in net["terms"]:
            pin_net[(term[0], term[1])] = name

    def follow(net):
        """Loads reached through buffers and inverters."""
        found = []
        for term in loads.get(net, []):
            if term[0] != "PORT" and re.match(r"sg13g2_(buf|inv|dlygate)", insts[term[0]]["master"]):
                found += follow(pin_net.get((term[0], "X" if "buf" in insts[term[0]]["master"] or
                                             "dlygate" in insts[term[0]]["master"] else "Y"), ""))
            else:
                found.append(term)
        return found

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PORT":
                return driver[1]
            master = insts[driver[0]]["master"]
            net = pin_net.get((driver[0], "CLK" if "gcp" in master else "A"))
        return None

    scan_flops = {name for name, inst in insts.items() if inst["master"].startswith("sg13g2_sdf")}
    seen = set()
    for index, clock in CHAINS.items():
        net = pin_net.get(("PORT", f"scan_in[{index}]"))
        chain = []
        ends = False
        while net is not None and len(chain) <= len(scan_flops):
            nexts = [term for term in follow(net) if term[1] == "SCD" or term[0] == "PORT"]
            if any(term[0] == "PORT" and term[1] == f"scan_out[{index}]" for term in nexts):
                ends = True
                break
            flops = [term for term in nexts if term[1] == "SCD"]
            if len(flops) != 1:
                break
            chain.append(flops[0][0])
            net = pin_net.get((flops[0][0], "Q"))
        clocks = {clock_of(flop) for flop in chain}
        tail_stage = bool(chain) and re.search(r"(^|[/.])first_stage", chain[-1])
        check.expect(ends and chain and clocks == {clock} and not tail_stage,
                     f"chain {index} from scan_in[{index}] to scan_out[{index}] on {clock}",
                     f"{len(chain)} flops, clocks {sorted(str(c) for c in clocks)}"
                     + ("" if ends else ", broken") + (", ends on a synchronizer's first stage" if tail_stage else ""))
        seen.update(chain)
    missing = scan_flops - seen
    check.expect(not missing, "every scan flop on a chain", f"{len(missing)} left out" if missing else "")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--odb", default="build/flow/7_detail_place.odb")
    parser.add_argument("--start", default="build/flow/2_floorplan.odb", help="floorplan database")
    parser.add_argument("--settings", default="flow/load.tcl", help="flow file that sets the routing layers")
    parser.add_argument("--regions", type=int, choices=(0, 1), default=0,
                        help="1 when the flow placed the units in fences (ADWA_REGIONS)")
    parser.add_argument("--edit", help="Tcl edits applied to the database before checking (a test case)")
    arguments = parser.parse_args()

    check = Check()
    facts = read_facts(arguments.odb, arguments.edit)
    start = read_facts(arguments.start, None)
    check_outline(check, facts, start)
    macros = check_macros(check, facts)
    check_capture_strips(check, facts, macros)
    if arguments.regions:
        check_regions(check, facts, macros)
    else:
        fenced = [name for name, _ in UNIT_REGIONS if name in facts["region"]]
        check.expect(not fenced, "no unit fences, as ADWA_REGIONS=0 asks", ", ".join(fenced))
    check_pins(check, facts, macros)
    check_layers(check, facts, macros, arguments.settings)
    check_grid(check, facts, macros)
    check_chains(check, facts)

    if check.failures:
        print(f"check_floorplan: FAIL, {len(check.failures)} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
