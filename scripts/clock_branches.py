import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# REGISTERS AND THEIR BRANCHES
# Names are the flattened wire names of the register outputs. None stands for
# the slice's clk port, and a gate is named by its mrg_clock_gate instance.
FREE_RUNNING = [
    "u_out.out_valid",
    "u_out.credit_count",
    "startup_count",
    "root_enable",
    "root_enable_previous",
    "link_count",
    *[f"g_lane[{lane}].u_lane_rx.state" for lane in range(8)],
    "u_core_reset.meta",
    "u_core_reset.rst_n_out",
    "u_ring_node.u_request_sync.meta",
    "u_ring_node.u_request_sync.sync_out",
    "u_ring_node.u_ring_reset_sync.meta",
    "u_ring_node.u_ring_reset_sync.sync_out",
    "u_ring_node.reg_valid",
    "u_ring_node.acknowledge_toggle",
]
GATED = {
    "u_out.out_event": "u_link_gate",
    "u_watermark.watermark_key": "u_link_gate",
    "g_lane[0].u_lane_rx.g_entry[0].entry": "g_lane[0].u_lane_rx.g_entry[0].u_gate",
    "u_ring_node.reg_addr": "u_ring_node.u_access_gate",
}
EXPECTED = {name: None for name in FREE_RUNNING} | GATED

GATE_CELL = "ICGx2_ASAP7_75t_L"
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}

# Exit status 1 is a register on the wrong branch, 2 a check that could not run.
CANNOT_RUN = 2


def cannot_run(message):
    print(f"clock branches: CANNOT RUN, {message}")
    sys.exit(CANNOT_RUN)


# ELABORATION
# The cell and macro models are read as black boxes, so every clock gate
# stays one ICG cell whose GCLK output can be traced.
def elaborate(top, files, cells, out):
    if shutil.which("yosys") is None:
        cannot_run("yosys is not on PATH")
    for path in [*files, *cells]:
        if not Path(path).is_file():
            cannot_run(f"no file {path}")

    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{top}.json"
    log = out / "yosys.log"
    netlist.unlink(missing_ok=True)
    script = (f"read_verilog -lib {' '.join(cells)}; read_slang --top {top} {' '.join(files)}; "
              f"hierarchy -check -top {top}; flatten; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode:
        print("\n".join((result.stdout + result.stderr).strip().splitlines()[-15:]))
        cannot_run(f"yosys exited {result.returncode}, see {log}")

    try:
        design = json.loads(netlist.read_text())
        module = design["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        cannot_run(f"unreadable netlist {netlist}: {error!r}")
    return module


# DRIVER TRACING
# Port connections come out of read_slang and flatten as $buf cells, so a
# net is followed back through them to the port or cell that drives it.
class Netlist:
    def __init__(self, module):
        self.module = module
        self.driver = {}
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, port, index)
        self.port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.port_bits[bit] = name

    def source(self, bit):
        seen = set()
        while bit in self.driver and bit not in seen:
            seen.add(bit)
            name, port, index = self.driver[bit]
            cell = self.module["cells"][name]
            if cell["type"] != "$buf":
                return name, port, index
            bit = cell["connections"]["A"][index]
        if isinstance(bit, str):
            return None, "constant", bit
        if bit in self.port_bits:
            return None, self.port_bits[bit], 0
        return None, "undriven", bit

    def describe(self, source):
        name, port, index = source
        if name is None:
            return {"constant": f"constant {index}", "undriven": "an undriven net"}.get(port, f"port {port}")
        cell = self.module["cells"][name]
        if cell["type"] == GATE_CELL:
            return f"gate {name.removesuffix('.u_icg')}"
        return f"{cell['type']} {name} {port}"


# BRANCH OF ONE REGISTER
def clock_of(netlist, register):
    wire = netlist.module["netnames"].get(register)
    if wire is None:
        return None, "not found in the flattened netlist"

    clocks = set()
    for bit in wire["bits"]:
        name, port, index = netlist.source(bit)
        cell = netlist.module["cells"].get(name) if name else None
        if cell is None or cell["type"] not in FLOP_TYPES or port != "Q":
            return None, f"bit driven by {netlist.describe((name, port, index))}, not a register"
        if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
            return None, f"{name} is on the falling edge"
        clocks.add(netlist.describe(netlist.source(cell["connections"]["CLK"][0])))
    if len(clocks) != 1:
        return None, f"bits on {len(clocks)} clocks: {', '.join(sorted(clocks))}"
    return clocks.pop(), None


def gate_input(netlist, gate):
    cell = netlist.module["cells"].get(f"{gate}.u_icg")
    if cell is None or cell["type"] != GATE_CELL:
        return None
    return netlist.describe(netlist.source(cell["connections"]["CLK"][0]))


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="mrg_slice")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    module = elaborate(arguments.top, arguments.files, arguments.cells, arguments.out)
    if arguments.clock not in module["ports"]:
        cannot_run(f"{arguments.top} has no port {arguments.clock}")
    unflattened = sorted({cell["type"] for cell in module["cells"].values()
                          if not cell["type"].startswith("$")} - {GATE_CELL, "fakeregfile_128x64"})
    if unflattened:
        cannot_run(f"cells left after flatten: {', '.join(unflattened)}")

    netlist = Netlist(module)
    free_running = f"port {arguments.clock}"
    failed = 0
    missing = 0
    for register, gate in EXPECTED.items():
        expected = free_running if gate is None else f"gate {gate}"
        clock, problem = clock_of(netlist, register)
        if problem is None and gate is not None and gate_input(netlist, gate) != free_running:
            problem = f"gate {gate} is not fed from {free_running}"
        if problem is not None:
            missing += 1
            print(f"FAIL  {register:40} {problem}")
        elif clock != expected:
            failed += 1
            print(f"FAIL  {register:40} {clock}, expected {expected}")
        else:
            print(f"PASS  {register:40} {clock}")

    total = len(EXPECTED)
    if missing:
        cannot_run(f"{missing} of {total} registers could not be traced")
    if failed:
        print(f"clock branches: FAIL, {failed} of {total} registers on the wrong branch")
        sys.exit(1)
    print(f"clock branches: PASS, {len(FREE_RUNNING)} registers on {free_running} "
          f"and {len(GATED)} on their gates")


main()
