# Gate-level netlist reader

import glob
import json
import os
import subprocess
import tempfile

CONSTANTS = {"0", "1", "x", "z"}


class NetlistError(Exception):
    pass


def kit_file(pattern):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise NetlistError("PDK_ROOT is not set")
    found = sorted(glob.glob(os.path.join(root, "ihp-sg13g2", pattern)))
    if not found:
        raise NetlistError(f"no kit file matches {pattern}")
    return found


def liberty_files():
    cells = kit_file("libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    srams = kit_file("libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib")
    return cells + srams


def run_yosys(script, log_path):
    with open(log_path, "w") as log:
        run = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script],
                             stdout=log, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-2000:]
        raise NetlistError(f"yosys failed (log {log_path}):\n{tail}")


class Netlist:
    """A flattened netlist: cells, ports, and the driver and loads of every bit."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        with tempfile.TemporaryDirectory() as folder:
            json_path = os.path.join(folder, "netlist.json")
            script = "; ".join(
                [f"read_liberty -lib {library}" for library in liberty_files()]
                + [f"read_verilog {path}",
                   f"hierarchy -check -top {top}",
                   "setattr -mod -unset keep_hierarchy",
                   "flatten -noscopeinfo -separator /",
                   f"write_json {json_path}"])
            run_yosys(script, os.path.join(folder, "yosys.log"))
            with open(json_path) as handle:
                module = json.load(handle)["modules"][top]

        self.ports = {name: port for name, port in module["ports"].items()}
        self.cells = module["cells"]
        self.netnames = {name: net["bits"] for name, net in module.get("netnames", {}).items()}
        self.drivers = {}
        self.loads = {}

        # Index drivers and loads, ports as cell None
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if bit in CONSTANTS:
                    continue
                if port["direction"] == "input":
                    self.drivers[bit] = (None, f"{name}[{index}]")
                else:
                    self.loads.setdefault(bit, []).append((None, f"{name}[{index}]"))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise NetlistError(f"{cell['type']} {name} pin {pin} has no direction")
                for bit in bits:
                    if bit in CONSTANTS:
                        continue
                    if directions[pin] == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def port_bit(self, name, index):
        port = self.ports.get(name)
        if port is None or index >= len(port["bits"]):
            raise NetlistError(f"no port {name}[{index}] in {self.path}")
        return port["bits"][index]

    def pin(self, cell, pin):
        """The one bit on a cell's pin, a constant as its string, or None when unconnected."""
        bits = self.cells[cell]["connections"].get(pin)
        if not bits:
            return None
        return bits[0]

    def kind(self, cell):
        return self.cells[cell]["type"]
