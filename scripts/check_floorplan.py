#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import subprocess
import sys
from collections import defaultdict

# Placed utilization band
# The outline is sized for 52% at sign-off, and the clock tree and timing
# repair still add cells after placement, so a placed layout may sit a few
# points below the target but never above it.
UTILIZATION_TARGET = 52.0
UTILIZATION_BELOW = 6.0
UTILIZATION_ABOVE = 1.0

# Pin groups that must sit over their unit, within this distance
CENTRE_TOLERANCE = 5.0

# Shape of the 2:1 outline
# A band may stand up to nine rows off its core edge, because the floorplan
# moves it by whole rows until the macro pins lie on the M4 tracks.
RATIO_2TO1 = (1.96, 2.04)
MAX_DIE_AREA_2TO1 = 46660.0
MIN_BAND_CHANNEL_2TO1 = 15.12
BAND_GAP_ROWS_2TO1 = 9

EDGES = [
    ("clk", "north"),
    ("rst_n", "north"),
    ("hdr_*", "north"),
    ("gnt_*", "south"),
    ("cpl_*", "west"),
    ("axi_*", "west"),
    ("scan_*", "west"),
]

SETTINGS = [
    "tech_lef", "cell_lefs", "macro_lefs", "site_width", "row_height",
    "die_width", "die_height", "macro_halo", "min_channel", "tap_cell",
    "flow_macro", "sender_macro", "class_macro", "signal_layers",
    "clock_layers", "supply_layers", "core_margin",
]

failures = []


def report(ok, what):
    print("check_floorplan: %s %s" % ("pass" if ok else "FAIL", what))
    if not ok:
        failures.append(what)


def read_settings(path):
    # Evaluate the settings in Tcl, as the flow does
    # A settings file may print lines of its own, so each value is marked.
    script = "source %s\n" % path
    for name in SETTINGS:
        script += 'puts "setting %s=[set %s]"\n' % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("check_floorplan: cannot read %s: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        if not line.startswith("setting "):
            print("check_floorplan: %s printed: %s" % (path, line))
            continue
        name, _, value = line[len("setting "):].partition("=")
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit("check_floorplan: %s gave no %s" % (path, ", ".join(missing)))
    return settings


def read_lefs(paths):
    # Read each master's class, size and the x of its signal pins
    masters = {}
    name = None
    pin_use = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pin_x": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin_use = "SIGNAL"
                elif words[0] == "USE" and pin_use is not None:
                    pin_use = words[1]
                elif words[0] == "RECT" and pin_use == "SIGNAL":
                    masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin_use = None
                elif words[0] == "OBS":
                    pin_use = None
    return masters


def read_def(path):
    # Read outline, rows, components, pins, supply wires and nets
    design = {"rows": [], "components": {}, "pins": {}, "supply": [], "nets": {},
              "blockages": []}
    with open(path) as file:
        text = file.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {
                "master": master, "status": status,
                "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if name and layer and place:
            design["pins"][name.group(1)] = {
                "layer": layer.group(1), "x": int(place.group(1)), "y": int(place.group(2)),
                "layers": set(re.findall(r"\+ LAYER (\S+)", entry)),
                "use": use.group(1) if use else "SIGNAL"}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+)", section.group(1) if section else ""):
        layer, _, x0, y0, x1, y1 = match.groups()
        x1 = int(x0) if x1 == "*" else int(x1)
        y1 = int(y0) if y1 == "*" else int(y1)
        design["supply"].append((layer, abs(x1 - int(x0)) + abs(y1 - int(y0))))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if box:
                design["blockages"].append(tuple(int(value) for value in box.groups()))
    return design


def channel_rows(rows, x0, x1, y0, y1, slots, min_length):
    # Count the row slots between y0 and y1 that hold a row of min_length
    # lying wholly between x0 and x1
    held = set()
    for row_x0, row_y, row_x1 in rows:
        if x0 <= row_x0 and row_x1 <= x1 and row_x1 - row_x0 >= min_length:
            held.add(row_y)
    wanted = [slot for slot in slots if y0 <= slot[0] and slot[1] <= y1]
    return sum(1 for slot in wanted if slot[0] in held), len(wanted)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--max-utilization", type=float, default=None,
                        help="a further cap, in percent of the core, on cells, taps and macros")
    parser.add_argument("--outline", choices=("strip", "2to1"), default="strip",
                        help="the floorplan's shape: the 4:1 strip or the derivative's 2:1 outline with two bands")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    print("check_floorplan: read %s, %d components, %d pins" % (
        args.def_file, len(design["components"]), len(design["pins"])))

    # Outline
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = (die_x1 - die_x0) / units
    die_height = (die_y1 - die_y0) / units
    if args.outline == "2to1":
        ratio = die_width / die_height
        report(RATIO_2TO1[0] <= ratio <= RATIO_2TO1[1], "outline %.3f x %.3f um is 2:1 (%.3f, from %.2f to %.2f)" % (
            die_width, die_height, ratio, RATIO_2TO1[0], RATIO_2TO1[1]))
        report(die_width * die_height <= MAX_DIE_AREA_2TO1, "die area %.1f um2 is at most %.0f um2" % (
            die_width * die_height, MAX_DIE_AREA_2TO1))
    else:
        report(abs(die_width / die_height - 4.0) < 0.02,
               "outline %.3f x %.3f um is 4:1 (%.3f)" % (die_width, die_height, die_width / die_height))
    report(abs(die_width - float(settings["die_width"])) < 0.01 and abs(die_height - float(settings["die_height"])) < 0.01,
           "outline matches the settings")

    # Core from the rows
    row_height = round(float(settings["row_height"]) * units)
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units / units

    # Core margin of the 2:1 outline
    # The floorplan snaps the east and north core edges down onto the site
    # and row grids, so those margins may exceed the setting by less than
    # a site or a row.
    site = round(float(settings["site_width"]) * units)
    if args.outline == "2to1":
        margin = round(float(settings["core_margin"]) * units)
        margins = (core_x0 - die_x0, core_y0 - die_y0, die_x1 - core_x1, die_y1 - core_y1)
        report(margins[0] == margin and margins[1] == margin and margin <= margins[2] < margin + site
               and margin <= margins[3] < margin + row_height,
               "core margins west, south, east and north %s um are %.2f um" % (
                   " ".join("%.3f" % (value / units) for value in margins), margin / units))

    # Utilization, cells, taps and macros over the core
    area = 0.0
    unplaced = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report(False, "master %s of %s is in no LEF" % (component["master"], name))
            continue
        if master["class"].startswith("CORE SPACER"):
            continue
        if component["x"] is None or component["status"] == "UNPLACED":
            unplaced.append(name)
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / core_area
    report(not unplaced, "every component is placed (%d unplaced)" % len(unplaced))
    report(UTILIZATION_TARGET - UTILIZATION_BELOW <= utilization <= UTILIZATION_TARGET + UTILIZATION_ABOVE,
           "utilization %.1f%% lies within %.0f%% to %.0f%%" % (
               utilization, UTILIZATION_TARGET - UTILIZATION_BELOW, UTILIZATION_TARGET + UTILIZATION_ABOVE))
    if args.max_utilization is not None:
        report(utilization <= args.max_utilization, "utilization %.2f%% of the core, taps included, is at most %.1f%%" % (
            utilization, args.max_utilization))

    # Macros
    expected = {settings["flow_macro"]: 8, settings["sender_macro"]: 4, settings["class_macro"]: 8}
    macros = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        width, height = (round(value * units) for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        # Signal pins lie on one vertical edge; mirroring in x moves them
        pins_west = sum(master["pin_x"]) / max(len(master["pin_x"]), 1) < master["size"][0] / 2
        if component["orient"] in ("FN", "S"):
            pins_west = not pins_west
        macros.append({"name": name, "master": component["master"], "orient": component["orient"],
                       "x0": component["x"], "y0": component["y"],
                       "x1": component["x"] + width, "y1": component["y"] + height,
                       "pins": "west" if pins_west else "east"})
    counts = defaultdict(int)
    for macro in macros:
        counts[macro["master"]] += 1
    report(dict(counts) == expected, "macros %s match %s" % (dict(counts), expected))
    # A macro whose back abuts another's stands off the site grid
    for macro in macros:
        inside = core_x0 <= macro["x0"] and macro["x1"] <= core_x1 and core_y0 <= macro["y0"] and macro["y1"] <= core_y1
        abuts = any(other["x1"] == macro["x0"] and other["y0"] < macro["y1"] and macro["y0"] < other["y1"]
                    for other in macros)
        on_grid = ((macro["x0"] - core_x0) % site == 0 or abuts) and (macro["y0"] - core_y0) % row_height == 0
        fixed = design["components"][macro["name"]]["status"] in ("FIXED", "FIRM")
        report(inside and on_grid and fixed, "macro %s is fixed in the core on the placement grid" % macro["name"])

    # Overlaps and facing pairs
    min_channel = float(settings["min_channel"]) * units
    halo = float(settings["macro_halo"]) * units
    slots = [(y, y + row_height) for y in range(core_y0, core_y1, row_height)]
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first], macros[second]
            if a["x0"] < b["x1"] and b["x0"] < a["x1"] and a["y0"] < b["y1"] and b["y0"] < a["y1"]:
                report(False, "macros %s and %s overlap" % (a["name"], b["name"]))
            gap = max(b["x0"] - a["x1"], a["x0"] - b["x1"])
            if a["y0"] < b["y1"] and b["y0"] < a["y1"] and 0 < gap < site:
                report(False, "macros %s and %s stand %.3f um apart, less than a site" % (
                    a["name"], b["name"], gap / units))
    for macro in macros:
        facing = None
        for other in macros:
            if other is macro or other["y0"] >= macro["y1"] or macro["y0"] >= other["y1"]:
                continue
            if macro["pins"] == "east" and other["x0"] >= macro["x1"]:
                if facing is None or other["x0"] < facing["x0"]:
                    facing = other
            if macro["pins"] == "west" and other["x1"] <= macro["x0"]:
                if facing is None or other["x1"] > facing["x1"]:
                    facing = other
        if facing is None:
            report(False, "pins of macro %s face no other macro" % macro["name"])
            continue
        channel = (facing["x0"] - macro["x1"]) if macro["pins"] == "east" else (macro["x0"] - facing["x1"])
        report(facing["pins"] != macro["pins"] and channel >= min_channel + 2 * halo,
               "pins of macro %s face %s across a %.2f um channel" % (
                   macro["name"], facing["name"], channel / units))
        if args.outline == "2to1":
            # Hold the channel to its rows, since pins facing an empty
            # channel leave their wires nowhere to land
            west, east = (macro, facing) if macro["pins"] == "east" else (facing, macro)
            held, wanted = channel_rows(design["rows"], west["x1"], east["x0"], max(west["y0"], east["y0"]),
                                        min(west["y1"], east["y1"]), slots, min_channel)
            report(wanted > 0 and held == wanted,
                   "channel of macro %s holds rows of at least %.1f um in %d of its %d row slots" % (
                       macro["name"], min_channel / units, held, wanted))

    # Bands of the 2:1 outline
    north_bottom = None
    if args.outline == "2to1":
        north = [m for m in macros if m["master"] == settings["flow_macro"]]
        south = [m for m in macros if m["master"] in (settings["sender_macro"], settings["class_macro"])]
        band_gap = BAND_GAP_ROWS_2TO1 * row_height
        if north and south:
            north_bottom = min(m["y0"] for m in north)
            north_top = max(m["y1"] for m in north)
            south_bottom = min(m["y0"] for m in south)
            south_top = max(m["y1"] for m in south)
            report(len({(m["y0"], m["y1"]) for m in north}) == 1 and core_y1 - north_top <= band_gap,
                   "flow-state banks stand in one north band %.3f um below the core's north edge (at most %.2f um)" % (
                       (core_y1 - north_top) / units, band_gap / units))
            report(len({m["y0"] for m in south}) == 1 and south_bottom - core_y0 <= band_gap,
                   "sender and class link banks stand unstacked in one south band %.3f um above the core's south edge (at most %.2f um)" % (
                       (south_bottom - core_y0) / units, band_gap / units))
            held, wanted = channel_rows(design["rows"], core_x0, core_x1, south_top + halo, north_bottom - halo,
                                        slots, core_x1 - core_x0)
            report(north_bottom - south_top >= MIN_BAND_CHANNEL_2TO1 * units and wanted > 0 and held == wanted,
                   "channel between the bands is %.2f um tall (at least %.2f um) with full rows in %d of its %d row slots" % (
                       (north_bottom - south_top) / units, MIN_BAND_CHANNEL_2TO1, held, wanted))
        else:
            report(False, "both bands are found")

    # Rows beside macros are wide enough for taps, and no cell enters a halo
    short = [row for row in design["rows"] if row[2] - row[0] < min_channel]
    report(not short, "every row is at least %.1f um long (%d shorter)" % (min_channel / units, len(short)))
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1 = x0 + round(master["size"][0] * units)
        y1 = y0 + round(master["size"][1] * units)
        for macro in macros:
            if x0 < macro["x1"] + halo - 1 and macro["x0"] - halo + 1 < x1 and y0 < macro["y1"] + halo - 1 and macro["y0"] - halo + 1 < y1:
                intruders.append(name)
                break
    report(not intruders, "no cell lies within %.2f um of a macro (%d do)" % (halo / units, len(intruders)))

    # Pins on their edges
    flow_macros = sorted((m for m in macros if m["master"] == settings["flow_macro"]), key=lambda m: m["x0"])
    centre = None
    if len(flow_macros) == 8:
        centre = (flow_macros[3]["x1"] + flow_macros[4]["x0"]) / 2
    sides = {}
    for name, pin in design["pins"].items():
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                     "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        sides[name] = min(distances, key=distances.get)
    signal_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    misplaced = []
    for name in signal_pins:
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = next((edge for pattern, edge in EDGES if re.fullmatch(pattern.replace("*", ".*"), base)), None)
        if sides[name] != wanted:
            misplaced.append(name)
            print("check_floorplan: pin %s is on the %s edge, wanted %s" % (name, sides[name], wanted))
    report(not misplaced, "every signal pin is on its edge (%d are not)" % len(misplaced))
    columns = {"hdr_": ("the centre column", centre), "gnt_": ("the centre column", centre)}
    if args.outline == "2to1":
        # Find the south centre between the sender and class link groups
        groups = [sorted((m for m in macros if m["master"] == settings[key]), key=lambda m: m["x0"])
                  for key in ("sender_macro", "class_macro")]
        south_centre = None
        if all(groups):
            west_group, east_group = sorted(groups, key=lambda group: group[0]["x0"])
            if west_group[-1]["x1"] < east_group[0]["x0"]:
                south_centre = (west_group[-1]["x1"] + east_group[0]["x0"]) / 2
        report(south_centre is not None, "the south centre column is found between the sender and class link groups")
        columns = {"hdr_": ("the north centre column", centre), "gnt_": ("the south centre column", south_centre)}
    if centre is not None:
        for label, pattern in (("header", "hdr_"), ("grant", "gnt_")):
            column, x = columns[pattern]
            if x is None:
                continue
            xs = [design["pins"][name]["x"] for name in signal_pins if name.startswith(pattern)]
            middle = (min(xs) + max(xs)) / 2 if xs else 0
            report(bool(xs) and abs(middle - x) <= CENTRE_TOLERANCE * units,
                   "%s pins are centred on %s (%.2f um from it)" % (label, column, abs(middle - x) / units))
        for name in ("clk", "rst_n"):
            pin = design["pins"].get(name)
            report(pin is not None and abs(pin["x"] - centre) <= CENTRE_TOLERANCE * units,
                   "%s is at the north centre" % name)
    else:
        report(False, "the centre column is found between flow-state banks 3 and 4")
    if args.outline == "2to1" and north_bottom is not None:
        # Hold the west pins beside the host column
        west_pins = [name for name in signal_pins if re.match(r"(cpl|axi|scan)_", name)]
        lowest = min((design["pins"][name]["y"] for name in west_pins), default=None)
        report(lowest is not None and lowest >= north_bottom,
               "completion, AXI4-Lite and scan pins lie no lower than the north band's bottom at %.3f um (lowest %s)" % (
                   north_bottom / units, "none" if lowest is None else "%.3f um" % (lowest / units)))

    # Layers
    top_signal = layer_number(settings["signal_layers"].split("-")[1])
    top_clock = layer_number(settings["clock_layers"].split("-")[1])
    report(top_signal <= 7 and top_clock <= 7, "signals and clocks route on M7 and below (%s, %s)" % (
        settings["signal_layers"], settings["clock_layers"]))
    high_pins = [name for name in signal_pins
                 if max(layer_number(layer) or 99 for layer in design["pins"][name]["layers"]) > 7]
    report(not high_pins, "every signal pin is on M7 or below (%d are not)" % len(high_pins))
    supply_pins = set()
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins |= pin["layers"]
    report(supply_pins == {"M8", "M9"}, "supply pins are on M8 and M9 (%s)" % sorted(supply_pins))
    straps = {layer for layer, length in design["supply"] if length > 2 * units}
    report(straps <= set(settings["supply_layers"].split()) and {"M8", "M9"} <= straps,
           "supply straps and rails lie on %s (%s)" % (settings["supply_layers"], sorted(straps)))

    # Scan flops
    flops = [name for name, component in design["components"].items() if re.match(r"DFF", component["master"])]
    scan_flops = [name for name, component in design["components"].items() if re.match(r"SDF", component["master"])]
    report(not flops and scan_flops, "every flop is a scan flop (%d scan, %d plain)" % (len(scan_flops), len(flops)))
    connected = defaultdict(set)
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            connected[instance].add(pin)
    floating = [name for name in scan_flops if not {"SE", "SI"} <= connected[name]]
    report(not floating, "every scan flop has its SE and SI connected (%d have not)" % len(floating))

    print("check_floorplan: %d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
