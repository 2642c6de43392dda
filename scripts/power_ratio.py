#!/usr/bin/env python3
# Idle and partial-load power ratios

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

# Power targets of the specification, as shares of the workload's power
RUNS = ["idle", "partial", "workload"]
FULL_RUN = "workload"
LIMITS = {"idle": 0.15, "partial": 0.45}

# Share of the block's pins that may lack simulated activity
UNANNOTATED_MAX = 0.01

# The partial load keeps the transform busy a third of its window, within one point.
# The share is the time that the engine's busy register is high in the run's own activity.
BUSY_RUN = "partial"
BUSY_NET = "u_engine/fft_busy"
BUSY_TARGET = 1 / 3
BUSY_TOLERANCE = 0.01

CAPTURE_PREFIX = "u_capture_pipe/"
BENCH_SCOPE = "adwa_acq_tb/dut"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
CORNERS = {
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Clock gates, which read_liberty leaves out because their Liberty has a statetable
# The latch is open while CLK is low, so an enable that changes on the rising edge
# reaches GCLK only in the next cycle.
CLOCK_GATE_MODELS = {
    "sg13g2_lgcp_1": """module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
""",
    "sg13g2_slgcp_1": """module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""",
}

# Instances whose names hold an escaped '/', as clock-tree cells named after a net do
NAMES_TCL = r"""
read_db $::env(POWER_ODB)
set out [open $::env(POWER_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first "\\/" [$inst getName]] >= 0} {
    puts $out [$inst getName]
  }
}
close $out
"""

# Per-instance power of one run, in a fresh OpenROAD session
POWER_TCL = r"""
read_db $::env(POWER_ODB)
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)
source $::env(POWER_PLATFORM)/setRC.tcl
set block [ord::get_db_block]

# Take the extracted parasitics, or estimate them from placement, or take pin loads alone
if {$::env(POWER_PARASITICS) eq "spef"} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
}

# Read the run's activity and count the pins that it reaches
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set unannotated_file [open $::env(POWER_UNANNOTATED) w]
sta::redirect_string_begin
report_activity_annotation -report_unannotated
puts $unannotated_file [sta::redirect_string_end]
close $unannotated_file

# Name instances as the timer does, without the database's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Mark the capture path: its own cells, then every buffer, inverter or delay cell
# whose loads are all capture-path cells or capture output ports
set capture [dict create]
set repeaters {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match $::env(POWER_CAPTURE_PREFIX)* $name]} {
    dict set capture $name 1
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    lappend repeaters $inst
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $repeaters {
    if {[dict exists $capture [plain_name $inst]]} continue
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        if {![dict exists $capture [plain_name [$load getInst]]]} {
          incr outside
        }
      }
      foreach port [$net getBTerms] {
        incr loads
        if {![string match capture_out_* [$port getName]]} {
          incr outside
        }
      }
    }
    if {$loads > 0 && $outside == 0} {
      dict set capture [plain_name $inst] 1
      set changed 1
    }
  }
}

# Write every instance's power
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain_name $inst] 1
  }
}
set scene [sta::cmd_scene]
set out [open $::env(POWER_OUT) w]
puts $out "annotation [string map {"\n" " "} $annotation]"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $macros $name]} {
    set group macro
  } elseif {[dict exists $capture $name]} {
    set group capture
  } else {
    set group cell
  }
  set power [sta::instance_power $inst $scene]
  puts $out [join [list inst $name [get_property $inst ref_name] $group {*}[lrange $power 0 2]] "\t"]
}
close $out
puts "power: wrote $::env(POWER_OUT)"
"""


class PowerError(Exception):
    pass


def say(text):
    sys.stdout.write(f"power: {text}\n")
    sys.stdout.flush()


def digest(paths, extra=""):
    value = hashlib.sha256(extra.encode())
    for path in paths:
        value.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                value.update(block)
    return value.hexdigest()


def require(path, what):
    if not path or not os.path.isfile(path):
        raise PowerError(f"{what} {path or '(none)'} is missing")
    return path


def run_logged(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


# Cell and SRAM models for the netlist simulation
def write_models(args, liberty, work):
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)
    cells = os.path.join(models, "cells.v")
    say(f"writing cell models from {liberty}")
    log = os.path.join(models, "yosys.log")
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"
    if run_logged(["yosys", "-q", "-l", log, "-p", script], os.path.join(models, "yosys.out")) != 0:
        raise PowerError(f"yosys could not write cell models (see {log})")

    # Add the clock gates that read_liberty leaves out
    with open(cells) as handle:
        written = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    gates = os.path.join(models, "clock_gates.v")
    with open(gates, "w") as handle:
        for name, text in CLOCK_GATE_MODELS.items():
            if name not in written:
                handle.write(text)
                written.add(name)

    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    srams = [require(os.path.join(sram_dir, f"{name}.v"), "SRAM model") for name in SRAMS]
    srams.append(require(os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), "SRAM model"))
    written.update(SRAMS)

    # Every cell of the netlist needs a model
    with open(args.netlist) as handle:
        used = set(re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+\S+\s*\(", handle.read(), re.M))
    missing = sorted(used - written)
    if missing:
        raise PowerError(f"no simulation model for {', '.join(missing)}")
    return [cells, gates] + srams


# Build the bench on the netlist, or reuse a build of the same inputs
def build_bench(args, design, models, work):
    sim = os.path.join(work, "sim")
    obj = os.path.join(sim, "obj")
    bench = [os.path.abspath(path) for path in design["bench"]["files"]]
    main = os.path.abspath("scripts/power_bench_main.cpp")
    sources = models + [os.path.abspath(args.netlist)] + bench
    command = ["verilator", "--cc", "--exe", "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Mdir", obj, "-o", "bench", main] + sources
    key = digest([main] + sources, " ".join(command) + args.opt)
    binary = os.path.join(obj, "bench")
    stamp = os.path.join(sim, "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == key:
        say(f"bench on {args.netlist} is up to date")
        return binary, key

    shutil.rmtree(sim, ignore_errors=True)
    os.makedirs(sim)
    log = os.path.join(sim, "verilator.log")
    say(f"verilating the bench on {args.netlist} ({log})")
    if run_logged(command, log) != 0:
        raise PowerError(f"Verilator could not read the bench on the netlist (see {log})")

    # Compile the bench's own processes without optimization and the rest with it.
    # The bench's main process is one coroutine of several megabytes that takes
    # the compiler over ten minutes at any optimization level. Those files read
    # the plain header, because a precompiled one is tied to its optimization level.
    prefix = f"V{design['bench']['top']}"
    makefile = os.path.join(obj, "power_bench.mk")
    with open(makefile, "w") as handle:
        handle.write(f"include {prefix}.mk\n")
        handle.write(f"OPT_FAST := {args.opt}\nOPT_GLOBAL := {args.opt}\nOPT_SLOW := -O0\n")
        for name in sorted(os.listdir(obj)):
            if name.endswith(".cpp"):
                with open(os.path.join(obj, name), errors="replace") as source:
                    if "VlCoroutine" in source.read():
                        handle.write(f"{name[:-4]}.o: OPT_FAST := -O0\n")
                        handle.write(f"{name[:-4]}.o: VK_PCH_I_FAST := -include {prefix}__pch.h\n")
    log = os.path.join(sim, "build.log")
    say(f"compiling the bench ({log})")
    status = run_logged(["make", "-C", obj, "-f", "power_bench.mk", "-j", str(args.threads)], log)
    if status != 0 or not os.path.isfile(binary):
        raise PowerError(f"the bench on the netlist did not compile (see {log})")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return binary, key


def read_bench_log(log):
    with open(log, errors="replace") as handle:
        text = handle.read()
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M))
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text and not re.search(r"^%Error", text, re.M)
    return text, figures, passed


# Rewrite Verilator's SAIF for read_saif
# OpenROAD names flattened instances with '/', which the SAIF reader takes only
# inside a quoted instance name. A cell named after a net keeps that net's '/'
# escaped in the database, and the name is given exactly as stored. Nets named
# with '/' are the top level's internal nets and carry nothing that the cell pins
# do not. The duration becomes the window's, because Verilator counts it from
# time zero.
def rewrite_saif(raw, flat, ticks, stored_names):
    instance = re.compile(r"^(\s*)\(INSTANCE (\S+)\s*$")
    net = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(.*)$")
    with open(raw) as source, open(flat, "w") as target:
        for line in source:
            if line.startswith("(DURATION "):
                target.write(f"(DURATION {ticks})\n")
                continue
            match = instance.match(line)
            if match and "/" in match.group(2):
                name = stored_names.get(match.group(2), match.group(2))
                name = name.replace("\\", "\\\\").replace('"', '\\"')
                target.write(f'{match.group(1)}(INSTANCE "{name}" cell\n')
                continue
            match = net.match(line)
            if match:
                if "/" in match.group(2):
                    continue
                high = int(match.group(4))
                target.write(f"{match.group(1)}({match.group(2)} (T0 {ticks - high}) (T1 {high}){match.group(5)}\n")
                continue
            target.write(line)


# Run the bench once for its window, then again for the activity inside it
def simulate(run, binary, key, period_ns, work):
    runs = os.path.join(work, "runs")
    saif = os.path.join(runs, f"{run}.saif")
    record = os.path.join(runs, f"{run}.json")
    if os.path.isfile(saif) and os.path.isfile(record):
        with open(record) as handle:
            kept = json.load(handle)
        if kept.get("key") == key:
            say(f"{run}: activity of the same netlist and bench kept from an earlier run")
            return kept

    plusargs = [f"+test={run}", f"+period_ns={period_ns}"]
    log = os.path.join(runs, f"{run}.log")
    say(f"{run}: running the bench on the netlist ({log})")
    status = run_logged([binary] + plusargs, log)
    _, figures, passed = read_bench_log(log)
    if status != 0 or not passed:
        raise PowerError(f"{run}: the bench failed on the netlist (see {log})")
    if "power_start_ns" not in figures or "power_end_ns" not in figures:
        raise PowerError(f"{run}: the bench printed no power window (see {log})")
    start = int(figures["power_start_ns"])
    end = int(figures["power_end_ns"])
    if end <= start:
        raise PowerError(f"{run}: empty power window {start} to {end} ns")

    raw = os.path.join(runs, f"{run}.recording.saif")
    traced_log = os.path.join(runs, f"{run}.activity.log")
    say(f"{run}: recording activity from {start} to {end} ns ({traced_log})")
    status = run_logged([binary] + plusargs + [f"+power_saif={raw}", f"+power_start_ns={start}",
                                                f"+power_end_ns={end}"], traced_log)
    text, traced_figures, passed = read_bench_log(traced_log)
    if status != 0 or not passed:
        raise PowerError(f"{run}: the bench failed while recording activity (see {traced_log})")
    if traced_figures.get("power_start_ns") != str(start) or traced_figures.get("power_end_ns") != str(end):
        raise PowerError(f"{run}: the window moved between the two runs (see {traced_log})")
    window = re.search(r"^power: activity window (\d+) to (\d+) ticks of (\S+) ns$", text, re.M)
    if not window or not os.path.isfile(raw):
        raise PowerError(f"{run}: the activity file was not closed inside the run (see {traced_log})")
    first, last = int(window.group(1)), int(window.group(2))
    os.replace(raw, saif)

    kept = {"key": key, "start_ns": start, "end_ns": end,
            "ticks": last - first, "tick_ns": float(window.group(3))}
    busy = re.search(r"FFT busy about (\d+)%", text)
    if busy:
        kept["busy_pct"] = int(busy.group(1))
    with open(record, "w") as handle:
        json.dump(kept, handle)
    return kept


# Share of the window in which the transform is busy, from a recorded activity file
def busy_share(saif, window):
    pattern = re.compile(r"^\s*\(" + re.escape(BUSY_NET) + r" \(T0 \d+\) \(T1 (\d+)\)")
    with open(saif) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return int(match.group(1)) / window["ticks"]
    raise PowerError(f"{saif} holds no activity of {BUSY_NET}")


def analyse(run, source, window, stored_names, args, liberty_files, folder):
    out = os.path.join(folder, f"{run}.tsv")
    log = os.path.join(folder, f"{run}.log")
    saif = os.path.join(folder, f"{run}.saif")
    rewrite_saif(source, saif, window["ticks"], stored_names)
    env = dict(os.environ)
    env.update({
        "POWER_ODB": os.path.abspath(args.odb),
        "POWER_LIBERTY": " ".join(liberty_files),
        "POWER_SDC": os.path.abspath(args.sdc),
        "POWER_PLATFORM": os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2"),
        "POWER_PARASITICS": args.parasitics,
        "POWER_SPEF": os.path.abspath(args.spef) if args.parasitics == "spef" else "",
        "POWER_SCOPE": BENCH_SCOPE,
        "POWER_SAIF": os.path.abspath(saif),
        "POWER_CAPTURE_PREFIX": CAPTURE_PREFIX,
        "POWER_OUT": os.path.abspath(out),
        "POWER_UNANNOTATED": os.path.abspath(os.path.join(folder, f"{run}.unannotated.txt")),
    })
    script = os.path.join(folder, "instance_power.tcl")
    say(f"{run}: standard-cell power in OpenROAD ({log})")
    status = run_logged(["openroad", "-exit", "-no_init", "-threads", "1", script], log, env=env)
    if status != 0 or not os.path.isfile(out):
        raise PowerError(f"{run}: OpenROAD could not report power (see {log})")
    with open(log, errors="replace") as handle:
        errors = re.findall(r"^\[ERROR.*$", handle.read(), re.M)
    if errors:
        raise PowerError(f"{run}: {errors[0]} (see {log})")
    return out


# Group instances by unit, and the clock tree by its root or by the gated net it serves
def unit_of(name):
    # The compute tree built by structure names its cells after their stage
    if re.match(r"clk(trunk|unit|tier\d|stand_in|sram)_", name):
        return "clock tree, compute_clk"
    if re.match(r"(clk(buf|load|inv)|delaybuf)_", name):
        for clock in ("compute_clk", "fabric_clk"):
            if clock in name:
                return f"clock tree, {clock}"
        return "clock tree, gated nets"
    path = name.split("/")
    if len(path) == 1:
        return "top level"
    if path[0] == "u_engine" and len(path) > 2:
        return "/".join(path[:2])
    return path[0]


def read_power(path, run):
    totals = {"switching": 0.0, "internal": 0.0, "leakage": 0.0}
    excluded = {"macro": 0.0, "capture": 0.0}
    units = {}
    annotated = unannotated = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("annotation "):
                saif = re.search(r"saif\s+(\d+)", line)
                missing = re.search(r"unannotated\s+(\d+)", line)
                annotated = int(saif.group(1)) if saif else 0
                unannotated = int(missing.group(1)) if missing else None
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] != "inst":
                raise PowerError(f"{run}: unreadable line in {path}: {line.strip()}")
            _, name, _, group, internal, switching, leakage = fields
            internal, switching, leakage = float(internal), float(switching), float(leakage)
            if group != "cell":
                excluded[group] += internal + switching + leakage
                continue
            totals["internal"] += internal
            totals["switching"] += switching
            totals["leakage"] += leakage
            unit = unit_of(name)
            units[unit] = units.get(unit, 0.0) + internal + switching + leakage
    if unannotated is None:
        raise PowerError(f"{run}: no activity annotation count in {path}")
    totals["total"] = totals["switching"] + totals["internal"] + totals["leakage"]
    return {"totals": totals, "excluded": excluded, "units": units,
            "annotated": annotated, "unannotated": unannotated}


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load standard-cell power against the workload")
    parser.add_argument("--netlist", required=True, help="netlist that the bench simulates")
    parser.add_argument("--odb", required=True, help="database of the same netlist")
    parser.add_argument("--spef", help="extracted parasitics at the chosen corner")
    parser.add_argument("--parasitics", choices=["spef", "placement", "none"], default="spef",
                        help="extracted parasitics, an estimate from placement, or pin loads alone")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ")
    parser.add_argument("--sdc", default="constraints/adwa_acq_func.sdc")
    parser.add_argument("--case", help="test case that swaps a run's activity for another's")
    parser.add_argument("--build", default="build/power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--opt", default="-O2", help="C++ optimization of the simulation model")
    parser.add_argument("--design", default="design.json", help="design file that names the bench")
    parser.add_argument("--idle-max", type=float, help="tighter idle share of a release, in percent")
    parser.add_argument("--partial-max", type=float, help="tighter partial-load share of a release, in percent")
    parser.add_argument("--full-load-mw", type=float, help="full-load power of the release to hold to")
    parser.add_argument("--full-load-pct", type=float, default=2.0, help="allowed difference from it, in percent")
    args = parser.parse_args()

    try:
        with open(require(args.design, "design file")) as handle:
            design = json.load(handle)
        require(args.netlist, "netlist")
        require(args.odb, "database")
        require(args.sdc, "constraints")
        if args.parasitics == "spef":
            require(args.spef, "parasitics")
        swap = {}
        if args.case:
            with open(require(args.case, "test case")) as handle:
                swap = json.load(handle).get("activity", {})
            unknown = [run for run in list(swap) + list(swap.values()) if run not in RUNS]
            if unknown:
                raise PowerError(f"test case {args.case} names unknown runs {', '.join(unknown)}")

        cell_lib, sram_corner = CORNERS[args.corner]
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        sram_libs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
        liberty = require(os.path.join(platform, "lib", f"{cell_lib}.lib"), "Liberty")
        liberty_files = [liberty] + [require(os.path.join(sram_libs, f"{name}_{sram_corner}.lib"), "Liberty")
                                     for name in SRAMS]
        period_ns = design["clocks"][0]["period_ns"]

        # Keep a test case's power apart from the real figures
        work = args.build
        label = os.path.splitext(os.path.basename(args.case))[0] if args.case else ""
        folder = os.path.join(work, f"power_{label}" if label else "power")
        os.makedirs(os.path.join(work, "runs"), exist_ok=True)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "instance_power.tcl"), "w") as handle:
            handle.write(POWER_TCL)

        # Simulate the three runs on the netlist
        models = write_models(args, liberty, work)
        binary, key = build_bench(args, design, models, work)

        # Key the recorded activity to the bench's vectors as well as to the build
        data = sorted(os.path.join(root, name) for top in design["bench"].get("data", [])
                      for root, _, names in os.walk(top) for name in names)
        key = digest(data, key)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            windows = dict(zip(RUNS, pool.map(lambda run: simulate(run, binary, key, period_ns, work), RUNS)))

        # Read the database's names once for all runs
        names = os.path.join(folder, "escaped_names.txt")
        env = dict(os.environ, POWER_ODB=os.path.abspath(args.odb), POWER_NAMES=os.path.abspath(names))
        script = os.path.join(folder, "escaped_names.tcl")
        with open(script, "w") as handle:
            handle.write(NAMES_TCL)
        say(f"reading instance names from {args.odb}")
        if run_logged(["openroad", "-exit", "-no_init", script], names + ".log", env=env) != 0:
            raise PowerError(f"OpenROAD could not read {args.odb} (see {names}.log)")
        with open(names) as handle:
            stored_names = {line.strip().replace("\\", ""): line.strip() for line in handle if line.strip()}

        # Report the power of each run from its own activity, unless the case swaps it
        for run, source in swap.items():
            say(f"{run}: test case {args.case} gives it the activity of {source}")
        source = {run: swap.get(run, run) for run in RUNS}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            tables = dict(zip(RUNS, pool.map(
                lambda run: analyse(run, os.path.join(work, "runs", f"{source[run]}.saif"), windows[source[run]],
                                    stored_names, args, liberty_files, folder), RUNS)))
        results = {run: read_power(tables[run], run) for run in RUNS}

        # Measure the transform's busy share in the activity that the partial load is given
        busy = {BUSY_RUN: busy_share(os.path.join(work, "runs", f"{source[BUSY_RUN]}.saif"),
                                     windows[source[BUSY_RUN]])}
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"power: error: {error}", flush=True)
        print("power-ratio: ERROR")
        return 2

    return report(args, results, windows, swap, busy, os.path.join(folder, "report.txt"))


def report(args, results, windows, swap, busy, path):
    misses = []
    errors = []
    estimate = args.parasitics != "spef"
    lines = []
    lines.append(f"corner {args.corner}, netlist {args.netlist}, database {args.odb}")
    if estimate:
        lines.append(f"parasitics: {args.parasitics} (not extracted), so every figure below is an estimate")
    else:
        lines.append(f"parasitics {args.spef}")
    if swap:
        lines.append(f"test case {args.case}: " + ", ".join(f"{run} takes the activity of {source}"
                                                           for run, source in swap.items()))

    # Activity coverage of each run
    for run in RUNS:
        result = results[run]
        pins = result["annotated"] + result["unannotated"]
        share = result["unannotated"] / pins if pins else 1.0
        lines.append(f"{run}: {result['annotated']} of {pins} pins with simulated activity, "
                     f"{100 * share:.2f}% without (limit {100 * UNANNOTATED_MAX:.0f}%)")
        if share > UNANNOTATED_MAX:
            errors.append(f"{run}: {100 * share:.2f}% of the pins have no simulated activity "
                          f"(list in {os.path.join(os.path.dirname(path), run + '.unannotated.txt')})")

    for run in RUNS:
        window = windows[swap.get(run, run)]
        if "busy_pct" in window:
            lines.append(f"{run}: the bench reports the transform busy about {window['busy_pct']}% of its window")

    # Transform busy share of the partial load
    share = busy[BUSY_RUN]
    low, high = BUSY_TARGET - BUSY_TOLERANCE, BUSY_TARGET + BUSY_TOLERANCE
    state = "met" if low <= share <= high else "MISSED"
    lines.append(f"{BUSY_RUN}: transform busy {100 * share:.2f}% of its window ({BUSY_NET} high), "
                 f"must be {100 * low:.2f}% to {100 * high:.2f}%: {state}")
    if state != "met":
        misses.append(f"{BUSY_RUN}: transform busy {100 * share:.1f}% of its window, "
                      f"must be a third ({100 * low:.1f}% to {100 * high:.1f}%)")

    # Powers and ratios
    full = results[FULL_RUN]["totals"]["total"]
    lines.append("")
    lines.append("Standard-cell power, SRAMs and the capture path excluded (mW)")
    lines.append(f"{'run':<10} {'window (ns)':>22} {'switching':>10} {'internal':>10} {'leakage':>10} "
                 f"{'total':>10} {'of full':>8} {'limit':>6}  state")
    for run in RUNS:
        totals = results[run]["totals"]
        window = windows[swap.get(run, run)]
        span = f"{window['start_ns']:,} to {window['end_ns']:,}"
        ratio = totals["total"] / full if full > 0 else float("inf")
        limit = LIMITS.get(run)
        if run == "idle" and args.idle_max is not None:
            limit = min(limit, args.idle_max / 100)
        if run == "partial" and args.partial_max is not None:
            limit = min(limit, args.partial_max / 100)
        state = "full load"
        if limit is not None:
            state = "met" if ratio <= limit else "MISSED"
            if ratio > limit:
                misses.append(f"{run}: {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%")
        lines.append(f"{run:<10} {span:>22} {1e3 * totals['switching']:>10.3f} {1e3 * totals['internal']:>10.3f} "
                     f"{1e3 * totals['leakage']:>10.3f} {1e3 * totals['total']:>10.3f} {100 * ratio:>7.1f}% "
                     f"{'' if limit is None else f'{100 * limit:.0f}%':>6}  {state}")
    if full <= 0:
        errors.append("the workload shows no power")

    # Full load against the release it replaces
    if args.full_load_mw is not None:
        change = 100 * (1e3 * full - args.full_load_mw) / args.full_load_mw
        state = "met" if abs(change) <= args.full_load_pct else "MISSED"
        lines.append(f"full load {1e3 * full:.3f} mW against {args.full_load_mw:.3f} mW: "
                     f"{change:+.2f}%, limit {args.full_load_pct:.1f}%: {state}")
        if state != "met":
            misses.append(f"full load: {1e3 * full:.3f} mW is {change:+.2f}% from {args.full_load_mw:.3f} mW, "
                          f"limit {args.full_load_pct:.1f}%")
    lines.append("")
    lines.append("Left out (mW): " + ", ".join(
        f"{run} SRAMs {1e3 * results[run]['excluded']['macro']:.3f}, capture path "
        f"{1e3 * results[run]['excluded']['capture']:.3f}" for run in RUNS))

    # Units, largest first at full load
    lines.append("")
    lines.append("Standard-cell power by unit (mW)")
    lines.append(f"{'unit':<28} " + " ".join(f"{run:>10}" for run in RUNS))
    units = sorted(results[FULL_RUN]["units"], key=lambda unit: -results[FULL_RUN]["units"][unit])
    for unit in units:
        lines.append(f"{unit:<28} " + " ".join(f"{1e3 * results[run]['units'].get(unit, 0.0):>10.3f}"
                                              for run in RUNS))

    lines.append("")
    for error in errors:
        lines.append(f"error: {error}")
    for miss in misses:
        lines.append(f"miss: {miss}")
    verdict = "ERROR" if errors else "FAIL" if misses else "PASS"
    if estimate:
        verdict += " (estimate)"
    lines.append(f"power-ratio: {verdict}")

    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    with open(path, "w") as handle:
        handle.write(text)
    return 2 if errors else 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
