#!/usr/bin/env python3
# Four-state check of the outputs after reset

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/xcheck_tb.sv"
TIME_LIMIT_S = 300
SETTINGS = {"compute_reset", "fabric_reset", "reset_ns", "cycles", "seed"}


def fail(text):
    print(f"xcheck: FAIL: {text}", flush=True)
    sys.exit(1)


def run(command, log_path, echo):
    """Run one tool, keep its log, and return its exit code and output."""
    print("xcheck: " + " ".join(command[:3]) + " ...", flush=True)
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TIME_LIMIT_S} s")
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    if echo:
        for line in result.stdout.splitlines():
            print("  " + line, flush=True)
    print(f"xcheck: {command[0]} exited {result.returncode} after {time.time() - start:.1f} s, log {log_path}", flush=True)
    return result.returncode, output


def read_case(path):
    """Read the key and value lines of a case file into plusargs."""
    plusargs = []
    with open(path) as case:
        for number, line in enumerate(case, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in SETTINGS:
                fail(f"{path}:{number}: cannot read '{line}'")
            plusargs.append(f"+{fields[0]}={fields[1]}")
    return plusargs


def main():
    parser = argparse.ArgumentParser(description="Icarus four-state simulation of adwa_acq after reset")
    parser.add_argument("--case", default="tests/cases/xcheck/both_resets.txt")
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--expect-unknown", action="store_true",
                        help="pass only if the simulation reports an unknown output")
    arguments = parser.parse_args()

    # Find the tools and the kit's models
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    cell_lib = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cell_models = [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    design = json.load(open(os.path.join(ROOT, "design.json")))
    macro_libs = [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in design["macros"]]
    macro_models = [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in design["macros"]]
    macro_models.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for path in [cell_lib] + cell_models + macro_libs + macro_models + [os.path.join(ROOT, BENCH), os.path.join(ROOT, arguments.case)]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    plusargs = read_case(os.path.join(ROOT, arguments.case))
    out = os.path.join(ROOT, arguments.out)
    os.makedirs(out, exist_ok=True)
    print(f"xcheck: case {arguments.case} ({' '.join(plusargs)})", flush=True)

    # Elaborate the RTL into plain Verilog, because Icarus cannot read every SystemVerilog construct of the RTL.
    # Only proc runs, so every process keeps its four-state behaviour and no logic is optimized away.
    rtl = os.path.join(out, "adwa_acq_rtl.v")
    script = os.path.join(out, "elaborate.ys")
    with open(script, "w") as ys:
        for lib in [cell_lib] + macro_libs:
            ys.write(f"read_liberty -lib {lib}\n")
        ys.write(f"read_slang --top {design['top']} --ignore-assertions {' '.join(design['files'])}\n")
        ys.write("proc\n")
        ys.write("check -assert\n")
        ys.write(f"write_verilog -noattr {rtl}\n")
    if os.path.exists(rtl):
        os.remove(rtl)
    code, _ = run(["yosys", "-q", "-s", script], os.path.join(out, "elaborate.log"), False)
    if code != 0 or not os.path.isfile(rtl):
        fail("yosys could not elaborate the RTL")

    # Compile the bench, the elaborated RTL and the kit's cell and SRAM models
    image = os.path.join(out, "xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    code, output = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", image, BENCH, rtl]
                       + cell_models + macro_models, os.path.join(out, "compile.log"), False)
    errors = [line for line in output.splitlines() if "error" in line.lower()]
    if code != 0 or errors or not os.path.isfile(image):
        for line in errors[:10]:
            print("  " + line)
        fail("iverilog could not compile the bench")

    # Simulate and judge
    code, output = run(["vvp", "-n", image] + plusargs, os.path.join(out, "simulate.log"), True)
    lines = output.splitlines()
    unknown = [line for line in lines if " unknown: " in line]
    passed = "XCHECK PASS" in lines
    failed = any(line.startswith("XCHECK FAIL") for line in lines)
    if code != 0 or passed == failed:
        fail("the simulation ended without a verdict")
    if arguments.expect_unknown:
        if not unknown or not failed:
            fail(f"{arguments.case} should leave an output unknown, and the simulation found none")
        names = sorted({re.sub(r".* unknown: (\S+) .*", r"\1", line) for line in unknown})
        print(f"xcheck: expected failure seen, unknown outputs: {', '.join(names)}")
        print("xcheck: PASS (bad input rejected)")
        return
    if failed or unknown:
        fail("unknown outputs after reset, listed above")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
