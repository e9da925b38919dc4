#!/usr/bin/env python3
"""Plan of functional ECO 2 on a routed ECO 1 netlist.

Finds the cut points of the CQE dword 2 check, the spare pair and the drop
pulse, the value that each cut input takes, the spare cells that drive the
constants and the VERSION bit, and writes the edit as JSON. Every object is
found from the netlist's function, nets and placement. The edit is then
simulated against the unedited netlist before it is written.
"""

import argparse
import gzip
import json
import math
import random
import re
import sys


def fail(message):
    print(f"eco2_plan: {message}")
    print("eco2_plan: FAIL")
    sys.exit(1)


# cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)]
        for index, start in enumerate(starts):
            body = text[start:starts[index + 1] if index + 1 < len(starts) else len(text)]
            name = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", body).group(1)
            if name in cells:
                continue
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|is_macro_cell", body))
            pins = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth = 1
                position = match.end()
                while depth and position < len(body):
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                pin_body = body[match.end():position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[match.group(1)] = (direction.group(1) if direction else None,
                                        function.group(1) if function else None)
            if any(direction == "output" and function is None for direction, function in pins.values()):
                sequential = True
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    """Liberty function to a Python expression over the dict v, with mask M."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M ^ {parse_not()})"
        operand = parse_atom()
        while peek() == "'":
            take()
            operand = f"(M ^ {operand})"
        return operand

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(text)
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v[{token!r}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return expression


# netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    assigns = []
    name = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for port in names.split(","):
                port = port.strip()
                if high is None:
                    ports[port] = kind
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{port}[{bit}]"] = kind
            continue
        assign = re.match(rf"assign\s+({name})\s*=\s*({name}|1'b[01])$", statement + " ", re.S)
        if assign:
            assigns.append((clean(assign.group(1)), clean(assign.group(2))))
            continue
        instance = re.match(rf"([\w$]+)\s+({name})\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, instance_name, connections = instance.groups()
        conns = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({name})?\s*\)", connections + " "):
            if net:
                conns[pin] = clean(net)
        instances[clean(instance_name)] = {"cell": cell, "conns": conns}
    return ports, instances, assigns


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# placement
def read_def_places(path):
    places = {}
    units = 1000
    with open(path) as handle:
        in_components = False
        pending = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
            pending = ""
    return places


class Netlist:
    def __init__(self, ports, instances, assigns, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.assigns = assigns
        self.rebuild()

    def rebuild(self):
        self.driver = {}
        self.loads = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for target, source in self.assigns:
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        for name, instance in self.instances.items():
            cell = self.cells.get(instance["cell"])
            if cell is None:
                fail(f"no Liberty cell {instance['cell']} for {name}")
            for pin, net in instance["conns"].items():
                direction = cell["pins"].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def is_sequential(self, name):
        return self.cells[self.instances[name]["cell"]]["sequential"]

    def outputs(self, name):
        cell = self.cells[self.instances[name]["cell"]]
        return [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]

    def order(self):
        """Combinational instances in topological order."""
        combinational = [name for name in self.instances if not self.is_sequential(name)]
        pending = {}
        users = {}
        for name in combinational:
            count = 0
            for pin, net in self.instances[name]["conns"].items():
                driver = self.driver.get(net)
                if driver and driver[0] not in ("port", "assign") and not self.is_sequential(driver[0]) \
                        and self.cells[self.instances[name]["cell"]]["pins"].get(pin, (None,))[0] == "input":
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            fail(f"combinational loop: {len(combinational) - len(order)} instances not ordered")
        return order

    def simulate(self, values, mask, order, compiled):
        """values: net -> int for free nets; fills every driven net."""
        for target, source in self.assigns:
            if source.startswith("1'b"):
                values[target] = mask if source.endswith("1") else 0
        for target, source in self.assigns:
            if target not in values and source in values:
                values[target] = values[source]
        for name in order:
            instance = self.instances[name]
            cell = self.cells[instance["cell"]]
            inputs = {pin: values.get(net, 0) for pin, net in instance["conns"].items()
                      if cell["pins"].get(pin, (None,))[0] == "input"}
            for pin, (direction, function) in cell["pins"].items():
                if direction != "output" or pin not in instance["conns"]:
                    continue
                net = instance["conns"][pin]
                if function is None:
                    if net not in values:
                        fail(f"no function for {instance['cell']}/{pin}")
                    continue
                key = (instance["cell"], pin)
                if key not in compiled:
                    compiled[key] = eval("lambda v, M: " + compile_function(function))
                values[net] = compiled[key](inputs, mask) & mask
        return values


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--reach", type=float, default=20.0)
    # an x1 spare cell with 18 inputs over 14 um gave 0.33 ns of slew at SS,
    # over the limit of 0.32
    parser.add_argument("--fanout", type=int, default=12)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    ports, instances, assigns = read_netlist(args.netlist)
    places = read_def_places(args.def_file)
    netlist = Netlist(ports, instances, assigns, cells)
    report = []

    # sources of the removed function
    def register(pattern):
        found = [name for name in instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} registers match {pattern}")
        return found[0]

    dword2 = [f"cpl_data[{bit}]" for bit in range(64, 96)]
    for net in dword2:
        if ports.get(net) != "input":
            fail(f"no input port {net}")
    dead_registers = {
        "spare_valid": register(r"u_ingress\.spare_valid\$\S*"),
        "cpl_drop_inc": register(r"u_ingress\.cpl_drop_inc\$\S*"),
    }
    spare_pair = [name for name in instances if re.fullmatch(r"u_ingress\.spare_(first|second)\[\d+\]\$\S*", name)]
    if len(spare_pair) != 18:
        fail(f"{len(spare_pair)} spare pair index registers, 18 expected")

    # the value of every source with dword 2 zero and the spare pair empty
    source_value = {net: 0 for net in dword2}
    for role, name in dead_registers.items():
        for pin in netlist.outputs(name):
            net = instances[name]["conns"].get(pin)
            if net is None:
                continue
            function = cells[instances[name]["cell"]]["pins"][pin][1] or ""
            inverted = pin.upper().startswith("QN") or function.strip().startswith("!")
            source_value[net] = 1 if inverted else 0

    # nets set by the sources alone
    order = netlist.order()
    tied = set()
    for name in instances:
        cell = cells[instances[name]["cell"]]
        if any(direction == "output" and function in ("0", "1") for direction, function in cell["pins"].values()):
            tied.update(instances[name]["conns"].get(pin) for pin, (direction, _) in cell["pins"].items() if direction == "output")
    closed = set(source_value)
    for name in order:
        instance = instances[name]
        cell = cells[instance["cell"]]
        inputs = [net for pin, net in instance["conns"].items() if cell["pins"].get(pin, (None,))[0] == "input"]
        if inputs and all(net in closed or net in tied for net in inputs) and any(net in closed for net in inputs):
            closed.update(instance["conns"][pin] for pin in netlist.outputs(name) if pin in instance["conns"])

    # logic that only the removed registers read
    dead = set(dead_registers.values()) | set(spare_pair)
    changed = True
    while changed:
        changed = False
        for name in order:
            if name in dead:
                continue
            loads = [load for pin in netlist.outputs(name) for load in netlist.loads.get(instances[name]["conns"].get(pin), [])]
            if loads and all(load[0] in dead and cells[instances[load[0]]["cell"]]["pins"][load[1]][0] == "input"
                             and not (netlist.is_sequential(load[0]) and load[1] in ("SI", "SE"))
                             for load in loads if load[0] not in ("port", "assign")) \
                    and all(load[0] not in ("port", "assign") for load in loads):
                dead.add(name)
                changed = True

    # cut inputs: live loads of those nets, scan inputs aside
    simulated = {}
    mask = 1
    probe = {net: source_value[net] for net in source_value}
    netlist.simulate(probe, mask, order, simulated)
    cuts = []
    for net in sorted(closed):
        for load in netlist.loads.get(net, []):
            name, pin = load
            if name in ("port", "assign"):
                fail(f"net {net} of the removed logic reaches {name} {pin}")
            if name in dead:
                continue
            if name in instances and instances[name]["conns"].get(pin) == net:
                driver = netlist.driver.get(net)
                if netlist.is_sequential(name) and pin == "SI":
                    continue
                if not netlist.is_sequential(name) and all(
                        instances[name]["conns"].get(out) in closed for out in netlist.outputs(name)):
                    continue
                cuts.append({"instance": name, "pin": pin, "net": net, "value": probe.get(net, 0),
                             "cell": instances[name]["cell"], "driver": list(driver) if driver else None})
    if not cuts:
        fail("no cut input found")

    # spare cells, by function and tie net
    def output_function(name):
        cell = cells[instances[name]["cell"]]
        outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else (None, None)

    tie_low = {}
    for name in instances:
        pin, function = output_function(name)
        if function == "0" and pin in instances[name]["conns"]:
            tie_low[instances[name]["conns"][pin]] = name
    spares = []
    for name, instance in instances.items():
        cell = cells[instance["cell"]]
        inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
        pin, function = output_function(name)
        if not inputs or pin is None or pin in instance["conns"]:
            continue
        nets = {instance["conns"].get(input_pin) for input_pin in inputs}
        if len(nets) == 1 and next(iter(nets)) in tie_low:
            spares.append({"instance": name, "cell": instance["cell"], "function": function, "output": pin,
                           "inputs": inputs, "tie_net": next(iter(nets)), "place": places.get(name)})
    if not spares:
        fail("no spare cell with its inputs on a tie net")
    normal = lambda text: re.sub(r"\s+", "", text or "")
    inverters = [spare for spare in spares if normal(spare["function"]) in ("!A", "(!A)")]
    and_or = [spare for spare in spares if normal(spare["function"]) in ("(A1*A2)+B", "(A1*A2)+(B)", "B+(A1*A2)")]
    report.append(f"spare cells with inputs on a tie net: {len(spares)}, inverters {len(inverters)}, and-or {len(and_or)}")

    # constants: a high from a spare inverter, a low from a spare buffer,
    # each with its input on its group's tie net. A net whose live loads are
    # all cut to one value becomes the constant net itself: its driver's pin
    # is taken off and the spare cell drives the net, so that its loads keep
    # their wiring. Any other cut input moves to the constant net of the
    # nearest spare cell.
    buffers = [spare for spare in spares if normal(spare["function"]) in ("A", "(A)")]
    report.append(f"spare buffers {len(buffers)}")
    sources = {1: inverters, 0: buffers}
    used = {}
    taken = set()

    def nearest(value, where):
        spare = min((spare for spare in sources[value] if spare["instance"] not in taken),
                    key=lambda spare: distance(spare["place"], where))
        return spare

    for cut in cuts:
        where = places.get(cut["instance"])
        if where is None:
            fail(f"no place for {cut['instance']}")
        cut["place"] = where
    swaps = []
    for net in sorted({cut["net"] for cut in cuts}):
        on_net = [cut for cut in cuts if cut["net"] == net]
        live = [load for load in netlist.loads.get(net, []) if load[0] not in dead]
        values_on_net = {cut["value"] for cut in on_net}
        if len(live) == len(on_net) and len(values_on_net) == 1:
            centre = (sum(cut["place"][0] for cut in on_net) / len(on_net), sum(cut["place"][1] for cut in on_net) / len(on_net))
            spare = nearest(on_net[0]["value"], centre)
            taken.add(spare["instance"])
            used[spare["instance"]] = spare
            swaps.append({"net": net, "driver": netlist.driver[net], "spare": spare["instance"], "pin": spare["output"],
                          "value": on_net[0]["value"]})
            for cut in on_net:
                cut["source"] = {"kind": "net made constant", "instance": spare["instance"], "pin": spare["output"], "net": net}
                cut["distance"] = round(distance(spare["place"], cut["place"]), 2)
    groups = {}
    for cut in cuts:
        if "source" in cut:
            continue
        spare = None
        for instance in groups:
            candidate = used[instance]
            if groups[instance]["value"] == cut["value"] and distance(candidate["place"], cut["place"]) <= args.reach \
                    and groups[instance]["loads"] < args.fanout:
                spare = candidate
                break
        if spare is None:
            spare = nearest(cut["value"], cut["place"])
            taken.add(spare["instance"])
            used[spare["instance"]] = spare
            groups[spare["instance"]] = {"value": cut["value"], "name": f"eco2_{'high' if cut['value'] else 'low'}_{len(groups)}",
                                         "loads": 0}
        groups[spare["instance"]]["loads"] += 1
        cut["source"] = {"kind": "inverter" if cut["value"] else "buffer", "instance": spare["instance"],
                         "pin": spare["output"], "net": groups[spare["instance"]]["name"]}
        cut["distance"] = round(distance(spare["place"], cut["place"]), 2)

    # VERSION bit 1: the read data register's next state gains the term that
    # loads VERSION, found as bit 16's next state with its own state at zero
    read_data = {bit: register(rf"u_regs\.read_data\[{bit}\]\$\S*") for bit in (1, 16)}
    random.seed(1)
    mask = (1 << args.vectors) - 1
    values = {}
    for net, (kind, _) in netlist.driver.items():
        if kind == "port" or (kind not in ("assign",) and netlist.is_sequential(kind)):
            values[net] = random.getrandbits(args.vectors)

    # An even draw almost never decodes one register address, so half of
    # the vectors address word 0 with the bus's handshake inputs mostly high.
    register_zero = random.getrandbits(args.vectors)
    for port in ports:
        if port.startswith("ahb_haddr["):
            values[port] &= mask ^ register_zero
        elif port in ("ahb_hsel", "ahb_hready", "ahb_htrans[1]", "ahb_hresetn"):
            values[port] |= register_zero & (random.getrandbits(args.vectors) | random.getrandbits(args.vectors))
    for net in tie_low:
        values[net] = 0
    state_pin = {}
    for bit, name in read_data.items():
        pins = netlist.outputs(name)
        if len(pins) != 1:
            fail(f"{name} has outputs {pins}")
        state_pin[bit] = pins[0]
    forced = dict(values)
    net16 = instances[read_data[16]]["conns"][state_pin[16]]
    forced[net16] = mask if state_pin[16].upper().startswith("QN") else 0
    forced = netlist.simulate(forced, mask, order, {})
    term = forced[instances[read_data[16]]["conns"]["D"]]
    if term == 0 or term == mask:
        fail("bit 16's next state gives no load term")
    base = netlist.simulate(dict(values), mask, order, {})
    signatures = {}
    for net, value in base.items():
        signatures.setdefault(value, []).append(net)
    candidates = [net for net in signatures.get(term, []) if netlist.driver.get(net, ("port",))[0] not in ("port", "assign")]
    d1_net = instances[read_data[1]]["conns"]["D"]
    if base[d1_net] & term:
        fail("bit 1's next state is not zero where VERSION loads")
    aoi_pins = None
    if candidates:
        net = min(candidates, key=lambda net: distance(places[netlist.driver[net][0]], places[read_data[1]]))
        aoi_pins = {"A1": net, "A2": net}
        report.append(f"version term: net {net} alone")
    else:
        near = [net for net, value in base.items() if value & term == term and value != mask
                and netlist.driver.get(net, ("port",))[0] not in ("port", "assign")
                and distance(places.get(netlist.driver[net][0], (1e9, 1e9)), places[read_data[1]]) < 40]
        best = None
        for index, first in enumerate(near):
            for second in near[index + 1:]:
                if base[first] & base[second] == term:
                    cost = distance(places[netlist.driver[first][0]], places[read_data[1]]) + \
                        distance(places[netlist.driver[second][0]], places[read_data[1]])
                    if best is None or cost < best[0]:
                        best = (cost, first, second)
        if best is None:
            fail("no net or pair of nets carries the VERSION load term")
        aoi_pins = {"A1": best[1], "A2": best[2]}
        report.append(f"version term: nets {best[1]} and {best[2]}")
    spare = min(and_or, key=lambda spare: distance(spare["place"], places[read_data[1]]))
    used[spare["instance"]] = spare
    version = {"register": read_data[1], "d_net": d1_net, "and_or": spare["instance"], "output": spare["output"],
               "inputs": dict(aoi_pins, B=d1_net), "tie_net": spare["tie_net"],
               "distance": round(distance(spare["place"], places[read_data[1]]), 2)}

    # A cut net that keeps a scan input loses most of its load, so its scan
    # path gets faster and can miss hold. That scan input moves behind a
    # spare buffer, whose input joins the cut net.
    scan_buffers = []
    swapped = {swap["net"] for swap in swaps}
    for net in sorted({cut["net"] for cut in cuts} - swapped):
        for name, pin in netlist.loads.get(net, []):
            if name in instances and netlist.is_sequential(name) and pin == "SI" and name not in dead:
                spare = nearest(0, places[name])
                taken.add(spare["instance"])
                used[spare["instance"]] = spare
                scan_buffers.append({"net": net, "register": name, "spare": spare["instance"], "output": spare["output"],
                                     "input": spare["inputs"][0], "tie_net": spare["tie_net"],
                                     "distance": round(distance(spare["place"], places[name]), 2)})

    # the edit: pin moves, with None for an open pin
    moves = []
    new_nets = []
    for index, buffer in enumerate(scan_buffers):
        name = f"eco2_scan_{index}"
        new_nets.append({"name": name, "driver": [buffer["spare"], buffer["output"]]})
        moves.append({"instance": buffer["register"], "pin": "SI", "from": buffer["net"], "to": name, "reason": "scan path"})
        moves.append({"instance": buffer["spare"], "pin": buffer["input"], "from": buffer["tie_net"], "to": buffer["net"],
                      "reason": "scan path"})
    for swap in swaps:
        moves.append({"instance": swap["driver"][0], "pin": swap["driver"][1], "from": swap["net"], "to": None,
                      "reason": "net made constant"})
        moves.append({"instance": swap["spare"], "pin": swap["pin"], "from": None, "to": swap["net"],
                      "reason": "net made constant"})
    for instance, group in groups.items():
        new_nets.append({"name": group["name"], "driver": [instance, used[instance]["output"]], "value": group["value"]})
    for cut in cuts:
        if cut["source"]["kind"] == "net made constant":
            continue
        moves.append({"instance": cut["instance"], "pin": cut["pin"], "from": cut["net"], "to": cut["source"]["net"],
                      "value": cut["value"], "reason": "cut"})
    version_net = {"name": "eco2_version_1", "driver": [version["and_or"], version["output"]]}
    new_nets.append(version_net)
    moves.append({"instance": version["register"], "pin": "D", "from": version["d_net"], "to": version_net["name"],
                  "reason": "version"})
    for pin, net in version["inputs"].items():
        moves.append({"instance": version["and_or"], "pin": pin, "from": version["tie_net"], "to": net,
                      "reason": "version"})

    # the edited netlist against the unedited one
    edited = {name: {"cell": instance["cell"], "conns": dict(instance["conns"])} for name, instance in instances.items()}
    for net in new_nets:
        edited[net["driver"][0]]["conns"][net["driver"][1]] = net["name"]
    for move in moves:
        if edited[move["instance"]]["conns"].get(move["pin"]) != move["from"]:
            fail(f"{move['instance']}/{move['pin']} is not on {move['from']}")
        if move["to"] is None:
            del edited[move["instance"]]["conns"][move["pin"]]
        else:
            edited[move["instance"]]["conns"][move["pin"]] = move["to"]
    after = Netlist(ports, edited, assigns, cells)
    after_order = after.order()
    old_values = dict(values)
    new_values = dict(values)
    for net in dword2:
        old_values[net] = 0
    for net, value in source_value.items():
        if net not in dword2:
            old_values[net] = mask if value else 0
    old_values = netlist.simulate(old_values, mask, order, {})
    new_values = after.simulate(new_values, mask, after_order, {})
    mismatches = []
    for name, instance in instances.items():
        if name in dead or not netlist.is_sequential(name):
            continue
        for pin, net in instance["conns"].items():
            if cells[instance["cell"]]["pins"].get(pin, (None,))[0] != "input" or pin in ("SI", "SE", "CLK"):
                continue
            expect = old_values.get(net, 0)
            if name == version["register"] and pin == "D":
                expect |= term
            got = new_values.get(edited[name]["conns"][pin], 0)
            if got != expect:
                mismatches.append(f"{name}/{pin}")
    for port, kind in ports.items():
        if kind == "output" and old_values.get(port, 0) != new_values.get(port, 0):
            mismatches.append(port)
    if mismatches:
        fail(f"edited netlist differs from the unedited one with dword 2 zero at {len(mismatches)} inputs: {mismatches[:8]}")
    report.append(f"simulation: {args.vectors} vectors, every live register input and output port as expected")

    # the unobservable registers: no output or live register reads them
    unobservable = sorted(name for name in dead if netlist.is_sequential(name))
    plan = {"cuts": cuts, "moves": moves, "new_nets": new_nets, "swaps": swaps, "version": version,
            "scan_buffers": scan_buffers,
            "used_spares": sorted(used), "unobservable_registers": unobservable,
            "dead_cells": len(dead), "closed_nets": sorted(closed), "report": report}
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
    for line in report:
        print(f"eco2_plan: {line}")
    for cut in cuts:
        print(f"eco2_plan: cut {cut['instance']}/{cut['pin']} ({cut['cell']}) on {cut['net']} = {cut['value']}"
              f" from {cut['source']['instance']} ({cut['source']['kind']}) at {cut['distance']} um")
    print(f"eco2_plan: version {version['register']}/D through {version['and_or']} at {version['distance']} um,"
          f" A1 {version['inputs']['A1']} A2 {version['inputs']['A2']}")
    for buffer in scan_buffers:
        print(f"eco2_plan: scan input {buffer['register']}/SI on {buffer['net']} behind {buffer['spare']} at {buffer['distance']} um")
    for swap in swaps:
        print(f"eco2_plan: net {swap['net']} made constant {swap['value']} by {swap['spare']}, its driver {swap['driver'][0]} taken off")
    print(f"eco2_plan: {len(moves)} pins moved, {len(new_nets)} new nets, {len(swaps)} nets made constant,"
          f" unobservable registers {len(unobservable)}")
    print("eco2_plan: PASS")


if __name__ == "__main__":
    main()
