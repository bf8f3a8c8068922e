#!/usr/bin/env python3
"""Layout census"""

import argparse
import collections
import csv
import json
import os
import re
import sys


class CensusError(Exception):
    pass


def say(message):
    print(f"census: {message}", flush=True)


# Replay script

HOOKED_COMMANDS = ("repair_timing", "repair_design", "set_clock_uncertainty", "unset_clock_uncertainty",
                   "set_thread_count", "read_sdc")
WIDENING = re.compile(r"^set_clock_uncertainty\s+-hold\s+(\S+)\s+(\S+)\s*$")


def logical_lines(lines):
    """Join continued lines, giving the index of each command's first line."""
    commands = []
    index = 0
    while index < len(lines):
        start = index
        text = lines[index]
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index].strip()
        commands.append((start, index, text))
        index += 1
    return commands


def replay_script(args):
    """Write a stage script that stops after its last repair, with a measurement before each timing repair."""
    flow_dir = os.path.dirname(os.path.abspath(args.stage_script))
    with open(args.stage_script) as file:
        lines = file.read().split("\n")
    commands = logical_lines(lines)

    # Refuse a hooked command that is not a plain command of the script's top level
    # The hooks stand before top-level lines only, so a repair inside a loop,
    # a proc or a continued line would run unmeasured.
    for start, end, text in commands:
        if text.lstrip().startswith("#"):
            continue
        for command in HOOKED_COMMANDS:
            if re.search(rf"(^|[^\w:]){command}(?!\w)", text) and not re.match(rf"{command}(\s|$)", text):
                raise CensusError(f"{args.stage_script}:{start + 1}: {command} is not a top-level command "
                                  "of the script, which the replay cannot hook")

    # Find the repairs and the last resizer command, where the replay stops
    timing = [(start, text) for start, end, text in commands if text.startswith("repair_timing ")]
    holds = [start for start, text in timing if re.search(r"\s-hold(\s|$)", text)]
    if not holds:
        raise CensusError(f"{args.stage_script} has no repair_timing -hold line")
    resizer = [(start, end, text) for start, end, text in commands if re.match(r"repair_(timing|design)(\s|$)", text)]
    cut = resizer[-1][1]
    threads = [start for start, end, text in commands if text.startswith("set_thread_count ")]
    if len(threads) != 1:
        raise CensusError(f"{args.stage_script} sets the thread count {len(threads)} times, not once")
    if threads[0] > timing[0][0]:
        raise CensusError(f"{args.stage_script} sets the thread count after its first repair")
    for start, end, text in commands:
        if start <= cut and re.match(r"(detailed_route|write_db|write_def)(\s|$)", text):
            raise CensusError(f"{args.stage_script}:{start + 1}: {text.split()[0]} comes before the last repair")

    # Take each repair's hold margin, and for a setup repair that of the next hold repair
    margins = {}
    for position, (start, text) in enumerate(timing):
        for later_start, later_text in timing[position:]:
            match = re.search(r"\s-hold_margin\s+(\S+)", later_text)
            if match and (later_start == start or later_start in holds):
                margins[start] = match.group(1)
                break
        if start not in margins:
            raise CensusError(f"{args.stage_script}:{start + 1}: no hold margin is given for this repair "
                              "or a hold repair after it")

    # Find the hold widening that stands at each repair
    # A later read of the constraints clears an earlier widening.
    widening = None
    widenings = {}
    for start, end, text in commands:
        if text.startswith("read_sdc"):
            widening = None
        elif text.startswith("set_clock_uncertainty") or text.startswith("unset_clock_uncertainty"):
            match = WIDENING.match(text)
            if not match:
                raise CensusError(f"{args.stage_script}:{start + 1}: the hold uncertainty is set in a form that "
                                  f"the replay cannot undo: {text.strip()}")
            widening = (match.group(2), match.group(1))
        widenings[start] = widening

    # Copy the stage up to its last repair, with a hook before each repair
    output = []
    step = 0
    timing_starts = {start for start, text in timing}
    resizer_starts = {start for start, end, text in resizer}
    last_timing = timing[-1][0]
    for index, line in enumerate(lines[:cut + 1]):
        line = line.replace("[file dirname [info script]]", "{" + flow_dir + "}")
        if index == threads[0]:
            output.append(f"set_thread_count {args.threads}")
            output.append("source {" + os.path.abspath(args.hooks) + "}")
            continue
        if index in timing_starts:
            step += 1
            kind = "hold" if index in holds else "setup"
            pins, value = widenings[index] or ("{}", "{}")
            output.append(f"census_measure step{step}_{kind} {margins[index]} {pins} {value}")
        elif index in resizer_starts and index > last_timing:
            step += 1
            output.append(f"census_mark step{step}_design")
        elif index in resizer_starts:
            output.append("census_pass")
        output.append(line)
    output.append(f"census_measure step{step + 1}_end {margins[last_timing]} "
                  f"{' '.join(widenings[resizer[-1][0]] or ('{}', '{}'))}")
    output.append(f"census_finish {len(resizer)}")
    output.append("exit")
    with open(args.out, "w") as file:
        file.write("\n".join(output) + "\n")
    say(f"wrote {args.out}: {args.stage_script} up to line {cut + 1}, "
        f"measured before each of {len(timing)} timing repairs, on {args.threads} threads")



# Layout dumps

CELL_PATTERNS = [
    ("repair buffer", re.compile(r"rebuffer\d+$")),
    ("hold buffer", re.compile(r"hold\d+$")),
    ("remap cell", re.compile(r"remap\d+$")),
    ("clock tree buffer", re.compile(r"clkbuf_\S+$")),
    ("SRAM clock buffer", re.compile(r"sram_(clock|feed)_buffer_\d+$")),
    ("port buffer", re.compile(r"(input|output)\d+$")),
    ("slew buffer", re.compile(r"load_slew\d+$")),
    ("scan buffer", re.compile(r"scan_(in|out)_buffer_\d+$")),
    ("scan buffer", re.compile(r"scan_enable_\d+_\d+$")),
    ("tap cell", re.compile(r"(PHY_EDGE_ROW|TAP_TAPCELL_ROW)_[0-9_]+(Left_|Right_)?\d+$")),
]
BUFFER_MASTER = re.compile(r"(BUF|HB|INV|CKINV)")
REGISTER_MASTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
GATE_MASTER = re.compile(r"ICG")
TIE_MASTER = re.compile(r"TIE(HI|LO)")
SCAN_PINS = ("SI", "SE")


class Layout:
    """Cells, pins, nets and ports of one database dump."""

    def __init__(self, path, synthesized):
        self.path = path
        self.cells = {}
        self.pins = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.net_types = {}
        self.fillers = None
        ended = False
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                tag = fields[0]
                if tag.startswith("#"):
                    continue
                if tag == "I" and len(fields) == 8:
                    name = fields[1].replace("\\", "")
                    self.cells[name] = {
                        "master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                        "area": float(fields[5]) * float(fields[6]), "macro": fields[7] == "1"}
                elif tag == "P" and len(fields) == 5:
                    name = fields[1].replace("\\", "")
                    net = fields[4].replace("\\", "")
                    self.pins[name].append((fields[2], fields[3], net))
                    if fields[3] == "OUTPUT":
                        self.drivers[net].append((name, fields[2]))
                    else:
                        self.loads[net].append((name, fields[2]))
                elif tag == "B" and len(fields) == 6:
                    net = fields[3].replace("\\", "")
                    self.ports[fields[1]] = {"direction": fields[2], "net": net,
                                             "x": float(fields[4]), "y": float(fields[5])}
                    if fields[2] == "OUTPUT":
                        self.loads[net].append(("", fields[1]))
                    else:
                        self.drivers[net].append(("", fields[1]))
                elif tag == "N" and len(fields) == 3:
                    self.net_types[fields[1].replace("\\", "")] = fields[2]
                elif tag == "F" and len(fields) == 3:
                    self.fillers = int(fields[2])
                elif tag == "E" and len(fields) == 2:
                    ended = True
                else:
                    raise CensusError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
        if not ended or self.fillers is None:
            raise CensusError(f"{path} ends early, without its filler count or end line")

        # Name the origin of each cell
        self.origin = {}
        for name, cell in self.cells.items():
            self.origin[name] = cell_origin(name, cell, synthesized)
        self.output_net = {}
        for name, pins in self.pins.items():
            for pin, direction, net in pins:
                if direction == "OUTPUT":
                    self.output_net[name] = net

    def pin_net(self, cell, pin):
        for name, direction, net in self.pins[cell]:
            if name == pin:
                return net
        return None

    def location(self, terminal):
        cell, pin = terminal
        if cell == "":
            return self.ports[pin]["x"], self.ports[pin]["y"]
        return self.cells[cell]["x"], self.cells[cell]["y"]


def cell_origin(name, cell, synthesized):
    """Name the step that put a cell into the layout, from its name."""
    if name in synthesized:
        return "synthesized"
    for origin, pattern in CELL_PATTERNS:
        if pattern.match(name):
            return origin
    if TIE_MASTER.match(cell["master"]):
        return "tie cell"
    raise CensusError(f"cell {name} ({cell['master']}) is neither synthesized nor of a known layout step")


def read_synthesized(path):
    """Read the cell names of the synthesized netlist."""
    names = set()
    pattern = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($")
    with open(path) as file:
        for line in file:
            match = pattern.match(line.rstrip())
            if match:
                names.add(match.group(2).lstrip("\\").replace("\\", ""))
    if not names:
        raise CensusError(f"no cell found in {path}")
    return names


def read_cell_names(path):
    """Read a snapshot of cell names and masters written by the replay."""
    cells = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise CensusError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            cells[fields[0].replace("\\", "")] = fields[1]
    return cells


# Buffer trees

def is_layout_buffer(layout, name):
    """A buffer or inverter that a layout step added on a signal net."""
    if name == "":
        return False
    origin = layout.origin[name]
    if origin not in ("repair buffer", "hold buffer", "slew buffer", "port buffer", "scan buffer"):
        return False
    return bool(BUFFER_MASTER.match(layout.cells[name]["master"]))


def tree_root(layout, name):
    """Follow layout buffers back to the pin or port that drives them."""
    seen = set()
    while is_layout_buffer(layout, name):
        if name in seen:
            raise CensusError(f"buffer loop through {name}")
        seen.add(name)
        inputs = [net for pin, direction, net in layout.pins[name] if direction == "INPUT"]
        if len(inputs) != 1 or len(layout.drivers[inputs[0]]) != 1:
            raise CensusError(f"buffer {name} has no single driven input")
        root = layout.drivers[inputs[0]][0]
        if not is_layout_buffer(layout, root[0]):
            return root, inputs[0]
        name = root[0]
    raise CensusError(f"{name} is not a layout buffer")


def is_hold_buffer(layout, name):
    return name != "" and layout.origin[name] == "hold buffer"


def tree_sinks(layout, net, passes=is_layout_buffer):
    """List the pins and ports that a net reaches through buffers that pass."""
    sinks = []
    nets = [net]
    while nets:
        net = nets.pop()
        for load in layout.loads[net]:
            if passes(layout, load[0]):
                nets.append(layout.output_net[load[0]])
            else:
                sinks.append(load)
    return sinks


def terminal_name(terminal):
    cell, pin = terminal
    return pin if cell == "" else f"{cell}/{pin}"


def is_scan_terminal(layout, terminal):
    cell, pin = terminal
    if cell == "":
        return pin.startswith("scan_")
    master = layout.cells[cell]["master"]
    return pin in SCAN_PINS and bool(REGISTER_MASTER.match(master) or GATE_MASTER.match(master))


def classify_repair_buffer(layout, name, fanout_limit, span_limit, tree_cache):
    """Give the kind of net that a repair buffer serves, by the first rule that holds."""
    root, root_net = tree_root(layout, name)
    if root_net not in tree_cache:
        sinks = tree_sinks(layout, root_net)
        points = [layout.location(terminal) for terminal in sinks + [root]]
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        tree_cache[root_net] = (len(sinks), max(xs) - min(xs) + max(ys) - min(ys))
    fanout, span = tree_cache[root_net]
    own_sinks = tree_sinks(layout, layout.output_net[name])
    root_cell, root_pin = root
    facts = {"root": terminal_name(root), "fanout": fanout, "span": span, "sinks": len(own_sinks),
             "sram_pins": sorted(terminal_name(sink) for sink in own_sinks
                                 if sink[0] != "" and layout.cells[sink[0]]["macro"])}

    # Scan enable, scan input and shift paths
    if root_cell == "" and root_pin.startswith("scan_"):
        return "scan", facts
    if own_sinks and all(is_scan_terminal(layout, sink) for sink in own_sinks):
        return "scan", facts

    # Ports
    if root_cell == "" or any(cell == "" for cell, pin in own_sinks):
        return "port", facts

    # SRAM pins
    if any(cell != "" and layout.cells[cell]["macro"] for cell, pin in own_sinks):
        return "SRAM inputs", facts
    if layout.cells[root_cell]["macro"]:
        return "SRAM read data", facts

    # High fanout, then long wires
    if fanout > fanout_limit:
        if REGISTER_MASTER.match(layout.cells[root_cell]["master"]):
            return "high-fanout register net", facts
        return "high-fanout select or logic net", facts
    if span > span_limit:
        return "long wire", facts
    return "other", facts


# Stages

STAGES = [("place", "placement"), ("cts", "clock tree"), ("route", "global route and repair"),
          ("final", "final")]


def first_stage(name, stage_cells, eco):
    for key, label in STAGES:
        if name in stage_cells[key]:
            return label
    if eco:
        return "ECO"
    raise CensusError(f"cell {name} is in no stage database")


def replay_steps(folder, stage, before, after):
    """Name the replay step that added each cell of a stage, and the snapshot before each measured step."""
    snapshots = sorted((entry for entry in os.listdir(folder) if entry.endswith(".cells")),
                       key=lambda entry: int(re.match(r"step(\d+)_", entry).group(1)))
    if not snapshots:
        raise CensusError(f"no replay snapshot in {folder}")
    if not snapshots[-1].endswith("_end.cells"):
        raise CensusError(f"the replay in {folder} did not reach its end")
    steps = {}
    starts = {}
    previous = before
    label = f"{stage}: before the first repair"
    for entry in snapshots:
        number, kind = re.match(r"step(\d+)_(\w+)\.cells$", entry).groups()
        cells = read_cell_names(os.path.join(folder, entry))
        for name in cells:
            if name not in previous:
                steps[name] = label
        previous = cells
        label = f"{stage}: repair {number} ({kind})"
        if kind != "design":
            starts[label] = os.path.join(folder, entry[:-len(".cells")])

    # Compare the end of the replay with the stage's database
    missing = set(after) - set(previous)
    extra = set(previous) - set(after)
    changed = [name for name in previous if name in after and previous[name] != after[name]["master"]]
    if missing or extra or changed:
        raise CensusError(f"the {stage} replay does not reproduce its database: {len(missing)} cells missing, "
                          f"{len(extra)} beyond it, {len(changed)} other masters")
    say(f"{stage} replay reproduces its database: {len(previous)} cells, same names and masters")
    return steps, starts


def read_margin(path):
    """Read the hold margin that the repair after a hook aims at, in ps."""
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise CensusError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            values[fields[0]] = fields[1]
    try:
        return float(values["hold_margin"])
    except (KeyError, ValueError):
        raise CensusError(f"{path} gives no hold margin as a number")


# Hold measurements

def read_hold(path):
    """Read the worst hold path to or through each measured pin, over the corners."""
    worst = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise CensusError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            pin, corner, slack, start, end, start_clock, end_clock = fields
            pin = pin.replace("\\", "")
            if slack == "absent":
                worst[pin] = "absent"
                continue
            if slack == "-":
                worst.setdefault(pin, None)
                continue
            slack = float(slack)
            if worst.get(pin) is None or slack < worst[pin]["slack"]:
                worst[pin] = {"slack": slack, "corner": corner, "start": start, "end": end,
                              "start_clock": start_clock, "end_clock": end_clock}
    if not worst:
        raise CensusError(f"{path} holds no measurement")
    return worst


def hold_pins(args):
    """List the pins that the hold buffers of a stage drive, for the replay to measure."""
    synthesized = read_synthesized(args.synth)
    before = Layout(args.before, synthesized)
    after = Layout(args.after, synthesized)
    lines = set()
    buffers = 0
    for name in after.cells:
        if after.origin[name] != "hold buffer" or name in before.cells:
            continue
        buffers += 1
        for cell, pin in tree_sinks(after, after.output_net[name], is_hold_buffer):
            if cell == "":
                lines.add(f"to\t{pin}")
                continue
            master = after.cells[cell]["master"]
            endpoint = after.cells[cell]["macro"] or REGISTER_MASTER.match(master) or GATE_MASTER.match(master)
            escaped = cell.replace("[", "\\[").replace("]", "\\]")
            lines.add(f"{'to' if endpoint else 'through'}\t{escaped}/{pin}")
    if not buffers:
        raise CensusError(f"{args.after} adds no hold buffer to {args.before}")
    with open(args.out, "w") as file:
        file.write("\n".join(sorted(lines)) + "\n")
    say(f"wrote {args.out}: {len(lines)} pins driven by the {buffers} hold buffers that {args.after} adds")


def clock_driver(layout, cell):
    """The cell that drives a register's clock pin."""
    net = layout.pin_net(cell, "CLK")
    if net is None or len(layout.drivers[net]) != 1:
        return None
    return layout.drivers[net][0][0]


def hold_kind(layout, path):
    """Give the kind of endpoint that a hold buffer serves, from its worst path."""
    if path is None:
        return "other"
    start = path["start"]
    end = path["end"]
    start_cell = start.rsplit("/", 1)[0] if "/" in start else ""
    end_cell, end_pin = end.rsplit("/", 1) if "/" in end else ("", end)
    if end_cell != "" and end_cell not in layout.cells:
        return "other"
    if end_cell != "" and layout.cells[end_cell]["macro"]:
        return "SRAM inputs"
    if is_scan_terminal(layout, (end_cell, end_pin)) or start.startswith("scan_"):
        return "scan"
    if start_cell == "" and start in layout.ports:
        return "port inputs"
    if end_cell == "":
        return "port outputs"
    if start_cell not in layout.cells or not REGISTER_MASTER.match(layout.cells[start_cell]["master"]):
        return "other"
    if path["start_clock"] != path["end_clock"]:
        return "register to register, between clocks"
    launch = clock_driver(layout, start_cell)
    capture = clock_driver(layout, end_cell)
    if launch is None or capture is None:
        return "other"
    if launch == capture:
        return "register to register, same clock leaf"
    if GATE_MASTER.match(layout.cells[launch]["master"]) or GATE_MASTER.match(layout.cells[capture]["master"]):
        return "register to register, across clock gates"
    return "register to register, across clock leaves"


def hold_band(repair_slack, constraint_slack, margin):
    if repair_slack is None:
        return "no hold path"
    if constraint_slack < 0:
        return "negative"
    if constraint_slack < margin:
        return "0 to margin"
    if repair_slack < margin:
        return "SRAM hold uncertainty only"
    return "met the margin before repair"


def classify_hold_buffers(layout, stage_layouts, steps, measurements):
    """Find each hold buffer's endpoint and its slack before the repair that added it."""
    rows = []
    for name in sorted(layout.cells):
        if layout.origin[name] != "hold buffer":
            continue
        step = steps.get(name)
        if step is None:
            raise CensusError(f"hold buffer {name} has no replay step")
        stage_layout = next(stage for stage in stage_layouts if name in stage.cells)
        sinks = tree_sinks(stage_layout, stage_layout.output_net[name], is_hold_buffer)
        if not sinks:
            raise CensusError(f"hold buffer {name} drives nothing")
        if step not in measurements:
            raise CensusError(f"hold buffer {name} was added by {step}, which the replay did not measure")
        repair_view, constraint_view, margin = measurements[step]

        # Take the pin with the least slack before repair
        best = None
        absent = False
        for sink in sinks:
            key = terminal_name(sink)
            if key not in repair_view:
                raise CensusError(f"pin {key} of hold buffer {name} was not measured")
            path = repair_view[key]
            if path == "absent":
                path = None
                absent = True
            slack = path["slack"] if path else None
            if best is None or (slack is not None and (best[1] is None or slack < best[1])):
                best = (key, slack, path)
        key, repair_slack, path = best
        constraint = constraint_view.get(key)
        constraint_slack = constraint["slack"] if constraint and constraint != "absent" else None
        if repair_slack is not None and constraint_slack is None:
            raise CensusError(f"pin {key} has no slack under the constraints alone")
        rows.append({
            "name": name, "master": layout.cells[name]["master"], "area": layout.cells[name]["area"],
            "step": step, "pin": key, "endpoint": path["end"] if path else key, "pins": len(sinks),
            "kind": hold_kind(layout, path),
            "repair_slack": repair_slack, "constraint_slack": constraint_slack,
            "corner": path["corner"] if path else "",
            "start": path["start"] if path else "",
            "band": "pin made by the same repair" if absent and repair_slack is None
                    else hold_band(repair_slack, constraint_slack, margin)})
    return rows


# Clock tree

def clock_tree(layout):
    """Walk from the clock ports through buffers, inverters and clock gates."""
    buffers = set()
    gates = set()
    nets = [port["net"] for name, port in layout.ports.items()
            if port["direction"] == "INPUT" and layout.net_types.get(port["net"]) == "CLOCK"]
    if not nets:
        raise CensusError(f"{layout.path} has no clock port")
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in layout.loads[net]:
            if cell == "":
                continue
            master = layout.cells[cell]["master"]
            if BUFFER_MASTER.match(master):
                buffers.add(cell)
            elif GATE_MASTER.match(master) and pin == "CLK":
                gates.add(cell)
            else:
                continue
            nets.append(layout.output_net[cell])
    return buffers, gates


# Power

POWER_GROUPS = ["clock tree buffers and inverters", "clock gates", "registers", "repair buffers",
                "hold buffers", "remap cells", "port, slew and scan buffers", "other logic",
                "taps and fillers", "SRAM macros"]


def power_group(layout, name, master, tree_buffers, gates):
    if name not in layout.cells:
        if master.startswith("FILLER"):
            return "taps and fillers"
        raise CensusError(f"power row {name} ({master}) is not in {layout.path}")
    cell = layout.cells[name]
    origin = layout.origin[name]
    if cell["macro"]:
        return "SRAM macros"
    if name in tree_buffers:
        return "clock tree buffers and inverters"
    if GATE_MASTER.match(master):
        return "clock gates"
    if REGISTER_MASTER.match(master):
        return "registers"
    by_origin = {"repair buffer": "repair buffers", "hold buffer": "hold buffers", "remap cell": "remap cells",
                 "port buffer": "port, slew and scan buffers", "slew buffer": "port, slew and scan buffers",
                 "scan buffer": "port, slew and scan buffers", "tap cell": "taps and fillers",
                 "synthesized": "other logic", "tie cell": "other logic"}
    if origin not in by_origin:
        raise CensusError(f"cell {name} of origin {origin} has no power group")
    return by_origin[origin]


def read_macro_power(path):
    """Read the SRAM power estimates that sign-off adds, in mW per instance."""
    powers = {}
    inside = False
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if line.startswith("["):
                inside = line == "[power.macro_mw]"
                continue
            if inside:
                match = re.match(r'^"?([A-Za-z0-9_]+)"?\s*=\s*([0-9.]+)$', line)
                if not match:
                    raise CensusError(f"{path}: unparsed line in [power.macro_mw]: {line}")
                powers[match.group(1)] = float(match.group(2))
    if not powers:
        raise CensusError(f"{path} has no [power.macro_mw] table")
    return powers


def power_census(layout, instances_path, report_path, macro_power):
    """Group the sign-off's per-cell power and check the groups against its total."""
    tree_buffers, gates = clock_tree(layout)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    cell_power = {}
    cell_group = {}
    seen = 0
    with open(instances_path) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CensusError(f"{instances_path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise CensusError(f"{instances_path}:{number}: unparsed line")
            name = row[0].replace("\\", "")
            group = power_group(layout, name, row[1], tree_buffers, gates)
            internal, switching, leakage, total = (1e3 * float(value) for value in row[2:])
            if abs(internal + switching + leakage - total) > 1e-6:
                raise CensusError(f"{instances_path}:{number}: parts do not add up to the total")
            entry = groups[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
            cell_power[name] = total
            cell_group[name] = group
            if group == "SRAM macros":
                master = layout.cells[name]["master"]
                if master not in macro_power:
                    raise CensusError(f"no power estimate for SRAM {master}")
                entry[4] += macro_power[master]
                cell_power[name] += macro_power[master]
            seen += 1
    expected = len(layout.cells) + layout.fillers
    if seen != expected:
        raise CensusError(f"{instances_path} has {seen} rows, the database {expected} cells")

    # Check the groups against the sign-off total
    with open(report_path) as file:
        figures = json.load(file)["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            raise CensusError(f"{report_path} has no figure {key}")
    total = sum(entry[4] for entry in groups.values())
    difference = total - figures["power_mw"]
    say(f"power check: groups add up to {total:.4f} mW, sign-off total {figures['power_mw']:.4f} mW, "
        f"difference {difference:+.6f} mW")
    if abs(difference) > 1e-3:
        raise CensusError(f"power groups miss the sign-off total by {difference:.6f} mW")
    return groups, cell_power, cell_group, figures, len(tree_buffers), len(gates)


# Tables

def list_table(title, header, rows):
    """Write a table as reStructuredText."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return "\n".join(lines) + "\n"


def write_tsv(path, header, rows):
    with open(path, "w") as file:
        file.write("\t".join(header) + "\n")
        for row in rows:
            file.write("\t".join("" if value is None else str(value) for value in row) + "\n")


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def slack(value):
    return "" if value is None else f"{value:.1f}"


REPAIR_KINDS = ["scan", "port", "SRAM inputs", "SRAM read data", "high-fanout register net",
                "high-fanout select or logic net", "long wire", "other"]
HOLD_KINDS = ["SRAM inputs", "scan", "port inputs", "port outputs", "register to register, same clock leaf",
              "register to register, across clock leaves", "register to register, across clock gates",
              "register to register, between clocks", "other"]
HOLD_BANDS = ["negative", "0 to margin", "SRAM hold uncertainty only", "met the margin before repair",
              "no hold path", "pin made by the same repair"]
STAGE_LABELS = [label for key, label in STAGES] + ["ECO"]


def census_database(name, layout, stage_cells, stage_layouts, steps, measurements, args, macro_power,
                    instances_path, report_path, out, eco=False):
    """Write the census tables of one database."""
    text = [f"{name} database: {layout.path}\n"]
    say(f"{name}: {len(layout.cells)} cells and {layout.fillers} fillers in {layout.path}")

    groups, cell_power, cell_group, figures, tree_count, gate_count = power_census(layout, instances_path, report_path,
                                                                       macro_power)

    # Every cell by origin and stage
    origins = collections.defaultdict(lambda: collections.Counter())
    origin_area = collections.Counter()
    for cell_name, cell in layout.cells.items():
        origin = layout.origin[cell_name]
        if cell["macro"]:
            origin = "SRAM macro"
        origins[origin][first_stage(cell_name, stage_cells, eco)] += 1
        origin_area[origin] += cell["area"]
    stages_used = [label for label in STAGE_LABELS if any(counts[label] for counts in origins.values())]
    rows = []
    for origin in sorted(origins, key=lambda key: -sum(origins[key].values())):
        counts = origins[origin]
        rows.append([origin, number(sum(counts.values())), area(origin_area[origin])]
                    + [number(counts[label]) for label in stages_used])
    rows.append(["all", number(len(layout.cells)), area(sum(origin_area.values()))]
                + [number(sum(counts[label] for counts in origins.values())) for label in stages_used])
    text.append(list_table(f"Cells of the {name} database by origin and by the first stage database "
                           "that holds them", ["Origin", "Cells", "Area (um2)"] + stages_used, rows))

    # Repair buffers by kind of net
    cache = {}
    buffers = []
    sram_pins = {}
    for cell_name in sorted(layout.cells):
        if layout.origin[cell_name] != "repair buffer":
            continue
        kind, facts = classify_repair_buffer(layout, cell_name, args.fanout, args.span, cache)
        stage = first_stage(cell_name, stage_cells, eco)
        step = steps.get(cell_name, stage)
        cell = layout.cells[cell_name]
        buffers.append([cell_name, cell["master"], round(cell["area"], 4), stage, step, kind, facts["root"],
                        facts["fanout"], round(facts["span"], 1), facts["sinks"]])
        sram_pins[cell_name] = facts["sram_pins"]
    write_tsv(os.path.join(out, f"{name}_repair_buffers.tsv"),
              ["buffer", "master", "area_um2", "stage", "step", "kind", "root", "tree_fanout", "tree_span_um",
               "own_sinks"], buffers)
    stages_seen = [label for label in STAGE_LABELS if any(row[3] == label for row in buffers)]
    rows = []
    for kind in REPAIR_KINDS:
        selected = [row for row in buffers if row[5] == kind]
        rows.append([kind, number(len(selected)), area(sum(row[2] for row in selected))]
                    + [number(sum(1 for row in selected if row[3] == label)) for label in stages_seen]
                    + [f"{sum(cell_power[row[0]] for row in selected):.3f}"])
    unknown = [row for row in buffers if row[5] not in REPAIR_KINDS]
    if unknown:
        raise CensusError(f"repair buffer {unknown[0][0]} has kind {unknown[0][5]} outside the table")
    rows.append(["all", number(len(buffers)), area(sum(row[2] for row in buffers))]
                + [number(sum(1 for row in buffers if row[3] == label)) for label in stages_seen]
                + [f"{sum(cell_power[row[0]] for row in buffers):.3f}"])
    text.append(list_table(f"Repair buffers of the {name} database by the kind of net that they serve "
                           f"(fanout above {args.fanout}, span above {args.span:g} um)",
                           ["Kind", "Buffers", "Area (um2)"] + stages_seen + ["Power at TT (mW)"], rows))
    step_counts = collections.Counter(row[4] for row in buffers)
    text.append(list_table(f"Repair buffers of the {name} database by the step that added them",
                           ["Step", "Buffers"], [[step, number(count)] for step, count in sorted(step_counts.items())]))
    say(f"{name}: {len(buffers)} repair buffers in {len(cache)} buffered trees")

    # Hold buffers by endpoint and band
    holds = classify_hold_buffers(layout, stage_layouts, steps, measurements)
    write_tsv(os.path.join(out, f"{name}_hold_buffers.tsv"),
              ["buffer", "master", "area_um2", "step", "pin", "endpoint", "pins", "kind", "slack_repair_ps",
               "slack_constraints_ps", "corner", "startpoint", "band"],
              [[row["name"], row["master"], round(row["area"], 4), row["step"], row["pin"], row["endpoint"],
                row["pins"],
                row["kind"], slack(row["repair_slack"]), slack(row["constraint_slack"]), row["corner"],
                row["start"], row["band"]] for row in holds])
    rows = []
    for kind in HOLD_KINDS:
        selected = [row for row in holds if row["kind"] == kind]
        endpoints = {row["endpoint"] for row in selected}
        slacks = [row["constraint_slack"] for row in selected if row["constraint_slack"] is not None]
        rows.append([kind, number(len(selected)), number(len(endpoints)), area(sum(row["area"] for row in selected))]
                    + [number(sum(1 for row in selected if row["band"] == band)) for band in HOLD_BANDS]
                    + [slack(min(slacks)) if slacks else "", f"{sum(cell_power[row['name']] for row in selected):.3f}"])
    unknown = [row for row in holds if row["kind"] not in HOLD_KINDS or row["band"] not in HOLD_BANDS]
    if unknown:
        raise CensusError(f"hold buffer {unknown[0]['name']} falls outside the table")
    rows.append(["all", number(len(holds)), number(len({row["endpoint"] for row in holds})),
                 area(sum(row["area"] for row in holds))]
                + [number(sum(1 for row in holds if row["band"] == band)) for band in HOLD_BANDS]
                + ["", f"{sum(cell_power[row['name']] for row in holds):.3f}"])
    text.append(list_table(f"Hold buffers of the {name} database by endpoint kind and by the endpoint's slack "
                           f"before the repair that added them (margin {args.hold_margin_text} ps)",
                           ["Endpoint kind", "Buffers", "Endpoints", "Area (um2)"] + HOLD_BANDS
                           + ["Worst slack (ps)", "Power at TT (mW)"], rows))
    rows = []
    for step in sorted({row["step"] for row in holds}):
        selected = [row for row in holds if row["step"] == step]
        rows.append([step, number(len(selected))]
                    + [number(sum(1 for row in selected if row["band"] == band)) for band in HOLD_BANDS])
    text.append(list_table(f"Hold buffers of the {name} database by the repair that added them",
                           ["Repair", "Buffers"] + HOLD_BANDS, rows))
    say(f"{name}: {len(holds)} hold buffers classified")

    # Power by group
    rows = []
    for group in POWER_GROUPS:
        count, internal, switching, leakage, total = groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([group, number(count), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}"])
    extra = set(groups) - set(POWER_GROUPS)
    if extra:
        raise CensusError(f"power groups outside the table: {extra}")
    totals = [sum(groups[group][index] for group in groups) for index in range(5)]
    rows.append(["all", number(totals[0]), f"{totals[1]:.3f}", f"{totals[2]:.3f}", f"{totals[3]:.3f}",
                 f"{totals[4]:.3f}"])
    estimates = sum(macro_power[cell["master"]] for cell in layout.cells.values() if cell["macro"])
    text.append(list_table(f"Power of the {name} database at TT by group, in mW (sign-off total "
                           f"{figures['power_mw']:.3f} mW; the SRAM row adds the {estimates:.1f} mW "
                           "of SRAM estimates that sign-off adds to the total column only)",
                           ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], rows))
    text.append(f"{name}: sign-off splits {figures['clock_power_mw']:.3f} mW clock, "
                f"{figures['sequential_power_mw']:.3f} mW sequential, {figures['combinational_power_mw']:.3f} mW "
                f"combinational and {figures['macro_power_mw']:.3f} mW macro; the census walked "
                f"{tree_count} clock buffers and inverters and {gate_count} clock gates.\n")
    write_tsv(os.path.join(out, f"{name}_power.tsv"), ["group", "cells", "internal_mw", "switching_mw",
                                                       "leakage_mw", "total_mw"],
              [[group] + [round(value, 6) for value in groups[group]] for group in POWER_GROUPS if group in groups])

    # Write every cell with its group, kind and power
    # The kind of a repair or hold buffer is the row of its table, and an
    # SRAM input buffer names the SRAM pins that it serves.
    repair_rows = {row[0]: row for row in buffers}
    hold_rows = {row["name"]: row for row in holds}
    rows = []
    for cell_name in sorted(layout.cells):
        cell = layout.cells[cell_name]
        if cell_name not in cell_group:
            raise CensusError(f"cell {cell_name} has no row in {instances_path}")
        kind = ""
        pins = []
        if cell_name in repair_rows:
            kind = repair_rows[cell_name][5]
            pins = sram_pins[cell_name] if kind == "SRAM inputs" else []
        elif cell_name in hold_rows:
            kind = hold_rows[cell_name]["kind"]
            pins = [hold_rows[cell_name]["endpoint"]] if kind == "SRAM inputs" else []
        rows.append([cell_name, cell["master"], cell["area"], layout.origin[cell_name],
                     first_stage(cell_name, stage_cells, eco), cell_group[cell_name], kind, ",".join(pins),
                     round(cell_power[cell_name], 9)])
    fillers = groups["taps and fillers"][4] - sum(cell_power[row[0]] for row in rows
                                                   if cell_group[row[0]] == "taps and fillers")
    rows.append(["fillers", "", 0, "filler", "", "taps and fillers", "", "", round(fillers, 9)])
    write_tsv(os.path.join(out, f"{name}_cells.tsv"), ["cell", "master", "area_um2", "origin", "stage",
                                                       "power_group", "kind", "sram_pins", "power_mw"], rows)
    return "\n".join(text)


def report(args):
    """Census the final database, and the ECO database where there is one, and write the tables."""
    os.makedirs(args.out, exist_ok=True)
    for path in [args.synth, args.place, args.cts, args.route, args.final, args.limits]:
        if not os.path.isfile(path):
            raise CensusError(f"missing input {path}")
    databases = [(args.name, args.final, args.final_power, args.final_report, False)]
    if args.eco:
        databases.append(("eco", args.eco, args.eco_power, args.eco_report, True))
    elif args.eco_power or args.eco_report:
        raise CensusError("sign-off tables of an ECO database are given without its dump")
    for name, dump, power, report_path, eco in databases:
        for path, what in [(dump, "dump"), (power, "sign-off power table"), (report_path, "sign-off report")]:
            if not path or not os.path.isfile(path):
                raise CensusError(f"missing {what} of the {name} database: {path}")
    synthesized = read_synthesized(args.synth)
    say(f"read {len(synthesized)} synthesized cells from {args.synth}")
    layouts = {}
    for key in ("place", "cts", "route", "final") + (("eco",) if args.eco else ()):
        layouts[key] = Layout(getattr(args, key), synthesized)
        say(f"read {getattr(args, key)}: {len(layouts[key].cells)} cells")
    stage_cells = {key: set(layouts[key].cells) for key, label in STAGES}

    # Replay steps and the hold measured before each repair
    steps = {}
    measurements = {}
    margins = []
    for folder, stage, before, after in [(args.replay_cts, "clock tree", "place", "cts"),
                                         (args.replay_route, "global route", "cts", "route")]:
        stage_steps, starts = replay_steps(folder, stage, layouts[before].cells, layouts[after].cells)
        steps.update(stage_steps)
        for label, start in starts.items():
            margin = read_margin(start + ".margin")
            if margin not in margins:
                margins.append(margin)
            measurements[label] = (read_hold(start + ".repair.hold"), read_hold(start + ".constraints.hold"),
                                   margin)
    args.hold_margin_text = " and ".join(f"{margin:g}" for margin in margins)
    macro_power = read_macro_power(args.limits)

    text = [f"census: fanout limit {args.fanout}, span limit {args.span:g} um, "
            f"hold margin {args.hold_margin_text} ps\n"]
    stage_layouts = [layouts["cts"], layouts["route"]]
    for name, dump, power, report_path, eco in databases:
        text.append(census_database(name, layouts["eco" if eco else "final"], stage_cells, stage_layouts, steps,
                                    measurements, args, macro_power, power, report_path, args.out, eco))
    path = os.path.join(args.out, "census.rst")
    with open(path, "w") as file:
        file.write("\n".join(text))
    print("\n".join(text))
    say(f"wrote {path} and the per-cell tables beside it")


# Comparison of two databases

COMPARE_GROUPS = ["SRAM macros", "registers", "clock gates", "clock tree buffers and inverters", "other logic",
                  "SRAM inputs, repair and hold buffers", "scan, repair, hold and scan buffers",
                  "repair buffers, port", "repair buffers, SRAM read data", "repair buffers, high-fanout register net",
                  "repair buffers, high-fanout select or logic net", "repair buffers, long wire",
                  "repair buffers, other", "hold buffers, port inputs", "hold buffers, port outputs",
                  "hold buffers, register to register", "hold buffers, other", "remap cells",
                  "port and slew buffers", "taps and fillers"]
TIMING_LINE = re.compile(r"^(\S+)\s+(slow|fast)\s+(setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$")


def read_table(path):
    """Read a census table with its header."""
    if not os.path.isfile(path):
        raise CensusError(f"missing census table {path}")
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        rows = list(reader)
    if not rows:
        raise CensusError(f"{path} holds no row")
    return rows


def compare_group(row):
    """Put a cell of the census into one comparison group."""
    group, kind, origin = row["power_group"], row["kind"], row["origin"]
    if origin == "scan buffer" or (group in ("repair buffers", "hold buffers") and kind == "scan"):
        return "scan, repair, hold and scan buffers"
    if group in ("repair buffers", "hold buffers") and kind == "SRAM inputs":
        return "SRAM inputs, repair and hold buffers"
    if group == "repair buffers":
        return f"repair buffers, {kind}"
    if group == "hold buffers":
        return "hold buffers, register to register" if kind.startswith("register to register") \
            else f"hold buffers, {kind}"
    if group == "port, slew and scan buffers":
        return "port and slew buffers"
    return group


def side_census(folder, name, report_path, timing_path):
    """Read one database's census tables, sign-off figures and flow timing."""
    cells = read_table(os.path.join(folder, f"{name}_cells.tsv"))
    repairs = read_table(os.path.join(folder, f"{name}_repair_buffers.tsv"))
    holds = read_table(os.path.join(folder, f"{name}_hold_buffers.tsv"))
    side = {"groups": collections.defaultdict(lambda: [0, 0.0, 0.0]), "added": [0, 0.0, 0.0],
            "repairs": repairs, "holds": holds, "pins": collections.defaultdict(lambda: [0, 0])}
    for row in cells:
        group = compare_group(row)
        if group not in COMPARE_GROUPS:
            raise CensusError(f"{folder}: cell {row['cell']} falls into group {group} outside the table")
        entry = side["groups"][group]
        power = float(row["power_mw"])
        if row["origin"] != "filler":
            entry[0] += 1
        entry[1] += float(row["area_um2"])
        entry[2] += power
        if row["origin"] not in ("synthesized", "filler") and group != "SRAM macros":
            side["added"][0] += 1
            side["added"][1] += float(row["area_um2"])
            side["added"][2] += power

        # Count the repair and hold buffers at each SRAM input pin together
        if group == "SRAM inputs, repair and hold buffers":
            pins = [pin for pin in row["sram_pins"].split(",") if pin]
            if not pins:
                raise CensusError(f"{folder}: SRAM input buffer {row['cell']} names no SRAM pin")
            for pin in pins:
                side["pins"][pin][0 if row["power_group"] == "repair buffers" else 1] += 1

    # Check the groups against the sign-off total
    with open(report_path) as file:
        side["figures"] = json.load(file)["figures"]
    total = sum(entry[2] for entry in side["groups"].values())
    if "power_mw" not in side["figures"]:
        raise CensusError(f"{report_path} has no figure power_mw")
    difference = total - side["figures"]["power_mw"]
    say(f"{name}: groups add up to {total:.4f} mW, sign-off total {side['figures']['power_mw']:.4f} mW, "
        f"difference {difference:+.6f} mW")
    if abs(difference) > 1e-3:
        raise CensusError(f"the groups of {folder} miss the sign-off total by {difference:.6f} mW")

    # Read the flow's own timing of the database
    side["timing"] = {}
    with open(timing_path) as file:
        for line in file:
            match = TIMING_LINE.match(line)
            if match:
                side["timing"][(match.group(2), match.group(3))] = (float(match.group(4)), float(match.group(5)))
            elif line.strip() and not line.startswith("stage "):
                raise CensusError(f"{timing_path}: unparsed line {line.strip()[:80]}")
    if len(side["timing"]) != 4:
        raise CensusError(f"{timing_path} does not give setup and hold at both corners")
    return side


def compare(args):
    """Write the comparison of a released database with a level's database."""
    release = side_census(args.release, args.release_name, args.release_report, args.release_timing)
    level = side_census(args.level, args.level_name, args.level_report, args.level_timing)
    first, second = args.release_label, args.level_label
    text = [f"{first} ({args.release}, {args.release_name}) against {second} ({args.level}, {args.level_name})\n"]

    # Cells, area and power by group
    rows = []
    for group in COMPARE_GROUPS:
        one, two = release["groups"][group], level["groups"][group]
        rows.append([group, number(one[0]), number(two[0]), area(one[1]), area(two[1]), f"{one[2]:.3f}",
                     f"{two[2]:.3f}", f"{two[2] - one[2]:+.3f}"])
    for label, one, two in [("added by the layout", release["added"], level["added"]),
                            ("all", [sum(entry[index] for entry in release["groups"].values()) for index in range(3)],
                             [sum(entry[index] for entry in level["groups"].values()) for index in range(3)])]:
        rows.append([label, number(one[0]), number(two[0]), area(one[1]), area(two[1]), f"{one[2]:.3f}",
                     f"{two[2]:.3f}", f"{two[2] - one[2]:+.3f}"])
    text.append(list_table("Cells, area and power at TT by group (fillers counted in power only)",
                           ["Group", f"Cells, {first}", f"Cells, {second}", f"Area (um2), {first}",
                            f"Area (um2), {second}", f"Power (mW), {first}", f"Power (mW), {second}",
                            "Power change (mW)"], rows))

    # Repair buffers by kind and stage
    stages = ["placement", "clock tree", "global route and repair", "ECO"]
    rows = []
    for kind in REPAIR_KINDS + ["all"]:
        counts = []
        for side in (release, level):
            selected = [row for row in side["repairs"] if kind in ("all", row["kind"])]
            counts.append(number(len(selected)))
            counts += [number(sum(1 for row in selected if row["stage"] == stage)) for stage in stages[:3]]
        rows.append([kind] + counts)
    unknown = [row for side in (release, level) for row in side["repairs"] if row["stage"] not in stages[:3]]
    if unknown:
        raise CensusError(f"repair buffer {unknown[0]['buffer']} was added by {unknown[0]['stage']}")
    text.append(list_table("Repair buffers by kind and by the stage that added them",
                           ["Kind"] + [f"{label}, {side}" for side in (first, second)
                                       for label in ["all", "placement", "clock tree", "routing"]], rows))

    # Hold buffers by endpoint kind and by band
    rows = []
    for kind in HOLD_KINDS + ["all"]:
        row = [kind]
        for side in (release, level):
            selected = [entry for entry in side["holds"] if kind in ("all", entry["kind"])]
            row += [number(len(selected)), number(len({entry["endpoint"] for entry in selected}))]
        rows.append(row)
    text.append(list_table("Hold buffers by endpoint kind",
                           ["Endpoint kind", f"Buffers, {first}", f"Endpoints, {first}", f"Buffers, {second}",
                            f"Endpoints, {second}"], rows))
    rows = []
    for band in HOLD_BANDS:
        rows.append([band] + [number(sum(1 for entry in side["holds"] if entry["band"] == band))
                              for side in (release, level)])
    unknown = [entry for side in (release, level) for entry in side["holds"] if entry["band"] not in HOLD_BANDS]
    if unknown:
        raise CensusError(f"hold buffer {unknown[0]['buffer']} has band {unknown[0]['band']} outside the table")
    text.append(list_table("Hold buffers by the endpoint's slack before the repair that added them",
                           ["Slack before repair", first, second], rows))
    rows = []
    for side_name, side in ((first, release), (second, level)):
        for step, count in sorted(collections.Counter(entry["step"] for entry in side["holds"]).items()):
            rows.append([side_name, step, number(count)])
    text.append(list_table("Hold buffers by the repair that added them", ["Database", "Repair", "Buffers"], rows))

    # Buffers at the SRAM input pins, repair and hold together
    rows = []
    buses = sorted({re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1]) for side in (release, level)
                    for pin in side["pins"]})
    for bus in buses + ["all"]:
        row = [bus]
        for side in (release, level):
            pins = {pin: counts for pin, counts in side["pins"].items()
                    if bus == "all" or re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1]) == bus}
            row += [number(len(pins)), number(sum(counts[0] for counts in pins.values())),
                    number(sum(counts[1] for counts in pins.values())),
                    number(sum(1 for counts in pins.values() if counts[0] and counts[1])),
                    number(max((sum(counts) for counts in pins.values()), default=0))]
        rows.append(row)
    text.append(list_table("SRAM input pins served by repair or hold buffers, by pin",
                           ["Pin"] + [f"{label}, {side}" for side in (first, second)
                                      for label in ["pins", "repair buffers", "hold buffers", "pins with both",
                                                    "most at one pin"]], rows))

    # Timing
    rows = []
    for corner, check in [("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")]:
        one, two = release["timing"][(corner, check)], level["timing"][(corner, check)]
        rows.append([f"flow, {check} at the {corner} corner", f"{one[0]:+.1f}", f"{one[1]:.1f}", f"{two[0]:+.1f}",
                     f"{two[1]:.1f}"])
    for key, label in [("setup_slack_ns", "sign-off, setup"), ("hold_slack_ns", "sign-off, hold")]:
        values = []
        for side in (release, level):
            value = side["figures"].get(key)
            values += [f"{1000 * value:+.1f}" if value is not None else "not run", ""]
        rows.append([label] + values)
    text.append(list_table("Worst slack and total negative slack in ps, from the flow's final report and from "
                           "sign-off", ["Check", f"Worst, {first}", f"TNS, {first}", f"Worst, {second}",
                                        f"TNS, {second}"], rows))
    with open(args.out, "w") as file:
        file.write("\n".join(text))
    print("\n".join(text))
    say(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Census of the cells that the layout adds")
    commands = parser.add_subparsers(dest="command", required=True)

    replay = commands.add_parser("replay-script")
    replay.add_argument("--stage-script", required=True)
    replay.add_argument("--hooks", required=True)
    replay.add_argument("--threads", type=int, default=4)
    replay.add_argument("--out", required=True)
    replay.set_defaults(run=replay_script)

    pins = commands.add_parser("hold-pins")
    for option in ("synth", "before", "after", "out"):
        pins.add_argument(f"--{option}", required=True)
    pins.set_defaults(run=hold_pins)

    tables = commands.add_parser("report")
    for option in ("synth", "place", "cts", "route", "final", "replay-cts", "replay-route", "final-power",
                   "final-report", "limits", "out"):
        tables.add_argument(f"--{option}", required=True)
    for option in ("eco", "eco-power", "eco-report"):
        tables.add_argument(f"--{option}")
    tables.add_argument("--name", default="frozen")
    tables.add_argument("--fanout", type=int, default=16)
    tables.add_argument("--span", type=float, default=100.0)
    tables.set_defaults(run=report)

    comparison = commands.add_parser("compare")
    for option in ("release", "release-name", "release-label", "release-report", "release-timing", "level",
                   "level-name", "level-label", "level-report", "level-timing", "out"):
        comparison.add_argument(f"--{option}", required=True)
    comparison.set_defaults(run=compare)

    args = parser.parse_args()
    try:
        args.run(args)
    except (CensusError, OSError) as error:
        print(f"census: FAIL, {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
