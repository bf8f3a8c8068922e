#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

from netlist_graph import BUFFER, CLOCK_GATE, FLOP, INVERTER, Netlist

CHAINS = 8
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
LIBERTY_VTS = ("LVT", "SLVT", "RVT")

failures = []


def report(ok, what):
    print(f"scan_shift: {'pass' if ok else 'FAIL'} {what}", flush=True)
    if not ok:
        failures.append(what)


def read_chain_file(path):
    # Read each chain's header line and its flops
    chains = {}
    current = None
    if not os.path.isfile(path):
        sys.exit(f"scan_shift: FAIL, no chain file {path}")
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"chain (\d+) (\S+) (\d+) (\S+) (\S+)", line)
            if match:
                index, clock, length, scan_in, scan_out = match.groups()
                current = {"clock": clock, "length": int(length), "in": scan_in, "out": scan_out, "flops": []}
                chains[int(index)] = current
            elif current is not None and " " not in line:
                current["flops"].append(line)
            else:
                sys.exit(f"scan_shift: FAIL, cannot read line {number} of {path}: {line}")
    return chains


def follow(netlist, net):
    # Find the scan inputs and outputs that a net reaches
    ends = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        net, inverters, buffers = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out"):
                    ends.append((("port", pin), inverters, buffers))
                continue
            master = netlist.master(name)
            if FLOP.match(master) and pin == "SI":
                ends.append(((name, pin), inverters, buffers))
            elif BUFFER.match(master) or master == "assign":
                stack.append((netlist.net(name, "Y"), inverters, buffers + 1))
            elif INVERTER.match(master):
                stack.append((netlist.net(name, "Y"), inverters + 1, buffers))
    return ends


def driven_by_port(netlist, net, port):
    # Tell whether a net carries a port's value
    inversions = 0
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        name, pin = driver
        if name == "port":
            return pin == port and inversions % 2 == 0
        master = netlist.master(name)
        if INVERTER.match(master):
            inversions += 1
        elif not (BUFFER.match(master) or master == "assign"):
            return False
        net = netlist.net(name, "A")
    return False


def trace_chains(netlist, chains):
    # Walk every chain from its scan input
    traced = {}
    all_flops = sorted(name for name, (master, _) in netlist.instances.items() if FLOP.match(master))
    on_chains = set()
    for index in range(CHAINS):
        expected = chains.get(index)
        if expected is None:
            report(False, f"chain {index} is in the chain file")
            continue
        flops = []
        inverters = 0
        net = f"scan_in[{index}]"
        end = None
        while len(flops) <= len(all_flops):
            ends = follow(netlist, net)
            if len(ends) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                print(f"scan_shift: chain {index} reaches {len(ends)} scan inputs or outputs after {where}")
                break
            (name, pin), path_inverters, _ = ends[0]
            inverters += path_inverters
            if name == "port":
                end = pin
                break
            flops.append(name)
            net = netlist.net(name, "QN")
            if net is None:
                print(f"scan_shift: flop {name} drives nothing from QN")
                break
        traced[index] = {"flops": flops, "inverters": inverters, "end": end}

        # Compare order, length, output and clock with the chain file
        report(end == f"scan_out[{index}]" and expected["out"] == end and expected["in"] == f"scan_in[{index}]",
               f"chain {index} runs from scan_in[{index}] to {end or 'no scan output'}")
        report(len(flops) == expected["length"] == len(expected["flops"]),
               f"chain {index} has {len(flops)} flops, and the chain file gives {expected['length']}")
        same = [a == b for a, b in zip(flops, expected["flops"])]
        first = same.index(False) if False in same else None
        report(first is None and len(flops) == len(expected["flops"]),
               f"chain {index} holds the chain file's flops in its order"
               + (f" (they part at flop {first})" if first is not None else ""))
        roots = {}
        for name in flops:
            root, _, clock_inversions = netlist.clock_root(netlist.net(name, "CLK"))
            key = f"{root}{' inverted' if clock_inversions % 2 else ''}"
            roots[key] = roots.get(key, 0) + 1
        report(list(roots) == [expected["clock"]],
               f"chain {index} is clocked by {expected['clock']} alone ({roots})")
        on_chains.update(flops)

        # Scan enable reaches every flop of the chain
        no_enable = [name for name in flops if not driven_by_port(netlist, netlist.net(name, "SE"), "scan_en")]
        report(not no_enable, f"chain {index} takes scan_en at every flop ({len(no_enable)} do not)")

        print(f"scan_shift: chain {index} on {expected['clock']}, {len(flops)} flops and {inverters} inverters, "
              f"so it {'inverts' if (len(flops) + inverters) % 2 else 'does not invert'}", flush=True)

    report(len(on_chains) == len(all_flops),
           f"every flop is on a chain ({len(on_chains)} of {len(all_flops)})")

    # Clock gates pass the clock in shift
    gates = [name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(master)]
    closed = [name for name in gates if not driven_by_port(netlist, netlist.net(name, "SE"), "scan_en")]
    report(not closed, f"every clock gate takes scan_en ({len(closed)} of {len(gates)} do not)")
    return traced


def write_cell_models(netlist, platform, folder, yosys):
    # Build the cells' logic from the kit's Liberty
    libraries = []
    for vt in LIBERTY_VTS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                sys.exit(f"scan_shift: FAIL, no typical Liberty of {group} {vt} in {platform}")
            libraries.append(found[-1])
    models = os.path.join(folder, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func -overwrite {path}\n" for path in libraries)
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(folder, "cells.ys"), "w") as file:
        file.write(script)
    result = subprocess.run([yosys, "-q", "-s", os.path.join(folder, "cells.ys")], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"scan_shift: FAIL, the cell models were not built:\n{result.stdout}{result.stderr}")

    # Write the clock gates by hand, because Liberty gives no function for their latch.
    gates = sorted({master for master, _ in netlist.instances.values() if CLOCK_GATE.match(master)})
    with open(os.path.join(folder, "clock_gates.v"), "w") as file:
        for master in gates:
            file.write(f"module {master} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);\n"
                       "    reg enable_latched;\n"
                       "    always @(*) begin\n"
                       "        if (!CLK) begin\n"
                       "            enable_latched = ENA | SE;\n"
                       "        end\n"
                       "    end\n"
                       "    assign GCLK = CLK & enable_latched;\n"
                       "endmodule\n\n")

    # Every master of the netlist needs a model
    with open(models) as file:
        defined = set(re.findall(r"^module\s+(\w+)", file.read(), re.M)) | set(gates)
    for path in glob.glob(os.path.join("tb", "macros", "*.v")):
        with open(path) as file:
            defined |= set(re.findall(r"^module\s+(\w+)", file.read(), re.M))
    missing = sorted({master for master, _ in netlist.instances.values() if master != "assign"} - defined)
    report(not missing, f"every cell of the netlist has a model ({', '.join(missing) or 'none missing'})")
    print(f"scan_shift: wrote models of {len(defined)} cells and {len(gates)} clock gates", flush=True)
    return [models, os.path.join(folder, "clock_gates.v")]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file that the stitch step wrote")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--testbench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--pattern", type=int, default=256, help="bits checked at each chain's output")
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the build and for the run")
    arguments = parser.parse_args()
    if not arguments.platform or not os.path.isdir(arguments.platform):
        sys.exit(f"scan_shift: FAIL, no platform folder {arguments.platform}")

    # Trace the chains in the netlist
    print(f"scan_shift: reading {arguments.netlist} and {arguments.chains}", flush=True)
    netlist = Netlist(arguments.netlist, arguments.platform)
    chains = read_chain_file(arguments.chains)
    report(sorted(chains) == list(range(CHAINS)), f"the chain file lists chains 0 to {CHAINS - 1} ({sorted(chains)})")
    report(all(chains.get(index, {}).get("clock") == "clk" for index in range(CHAINS - 1))
           and chains.get(CHAINS - 1, {}).get("clock") == "axi_clk",
           "the chain file puts chains 0 to 6 on clk and chain 7 on axi_clk")
    traced = trace_chains(netlist, chains)

    # Build the simulation
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    models = write_cell_models(netlist, arguments.platform, arguments.out, arguments.yosys)
    macros = sorted(glob.glob(os.path.join("tb", "macros", "*.v")))
    command = [arguments.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique", "-j", "4",
               "--top-module", "scan_shift_tb", "-Mdir", os.path.join(arguments.out, "obj"), "-o", "scan_shift",
               arguments.testbench, arguments.netlist] + models + macros
    print(f"scan_shift: building the simulation in {arguments.out}", flush=True)
    build_log = os.path.join(arguments.out, "build.log")
    try:
        with open(build_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"scan_shift: FAIL, the build took over {arguments.timeout} s, see {build_log}")
    if result.returncode != 0:
        with open(build_log) as log:
            print("".join(log.readlines()[-20:]))
        sys.exit(f"scan_shift: FAIL, the build failed, see {build_log}")

    # Expect each chain's length and inversion
    # A chain inverts once for each flop and each inverter on it, and its
    # length is the one that the chain file gives.
    plusargs = [f"+pattern={arguments.pattern}", "+verilator+rand+reset+2", "+verilator+seed+7"]
    for index in range(CHAINS):
        chain = chains.get(index, {"length": 0, "clock": "clk"})
        inverters = traced.get(index, {}).get("inverters", 0)
        plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={(chain['length'] + inverters) % 2}",
                     f"+clock{index}={chain['clock']}"]

    print("scan_shift: running the shift", flush=True)
    run_log = os.path.join(arguments.out, "run.log")
    try:
        with open(run_log, "w") as log:
            process = subprocess.Popen([os.path.join(arguments.out, "obj", "scan_shift")] + plusargs,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan_shift:") or "Error" in line:
                    print(line, end="", flush=True)
            process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        sys.exit(f"scan_shift: FAIL, the run took over {arguments.timeout} s, see {run_log}")
    with open(run_log) as log:
        lines = [line.strip() for line in log if line.startswith("scan_shift:")]
    report(process.returncode == 0 and lines and lines[-1] == "scan_shift: shift PASS",
           f"the shift simulation passes (exit {process.returncode}, see {run_log})")

    print(f"scan_shift: {len(failures)} failed")
    print("scan_shift: FAIL" if failures else "scan_shift: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
