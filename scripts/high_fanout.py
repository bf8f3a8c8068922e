#!/usr/bin/env python3
# High-fanout repair trees

import argparse
import collections
import os
import re
import statistics
import sys

from netlist_graph import BUFFER, FLOP, INVERTER, Netlist

COLUMNS = ("buffer", "master", "area_um2", "stage", "step", "kind", "root", "tree_fanout", "tree_span_um")
KINDS = ("high-fanout register net", "high-fanout select or logic net")
DRIVE = re.compile(r"^[A-Z0-9]+?(x\w+?)(f)?_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram")
LEFT_PINS = 16
BIT = re.compile(r"\[\d+\]")
LAYOUT_BUFFER = re.compile(r"^(rebuffer|hold|load_slew|input|output)\d+$")


def say(message):
    print(f"high_fanout: {message}", flush=True)


def fail(message):
    print(f"high_fanout: {message}", file=sys.stderr)
    sys.exit(1)


def read_census(path):
    """Sum the repair buffers of each high-fanout tree."""
    if not os.path.isfile(path):
        fail(f"no census table {path}")
    trees = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            kind = fields[index["kind"]]
            if kind not in KINDS:
                continue
            try:
                area = float(fields[index["area_um2"]])
                fanout = int(fields[index["tree_fanout"]])
                span = float(fields[index["tree_span_um"]])
            except ValueError:
                fail(f"{path}:{number}: cannot read the area, fanout or span")
            root = fields[index["root"]]
            tree = trees.setdefault(root, {"root": root, "kind": kind, "buffers": 0, "area": 0.0,
                                           "fanout": fanout, "span": span})
            if tree["kind"] != kind or tree["fanout"] != fanout:
                fail(f"{path}:{number}: the tree of {root} has two kinds or fanouts")
            tree["buffers"] += 1
            tree["area"] += area
    if not trees:
        fail(f"{path} holds no high-fanout repair buffer")
    return trees


def drive(master):
    match = DRIVE.match(master)
    if not match:
        fail(f"cannot read the drive of {master}")
    return match.group(1) + (match.group(2) or "")


def vector(name):
    """Name a register by its vector, with bank and entry indices open."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "[]", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def is_repeater(netlist, name):
    master = netlist.master(name)
    return bool(BUFFER.match(master) or INVERTER.match(master))


def synthesized_tree(netlist, net):
    """Count the direct loads and the sinks behind the net's buffers and inverters."""
    direct = len(netlist.loads.get(net, []))
    sinks = []
    repeaters = []
    nets = [net]
    while nets:
        current = nets.pop()
        for cell, pin in netlist.loads.get(current, []):
            if cell != "port" and is_repeater(netlist, cell):
                repeaters.append(cell)
                nets.extend(output for _, output in netlist.outputs(cell))
            else:
                sinks.append((cell, pin))
    return direct, sinks, repeaters


def first_registers(netlist, net, depth=12):
    """Name the registers and macro pins that the net reaches first, past its inverters."""
    found = collections.Counter()
    repeaters = synthesized_tree(netlist, net)[2]
    frontier = [net] + [output for cell in repeaters for _, output in netlist.outputs(cell)]
    seen = set(repeaters)
    for _ in range(depth):
        following = []
        for current in frontier:
            for cell, pin in netlist.loads.get(current, []):
                if cell == "port":
                    found[f"port {vector(pin)}"] += 1
                    continue
                master = netlist.master(cell)
                if FLOP.match(master):
                    found[vector(cell)] += 1
                elif MACRO.match(master):
                    found[f"{vector(cell)}/{BIT.sub('', pin)}"] += 1
                elif cell not in seen:
                    seen.add(cell)
                    following.extend(output for _, output in netlist.outputs(cell))
        if found:
            break
        frontier = following
    return found


def source_registers(netlist, net, gates=200):
    """Name the registers and ports in the net's fan-in, up to a gate count."""
    found = collections.Counter()
    seen = set()
    nets = [net]
    count = 0
    while nets and count < gates:
        current = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None:
            continue
        cell, pin = driver
        if cell == "port":
            found[f"port {vector(pin)}"] += 1
            continue
        master = netlist.master(cell)
        if FLOP.match(master) or MACRO.match(master):
            found[vector(cell)] += 1
            continue
        count += 1
        nets.extend(input_net for _, input_net in netlist.inputs(cell) if not input_net.startswith("'"))
    return found, count


def describe(counter, width=3):
    return ", ".join(f"{name} ({count})" for name, count in counter.most_common(width)) or "none"


def synthesized_net(net, layout, synthesis, root):
    """Find the synthesized net that fed most of a new net's sinks."""
    nets = collections.Counter()
    pending = [net]
    while pending:
        current = pending.pop()
        for cell, pin in layout.loads.get(current, []):
            if cell != "port" and LAYOUT_BUFFER.match(cell) and is_repeater(layout, cell):
                pending.extend(output for _, output in layout.outputs(cell))
            elif cell in synthesis.instances and synthesis.net(cell, pin) is not None:
                nets[synthesis.net(cell, pin)] += 1
    if not nets:
        fail(f"no sink of {root} is in the synthesized netlist")
    return nets.most_common(1)[0][0]


def trace_tree(tree, layout, synthesis):
    """Find the synthesized net and driver behind a tree of the layout."""
    cell, _, pin = tree["root"].rpartition("/")
    if cell not in layout.instances:
        fail(f"the root {tree['root']} is not in the layout netlist")
    net = layout.net(cell, pin)
    if net is None:
        fail(f"the root {tree['root']} drives no net in the layout netlist")
    renamed = net not in synthesis.drivers
    if renamed:
        net = synthesized_net(net, layout, synthesis, tree["root"])
    driver = synthesis.drivers.get(net)
    if driver is None or driver[0] == "port":
        fail(f"net {net} of {tree['root']} has no cell driver in the synthesized netlist")
    driver_cell = driver[0]
    master = synthesis.master(driver_cell)
    direct, sinks, repeaters = synthesized_tree(synthesis, net)
    sink_names = first_registers(synthesis, net)
    sources, gates = source_registers(synthesis, net)
    return {"net": net, "layout_master": layout.master(cell), "driver": driver_cell, "master": master,
            "drive": drive(master), "direct": direct, "sinks": len(sinks), "repeaters": len(repeaters),
            "repeaters_kept": sum(1 for name in repeaters if name in layout.instances),
            "reaches": sink_names, "sources": sources, "gates": gates,
            "register": bool(FLOP.match(master)), "renamed": renamed}


def family(traced):
    if traced["register"]:
        return f"register {vector(traced['driver'])}"
    return f"select or logic to {traced['reaches'].most_common(1)[0][0] if traced['reaches'] else 'nothing'}"


def netlist_figures(path, platform, registers):
    """Count wide nets, buffers and register copies of a synthesized netlist."""
    netlist = Netlist(path, platform)
    buffers = sum(1 for master, _ in netlist.instances.values() if BUFFER.match(master))
    copies = sum(1 for name in netlist.instances if "_copy" in name)
    wide = collections.Counter()
    for net, loads in netlist.loads.items():
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        for limit in (16, 64, 128):
            if len(loads) > limit:
                wide[limit] += 1
    trees = {}
    for pattern in registers:
        matched = [name for name in netlist.instances if re.fullmatch(pattern, name)]
        if not matched:
            fail(f"no register of {path} matches {pattern}")
        largest = 0
        for name in matched:
            for _, net in netlist.outputs(name):
                largest = max(largest, len(synthesized_tree(netlist, net)[1]))
        trees[pattern] = (len(matched), largest)
    cells = sum(1 for master, _ in netlist.instances.values() if master != "assign")
    return {"cells": cells, "buffers": buffers, "copies": copies, "wide": wide, "trees": trees}


def read_spread(path, pattern):
    """Give the half perimeter of the cells that each match of a pattern covers in a census dump."""
    if not os.path.isfile(path):
        fail(f"no census dump {path}")
    boxes = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "I":
                continue
            if len(fields) < 5:
                fail(f"{path}:{number}: unparsed cell line")
            match = pattern.match(fields[1].replace("\\", ""))
            if match is None:
                continue
            try:
                x, y = float(fields[3]), float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: cannot read the place of {fields[1]}")
            box = boxes.setdefault(match.group(0), [x, y, x, y, 0])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x), max(box[3], y)
            box[4] += 1
    if not boxes:
        fail(f"no cell of {path} matches {pattern.pattern}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Trace the layout's high-fanout repair trees to synthesis.")
    parser.add_argument("--census", required=True, help="per-buffer table of the census")
    parser.add_argument("--layout", required=True, help="final netlist of the layout")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist")
    parser.add_argument("--platform", required=True, help="platform folder with the cell LEFs")
    parser.add_argument("--top", type=int, default=10, help="trees to list")
    parser.add_argument("--families", type=int, default=12, help="families to list")
    parser.add_argument("--compare", nargs="*", default=[], metavar="NAME=NETLIST",
                        help="synthesized netlists of variants to count")
    parser.add_argument("--dump", help="census dump of the final database, for --spread")
    parser.add_argument("--spread", help="pattern of cell names whose spread to print, one line for each match")
    arguments = parser.parse_args()
    if bool(arguments.dump) != bool(arguments.spread):
        fail("--dump and --spread go together")

    # Read the census and both netlists
    trees = read_census(arguments.census)
    say(f"read {sum(tree['buffers'] for tree in trees.values())} buffers in {len(trees)} trees")
    layout = Netlist(arguments.layout, arguments.platform)
    synthesis = Netlist(arguments.synthesis, arguments.platform)
    say(f"read {len(layout.instances)} layout cells and {len(synthesis.instances)} synthesized cells")

    # Sum the kinds
    print("\nkind\ttrees\tbuffers\tarea_um2")
    for kind in KINDS:
        group = [tree for tree in trees.values() if tree["kind"] == kind]
        print(f"{kind}\t{len(group)}\t{sum(tree['buffers'] for tree in group)}\t"
              f"{sum(tree['area'] for tree in group):.1f}")

    # Trace every tree to its synthesized driver
    traced = {root: trace_tree(tree, layout, synthesis) for root, tree in trees.items()}
    say(f"traced {len(traced)} trees to the synthesized netlist, "
        f"{sum(1 for facts in traced.values() if facts['renamed'])} of them by the sinks of a new net")

    # List the largest trees
    ranked = sorted(trees.values(), key=lambda tree: (-tree["buffers"], tree["root"]))
    print("\nroot\tbuffers\tarea_um2\tlayout_sinks\tspan_um\tsynth_driver\tsynth_master\tdrive\t"
          "direct_loads\tsinks_behind_inverters\tinverters(kept)\treaches\tsources")
    for tree in ranked[:arguments.top]:
        facts = traced[tree["root"]]
        sources = "" if facts["register"] else f"{describe(facts['sources'])} in {facts['gates']} gates"
        print(f"{tree['root']}\t{tree['buffers']}\t{tree['area']:.2f}\t{tree['fanout']}\t{tree['span']:.0f}\t"
              f"{facts['layout_master']}\t"
              f"{facts['driver']}\t{facts['master']}\t{facts['drive']}\t{facts['direct']}\t{facts['sinks']}\t"
              f"{facts['repeaters']}({facts['repeaters_kept']})\t{describe(facts['reaches'])}\t{sources}")

    # Group the trees by register or by what they select
    families = collections.defaultdict(lambda: {"trees": 0, "buffers": 0, "area": 0.0, "sinks": [], "spans": []})
    for root, tree in trees.items():
        group = families[family(traced[root])]
        group["trees"] += 1
        group["buffers"] += tree["buffers"]
        group["area"] += tree["area"]
        group["sinks"].append(tree["fanout"])
        group["spans"].append(tree["span"])
    total = sum(tree["buffers"] for tree in trees.values())
    print("\nfamily\ttrees\tbuffers\tarea_um2\tshare\tmedian_sinks\tmedian_span_um")
    for name, group in sorted(families.items(), key=lambda item: (-item[1]["buffers"], item[0]))[:arguments.families]:
        print(f"{name}\t{group['trees']}\t{group['buffers']}\t{group['area']:.2f}\t{group['buffers'] / total:.3f}\t"
              f"{statistics.median(group['sinks']):.0f}\t{statistics.median(group['spans']):.0f}")

    # Average the buffers of a tree by its sinks and span
    print("\nsinks\tbuffers_per_tree_within_100_um\tbuffers_per_tree_beyond_100_um")
    for low, high in ((17, 32), (33, 64), (65, 128), (129, None)):
        band = [tree for tree in trees.values() if tree["fanout"] >= low and (high is None or tree["fanout"] <= high)]
        near = [tree["buffers"] for tree in band if tree["span"] <= 100]
        far = [tree["buffers"] for tree in band if tree["span"] > 100]
        means = [f"{statistics.mean(group):.1f} ({len(group)} trees)" if group else "none" for group in (near, far)]
        print(f"{low} to {high or 'more'}\t{means[0]}\t{means[1]}")

    # Count the inverters that synthesis put behind the drivers
    staged = [facts for facts in traced.values() if facts["repeaters"]]
    print("\nsynthesis inverters behind the drivers\ttrees\tinverters\tkept_by_layout")
    print(f"all high-fanout trees\t{len(staged)}\t{sum(facts['repeaters'] for facts in staged)}\t"
          f"{sum(facts['repeaters_kept'] for facts in staged)}")

    # Find the nets that synthesis leaves to layout by rule
    left = {}
    for net, loads in synthesis.loads.items():
        driver = synthesis.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        data = [cell for cell, pin in loads if cell != "port" and pin != "CLK"
                and (FLOP.match(synthesis.master(cell)) or MACRO.match(synthesis.master(cell)))]
        if len(data) >= LEFT_PINS:
            left[net] = (synthesis.master(driver[0]), collections.Counter(vector(cell) for cell in data))
    in_census = [root for root, facts in traced.items() if facts["net"] in left]
    print(f"\nnets to {LEFT_PINS} or more register or macro data pins\tnets\tin_census\tbuffers\tarea_um2")
    print(f"all\t{len(left)}\t{len(in_census)}\t{sum(trees[root]['buffers'] for root in in_census)}\t"
          f"{sum(trees[root]['area'] for root in in_census):.2f}")
    print("\ndriver of such nets\tnets")
    for name, count in collections.Counter(master for master, _ in left.values()).most_common():
        print(f"{name}\t{count}")
    print("\nregisters of such nets\tnets")
    loads = collections.Counter(names.most_common(1)[0][0] for _, names in left.values())
    for name, count in loads.most_common():
        print(f"{name}\t{count}")

    # Count the trees by synthesized drive
    print("\nsynthesized drive of the trees\ttrees\tbuffers")
    drives = collections.defaultdict(lambda: [0, 0])
    for root, tree in trees.items():
        drives[traced[root]["drive"]][0] += 1
        drives[traced[root]["drive"]][1] += tree["buffers"]
    for name, (count, buffers) in sorted(drives.items(), key=lambda item: -item[1][1]):
        print(f"{name}\t{count}\t{buffers}")

    # Measure how far the named cells spread
    if arguments.spread:
        print("\ncells\tcount\thalf_perimeter_um")
        boxes = read_spread(arguments.dump, re.compile(arguments.spread))
        for name, (left, bottom, right, top, count) in sorted(boxes.items()):
            print(f"{name}\t{count}\t{right - left + top - bottom:.0f}")

    # Count the variants
    registers = [r"u_flow\.banks\[\d\]\.u_port\.read_taken(_copy\d+)?\$\w+",
                 r"u_flow\.banks\[\d\]\.u_port\.forward_taken(_copy\d+)?\$\w+",
                 r"u_flow\.e3_near2(_copy\d+)?\$\w+", r"u_flow\.clear_count\[8\](_copy\d+)?\$\w+",
                 r"u_flow\.e5_entry\[\d+\](_copy\d+)?\$\w+"]
    netlists = [("synthesis", arguments.synthesis)]
    for item in arguments.compare:
        name, _, path = item.partition("=")
        if not path:
            fail(f"cannot read the variant {item}, which needs NAME=NETLIST")
        netlists.append((name, path))
    print("\nnetlist\tcells\tbuffers\tcopies\tnets_over_16\tnets_over_64\tnets_over_128\t" +
          "\t".join(f"{pattern} (count, largest tree)" for pattern in registers))
    for name, path in netlists:
        figures = netlist_figures(path, arguments.platform, registers)
        say(f"counted {path}")
        print(f"{name}\t{figures['cells']}\t{figures['buffers']}\t{figures['copies']}\t{figures['wide'][16]}\t"
              f"{figures['wide'][64]}\t{figures['wide'][128]}\t" +
              "\t".join(f"{count}, {largest}" for count, largest in figures["trees"].values()))


if __name__ == "__main__":
    main()
