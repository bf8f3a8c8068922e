#!/usr/bin/env python3
# Netlist connectivity

import glob
import os
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")

# Buffers and inverters that a chain, a clock or a fan-in may pass
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"netlist_graph: {message}")
    sys.exit(1)


def read_pin_directions(platform):
    # Read pin directions from the LEF files
    directions = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not paths:
        fail(f"no LEF file in {platform}/lef")
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[master][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions


class Netlist:
    def __init__(self, path, platform):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.directions = read_pin_directions(platform)
        self._read(path)
        self._connect()

    def _tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                yield escaped
            elif name is not None:
                yield name
            elif constant is not None:
                yield "'" + constant
            elif number is not None:
                yield number
            else:
                yield symbol

    def _read(self, path):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, where one flat module is expected")

        # Split the module into statements
        body = text[text.index("module"):text.index("endmodule")]
        statements = body.split(";")
        for statement in statements[1:]:
            tokens = list(self._tokens(statement))
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                self._declare_ports(tokens)
            elif tokens[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            elif tokens[0] == "assign":
                self._assign(tokens)
            else:
                self._instance(tokens, statement)

    def _range(self, tokens, index):
        # Read a bit range
        if index < len(tokens) and tokens[index] == "[":
            high = int(tokens[index + 1])
            low = int(tokens[index + 3])
            step = 1 if high >= low else -1
            return list(range(high, low - step, -step)), index + 5
        return None, index

    def _declare_ports(self, tokens):
        direction = tokens[0]
        bits, index = self._range(tokens, 1)
        for name in tokens[index:]:
            if name == ",":
                continue
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction

    def _expression(self, tokens, index):
        # Read a connection
        if tokens[index] == "{":
            nets = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = self._expression(tokens, index)
                nets.extend(part)
            return nets, index + 1
        name = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == "]":
                return [f"{name}[{tokens[index + 1]}]"], index + 3
            bits, index = self._range(tokens, index)
            return [f"{name}[{bit}]" for bit in bits], index
        if name in self.ports or f"{name}[0]" not in self.ports:
            return [name], index
        bits = sorted((int(key[len(name) + 1:-1]) for key in self.ports if key.startswith(name + "[")), reverse=True)
        return [f"{name}[{bit}]" for bit in bits], index

    def _assign(self, tokens):
        target, index = self._expression(tokens, 1)
        if tokens[index] != "=":
            fail(f"cannot read the assignment {' '.join(tokens)}")
        source, _ = self._expression(tokens, index + 1)
        if len(source) != len(target):
            fail(f"assignment of {len(source)} bits to {len(target)} bits: {' '.join(tokens)}")
        for to, come in zip(target, source):
            self.instances[f"assign {to}"] = ("assign", {"A": come, "Y": to})

    def _instance(self, tokens, statement):
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"cannot read the statement {statement.strip()[:120]}")
        master, name = tokens[0], tokens[1]
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                fail(f"instance {name} connects by position, which this reader does not take")
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == ")":
                index += 1
                continue
            nets, index = self._expression(tokens, index)
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        self.instances[name] = (master, pins)

    def direction(self, master, pin):
        if master == "assign":
            return "input" if pin == "A" else "output"
        pins = self.directions.get(master)
        if pins is None:
            fail(f"master {master} is in no LEF of the kit")
        if pin in pins:
            return pins[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        bus = [direction for name, direction in pins.items() if re.sub(r"\[\d+\]$", "", name) == base]
        if not bus:
            fail(f"master {master} has no pin {pin}")
        return bus[0]

    def _connect(self):
        # Find each net's driver and loads
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith("'"):
                    continue
                if self.direction(master, pin) == "output":
                    if net in self.drivers:
                        fail(f"net {net} has two drivers, {self.drivers[net]} and ({name}, {pin})")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def inputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.direction(master, pin) != "output"]

    def outputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.direction(master, pin) == "output"]

    def clock_root(self, net):
        # Trace a clock to its port
        gates = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return None, gates, inversions
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, gates, inversions
            name, pin = driver
            if name == "port":
                return pin, gates, inversions
            master = self.master(name)
            if BUFFER.match(master) or master == "assign":
                net = self.net(name, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.net(name, "A")
            elif CLOCK_GATE.match(master):
                gates.append(name)
                net = self.net(name, "CLK")
            else:
                return None, gates, inversions
