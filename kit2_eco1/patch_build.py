# Patch of the unscheduled-flag counter, from the compared netlists
#
# New registers take their fan-in cones from the synthesis of the changed
# RTL. The read register ack_rdata keeps its start logic, and a gate at each
# D input adds the new read-mux input (UNSCHEDULED at word 0x018) and the
# new ID bits (bit 0 falls, bit 1 rises at word 0x000). Every D input of the
# patch is compared on the words with the synthesis's before it is written.

import re
import sys

from logic_sim import FLOP, Simulation

# Scan twins of the synthesis's flops
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Cells of the read path's gates
NAND2 = "NAND2xp5_ASAP7_75t_R"
AND2 = "AND2x2_ASAP7_75t_R"
NOR2 = "NOR2xp67_ASAP7_75t_R"
OR2 = "OR2x2_ASAP7_75t_R"
OR3 = "OR3x1_ASAP7_75t_R"
AO21 = "AO21x1_ASAP7_75t_R"
FANOUT_BUFFER = "BUFx2_ASAP7_75t_R"
PORT_BUFFER = "HB1xp67_ASAP7_75t_R"

# Loads of one fanout buffer on the read select
SELECT_LOADS = 11

# Load limits of a clock leaf and a scan enable leaf once the new flops join
# The leaves of the counters hold 37 or 38 loads, and the largest leaf of
# the start 43.
CLOCK_LEAF_LIMIT = 44
ENABLE_LEAF_LIMIT = 66

READ_REGISTER = re.compile(r"^u_regs\.ack_rdata\[(\d+)\]")
COUNTER = re.compile(r"^u_regs\.counters\[(\d+)\]")
PULSE = "u_ingress.cnt_unscheduled"
HEADER_PULSE = "u_ingress.cnt_header"
NEW_COUNTER = 8
ID_FALLS = 0
ID_RISES = 1


def fail(message):
    print(f"patch_build: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    # Read cell places and pin places from a DEF
    places = {}
    pins = {}
    units = 1000.0
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if "(" in words:
                    at = words.index("(")
                    places[name] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units)
            elif section == "PINS" and words[0] == "-":
                current = words[1].replace("\\", "")
                pins[current] = None
            elif section == "PINS" and ("PLACED" in words or "FIXED" in words):
                at = words.index("(")
                pins[current] = (float(words[at + 1]) / units, float(words[at + 2]) / units)
    if not places:
        fail(f"no placed component in {path}")
    return places, pins


def read_chains(path):
    # Read the scan chains: header line, then flops from the scan input on
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"header": words, "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0])
            else:
                fail(f"{path}: a flop before the first chain line")
    if not chains:
        fail(f"no chain in {path}")
    return chains


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    if not points:
        fail("a centre of no points")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Patch:
    """New cells and nets, and the start pins that move to new nets."""

    def __init__(self):
        self.cells = {}
        self.nets = []
        self.moves = []
        self.cuts = {}
        self.count = 0

    def net(self, hint):
        self.count += 1
        name = f"eco1_net_{self.count}"
        self.nets.append(name)
        return name

    def cell(self, name, master, pins, kind):
        if name in self.cells:
            fail(f"cell {name} made twice")
        self.cells[name] = {"master": master, "pins": pins, "kind": kind}

    def move(self, inst, pin, net, why):
        self.moves.append({"inst": inst, "pin": pin, "net": net, "why": why})


def build_patch(args, start, new, functions, start_values, new_values, words, mask,
                start_regs, new_regs, added, changed):
    places, port_places = read_def(args.def_file)
    patch = Patch()

    # Check that the change is the one this patch makes
    names = {name.split("$")[0] for name in added}
    expected = {f"u_regs.counters[{32 * NEW_COUNTER + bit}]" for bit in range(32)} | {PULSE}
    if names != expected:
        fail(f"new registers are not the counter and its pulse: {sorted(names ^ expected)[:6]}")
    read_bits = sorted(int(READ_REGISTER.match(name).group(1)) for name in changed if READ_REGISTER.match(name))
    if len(read_bits) != len(changed) or read_bits != list(range(32)):
        fail(f"changed registers are not ack_rdata[31:0]: {changed[:6]}")
    print("patch_build: the change adds the counter and its pulse and changes ack_rdata[31:0]")

    # Index the start's nets by their words
    index = {}
    for net, value in start_values.items():
        if value is None or net.startswith("'") or net not in start.drivers:
            continue
        index.setdefault(value, []).append(net)

    def location(inst):
        if inst not in places:
            fail(f"no place for {inst}")
        return places[inst][1], places[inst][2]

    def net_place(net):
        driver = start.drivers.get(net)
        if driver is None:
            fail(f"start net {net} has no driver")
        if driver[0] == "port":
            return port_places.get(driver[1]) or fail(f"no place for port {driver[1]}")
        return location(driver[0])

    def nearest_net(candidates, anchor):
        # Prefer a gate's output to a port, then the nearest driver
        inside = [net for net in candidates if start.drivers[net][0] != "port"]
        pool = inside or candidates
        return min(pool, key=lambda net: (distance(net_place(net), anchor), net))

    # Anchors: the other counters and the header pulse
    counter_places = [location(name) for name in start_regs if COUNTER.match(name)]
    counter_anchor = centre(counter_places)
    pulse_anchor = location(next(name for name in start_regs if name.startswith(HEADER_PULSE + "$")))
    read_anchor = centre([location(name) for name in start_regs if READ_REGISTER.match(name)])

    # Copy the new registers' cones from the synthesis
    new_net_of = {}
    flop_of_output = {}
    for name in added:
        flop_of_output[new_regs[name]["QN"]] = name

    def port_net(port):
        # A read port net, through its input buffer
        loads = start.loads.get(port, [])
        for inst, pin in loads:
            master = start.master(inst)
            if master.startswith(("HB", "BUF")) and inst.startswith("input"):
                return start.net(inst, "Y")
        key = f"port {port}"
        if key not in new_net_of:
            out = patch.net(key)
            patch.cell(f"eco1_input_{re.sub(r'[^A-Za-z0-9]', '_', port)}", PORT_BUFFER,
                       {"A": port, "Y": out}, "port buffer")
            new_net_of[key] = out
            print(f"patch_build: port {port} gets an input buffer")
        return new_net_of[key]

    def resolve(net, anchor, kind):
        # The patch's net for a net of the synthesis
        if net in new_net_of:
            return new_net_of[net]
        if net.startswith("'"):
            fail(f"constant {net} in a cone")
        if net in flop_of_output:
            new_net_of[net] = patch.net(net)
            return new_net_of[net]
        # A net that reads constant on every word is never taken as equal
        value = new_values.get(net)
        if value is not None and value not in (0, mask) and value in index:
            chosen = nearest_net(index[value], anchor)
            patch.cuts[net] = chosen
            if start.drivers[chosen][0] == "port":
                chosen = port_net(chosen)
            new_net_of[net] = chosen
            return chosen
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "port":
            fail(f"net {net} of the synthesis matches no start net and has no gate")
        inst, pin = driver
        master = new.master(inst)
        if FLOP.match(master) or master.startswith(("ICG", "fakeram")):
            fail(f"net {net} comes from {master} {inst} and matches no start net")
        out = patch.net(net)
        new_net_of[net] = out
        pins = {}
        for in_pin, in_net in new.inputs(inst):
            pins[in_pin] = resolve(in_net, anchor, kind)
        pins[pin] = out
        patch.cell(f"eco1_{len(patch.cells) + 1}", master, pins, kind)
        return out

    for name in added:
        anchor, kind = (pulse_anchor, "pulse logic") if name.startswith(PULSE) else (counter_anchor, "counter logic")
        master = new.master(name)
        twin = None
        for plain, scan in SCAN_TWIN.items():
            if master.startswith(plain + "_"):
                twin = master.replace(plain, scan)
        if twin is None:
            fail(f"{name} is a {master}, which has no scan twin")
        d_net = resolve(new_regs[name]["D"], anchor, kind)
        q_net = resolve(new_regs[name]["QN"], anchor, kind)
        patch.cell(name, twin, {"D": d_net, "QN": q_net}, "register")
        # Keep the pulse beside cnt_header, whose clock leaf it joins
        if name.startswith(PULSE):
            patch.cells[name]["held"] = pulse_anchor
    print(f"patch_build: {len(patch.cells)} cells for the new registers and their cones")

    # Find the read path's terms among the start's nets
    def word(prefix):
        found = [name for name in words if name.startswith(prefix)]
        if len(found) != 1:
            fail(f"no single register {prefix}: {found[:3]}")
        return words[found[0]]

    execute = word("u_axi.req$") & ~word("u_regs.ack$") & ~word("u_regs.core_busy$") & ~word("u_regs.abort_valid$") & mask
    address = [word(f"u_axi.req_addr[{bit}]$") for bit in range(10)]

    def decode(value):
        result = mask
        for bit in range(10):
            result &= address[bit] if (value >> bit) & 1 else ~address[bit]
        return result & mask

    def start_net(value, what, anchor):
        if value not in index:
            fail(f"no start net carries {what}")
        return nearest_net(index[value], anchor)

    execute_net = start_net(execute, "the execute condition", read_anchor)
    id_select = start_net(decode(0x000), "the decode of word 0x000", read_anchor)

    # The decode of word 0x018 comes from the synthesis
    unscheduled_words = decode(0x018)
    found = [net for net, value in new_values.items() if value == unscheduled_words and net in new.drivers]
    if not found:
        fail("the synthesis has no net that decodes word 0x018")
    unscheduled_select = resolve(sorted(found)[0], read_anchor, "read decode")
    print(f"patch_build: execute {execute_net}, word 0x000 {id_select}, word 0x018 {unscheduled_select}")

    # Select lines of the read path
    select_low = patch.net("select_low")
    patch.cell("eco1_read_select", NAND2, {"A": execute_net, "B": unscheduled_select, "Y": select_low}, "read select")
    id_low = patch.net("id_low")
    patch.cell("eco1_id_select_low", NAND2, {"A": execute_net, "B": id_select, "Y": id_low}, "ID select")
    id_high = patch.net("id_high")
    patch.cell("eco1_id_select", AND2, {"A": execute_net, "B": id_select, "Y": id_high}, "ID select")
    buffered = []
    for group in range((32 + SELECT_LOADS - 1) // SELECT_LOADS):
        out = patch.net("select_buffered")
        patch.cell(f"eco1_read_select_buffer_{group}", FANOUT_BUFFER, {"A": select_low, "Y": out}, "read select buffer")
        buffered.append(out)

    # One gate at each read register's D input
    counter_output = {}
    for name in added:
        match = COUNTER.match(name)
        if match:
            counter_output[int(match.group(1)) - 32 * NEW_COUNTER] = new_net_of[new_regs[name]["QN"]]
    read_names = {int(READ_REGISTER.match(name).group(1)): name for name in changed}
    for bit in range(32):
        name = read_names[bit]
        old_d = start_regs[name]["D"]
        term = patch.net("read_term")
        patch.cell(f"eco1_read_term_{bit}", NOR2,
                   {"A": counter_output[bit], "B": buffered[bit // SELECT_LOADS], "Y": term}, "read-mux input")
        d_net = patch.net("read_d")
        if bit == ID_FALLS:
            patch.cell(f"eco1_read_{bit}", AO21, {"A1": old_d, "A2": id_low, "B": term, "Y": d_net}, "read and ID bit")
        elif bit == ID_RISES:
            patch.cell(f"eco1_read_{bit}", OR3, {"A": old_d, "B": id_high, "C": term, "Y": d_net}, "read and ID bit")
        else:
            patch.cell(f"eco1_read_{bit}", OR2, {"A": old_d, "B": term, "Y": d_net}, "read-mux input")
        patch.move(name, "D", d_net, "the read register's D input takes the patched read word")

    # Compare every patched D input with the synthesis's
    check_patch(patch, start, start_values, new_values, new_regs, functions, mask, added, changed, new_net_of)

    # Place the new cells, then choose clock leaves, enable leaves and chain places
    place_cells(patch, start, places, port_places)
    connect_clock(patch, start, places, start_regs, added)
    place_cells(patch, start, places, port_places)
    connect_enable(patch, start, places)
    chains = stitch_chains(patch, start, places, args.chains, added)

    kinds = {}
    for cell in patch.cells.values():
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    for kind, count in sorted(kinds.items()):
        print(f"patch_build: {count:4d} {kind}")
    print(f"patch_build: {len(patch.cells)} new cells, {len(patch.nets)} new nets, {len(patch.moves)} start pins moved")
    return {"cells": patch.cells, "nets": patch.nets, "moves": patch.moves, "chains": chains, "kinds": kinds,
            "cuts": patch.cuts, "new_net_of": new_net_of}


def recheck_patch(patch, start, start_values, new_values, new_regs, functions, mask, added, changed):
    # Compare every cut and every patched D input again on other words
    wrong = [net for net, chosen in patch["cuts"].items()
             if new_values.get(net) is None or new_values.get(net) != start_values.get(chosen)]
    for net in wrong[:10]:
        print(f"patch_build: the synthesis's net {net} differs from the start's {patch['cuts'][net]} on the second words")
    if wrong:
        fail(f"{len(wrong)} of {len(patch['cuts'])} cut nets differ from their start nets on the second words")
    moves = [move for move in patch["moves"] if move["pin"] == "D"]
    holder = Patch()
    holder.cells, holder.nets, holder.moves = patch["cells"], patch["nets"], moves
    check_patch(holder, start, start_values, new_values, new_regs, functions, mask, added, changed, patch["new_net_of"])
    print(f"patch_build: all {len(patch['cuts'])} cut nets equal their start nets on the second words")


def check_patch(patch, start, start_values, new_values, new_regs, functions, mask, added, changed, new_net_of):
    # Evaluate the new cells on the start's words and compare D inputs
    values = dict(start_values)
    for name in added:
        qn = new_net_of[new_regs[name]["QN"]]
        values[qn] = new_values[new_regs[name]["QN"]]
    simulation = Simulation(start, functions, mask.bit_length())
    pending = [name for name, cell in patch.cells.items() if cell["kind"] != "register"]
    for _ in range(len(pending) + 1):
        left = []
        for name in pending:
            cell = patch.cells[name]
            master = cell["master"]
            ins = {}
            out_pin = None
            ready = True
            for pin, net in cell["pins"].items():
                if pin in ("Y", "CON", "SN"):
                    out_pin = pin
                    continue
                if net not in values or values[net] is None:
                    if net in patch.nets or net.startswith("hdr_data"):
                        if net.startswith("hdr_data"):
                            values[net] = new_values.get(net)
                        if values.get(net) is None:
                            ready = False
                            break
                    else:
                        fail(f"net {net} of cell {name} has no words")
                ins[pin] = values[net]
            if not ready:
                left.append(name)
                continue
            values[cell["pins"][out_pin]] = eval(simulation.cell_function(master, out_pin), {"v": ins, "M": mask})
        if not left:
            break
        pending = left
    if pending and left:
        fail(f"{len(left)} patch cells could not be evaluated, such as {left[0]}")
    wrong = 0
    for name in added:
        if values.get(patch.cells[name]["pins"]["D"]) != new_values[new_regs[name]["D"]]:
            wrong += 1
            print(f"patch_build: D of {name} differs from the synthesis")
    for move in patch.moves:
        if values.get(move["net"]) != new_values[new_regs[move["inst"]]["D"]]:
            wrong += 1
            print(f"patch_build: D of {move['inst']} differs from the synthesis")
    if wrong:
        fail(f"{wrong} patched D inputs differ from the synthesis on random words")
    print(f"patch_build: all {len(added) + len(patch.moves)} patched D inputs equal the synthesis's on {mask.bit_length()} words")


def place_cells(patch, start, places, port_places):
    # Put each new cell at the mean of its neighbours, start pins held
    def start_points(net):
        points = []
        driver = start.drivers.get(net)
        if driver is not None:
            if driver[0] == "port":
                if port_places.get(driver[1]):
                    points.append(port_places[driver[1]])
            elif driver[0] in places:
                points.append(places[driver[0]][1:])
        for inst, pin in start.loads.get(net, [])[:8]:
            if inst == "port":
                if port_places.get(pin):
                    points.append(port_places[pin])
            elif inst in places:
                points.append(places[inst][1:])
        if net in port_places and port_places[net]:
            points.append(port_places[net])
        return points

    moved_to = {move["net"]: places[move["inst"]][1:] for move in patch.moves}
    fixed = {}
    for name, cell in patch.cells.items():
        points = []
        for net in cell["pins"].values():
            if net in moved_to:
                points.append(moved_to[net])
            elif net not in patch.nets:
                points.extend(start_points(net))
        fixed[name] = points
    position = {name: (centre(points) if points else None) for name, points in fixed.items()}
    members = {}
    for name, cell in patch.cells.items():
        for net in cell["pins"].values():
            if net in patch.nets:
                members.setdefault(net, []).append(name)
    default = centre([p for p in position.values() if p is not None])
    for name in position:
        if position[name] is None:
            position[name] = default
    for name, cell in patch.cells.items():
        if "held" in cell:
            position[name] = cell["held"]
    for _ in range(50):
        for name, cell in patch.cells.items():
            if "held" in cell:
                continue
            points = list(fixed[name])
            for net in cell["pins"].values():
                for other in members.get(net, []):
                    if other != name:
                        points.append(position[other])
            if points:
                position[name] = centre(points)
    for name, cell in patch.cells.items():
        cell["x"], cell["y"] = round(position[name][0], 3), round(position[name][1], 3)


def connect_clock(patch, start, places, start_regs, added):
    # Hang the pulse on cnt_header's leaf and each counter bit on a counter leaf
    loads = {}
    for net, pins in start.loads.items():
        if net.startswith("clknet_leaf"):
            loads[net] = len(pins)
    header = next(name for name in start_regs if name.startswith(HEADER_PULSE + "$"))
    counter_leaves = sorted({start_regs[name]["CLK"] for name in start_regs if COUNTER.match(name)})
    for name in sorted(added):
        cell = patch.cells[name]
        if name.startswith(PULSE):
            leaf = start_regs[header]["CLK"]
        else:
            open_leaves = [leaf for leaf in counter_leaves if loads[leaf] < CLOCK_LEAF_LIMIT] or counter_leaves
            leaf = min(open_leaves, key=lambda leaf: (distance(places[start.drivers[leaf][0]][1:], (cell["x"], cell["y"])), leaf))
        cell["pins"]["CLK"] = leaf
        loads[leaf] += 1
        # Hold the flop beside its leaf's buffer, so that its clock wire stays short
        cell["held"] = places[start.drivers[leaf][0]][1:]
        print(f"patch_build: {name} on {leaf}, now {loads[leaf]} loads")


def connect_enable(patch, start, places):
    # Spread the scan enables over the nearest enable leaves
    loads = {}
    for net, pins in start.loads.items():
        if net.startswith("scan_enable_0_"):
            if not all(pin == "SE" for _, pin in pins):
                continue
            loads[net] = len(pins)
    if not loads:
        fail("no scan enable leaf in the start netlist")
    used = set()
    for name, cell in sorted(patch.cells.items()):
        if cell["kind"] != "register":
            continue
        open_leaves = [leaf for leaf in loads if loads[leaf] < ENABLE_LEAF_LIMIT]
        leaf = min(open_leaves, key=lambda leaf: (distance(places[start.drivers[leaf][0]][1:], (cell["x"], cell["y"])), leaf))
        cell["pins"]["SE"] = leaf
        loads[leaf] += 1
        used.add(leaf)
    print(f"patch_build: scan enables on {len(used)} leaves: " + ", ".join(f"{leaf} {loads[leaf]}" for leaf in sorted(used)))
    patch.enable_leaves = sorted(used)


def stitch_chains(patch, start, places, chains_path, added):
    # Insert the new flops into the nearest chain after the nearest flop
    chains = read_chains(chains_path)
    flop_chain = {}
    for number, chain in enumerate(chains):
        if chain["header"][2] != "clk":
            continue
        for position, flop in enumerate(chain["flops"]):
            flop_chain[flop] = (number, position)
    groups = [sorted(name for name in added if name.startswith(PULSE)),
              sorted(name for name in added if not name.startswith(PULSE))]
    inserted = {}
    for group in groups:
        points = [(patch.cells[name]["x"], patch.cells[name]["y"]) for name in group]
        middle = centre(points)
        after = min((flop for flop in flop_chain if flop not in inserted), key=lambda flop: (distance(places[flop][1:], middle), flop))
        # Order the group by nearest neighbour from that flop
        order = []
        here = places[after][1:]
        left = set(group)
        while left:
            name = min(left, key=lambda name: (distance((patch.cells[name]["x"], patch.cells[name]["y"]), here), name))
            order.append(name)
            here = (patch.cells[name]["x"], patch.cells[name]["y"])
            left.remove(name)
        number, position = flop_chain[after]
        chain = chains[number]
        following = chain["flops"][position + 1] if position + 1 < len(chain["flops"]) else None
        scan_out = chain["header"][5]
        # The pin that the flop before feeds the chain through
        feed = start.net(after, "QN")
        target = (following, "SI") if following else ("port", scan_out)
        load = scan_load(start, feed, target)
        if load is None:
            fail(f"cannot find the chain's path from {after} to {target}")
        previous = feed
        for name in order:
            patch.cells[name]["pins"]["SI"] = previous
            previous = patch.cells[name]["pins"]["QN"]
        patch.move(load[0], load[1], previous, f"the chain continues after {order[-1]}")
        chain["flops"][position + 1:position + 1] = order
        inserted.update({name: 1 for name in order})
        print(f"patch_build: {len(order)} flops into chain {number} after {after}, {len(chain['flops'])} flops now")
    return [{"header": chain["header"][:3] + [str(len(chain["flops"]))] + chain["header"][4:],
             "flops": chain["flops"]} for chain in chains]


def scan_load(start, net, target):
    # The load pin on net whose path through buffers reaches the target pin
    for inst, pin in start.loads.get(net, []):
        if (inst, pin) == target:
            return inst, pin
        here = (inst, pin)
        seen = 0
        while here[0] != "port" and seen < 20:
            master = start.master(here[0])
            if not re.match(r"^(BUF|HB|INV)", master):
                break
            out = start.net(here[0], "Y")
            following = start.loads.get(out, [])
            if target in following:
                return inst, pin
            if len(following) != 1:
                break
            here = following[0]
            seen += 1
    return None


def write_tcl(patch, path):
    # Write the patch as commands that the ECO stage defines
    def quoted(text):
        if "{" in text or "}" in text:
            fail(f"a name with braces: {text}")
        return "{" + text + "}"

    # Write a new cell's name as the database writes names, with its brackets
    # escaped, since it holds no bus bit
    def cell_name(text):
        return quoted(text.replace("[", "\\[").replace("]", "\\]"))

    with open(path, "w") as handle:
        handle.write("# Patch of the unscheduled-flag counter\n")
        handle.write("# Written by kit2_eco1/patch_cones.py from the start netlist and the synthesis\n")
        handle.write("# of the patched RTL. The ECO stage defines each command.\n")
        for net in patch["nets"]:
            handle.write(f"eco1_net {quoted(net)}\n")
        for name in sorted(patch["cells"]):
            cell = patch["cells"][name]
            handle.write(f"eco1_cell {cell_name(name)} {cell['master']} {cell['x']} {cell['y']} {quoted(cell['kind'])}\n")
        for name in sorted(patch["cells"]):
            for pin, net in sorted(patch["cells"][name]["pins"].items()):
                handle.write(f"eco1_pin {cell_name(name)} {pin} {quoted(net)}\n")
        for move in patch["moves"]:
            handle.write(f"eco1_move {quoted(move['inst'])} {move['pin']} {quoted(move['net'])}\n")
    print(f"patch_build: wrote {path}")


def write_chains(patch, path):
    # Write the scan chains with the new flops in place
    with open(path, "w") as handle:
        handle.write("# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then its flops from the scan input on, as named in the netlist\n")
        handle.write("# Each flop inverts: a bit reaches scan_out inverted once for each flop.\n")
        handle.write("# Written by kit2_eco1/patch_cones.py: the start layout's chains with the new flops stitched in.\n")
        for chain in patch["chains"]:
            handle.write(" ".join(chain["header"]) + "\n")
            for flop in chain["flops"]:
                handle.write(flop + "\n")
    print(f"patch_build: wrote {path}")
