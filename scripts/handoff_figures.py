#!/usr/bin/env python3
# Layout figures of the integration notes

import argparse
import re
import sys

BEGIN = ".. handoff figures begin"
END = ".. handoff figures end"
MACRO_PREFIX = "fakeram"


class Failed(Exception):
    pass


def read_run(folder):
    run = {}
    with open(f"{folder}/run.txt") as reader:
        for line in reader:
            key, _, value = line.strip().partition(" ")
            run[key] = value
    for key in ("commit", "written", "database", "database_date"):
        if key not in run:
            raise Failed(f"{folder}/run.txt has no {key}")
    return run


def read_lef(folder):
    """Outline and the signal pins on each edge, and the layers of each supply pin."""
    text = open(f"{folder}/malabor_gs.lef").read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Failed(f"{folder}/malabor_gs.lef has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    edges = {"north": 0, "south": 0, "west": 0, "east": 0}
    supplies = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body).group(1)
        if use in ("POWER", "GROUND"):
            layers = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
            supplies[name] = (layers, len(re.findall(r"^\s+RECT\s", body, re.M)))
            continue
        box = [float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups()]
        if box[3] >= height - 0.001:
            edges["north"] += 1
        elif box[1] <= 0.001:
            edges["south"] += 1
        elif box[0] <= 0.001:
            edges["west"] += 1
        elif box[2] >= width - 0.001:
            edges["east"] += 1
        else:
            raise Failed(f"pin {name} lies on no edge")
    return width, height, edges, supplies


def read_cells(folder):
    """{instance: master} of the netlist."""
    cells = {}
    with open(f"{folder}/malabor_gs.v") as reader:
        for line in reader:
            match = re.match(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[match.group(2)] = match.group(1)
    if not cells:
        raise Failed(f"{folder}/malabor_gs.v has no instances")
    return cells


def read_arrivals(folder, mode, corner):
    arrivals = {}
    with open(f"{folder}/work/{mode}_{corner}.reference") as reader:
        for line in reader:
            fields = line.split()
            if fields[0] == "arrival":
                arrivals[fields[1]] = tuple(float(value) for value in fields[3:6])
    if not arrivals:
        raise Failed(f"{folder}/work/{mode}_{corner}.reference has no arrivals")
    return arrivals


def read_checked(folder, mode, corner):
    figures = {}
    with open(f"{folder}/work/{mode}_{corner}.checked") as reader:
        for line in reader:
            key, value = line.split()
            figures[key] = float(value)
    return figures


def figures_of(folder):
    width, height, edges, supplies = read_lef(folder)
    cells = read_cells(folder)
    figures = {"run": read_run(folder), "cells": cells}
    figures["outline"] = f"{width:.2f} x {height:.2f}"
    figures["pins"] = f"{edges['north']}, {edges['south']}, {edges['west']}" + (f", east {edges['east']}" if edges["east"] else "")
    figures["supply"] = ", ".join(f"{name} {count} on {' '.join(layers)}" for name, (layers, count) in sorted(supplies.items()))
    macros = sum(1 for master in cells.values() if master.startswith(MACRO_PREFIX))
    figures["instances"] = f"{len(cells) - macros:,} and {macros}"
    for corner in ("slow", "fast"):
        arrivals = read_arrivals(folder, "func", corner)
        for clock, (early, late, mean) in arrivals.items():
            figures[f"{clock}_{corner}"] = f"{mean:.1f} ({early:.1f} to {late:.1f})"
    figures["setup"] = f"{read_checked(folder, 'func', 'slow')['setup']:+.1f}"
    figures["hold"] = f"{read_checked(folder, 'func', 'fast')['hold']:+.1f}"
    return figures


def changes(frozen, eco, frozen_run, eco_run):
    """Instances of the ECO netlist whose master differs from the frozen one, added and removed."""
    start = eco_run.get("start_def_sha256")
    if start and start != frozen_run.get("def_sha256"):
        print("handoff_figures: the ECO started from another frozen layout than these frozen views")
        return "not compared, the ECO started from another frozen layout"
    changed = sum(1 for name, master in eco.items() if name in frozen and frozen[name] != master)
    added = sum(1 for name in eco if name not in frozen)
    removed = sum(1 for name in frozen if name not in eco)
    counts = f"{changed:,} changed, {added:,} added, {removed:,} removed"
    return counts if start else counts + ", the ECO's start not recorded"


def table(frozen, eco):
    rows = [
        ("Run", "run", None),
        ("Outline (um)", "outline", None),
        ("Signal pins, north, south and west", "pins", None),
        ("Supply pin shapes", "supply", None),
        ("Cells and SRAMs in the netlist", "instances", None),
        ("Cells against the frozen netlist", None, "changes"),
        ("``clk`` insertion delay, slow (ps)", "clk_slow", None),
        ("``clk`` insertion delay, fast (ps)", "clk_fast", None),
        ("``axi_clk`` insertion delay, slow (ps)", "axi_clk_slow", None),
        ("``axi_clk`` insertion delay, fast (ps)", "axi_clk_fast", None),
        ("Worst setup slack, ``func``, slow (ps)", "setup", None),
        ("Worst hold slack, ``func``, fast (ps)", "hold", None),
    ]
    frozen["changes"] = "-"
    eco["changes"] = changes(frozen["cells"], eco["cells"], frozen["run"], eco["run"])
    for figures in (frozen, eco):
        run = figures["run"]
        figures["run"] = f"``{run['database']}`` of {run['database_date']}, views of {run['written']} at commit ``{run['commit']}``"
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Figure", "     - Frozen", "     - ECO"]
    for label, key, other in rows:
        key = key or other
        lines += [f"   * - {label}", f"     - {frozen[key]}", f"     - {eco[key]}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Fill the layout's figures into the integration notes.")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--doc", required=True)
    arguments = parser.parse_args()
    try:
        lines = table(figures_of(arguments.frozen), figures_of(arguments.eco))
        text = open(arguments.doc).read().split("\n")
        if text.count(BEGIN) != 1 or text.count(END) != 1:
            raise Failed(f"{arguments.doc} needs one '{BEGIN}' and one '{END}' line")
        start, end = text.index(BEGIN), text.index(END)
        text = text[:start + 1] + [""] + lines + [""] + text[end:]
    except (Failed, OSError, ValueError, KeyError, AttributeError) as error:
        sys.exit(f"handoff_figures: {error}")
    with open(arguments.doc, "w") as writer:
        writer.write("\n".join(text))
    print(f"handoff_figures: wrote the table of {arguments.frozen} and {arguments.eco} into {arguments.doc}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
