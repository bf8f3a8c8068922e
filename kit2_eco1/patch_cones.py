#!/usr/bin/env python3
"""Find the logic that a functional change adds, for an ECO.

Compares the start layout's netlist with the synthesis of the changed RTL,
register by register, on random words, and takes from the synthesis the
fan-in cones of the registers that are new or whose next state changed.
Each cone stops at a net whose words equal those of a net of the start
netlist, which the patch then reads, or at a register's output.
"""
import argparse
import glob
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from logic_sim import FLOP, Netlist, Simulation, read_functions  # noqa: E402
from patch_build import build_patch, recheck_patch, write_chains, write_tcl  # noqa: E402

# Word addresses of the register map, which the address registers take
# more often than others so that every decode is seen true
ADDRESS_REGISTERS = re.compile(r"^u_axi\.(req_addr|awaddr_q|araddr_q)\[(\d)\]")
ADDRESSES = list(range(0x000, 0x00A)) + list(range(0x010, 0x019))

# Registers of the request's execute condition, which hold it true in about
# a third of the words
EXECUTE_HIGH = re.compile(r"^u_axi\.(req|req_write)\$")
EXECUTE_LOW = re.compile(r"^u_regs\.(ack|core_busy|abort_valid)\$")


def fail(message):
    print(f"patch_cones: FAIL, {message}")
    sys.exit(1)


def shared_words(start, new, width, seed):
    # Give both netlists the same words for registers, macros and ports
    mask = (1 << width) - 1
    rng = random.Random(seed)
    names = set()
    for netlist in (start, new):
        for name, (master, pins) in netlist.instances.items():
            if FLOP.match(master):
                names.add(name)
    # Address registers take a listed address in three words of four
    chosen = {}
    for group in ("req_addr", "awaddr_q", "araddr_q"):
        picks = [rng.choice(ADDRESSES) if rng.random() < 0.75 else rng.getrandbits(10) for _ in range(width)]
        for bit in range(10):
            word = 0
            for index, address in enumerate(picks):
                if (address >> bit) & 1:
                    word |= 1 << index
            chosen[f"{group}[{bit}]"] = word
    # Bits of a register bus take, in half of the words, ones from bit 0 of
    # each 32-bit field up to a random bit, so that the carries and the
    # all-ones tests of counters are seen both ways
    buses = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]\$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    filled = {}
    for bus in sorted(buses):
        fill = rng.getrandbits(width)
        tops = {}
        for bit in sorted(buses[bus]):
            # Each 32-bit field takes its own run lengths
            field = bit // 32
            if field not in tops:
                tops[field] = [rng.randrange(33) for _ in range(width)]
            word = 0
            for index, top in enumerate(tops[field]):
                if bit % 32 < top:
                    word |= 1 << index
            filled[f"{bus}[{bit}]"] = (word & fill) | (rng.getrandbits(width) & ~fill & mask)
    words = {}
    for name in sorted(names):
        match = re.match(r"^u_axi\.((?:req_addr|awaddr_q|araddr_q)\[\d+\])", name)
        bus_bit = re.match(r"^(.*\[\d+\])\$", name)
        if match:
            words[name] = chosen[match.group(1)]
        elif bus_bit and bus_bit.group(1) in filled:
            words[name] = filled[bus_bit.group(1)]
        elif EXECUTE_LOW.match(name):
            words[name] = rng.getrandbits(width) & rng.getrandbits(width)
        elif EXECUTE_HIGH.match(name):
            words[name] = rng.getrandbits(width) | rng.getrandbits(width)
        else:
            words[name] = rng.getrandbits(width)
    macro_words = {}
    ports = {}
    for netlist in (start, new):
        for name, (master, pins) in netlist.instances.items():
            if master.startswith("fakeram"):
                for pin in pins:
                    if netlist.direction(master, pin) == "output":
                        key = f"{name}/{pin}"
                        if key not in macro_words:
                            macro_words[key] = rng.getrandbits(width)
        for port, direction in netlist.ports.items():
            if direction == "input" and port not in ports:
                ports[port] = 0 if port == "scan_en" else rng.getrandbits(width)
    return words, macro_words, ports, mask


def sources_of(netlist, words, macro_words, ports, mask):
    # Source words of one netlist
    sources = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            sources[port] = ports[port]
    for name, (master, pins) in netlist.instances.items():
        if FLOP.match(master):
            for pin, net in pins.items():
                if pin == "QN":
                    sources[net] = ~words[name] & mask
                elif pin == "Q":
                    sources[net] = words[name]
        elif master.startswith("fakeram"):
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "output":
                    sources[net] = macro_words[f"{name}/{pin}"]
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the start layout's netlist")
    parser.add_argument("--new", required=True, help="the synthesis of the changed RTL")
    parser.add_argument("--platform", required=True, help="platform folder with lef/ and lib/NLDM/")
    parser.add_argument("--width", type=int, default=8192, help="random words per net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout's DEF")
    parser.add_argument("--chains", required=True, help="the start layout's scan chains")
    parser.add_argument("--out", required=True, help="the patch, as JSON")
    parser.add_argument("--tcl", required=True, help="the patch, as commands of the ECO stage")
    parser.add_argument("--chains-out", required=True, help="the scan chains after the patch")
    args = parser.parse_args()

    # Read both netlists and the cell functions
    libs = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*_SS_*.lib*")))
    if not libs:
        fail(f"no Liberty in {args.platform}/lib/NLDM")
    functions = read_functions(libs)
    print(f"patch_cones: read functions of {len(functions)} cells")
    start = Netlist(args.start, args.platform)
    new = Netlist(args.new, args.platform)
    print(f"patch_cones: start {len(start.instances)} instances, new {len(new.instances)} instances")

    # Simulate both on shared words
    words, macro_words, ports, mask = shared_words(start, new, args.width, args.seed)
    start_sim = Simulation(start, functions, args.width)
    new_sim = Simulation(new, functions, args.width)
    start_values = start_sim.run(sources_of(start, words, macro_words, ports, mask))
    new_values = new_sim.run(sources_of(new, words, macro_words, ports, mask))
    print("patch_cones: simulated both netlists")

    # Compare each register's next state
    start_regs = start_sim.registers()
    new_regs = new_sim.registers()
    added = sorted(name for name in new_regs if name not in start_regs)
    gone = sorted(name for name in start_regs if name not in new_regs)
    if gone:
        fail(f"{len(gone)} registers of the start are not in the synthesis: {gone[:5]}")
    changed = []
    for name in sorted(new_regs):
        if name in start_regs:
            old = start_values.get(start_regs[name]["D"])
            now = new_values.get(new_regs[name]["D"])
            if old is None or now is None:
                fail(f"register {name} has no words on D")
            if old != now:
                changed.append(name)
    print(f"patch_cones: {len(added)} new registers, {len(changed)} changed registers")

    # Build the patch and write it
    patch = build_patch(args, start, new, functions, start_values, new_values, words, mask,
                        start_regs, new_regs, added, changed)

    # Check every cut and D input again on words of another seed
    words, macro_words, ports, mask = shared_words(start, new, args.width, args.seed + 1)
    start_values = Simulation(start, functions, args.width).run(sources_of(start, words, macro_words, ports, mask))
    new_values = Simulation(new, functions, args.width).run(sources_of(new, words, macro_words, ports, mask))
    recheck_patch(patch, start, start_values, new_values, new_regs, functions, mask, added, changed)
    del patch["new_net_of"]
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    print(f"patch_cones: wrote {args.out}")
    write_tcl(patch, args.tcl)
    write_chains(patch, args.chains_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
