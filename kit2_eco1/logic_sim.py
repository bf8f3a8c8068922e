#!/usr/bin/env python3
# Word-parallel logic simulation of a flat netlist

import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist_graph import Netlist  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram")


def fail(message):
    print(f"logic_sim: FAIL, {message}")
    sys.exit(1)


def read_functions(paths):
    # Read each cell's output functions from Liberty
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions


def compile_function(text):
    # Turn a Liberty function into a Python expression over words
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "M", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    code = compile(f"({expression}) & M", text, "eval")
    return code


class Simulation:
    """Signatures of every net over a set of random words."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.compiled = {}
        self.values = {}

    def cell_function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                fail(f"no function for {master} pin {pin}")
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def registers(self):
        # Flops by name, with the net on D and on the output
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            if FLOP.match(master):
                found[name] = pins
        return found

    def opaque(self, master):
        # Cells whose outputs are sources or clocks, not functions
        return master != "assign" and bool(FLOP.match(master) or CLOCK_GATE.match(master)
                                           or LATCH.match(master) or MACRO.match(master))

    def run(self, sources):
        # Evaluate every net from the given source words
        netlist = self.netlist
        values = dict(sources)
        driver = netlist.drivers
        nets = list(driver) + [net for net in netlist.loads if net not in driver]
        for net in nets:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current.startswith("'"):
                    values[current] = constant_value(current, self.mask)
                    stack.pop()
                    continue
                source = driver.get(current)
                if source is None or source[0] == "port" or self.opaque(netlist.instances[source[0]][0]):
                    values[current] = values.get(current)
                    stack.pop()
                    continue
                inst, pin = source
                master, pins = netlist.instances[inst]
                inputs = {p: n for p, n in pins.items() if netlist.direction(master, p) != "output"}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                words = {p: values[n] for p, n in inputs.items()}
                if any(word is None for word in words.values()):
                    values[current] = None
                elif master == "assign":
                    values[current] = words["A"]
                else:
                    values[current] = eval(self.cell_function(master, pin), {"v": words, "M": self.mask})
        self.values = values
        return values


def constant_value(net, mask):
    # Read a literal such as 1'b0
    match = re.match(r"^'(\d+)'([bhdo])([0-9a-fA-F]+)$", net)
    if match and match.group(3) in ("0", "1"):
        return mask if match.group(3) == "1" else 0
    return None


def source_words(netlist, width, seed, register_words, port_words):
    # Random words for ports, register outputs and macro outputs
    mask = (1 << width) - 1
    rng = random.Random(seed)
    sources = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            sources[port] = port_words(port) if port_words else rng.getrandbits(width)
    for name, (master, pins) in netlist.instances.items():
        if FLOP.match(master):
            state = register_words[name]
            for pin, net in pins.items():
                if pin == "QN":
                    sources[net] = ~state & mask
                elif pin == "Q":
                    sources[net] = state
        elif MACRO.match(master):
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "output":
                    key = f"{name}/{pin}"
                    sources[net] = register_words.get(key, 0)
    for net in list(netlist.drivers) + list(netlist.loads):
        value = constant_value(net, mask)
        if value is not None:
            sources[net] = value
    return sources
