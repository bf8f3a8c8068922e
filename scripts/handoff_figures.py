#!/usr/bin/env python3
# Layout figures of the integration notes

import argparse
import hashlib
import json
import os
import re
import sys
import time

BEGIN = ".. handoff figures begin"
END = ".. handoff figures end"
LEVELS = ("kit2", "kit2_eco1", "g900", "o21")
LEVEL_NAMES = {"kit2": "malabor_gs_kit2", "kit2_eco1": "malabor_gs_kit2_eco1", "g900": "malabor_gs_900",
               "o21": "malabor_gs_900_2to1"}
# Pin groups of the pin table, each by the start of the pin names
PIN_GROUPS = (("clk", "clk"), ("rst_n", "rst_n"), ("axi_clk", "axi_clk"), ("axi_rst_n", "axi_rst_n"),
              ("hdr_*", "hdr_"), ("gnt_*", "gnt_"), ("cpl_*", "cpl_"), ("axi_*", "axi_"), ("scan_*", "scan_"))
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "axi_clk")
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


def pin_table(folder):
    """Each pin group's edge, layers and span along that edge."""
    text = open(f"{folder}/malabor_gs.lef").read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Failed(f"{folder}/malabor_gs.lef has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    groups = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        labels = [label for label, start in PIN_GROUPS if name == start or (start.endswith("_") and name.startswith(start))]
        if not labels:
            raise Failed(f"pin {name} is in no pin group")
        label = labels[0]
        box = [float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups()]
        if box[3] >= height - 0.001:
            edge, position = "north", (box[0] + box[2]) / 2
        elif box[1] <= 0.001:
            edge, position = "south", (box[0] + box[2]) / 2
        elif box[0] <= 0.001:
            edge, position = "west", (box[1] + box[3]) / 2
        elif box[2] >= width - 0.001:
            edge, position = "east", (box[1] + box[3]) / 2
        else:
            raise Failed(f"pin {name} lies on no edge")
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        groups.setdefault((label, edge), []).append((position, layers))
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Pins", "     - Edge", "     - Count",
             "     - Layers", "     - Along the edge (um)"]
    for label, _ in PIN_GROUPS:
        for edge in ("north", "south", "west", "east"):
            pins = groups.get((label, edge))
            if not pins:
                continue
            positions = sorted(position for position, _ in pins)
            layers = " ".join(sorted(set().union(*(layers for _, layers in pins))))
            span = f"{positions[0]:.3f}" if len(pins) == 1 else f"{positions[0]:.3f} to {positions[-1]:.3f}"
            lines += [f"   * - ``{label}``", f"     - {edge}", f"     - {len(pins)}", f"     - {layers}", f"     - {span}"]
    return lines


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


def signoff_item(report, check, name):
    """The text of one item of a sign-off check."""
    if check not in report["checks"]:
        raise Failed(f"the sign-off report has no {check} check")
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item["text"], item["status"]
    raise Failed(f"the sign-off report's {check} check has no item {name}")


def signoff_figures(path, views_run, named_layout):
    """IR drop, clock arrivals and port skew of a sign-off report on the views' layout."""
    report = json.load(open(path))
    layouts = {name: digest for name, digest in report["inputs"].items() if name.endswith(".def")}

    # Take the layout that the caller names where the report lists none
    # The report lists only inputs inside the checkout, so a run on a folder
    # outside it leaves no DEF to compare.
    if not layouts and named_layout:
        layouts = {named_layout: hashlib.sha256(open(named_layout, "rb").read()).hexdigest()}
        print(f"handoff_figures: {path} lists no DEF, so it is taken to be of {named_layout}")
    # Take the named layout where the report also lists a frozen start's DEF
    if len(layouts) > 1 and named_layout in layouts:
        layouts = {named_layout: layouts[named_layout]}
        print(f"handoff_figures: {path} lists several DEF files, and the named {named_layout} is taken")
    if len(layouts) != 1:
        raise Failed(f"{path} names {len(layouts)} DEF files among its inputs, not one, "
                     f"and a run outside the checkout needs --signoff-def")
    (layout, digest), = layouts.items()
    if digest != views_run["def_sha256"]:
        raise Failed(f"{path} signed off {layout} of sha256 {digest[:12]}, "
                     f"but the views are of {views_run['def_sha256'][:12]}")
    figures = {"signoff_run": f"``signoff`` {report['version']} on ``{layout}``, ``{path}`` of "
                      f"{time.strftime('%Y-%m-%d %H:%M', time.gmtime(os.path.getmtime(path)))}, "
                      f"verdict {report['verdict']}"}
    for rail in ("VDD", "VSS"):
        text, status = signoff_item(report, "ir", f"drop/{rail}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", text)
        if not match:
            raise Failed(f"cannot read the drop of {rail}, '{text}'")
        drop, limit, millivolts = (float(value) for value in match.groups())
        figures[f"ir_{rail}"] = (f"{drop:.2f}% ({millivolts:.2f} mV) of at most {limit:g}%, {status}, "
                                 f"{limit - drop:.2f}% left for the chip's grid")
    for clock in CLOCKS:
        values = []
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in report["figures"]:
                raise Failed(f"{path} has no figure {key}")
            values.append(f"{1000 * report['figures'][key]:.1f}")
        figures[f"arrival_{clock}"] = ", ".join(values)
        text, status = signoff_item(report, "clocks", f"port_skew/func/SS/{clock}")
        match = re.match(r"([\d.]+) ns \(at most ([\d.]+)\), \S+ at [\d.]+, mean [\d.]+; (\d+) of (\d+) port registers", text)
        if not match:
            raise Failed(f"cannot read the port skew of {clock}, '{text}'")
        skew, limit = 1000 * float(match.group(1)), 1000 * float(match.group(2))
        figures[f"skew_{clock}"] = f"{skew:.1f} over {int(match.group(4)):,} registers, at most {limit:.1f}, {status}"
    return figures


def offset_figures(folder, views, database, level):
    """The clock pin offset budget and its cross-check."""
    budgets = {}
    for line in open(f"{folder}/budget.txt"):
        match = re.match(rf"^budget {level} (late|early) (\d+\.\d) limited by (\w+) to (\w+) "
                         r"(setup|hold) at (\w+) "
                         r"\((-?[\d.]+)\), (\S+) at commit (\S+)$", line.strip())
        if match:
            budgets[match.group(1)] = match.groups()
    if set(budgets) != {"late", "early"}:
        raise Failed(f"{folder}/budget.txt has no late and early budget of {level}")
    for corner in ("slow", "fast"):
        timed = open(f"{folder}/{corner}.txt").readline().split()
        if timed[:1] != ["views"] or os.path.realpath(timed[1]) != os.path.realpath(views):
            raise Failed(f"{folder}/{corner}.txt timed other views than {views}")
    checks = [line for line in open(f"{folder}/check.txt") if line.startswith(f"check {level} ")]
    if len(checks) != 2 or not all(line.rstrip().endswith(", PASS") for line in checks):
        raise Failed(f"{folder}/check.txt does not hold two passed cross-checks of {level}")
    figures = {}
    for side, (_, value, start, end, check, corner, exact, timed, _) in budgets.items():
        if timed != database:
            raise Failed(f"{folder}/budget.txt was timed on the views of {timed}, not of {database}")
        figures[f"offset_{side}"] = f"{value}, bounded by {start} to {end} {check} at {corner} ({float(exact):.3f})"
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(f"{folder}/check.txt")))
    figures["offset_run"] = (f"``make {target(level)}-clock-offset`` on the views above, ``{folder}`` of {written}, "
                             f"cross-check passed")
    return figures


def target(level):
    """The stem of the level's make targets."""
    return level.replace("_", "-")


def kit2_table(views, signoff, offset, named_layout, level):
    """The figures of a level on the updated kit, with the run of each."""
    layout = figures_of(views)
    run = layout["run"]
    figures = dict(layout)
    figures.update(signoff_figures(signoff, run, named_layout))
    figures.update(offset_figures(offset, views, run["database"], level))
    runs = {
        "views": f"``make {target(level)}-handoff`` on ``{run['database']}`` of {run['database_date']}, "
                 f"views of {run['written']} at commit ``{run['commit']}``",
        "sign-off": figures["signoff_run"],
        "offset": figures["offset_run"],
    }
    rows = [
        ("Outline (um)", "outline", "views"),
        ("Signal pins, north, south and west", "pins", "views"),
        ("Supply pin shapes", "supply", "views"),
        ("Cells and SRAMs in the netlist", "instances", "views"),
        ("Static IR drop, VDD", "ir_VDD", "sign-off"),
        ("Static IR drop, VSS", "ir_VSS", "sign-off"),
        ("``clk`` mean arrival, SS, TT and FF (ps)", "arrival_clk", "sign-off"),
        ("``axi_clk`` mean arrival, SS, TT and FF (ps)", "arrival_axi_clk", "sign-off"),
        ("``clk`` port register skew, SS (ps)", "skew_clk", "sign-off"),
        ("``axi_clk`` port register skew, SS (ps)", "skew_axi_clk", "sign-off"),
        ("``clk`` insertion delay, slow (ps)", "clk_slow", "views"),
        ("``clk`` insertion delay, fast (ps)", "clk_fast", "views"),
        ("``axi_clk`` insertion delay, slow (ps)", "axi_clk_slow", "views"),
        ("``axi_clk`` insertion delay, fast (ps)", "axi_clk_fast", "views"),
        ("Worst setup slack, ``func``, slow (ps)", "setup", "views"),
        ("Worst hold slack, ``func``, fast (ps)", "hold", "views"),
        ("``axi_clk`` late by at most (ps)", "offset_late", "offset"),
        ("``axi_clk`` early by at most (ps)", "offset_early", "offset"),
    ]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Figure", f"     - ``{LEVEL_NAMES[level]}``", "     - Run"]
    for label, key, source in rows:
        lines += [f"   * - {label}", f"     - {figures[key]}", f"     - {source}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Run", "     - Made by"]
    for source, text in runs.items():
        lines += [f"   * - {source}", f"     - {text}"]
    if level == "o21":
        lines += [""] + pin_table(views)
    return lines


def fill(path, begin, end, lines):
    """Replace the lines between the two markers of the document."""
    text = open(path).read().split("\n")
    if text.count(begin) != 1 or text.count(end) != 1:
        raise Failed(f"{path} needs one '{begin}' and one '{end}' line")
    start, stop = text.index(begin), text.index(end)
    text = text[:start + 1] + [""] + lines + [""] + text[stop:]
    with open(path, "w") as writer:
        writer.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Fill the layout's figures into the integration notes.")
    parser.add_argument("--frozen", help="views of the frozen database")
    parser.add_argument("--eco", help="views of the ECO database")
    parser.add_argument("--kit2", help="views of a level on the updated kit")
    parser.add_argument("--level", choices=LEVELS, default="kit2", help="the level of the --kit2 views")
    parser.add_argument("--signoff", help="the level's sign-off report, report.json")
    parser.add_argument("--offset", help="the level's clock offset results")
    parser.add_argument("--signoff-def", help="the DEF of a sign-off run outside the checkout, whose report lists none")
    parser.add_argument("--doc", required=True)
    arguments = parser.parse_args()
    if arguments.kit2:
        if not arguments.signoff or not arguments.offset or arguments.frozen or arguments.eco:
            parser.error("--kit2 needs --signoff and --offset, and goes without --frozen and --eco")
    elif not arguments.frozen or not arguments.eco:
        parser.error("give --frozen and --eco, or --kit2")
    try:
        if arguments.kit2:
            level = arguments.level
            lines = kit2_table(arguments.kit2, arguments.signoff, arguments.offset, arguments.signoff_def, level)
            offset = open(f"{arguments.offset}/table.rst").read().rstrip("\n").split("\n")
            rows = [line for line in offset if line.startswith("   * - ")]
            timed = LEVEL_NAMES[level]
            if offset[0] != ".. list-table::" or rows != ["   * - Database"] + 2 * [f"   * - ``{timed}``"]:
                raise Failed(f"{arguments.offset}/table.rst is not the table of the level's two corners")
            offset = [f"   * - ``{LEVEL_NAMES[level]}``" if line == f"   * - ``{timed}``" else line for line in offset]
            fill(arguments.doc, f".. {level} figures begin", f".. {level} figures end", lines)
            fill(arguments.doc, f".. {level} offset begin", f".. {level} offset end", offset)
            lines += [""] + offset
        else:
            lines = table(figures_of(arguments.frozen), figures_of(arguments.eco))
            fill(arguments.doc, BEGIN, END, lines)
    except (Failed, OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        sys.exit(f"handoff_figures: {error}")
    if arguments.kit2:
        print(f"handoff_figures: wrote the table of {arguments.kit2} into {arguments.doc}")
    else:
        print(f"handoff_figures: wrote the table of {arguments.frozen} and {arguments.eco} into {arguments.doc}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
