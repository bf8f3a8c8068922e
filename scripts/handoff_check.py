#!/usr/bin/env python3
# Hand-off view checks

import argparse
import gzip
import re
import sys

TOP = "malabor_gs"


class Failed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failed(message)


def read_def(path):
    """Die in um and the pins, {name: (direction, use)}, from the DEF's head."""
    units = None
    die = None
    pins = {}
    in_pins = False
    with open(path) as reader:
        for line in reader:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = numbers
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                name = line.split()[1]
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                use = re.search(r"\+ USE (\w+)", line)
                require(direction and use, f"{path}: cannot read the pin line '{line.strip()}'")
                pins[name] = (direction.group(1), use.group(1))
    require(units and die and len(die) == 4, f"{path}: no UNITS or DIEAREA")
    require(pins, f"{path}: no PINS section")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, pins


def signal_pins(pins):
    return {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}


def check_lef(arguments):
    width, height, pins = read_def(arguments.def_file)
    text = open(arguments.view).read()
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\s*$", text, re.M | re.S)
    require(macro, f"no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    require(size, "no SIZE")
    lef_width, lef_height = float(size.group(1)), float(size.group(2))
    require(abs(lef_width - width) < 0.001 and abs(lef_height - height) < 0.001,
            f"SIZE {lef_width} BY {lef_height}, where the die is {width} by {height}")
    found = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = re.findall(r"^\s+(?:RECT|POLYGON)\s", pin, re.M)
        require(direction and use, f"pin {name} has no DIRECTION or USE")
        require(shapes, f"pin {name} has no shape")
        found[name] = (direction.group(1), use.group(1))
    missing = sorted(set(pins) - set(found))
    extra = sorted(set(found) - set(pins))
    require(not missing, f"{len(missing)} pins missing, first {missing[:3]}")
    require(not extra, f"{len(extra)} pins not in the layout, first {extra[:3]}")
    for name, (direction, use) in pins.items():
        require(found[name] == (direction, use), f"pin {name} is {found[name]}, in the layout {(direction, use)}")
    require(re.search(r"^\s*OBS\b", body, re.M), "no OBS")
    return f"{width} x {height} um, {len(found)} pins"


def liberty_cell(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as reader:
        text = reader.read()
    start = re.search(rf'cell\s*\(\s*"?{TOP}"?\s*\)\s*{{', text)
    require(start, f"{path}: no cell {TOP}")
    return text[start.end():]


def group_body(text, start):
    """The text of the group whose opening brace ends at start, up to its closing brace."""
    depth = 1
    index = start
    while depth:
        require(index < len(text), "a group is not closed")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1], index


def liberty_pins(path):
    """{pin: (direction, is_clock, [(related_pin, timing_type, largest value)])} of the cell."""
    cell = liberty_cell(path)
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*{', cell):
        body, _ = group_body(cell, match.end())
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
        require(direction, f"{path}: pin {match.group(1)} has no direction")
        clock = re.search(r"^\s*clock\s*:\s*true", body, re.M) is not None
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*{", body):
            arc, _ = group_body(body, timing.end())
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            values = [float(value) for table in re.findall(r'values\s*\((.*?)\)\s*;', arc, re.S)
                      for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", table)]
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else "", max(values, default=0.0)))
        pins[match.group(1)] = (direction.group(1), clock, arcs)
    require(pins, f"{path}: the cell has no pins")
    return pins


def clock_names(sdc):
    names = set()
    for line in open(sdc):
        match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", line)
        if match:
            names.add(match.group(1))
    require(names, f"{sdc}: no create_clock on a port")
    return names


def clock_to_output(pins, clocks):
    """{output: largest rising-edge delay from a clock}."""
    delays = {}
    for name, (direction, _, arcs) in pins.items():
        for related, kind, value in arcs:
            if direction == "output" and kind == "rising_edge" and related in clocks:
                delays[name] = max(value, delays.get(name, 0.0))
    return delays


def check_lib(arguments):
    _, _, layout = read_def(arguments.def_file)
    signals = signal_pins(layout)
    pins = liberty_pins(arguments.view)
    missing = sorted(set(signals) - set(pins))
    extra = sorted(set(pins) - set(signals))
    require(not missing, f"{len(missing)} ports missing, first {missing[:3]}")
    require(not extra, f"{len(extra)} pins not in the layout, first {extra[:3]}")
    for name, direction in signals.items():
        require(pins[name][0] == direction.lower(), f"pin {name} is an {pins[name][0]}, in the layout an {direction.lower()}")
    clocks = clock_names(arguments.sdc)
    marked = {name for name, (_, clock, _) in pins.items() if clock}
    require(marked == clocks, f"clock pins {sorted(marked)}, where the constraints clock {sorted(clocks)}")
    delays = clock_to_output(pins, clocks)
    for clock in sorted(clocks):
        driven = [value for name, value in delays.items()
                  if any(related == clock and kind == "rising_edge" for related, kind, _ in pins[name][2])]
        require(driven and max(driven) > 0, f"no output has a clock-to-output arc from {clock}")
    summary = f"{len(pins)} pins, {len(delays)} outputs clocked, clock-to-output up to {max(delays.values()):.1f} ps"
    if arguments.slower:
        slow = clock_to_output(liberty_pins(arguments.slower), clocks)
        require(set(slow) == set(delays), "the corners clock different outputs")
        faster = [name for name in delays if delays[name] >= slow[name]]
        require(not faster, f"{len(faster)} outputs are no faster than at the slow corner, first {faster[0] if faster else ''}")
        summary += f", each below the slow corner's (up to {max(slow.values()):.1f} ps)"
    return summary


def check_spef(arguments):
    _, _, layout = read_def(arguments.def_file)
    signals = signal_pins(layout)
    names = {}
    ports = set()
    design = None
    nets = 0
    section = None
    with open(arguments.view) as reader:
        for line in reader:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1] if '"' in line else line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                nets += 1
            elif section == "names" and line.startswith("*"):
                key, value = line.split()[:2]
                names[key] = value
            elif section == "ports" and line.strip():
                key = line.split()[0]
                ports.add(names.get(key, key).replace("\\", ""))
    require(design == TOP, f"*DESIGN is {design}")
    missing = sorted(set(signals) - ports)
    require(not missing, f"{len(missing)} ports missing from *PORTS, first {missing[:3]}")
    require(nets > len(signals), f"only {nets} nets")
    return f"{len(ports)} ports, {nets} nets"


def check_netlist(arguments):
    _, _, layout = read_def(arguments.def_file)
    signals = signal_pins(layout)
    text = open(arguments.view).read()
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    require(module, f"no module {TOP}")
    ports = {}
    for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if bits:
                high, low = (int(value) for value in bits[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    require(ports, "no port declarations")
    missing = sorted(set(signals) - set(ports))
    extra = sorted(set(ports) - set(signals))
    require(not missing, f"{len(missing)} ports missing, first {missing[:3]}")
    require(not extra, f"{len(extra)} ports not in the layout, first {extra[:3]}")
    return f"{len(ports)} ports"


def check_gds(arguments):
    import klayout.db

    width, height, layout_pins = read_def(arguments.def_file)
    layout = klayout.db.Layout()
    layout.read(arguments.view)
    require(layout.has_cell(TOP), f"no cell {TOP}")
    cell = layout.cell(TOP)
    box = cell.dbbox()
    require(box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001,
            f"the layout spans {box}, beyond the die of {width} by {height}")
    require(box.width() > 0.99 * width and box.height() > 0.99 * height,
            f"the layout spans only {box.width()} by {box.height()} of {width} by {height}")
    labels = set()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(klayout.db.Shapes.STexts):
            labels.add(shape.text_string)
    missing = sorted(set(layout_pins) - labels)
    require(not missing, f"{len(missing)} pins have no label, first {missing[:3]}")
    return f"{box.width():.2f} x {box.height():.2f} um, {len(layout_pins)} pin labels"


def main():
    parser = argparse.ArgumentParser(description="Check one hand-off view against the layout's DEF.")
    parser.add_argument("kind", choices=["lef", "lib", "spef", "netlist", "gds"])
    parser.add_argument("view")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", help="constraints that name the clocks, for a Liberty view")
    parser.add_argument("--slower", help="the slow corner's Liberty, for the fast one")
    arguments = parser.parse_args()
    if arguments.kind == "lib" and not arguments.sdc:
        parser.error("a Liberty view needs --sdc")
    checks = {"lef": check_lef, "lib": check_lib, "spef": check_spef, "netlist": check_netlist, "gds": check_gds}
    try:
        summary = checks[arguments.kind](arguments)
    except (Failed, OSError, ValueError) as error:
        print(f"check_{arguments.kind}: FAIL, {arguments.view}: {error}")
        sys.exit(1)
    print(f"check_{arguments.kind}: PASS, {arguments.view}: {summary}")


if __name__ == "__main__":
    main()
