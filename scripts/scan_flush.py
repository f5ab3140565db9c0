#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_KINDS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
TIME_LIMIT = 7200


class CheckError(Exception):
    pass


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


def run(command, log_path, time_limit):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} exceeded {time_limit} s, see {log_path}")
    except OSError as error:
        raise CheckError(f"{command[0]} can't run: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with status {result.returncode}, see {log_path}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Icarus 12 leaves the delayed nets of $setuphold undriven, so every ASAP7
# sequential model puts out X. Version 13 drives them.
def check_icarus():
    for tool in ["iverilog", "vvp"]:
        try:
            result = subprocess.run([tool, "-V"], capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"{tool} -V can't run: {error}")
        match = re.search(r"^Icarus Verilog.* version (\d+)\.", result.stdout + result.stderr, re.MULTILINE)
        if match is None:
            raise CheckError(f"can't read the version of {tool}")
        if int(match.group(1)) < 13:
            raise CheckError(f"{tool} is version {match.group(1)}, 13 or later is needed")

def check_verilator():
    try:
        result = subprocess.run(["verilator", "--version"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"verilator --version can't run: {error}")
    match = re.search(r"^Verilator (\d+)\.", result.stdout, re.MULTILINE)
    if match is None:
        raise CheckError("can't read the version of verilator")
    if int(match.group(1)) < 5:
        raise CheckError(f"verilator is version {match.group(1)}, 5 or later is needed for --timing")

def platform_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    model_dir = os.path.join(platform, "verilog", "stdcell")
    lib_dir = os.path.join(platform, "lib", "NLDM")

    models = []
    libraries = []
    for kind in CELL_KINDS:
        found = [name for name in sorted(os.listdir(model_dir))
                 if name.startswith(f"asap7sc7p5t_{kind}_RVT_TT") and name.endswith(".v")]
        if len(found) != 1:
            raise CheckError(f"no single {kind} RVT model in {model_dir}")
        models.append(os.path.join(model_dir, found[0]))

        found = [name for name in sorted(os.listdir(lib_dir))
                 if re.match(rf"asap7sc7p5t_{kind}_RVT_TT_nldm_\d+\.lib(\.gz)?$", name)]
        if not found:
            raise CheckError(f"no {kind} RVT Liberty in {lib_dir}")
        libraries.append(os.path.join(lib_dir, found[0]))

    physical = os.path.join(model_dir, "empty.v")
    if not os.path.isfile(physical):
        raise CheckError(f"{physical} is missing")
    return models, libraries, physical


# Every threshold flavour maps onto the RVT cell, which has the same function.
# Scan flops then become the delayed wrappers of the testbench.
def copy_netlists(netlists, work):
    trace_copies = []
    simulation_copies = []
    for index, path in enumerate(netlists):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        with open(path) as source:
            text = source.read()
        text = re.sub(r"\b(\w+?)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
        if re.search(r"\bSDFL\w*_ASAP7_75t_R\b", text):
            raise CheckError(f"{path} has falling-edge scan flops, which the testbench does not shift")

        trace_path = os.path.join(work, f"trace_{index}.v")
        with open(trace_path, "w") as copy:
            copy.write(text)
        trace_copies.append(trace_path)

        text = re.sub(r"\bSDFH(x[1-4])_ASAP7_75t_R\b", r"scan_flush_SDFH\1", text)
        simulation_path = os.path.join(work, f"simulate_{index}.v")
        with open(simulation_path, "w") as copy:
            copy.write(text)
        simulation_copies.append(simulation_path)
    return trace_copies, simulation_copies


# Verilator rejects the UDPs and $setuphold of the platform models, so its
# cells come from the Liberty functions. read_liberty skips the clock gates,
# whose state is a statetable, and each gets a latch model written here.
def liberty_models(libraries, work):
    script = os.path.join(work, "cells.ys")
    cells = os.path.join(work, "cells.v")
    with open(script, "w") as commands:
        for library in libraries:
            commands.write(f"read_liberty -ignore_miss_func {library}\n")
        commands.write(f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "cells.log"), TIME_LIMIT)

    with open(cells) as source:
        modeled = set(re.findall(r"^module (\w+)", source.read(), re.MULTILINE))
    clock_gates = os.path.join(work, "clock_gates.v")
    with open(clock_gates, "w") as models:
        for library in libraries:
            opener = gzip.open if library.endswith(".gz") else open
            with opener(library, "rt") as source:
                names = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", source.read(), re.MULTILINE)
            for name in names:
                if name in modeled or not name.startswith("ICG"):
                    continue
                models.write(f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
                             "    reg enable;\n"
                             "    always_latch\n"
                             "        if (!CLK)\n"
                             "            enable = ENA | SE;\n"
                             "    assign GCLK = CLK & enable;\n"
                             "endmodule\n\n")
    return [cells, clock_gates]


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

def flatten(top, trace_copies, libraries, physical, macro_models, work):
    script = os.path.join(work, "flatten.ys")
    flat = os.path.join(work, "flat.json")
    with open(script, "w") as commands:
        for library in libraries:
            commands.write(f"read_liberty -lib {library}\n")
        commands.write(f"read_verilog -lib {physical}\n")
        for model in macro_models:
            commands.write(f"read_verilog -lib -DPLAIN_MACRO_MODEL {model}\n")
        for netlist in trace_copies:
            commands.write(f"read_verilog {netlist}\n")
        commands.write(f"hierarchy -check -top {top}\n")
        commands.write("flatten\n")
        commands.write("opt_clean -purge\n")
        commands.write(f"write_json {flat}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "flatten.log"), TIME_LIMIT)

    with open(flat) as source:
        design = json.load(source)
    if top not in design.get("modules", {}):
        raise CheckError(f"{top} is not in {flat}")
    return design["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.loads = {}
        self.drivers = {}

        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))

        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} ({cell['type']}) has no known pin directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        # Verilator settles a shorted net without a warning,
                        # where Icarus would put out X.
                        if bit in self.drivers:
                            kind, other, place = self.drivers[bit]
                            other = f"{other}/{place}" if kind == "cell" else f"{other}[{place}]"
                            raise CheckError(f"{other} and {name}/{pin} drive the same net")
                        self.drivers[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))

    def port_bit(self, name, index):
        if name not in self.ports:
            raise CheckError(f"port {name} is missing")
        bits = self.ports[name]["bits"]
        if index >= len(bits):
            raise CheckError(f"port {name}[{index}] is missing")
        return bits[index]

    def cell_type(self, name):
        return self.cells[name]["type"]

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        if not bits:
            raise CheckError(f"{name} has no {pin} pin")
        return bits[0]

    # Chain sinks reached from a net through buffers and inverters
    def sinks(self, bit):
        found = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen or isinstance(net, str):
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                kind, name, pin = load
                if kind == "port":
                    if name == "scan_out":
                        found.append((load, parity))
                    continue
                cell_type = self.cell_type(name)
                if SCAN_FLOP.match(cell_type) and pin == "SI":
                    found.append((load, parity))
                elif PASS_THROUGH.match(cell_type) and pin == "A":
                    flip = 1 if INVERTING.match(cell_type) else 0
                    pending.append((self.pin_bit(name, "Y"), parity ^ flip))
        return found

    # Source of a net back through buffers, with its parity
    def source(self, bit):
        parity = 0
        for _ in range(len(self.cells) + 1):
            if isinstance(bit, str):
                return ("constant", bit, None), parity
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "port":
                return driver, parity
            cell_type = self.cell_type(driver[1])
            if not PASS_THROUGH.match(cell_type):
                return driver, parity
            if INVERTING.match(cell_type):
                parity ^= 1
            bit = self.pin_bit(driver[1], "A")
        raise CheckError("loop of buffers")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chain(netlist, chain):
    bit = netlist.port_bit("scan_in", chain)
    parity = 0
    flops = []
    on_chain = set()
    last = f"scan_in[{chain}]"

    for _ in range(len(netlist.cells) + 1):
        sinks = netlist.sinks(bit)
        if not sinks:
            raise CheckError(f"chain {chain} is broken after {last}")
        if len(sinks) > 1:
            names = ", ".join(f"{name}/{pin}" for (_, name, pin), _ in sinks[:4])
            raise CheckError(f"chain {chain} forks after {last} into {names}")

        (kind, name, pin), path_parity = sinks[0]
        parity ^= path_parity
        if kind == "port":
            if pin != chain:
                raise CheckError(f"chain {chain} ends at scan_out[{pin}]")
            return flops, parity

        if name in on_chain:
            raise CheckError(f"chain {chain} loops back to {name}")
        on_chain.add(name)
        flops.append(name)

        connections = netlist.cells[name]["connections"]
        if "QN" in connections:
            bit = connections["QN"][0]
            parity ^= 1
        elif "Q" in connections:
            bit = connections["Q"][0]
        else:
            raise CheckError(f"scan flop {name} has no output connected")
        last = name
    raise CheckError(f"chain {chain} does not end")


def check_scan_enable(netlist, flops):
    for name in flops:
        driver, parity = netlist.source(netlist.pin_bit(name, "SE"))
        if driver is None or driver[:2] != ("port", "scan_en") or parity != 0:
            raise CheckError(f"scan enable of {name} does not come from scan_en")


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

def judge(simulate_log, chains):
    chain_line = re.compile(r"^chain +(\d+) +length +(\d+) +invert +(\d+) +compared +\d+ +mismatches +\d+ +"
                            r"(?:first at cycle -?\d+ +)?(PASS|FAIL)$")
    with open(simulate_log) as log:
        lines = log.read().splitlines()
    reported = [line for line in lines if line.startswith("chain ")]
    for line in reported:
        print(line)
    if len(reported) != len(chains):
        raise CheckError(f"{len(reported)} of {len(chains)} chains reported in {simulate_log}")

    for index, line in enumerate(reported):
        match = chain_line.match(line)
        if match is None:
            raise CheckError(f"can't parse '{line}' in {simulate_log}")
        chain, length, parity = (int(figure) for figure in match.groups()[:3])
        if (chain, length, parity) != (index, *chains[index]):
            traced_length, traced_parity = chains[index]
            raise CheckError(f"'{line}' disagrees with the trace of chain {index}: "
                             f"length {traced_length}, invert {traced_parity}")

    verdicts = [line for line in lines if line.startswith("SCAN FLUSH ")]
    if not verdicts:
        raise CheckError(f"no verdict in {simulate_log}")
    if verdicts[-1] != "SCAN FLUSH PASS":
        raise CheckError(verdicts[-1].replace("SCAN FLUSH FAIL: ", ""))
    failed = [line for line in reported if line.endswith("FAIL")]
    if failed:
        raise CheckError(f"verdict PASS after {failed[0]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, help="module of the level (ring_stop, node_port, torus_interface)")
    parser.add_argument("--work", help="work folder (default build/checks/scan_flush/TOP)")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus",
                        help="simulator of the shift (default icarus)")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    options = parser.parse_args()

    work = options.work or os.path.join(ROOT, "build", "checks", "scan_flush", options.top)
    testbench = os.path.join(ROOT, "tests", "scan_flush_tb.v")

    try:
        simulators = {"icarus": ["iverilog", "vvp"], "verilator": ["verilator"]}
        for tool in ["yosys"] + simulators[options.simulator]:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        if options.simulator == "icarus":
            check_icarus()
        else:
            check_verilator()
        if not os.path.isfile(testbench):
            raise CheckError(f"{testbench} is missing")
        macro_models = sorted(os.path.join(ROOT, "tb", "models", name)
                              for name in os.listdir(os.path.join(ROOT, "tb", "models"))
                              if name.endswith(".v"))
        models, libraries, physical = platform_files()

        if os.path.isdir(work):
            shutil.rmtree(work)
        os.makedirs(work)
        netlists = [os.path.abspath(path) for path in options.netlists]
        trace_copies, simulation_copies = copy_netlists(netlists, work)

        # Trace
        netlist = Netlist(flatten(options.top, trace_copies, libraries, physical, macro_models, work))
        chain_count = len(netlist.ports.get("scan_in", {}).get("bits", []))
        if chain_count == 0:
            raise CheckError(f"{options.top} has no scan_in port")
        if len(netlist.ports.get("scan_out", {}).get("bits", [])) != chain_count:
            raise CheckError("scan_in and scan_out differ in width")

        chains = []
        on_chains = set()
        for chain in range(chain_count):
            flops, parity = trace_chain(netlist, chain)
            overlap = on_chains.intersection(flops)
            if overlap:
                raise CheckError(f"chain {chain} shares {sorted(overlap)[0]} with another chain")
            on_chains.update(flops)
            check_scan_enable(netlist, flops)
            chains.append((len(flops), parity))
            print(f"chain {chain:2d}  {len(flops):6d} flops  invert {parity}  traced")

        scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"])]
        missing = sorted(set(scan_flops) - on_chains)
        if missing:
            raise CheckError(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
        print(f"{len(scan_flops)} scan flops, all on {chain_count} chains")

        # Simulate
        longest = max(length for length, _ in chains)
        cycles = longest + 128
        defines = ["-DPLAIN_MACRO_MODEL", f"-DSCAN_DESIGN={options.top}", f"-DSCAN_CHAINS={chain_count}",
                   f"-DSCAN_CYCLES={cycles}"]
        if "scan_mode" in netlist.ports:
            defines.append("-DSCAN_TOP_LEVEL")
        plusargs = []
        for chain, (length, parity) in enumerate(chains):
            plusargs += [f"+length{chain}={length}", f"+invert{chain}={parity}"]
        compile_log = os.path.join(work, "compile.log")

        if options.simulator == "icarus":
            executable = os.path.join(work, "scan_flush.vvp")
            command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", executable] + defines
            command += [testbench] + simulation_copies + macro_models + models + [physical]
            run(command, compile_log, TIME_LIMIT)

            simulate_log = os.path.join(work, "simulate.log")
            run(["vvp", "-n", executable] + plusargs, simulate_log, TIME_LIMIT)
            judge(simulate_log, chains)
        else:
            cell_models = liberty_models(libraries, work)
            build = os.path.join(work, "verilator")

            # The Liberty models update on nonblocking assignments, so the
            # scan flops need no delayed wrapper and Verilator reads the trace
            # copies. The wrapper's delay would also keep Verilator from
            # folding the netlist and slow the shift by orders of magnitude.
            command = ["verilator", "--binary", "--top-module", "scan_flush_tb", "--Mdir", build,
                       "--threads", "1", "-j", "2", "-Wno-fatal", "-Wno-PINMISSING"] + defines
            command += [testbench] + trace_copies + macro_models + cell_models + [physical]
            run(command, compile_log, TIME_LIMIT)

            # Verilator has no X, so the shift runs once with every register
            # at zero and once at random. A chain that depends on the state at
            # power-up should then fail in at least one run.
            executable = os.path.join(build, "Vscan_flush_tb")
            for state, seeding in [("zero", ["+verilator+rand+reset+0"]),
                                   ("random", ["+verilator+rand+reset+2", "+verilator+seed+1"])]:
                print(f"registers start at {state}")
                simulate_log = os.path.join(work, f"simulate_{state}.log")
                run([executable] + plusargs + seeding, simulate_log, TIME_LIMIT)
                judge(simulate_log, chains)
    except CheckError as error:
        fail(str(error))
    except (OSError, ValueError, KeyError) as error:
        fail(f"{type(error).__name__}: {error}")

    print("SCAN FLUSH PASS")


if __name__ == "__main__":
    main()
