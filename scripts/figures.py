#!/usr/bin/env python3
# Layout figures beyond sign-off

import argparse
import glob
import os
import re
import subprocess
import sys

from netlist_graph import CLOCK_GATE, FLOP, LATCH, Netlist

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
LIBERTY_VTS = ("LVT", "SLVT", "RVT")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")

# Active set of the grant unit, with the width of each field of an entry
ACTIVE_SET = re.compile(r"^u_grant\.(valid_q|key_q|slot_q|sender_q|held_q)\[(\d+)\]")
FIELD_WIDTHS = {"valid_q": 1, "key_q": 24, "slot_q": 11, "sender_q": 10, "held_q": 1}
ENTRIES = 8
CANDIDATE = re.compile(r"^u_flow\.e4_")

# The core reset clears the set synchronously. It is an input timed on clk,
# launched outside the block one edge before it acts, and no part of the re-rank.
RESET_PORTS = {"rst_n"}
EXCEPTIONS = re.compile(r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\b")

failures = []


def report(ok, what):
    print(f"figures: {'pass' if ok else 'FAIL'} {what}", flush=True)
    if not ok:
        failures.append(what)


def run_script(label, command):
    # Run another check
    print(f"figures: {label}: python3 {' '.join(command[2:])}", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        report(False, f"{label} ended within 15 minutes")
        return ""
    for line in (result.stdout + result.stderr).splitlines():
        print(f"    {line}", flush=True)
    report(result.returncode == 0, f"{label} (exit {result.returncode})")
    return result.stdout


def liberty_files(platform, corner):
    # Pick one Liberty file a group and Vt
    files = []
    for vt in LIBERTY_VTS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")))
            if not found:
                sys.exit(f"figures: FAIL, no Liberty of {group} {vt} at {corner} in {platform}")
            files.append(found[-1])
    for macro in MACROS:
        path = os.path.join(platform, "lib", "NLDM", f"{macro}.lib")
        if not os.path.isfile(path):
            sys.exit(f"figures: FAIL, no Liberty {path}")
        files.append(path)
    return files


def run_sta(sta, script, environment, log_path, timeout=1200):
    # Run a script in OpenSTA and keep its log
    print(f"figures: running {os.path.basename(script)} in OpenSTA, log {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script], stdout=log,
                                    stderr=subprocess.STDOUT, env={**os.environ, **environment}, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, ""
    with open(log_path) as log:
        text = log.read()
    return result.returncode == 0 and "Error" not in text, text


def fan_in(netlist, net):
    # Walk back to the path starts
    starts = set()
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("'"):
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            starts.add(("undriven", net))
            continue
        name, pin = driver
        if name == "port":
            starts.add(("port", pin))
            continue
        master = netlist.master(name)
        if FLOP.match(master) or LATCH.match(master) or CLOCK_GATE.match(master) or master in MACROS:
            starts.add((name, pin))
            continue
        cells.add(name)
        stack.extend(input_net for _, input_net in netlist.inputs(name))
    return starts, cells, seen


def rerank_structure(netlist):
    # Find the active-set registers and the start of every path into them
    # Scan enable is held low in functional mode, so the SE and SI pins start
    # no functional path and are left out.
    registers = {}
    for name, (master, _) in netlist.instances.items():
        match = ACTIVE_SET.match(name)
        if match and FLOP.match(master):
            field, bit = match.group(1), int(match.group(2))
            registers[name] = (field, bit // FIELD_WIDTHS[field])
    expected = ENTRIES * sum(FIELD_WIDTHS.values())
    report(len(registers) == expected, f"the netlist holds the {expected} active-set registers of u_grant ({len(registers)} found)")
    keys = {name for name, (field, _) in registers.items() if field == "key_q"}

    cone_cells = set()
    cone_nets = set()
    cone_starts = set()
    bad_starts = set()
    reset_starts = set()
    short_compare = []
    no_candidate = []
    sizes = []
    for name in sorted(registers):
        starts, cells, nets = fan_in(netlist, netlist.net(name, "D"))

        # Take in the enable of any clock gate on the register's clock
        root, gates, inversions = netlist.clock_root(netlist.net(name, "CLK"))
        for gate in gates:
            gate_starts, gate_cells, gate_nets = fan_in(netlist, netlist.net(gate, "ENA"))
            starts |= gate_starts
            cells |= gate_cells | {gate}
            nets |= gate_nets
        if root != "clk" or inversions % 2:
            bad_starts.add((name, f"clocked from {root}, inverted {inversions} times"))

        # Every start must be a register on the rising edge of clk
        for start, pin in starts:
            if start == "port" and pin in RESET_PORTS:
                reset_starts.add(pin)
                continue
            if start in ("port", "undriven") or not FLOP.match(netlist.master(start)):
                bad_starts.add((start, pin))
                continue
            start_root, _, start_inversions = netlist.clock_root(netlist.net(start, "CLK"))
            if start_root != "clk" or start_inversions % 2:
                bad_starts.add((start, f"clocked from {start_root}, inverted {start_inversions} times"))
        start_names = {start for start, _ in starts}
        if not keys <= start_names:
            short_compare.append(name)
        if not any(CANDIDATE.match(start) for start in start_names):
            no_candidate.append(name)
        sizes.append(len(start_names))
        cone_cells |= cells | start_names | {name}
        cone_nets |= nets
        cone_starts |= start_names

    for start, pin in sorted(bad_starts)[:10]:
        print(f"figures: a path into the active set starts at {start} {pin}")
    report(not bad_starts and bool(sizes),
           f"every path into the active set starts at a register on the rising edge of clk "
           f"({min(sizes, default=0)} to {max(sizes, default=0)} start registers for each, {len(bad_starts)} other starts, "
           f"and the reset {', '.join(sorted(reset_starts)) or 'nowhere'})")
    report(not short_compare,
           f"every active-set register takes all {len(keys)} key bits of the set in one cycle "
           f"({len(short_compare)} registers do not)")
    report(not no_candidate,
           f"every active-set register takes the candidate from the E4 registers u_flow.e4_* in the same cycle "
           f"({len(no_candidate)} registers do not)")
    candidates = sorted({re.sub(r"\[\d+\].*|\$.*", "", start) for start in cone_starts
                         if not ACTIVE_SET.match(start) and start not in ("port", "undriven")})
    print(f"figures: the re-rank's other start registers: {', '.join(candidates)}")
    return registers, cone_cells, cone_nets


def rerank_timing(netlist, registers, cone_cells, cone_nets, arguments):
    # Time the paths into the active set
    folder = os.path.join(arguments.out, "rerank")
    os.makedirs(folder, exist_ok=True)
    pins_file = os.path.join(folder, "pins.txt")
    with open(pins_file, "w") as file:
        file.write("\n".join(f"{name}/D" for name in sorted(registers)) + "\n")
    environment = {
        "LIBERTY": " ".join(liberty_files(arguments.platform, "SS")),
        "NETLIST": arguments.netlist,
        "SDC": arguments.func_sdc,
        "PINS": pins_file,
        "REPORT": os.path.join(folder, "paths.rpt"),
        "SDC_OUT": os.path.join(folder, "constraints.sdc"),
    }
    ok, log = run_sta(arguments.sta, os.path.join(SCRIPTS, "rerank_paths.tcl"), environment, os.path.join(folder, "sta.log"))
    report(ok, "OpenSTA reported the paths into the active set")
    if not ok:
        return
    period = re.search(r"rerank_paths: clk period ([\d.]+)", log)
    if not period:
        report(False, "OpenSTA gave the period of clk")
        return
    period = float(period.group(1))

    # Judge the worst path into each register
    with open(environment["REPORT"]) as file:
        text = file.read()
    paths = text.split("Startpoint: ")[1:]
    single_cycle = 0
    shown = 0
    for path in paths:
        start = re.match(r"(\S+)\s+\((.*?)\)", path, re.S)
        end = re.search(r"Endpoint: (\S+)\s+\((.*?)\)", path, re.S)
        edges = [float(time) for time in re.findall(r"^\s*[\d.]+\s+([\d.]+)\s+clock clk \(rise edge\)", path, re.M)]
        launched = start and ("rising edge-triggered flip-flop clocked by clk" in start.group(2)
                              or (start.group(1) in RESET_PORTS and start.group(2) == "input port clocked by clk"))
        if (launched and end
                and "rising edge-triggered flip-flop clocked by clk" in end.group(2)
                and len(edges) == 2 and abs(edges[0]) < 0.05 and abs(edges[1] - period) < 0.05):
            single_cycle += 1
        elif shown < 3:
            shown += 1
            print(f"figures: a path not timed from one clk edge to the next:\nStartpoint: {path[:800]}")
    unconstrained = text.count("No paths found") + text.count("unconstrained")
    report(len(paths) == len(registers) and single_cycle == len(paths) and unconstrained == 0,
           f"the worst path into each of the {len(registers)} active-set registers runs from a rising clk edge to the next, "
           f"{period:g} ps later ({single_cycle} of {len(paths)} reported paths, {unconstrained} without a path)")

    # Find exceptions on these paths
    covering = []
    with open(environment["SDC_OUT"]) as file:
        commands = file.read().replace("\\\n", " ").splitlines()
    for line in commands:
        if not EXCEPTIONS.match(line):
            continue
        names = set()
        for group in re.findall(r"\[get_(?:pins|cells|nets|ports)\s+(\{[^}]*\}|\S+?)\]", line):
            names |= set(group.strip("{}").split())
        touched = {name.rsplit("/", 1)[0] for name in names} & cone_cells or names & cone_nets
        if touched or re.search(r"get_clocks|all_clocks|all_registers|all_inputs|all_outputs", line) or not names:
            covering.append(line.strip())
    for line in covering[:10]:
        print(f"figures: exception that may reach the active set: {line}")
    report(not covering, f"no exception of the functional constraints reaches the active set ({len(covering)} may)")


def main():
    parser = argparse.ArgumentParser(description="Measure the layout's targets that the sign-off command does not.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--outline", help="the floorplan check's outline rules, when not the strip's")
    parser.add_argument("--func-sdc", default="constraints/malabor_gs_func.sdc")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--out", default="build/checks/figures")
    parser.add_argument("--max-slvt", default="35")
    parser.add_argument("--no-banned", action="store_true", help="fail on any banned instance, as after the kit update")
    parser.add_argument("--installed-platform", help="installed kit, whose cell list still names the banned cells "
                        "(default: --platform)")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    arguments = parser.parse_args()
    if not arguments.platform or not os.path.isdir(arguments.platform):
        sys.exit(f"figures: FAIL, no platform folder {arguments.platform}")
    installed = arguments.installed_platform or arguments.platform
    if not os.path.isdir(installed):
        sys.exit(f"figures: FAIL, no platform folder {installed}")
    for path in (arguments.netlist, arguments.def_file, arguments.spef, arguments.func_sdc):
        if not os.path.isfile(path):
            sys.exit(f"figures: FAIL, no file {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # SLVT share of the cells
    run_script("SLVT share", [sys.executable, "-B", os.path.join(SCRIPTS, "cell_counts.py"), arguments.netlist,
                              "--max-slvt", arguments.max_slvt])

    # Outline, pin sides and the rest of the floorplan rules, on the final layout
    run_script("outline and pins", [sys.executable, "-B", os.path.join(SCRIPTS, "check_floorplan.py"),
                                    "--def", arguments.def_file, "--settings", arguments.settings]
               + (["--outline", arguments.outline] if arguments.outline else []))

    # Instances that the kit update bans
    # The count looks only at cells that the given kit lists, and the updated
    # kit lists no banned cell, so a layout on it is counted against the
    # installed kit.
    run_script("banned instances", [sys.executable, "-B", os.path.join(SCRIPTS, "count_banned.py"), arguments.netlist,
                                    "--platform", installed] + (["--none"] if arguments.no_banned else []))

    # Active-set re-rank in one cycle
    print(f"figures: reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist, arguments.platform)
    registers, cone_cells, cone_nets = rerank_structure(netlist)
    rerank_timing(netlist, registers, cone_cells, cone_nets, arguments)

    print(f"figures: {len(failures)} failed")
    print("figures: FAIL" if failures else "figures: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
