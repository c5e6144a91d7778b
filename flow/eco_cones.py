#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import os
import random
import re
import subprocess
from collections import defaultdict, namedtuple

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)", re.S)
CELL_NAME = re.compile(r"^(.*?)x(p?\d+|\d+p\d+)f?_ASAP7_75t_[A-Z]+$")
SEQUENTIAL_PINS = {"CLK"}
CLOCK_SOURCE = "port:core_clk"
SELECT_TRIES = 6
PROOF_CONFLICTS = 100
INVERTER = "INVx1_ASAP7_75t_L"
SELECT_CELL = "AO22x1_ASAP7_75t_L"


def read_lef(paths):
    pins = defaultdict(dict)
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    buses = defaultdict(dict)
    for master, directions in pins.items():
        for pin in directions:
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                bus, bit = match.group(1), int(match.group(2))
                buses[master][bus] = max(buses[master].get(bus, 0), bit + 1)
    return pins, buses, blocks


def base_of(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


class Netlist:
    def __init__(self, path, lef):
        self.pins, self.buses, self.blocks = lef
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as text:
            self.tokens = [match for match in TOKEN.finditer(text.read()) if not match.group(0).startswith("/")]
        self.position = 0
        self.parse()
        del self.tokens
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                direction = self.pins[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def next(self):
        match = self.tokens[self.position]
        self.position += 1
        return match.group(1) or match.group(0)

    def peek(self):
        match = self.tokens[self.position]
        return match.group(1) or match.group(0)

    def expect(self, text):
        token = self.next()
        if token != text:
            raise SystemExit(f"netlist: expected '{text}', found '{token}'")

    def statement_end(self):
        while self.next() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def bits(self):
        # an expression as a list of single-bit nets, most significant first
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.bits()
                token = self.next()
                if token == "}":
                    return bits
        if re.match(r"^\d+'[bB]", token):
            return ["1'b" + bit for bit in token.split("'")[1][1:].replace("_", "")]
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{token}[{high}]"]
        if token in self.widths:
            high, low = self.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    def parse(self):
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                self.statement_end()
            elif token == "endmodule":
                return
            elif token in ("input", "output", "inout", "wire"):
                width = self.range()
                names = []
                while True:
                    names.append(self.next())
                    if self.next() == ";":
                        break
                for name in names:
                    if width:
                        self.widths[name] = width
                    if token != "wire":
                        high, low = width or (None, None)
                        bits = [name] if width is None else self.bits_of(name, width)
                        for bit in bits:
                            self.ports[bit] = token
            elif token == "assign":
                raise SystemExit("netlist: assign statements are not handled")
            else:
                self.instance(token)

    def bits_of(self, name, width):
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def instance(self, master):
        name = self.next()
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.bits()
            self.expect(")")
            width = self.buses.get(master, {}).get(pin)
            if width:
                if len(bits) != width:
                    raise SystemExit(f"netlist: {name}.{pin} has {len(bits)} bits, {master} {width}")
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{width - 1 - index}]"] = bit
            elif bits:
                connections[pin] = bits[0]
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[name] = (master, connections)

    def is_register(self, name):
        master = self.cells[name][0]
        return any(pin in SEQUENTIAL_PINS for pin in self.pins[master]) and master not in self.blocks

    def inputs(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if self.pins[master].get(pin) == "INPUT"}


def register_key(name):
    return name.split("$")[0]


def read_liberty(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*(cell|pin) \((\S+)\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function : "(.*)";', line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    # Liberty's !, * and + in Python's precedence order; the result is masked by the caller
    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"value['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() == "1":
        expression = "ones"
    return eval(f"lambda value, ones: {expression}")


# every net's values over fixed random patterns, with register outputs, ports, macro outputs and
# constants as the free inputs; a leaf's values follow from its name alone, so nets of both netlists
# that compute the same function of the same leaves get the same values
class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return "const:" + net[3:]
        if net not in netlist.driver:
            return "undriven:" + net
        cell, pin = netlist.driver[net]
        if cell == "":
            return "port:" + net
        master = netlist.cells[cell][0]
        if master in netlist.blocks:
            return f"macro:{cell}:{pin}"
        if netlist.is_register(cell):
            return f"reg:{register_key(cell)}:{pin}"
        return None

    def value(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_values(leaf)
                pending.pop()
                continue
            cell, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs(cell)
            missing = [source for source in inputs.values() if source not in self.values]
            if missing:
                pending.extend(missing)
                continue
            master = self.netlist.cells[cell][0]
            if pin not in self.functions.get(master, {}):
                raise SystemExit(f"no function for {master} pin {pin}")
            values = {input_pin: self.values[source] for input_pin, source in inputs.items()}
            self.values[current] = self.functions[master][pin](values, ONES) & ONES
            pending.pop()
        return self.values[net]


# patterns in blocks of 1024, each block with its own probability of a one (1/2, then 1/4 and 3/4, down
# to 1/32 and 31/32), so that wide compares and saturating counts are also exercised
BLOCK_BITS = 1024
BLOCK_WEIGHTS = [1, 1, 2, -2, 3, -3, 4, -4, 5, -5, 2, -2, 3, -3, 1, 1]
PATTERN_BITS = BLOCK_BITS * len(BLOCK_WEIGHTS)
ONES = (1 << PATTERN_BITS) - 1


def leaf_values(leaf):
    if leaf == "const:0":
        return 0
    if leaf == "const:1":
        return ONES
    generator = random.Random(hashlib.sha256(leaf.encode()).digest())
    values = 0
    for index, weight in enumerate(BLOCK_WEIGHTS):
        block = (1 << BLOCK_BITS) - 1
        for _ in range(abs(weight)):
            block &= generator.getrandbits(BLOCK_BITS)
        if weight < 0:
            block ^= (1 << BLOCK_BITS) - 1
        values |= block << (index * BLOCK_BITS)
    return values


# a two-way select in front of a release net: select (with its polarity) picks data of the patched
# netlist, else the release net passes
Select = namedtuple("Select", "release select select_polarity data data_polarity")


# pairs of nets, one of each netlist (or a Select on the release side), are proved equal in one BLIF
# file with shared leaves and an XOR for each pair; the prover's functional reduction leaves an XOR
# constant only where the two nets are equal
class Prover:
    def __init__(self, release, patched, functions, work, command):
        self.sides = {"r": Simulator(release, functions), "p": Simulator(patched, functions)}
        self.functions = functions
        self.work = work
        self.command = command
        self.tables = {}
        self.calls = 0

    def table(self, netlist, master, pin):
        inputs = sorted(name for name, direction in netlist.pins[master].items() if direction == "INPUT")
        key = (master, pin)
        if key not in self.tables:
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                if self.functions[master][pin](values, 1) & 1:
                    rows.append("".join(str(values[name]) for name in inputs) + " 1")
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def equal(self, pairs):
        # nets that the patterns tell apart differ; the others are proved together, with the small
        # conflict budget that the sign-off's equivalence check gives each point, so that a pair
        # counts as equal only where that check can see it too
        result = [self.value(left) == self.sides["p"].value(right) for left, right in pairs]
        open_pairs = [index for index, alike in enumerate(result) if alike]
        if not open_pairs:
            return result
        source = self.write([pairs[index] for index in open_pairs])
        reduced = source.replace(".blif", "_reduced.blif")
        self.run(f"read_blif {source}; strash; fraig -C {PROOF_CONFLICTS}; write_blif {reduced}")
        proved = self.constant_outputs(reduced, len(open_pairs))
        for index, done in zip(open_pairs, proved):
            result[index] = done
        return result

    def value(self, left):
        if not isinstance(left, Select):
            return self.sides["r"].value(left)
        patched = self.sides["p"]
        select = patched.value(left.select) ^ (0 if left.select_polarity else ONES)
        data = patched.value(left.data) ^ (0 if left.data_polarity else ONES)
        return (select & data) | (~select & self.sides["r"].value(left.release) & ONES)

    def run(self, script):
        return subprocess.run(self.command + ["-c", script], check=True, capture_output=True, text=True).stdout

    def write(self, pairs):
        names = {}
        leaves = {}
        lines = []

        def name_of(side, net):
            simulator = self.sides[side]
            netlist = simulator.netlist
            pending = [net]
            while pending:
                current = pending[-1]
                if (side, current) in names:
                    pending.pop()
                    continue
                leaf = simulator.leaf(current)
                if leaf is not None:
                    if leaf not in leaves:
                        leaves[leaf] = f"i{len(leaves)}"
                    names[(side, current)] = leaves[leaf]
                    pending.pop()
                    continue
                cell, pin = netlist.driver[current]
                inputs = netlist.inputs(cell)
                missing = [source for source in inputs.values() if (side, source) not in names]
                if missing:
                    pending.extend(missing)
                    continue
                order, rows = self.table(netlist, netlist.cells[cell][0], pin)
                output = f"{side}{len(names)}"
                names[(side, current)] = output
                lines.append(".names " + " ".join(names[(side, inputs[name])] for name in order) + f" {output}")
                lines.extend(rows)
                pending.pop()
            return names[(side, net)]

        def select_of(index, term):
            release = name_of("r", term.release)
            select = name_of("p", term.select)
            data = name_of("p", term.data)
            output = f"s{index}"
            lines.append(f".names {select} {data} {release} {output}")
            lines.extend([f"{int(term.select_polarity)}{int(term.data_polarity)}- 1",
                          f"{int(not term.select_polarity)}-1 1"])
            return output

        outputs = []
        for index, (release_net, patched_net) in enumerate(pairs):
            if isinstance(release_net, Select):
                left = select_of(index, release_net)
            else:
                left = name_of("r", release_net)
            right = name_of("p", patched_net)
            lines += [f".names {left} {right} x{index}", "10 1", "01 1"]
            outputs.append(f"x{index}")
        constants = []
        for leaf, name in leaves.items():
            if leaf == "const:1":
                constants += [f".names {name}", "1"]
            elif leaf == "const:0":
                constants += [f".names {name}"]
        inputs = [name for leaf, name in leaves.items() if not leaf.startswith("const:")]
        self.calls += 1
        path = os.path.join(self.work, f"pairs{self.calls}.blif")
        with open(path, "w") as blif:
            blif.write(".model pairs\n.inputs " + " ".join(inputs) + "\n.outputs " + " ".join(outputs) + "\n")
            blif.write("\n".join(constants + lines) + "\n.end\n")
        return path

    @staticmethod
    def constant_outputs(path, count):
        # an output that the reduction proved zero is left as a table without rows
        text = open(path).read().replace("\\\n", " ")
        zero = set()
        blocks = text.split(".names")[1:]
        for block in blocks:
            rows = block.strip().split("\n")
            signals = rows[0].split()
            cover = [row.strip() for row in rows[1:] if row.strip() and not row.startswith(".")]
            if len(signals) == 1 and cover in ([], ["0"]):
                zero.add(signals[0])
        return [f"x{index}" in zero for index in range(count)]


def endpoints(netlist):
    # register inputs, macro inputs and output ports, each with the net that feeds it
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if master in netlist.blocks:
            for pin, net in netlist.inputs(name).items():
                points[f"macro:{name}:{pin}"] = net
        elif netlist.is_register(name):
            for pin, net in netlist.inputs(name).items():
                points[f"reg:{register_key(name)}:{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port:{port}"] = port
    return points


def eco_name(name):
    return "eco_" + name.strip("_")


# the released layout's own netlist is the reference, not the release's synthesis, because its nets are
# what the edits connect to and repair has changed some of them under their old names
class Patch:
    def __init__(self, layout, patched, prover, ignored_outputs):
        self.layout = layout
        self.patched = patched
        self.prover = prover
        self.ignored_outputs = ignored_outputs
        self.layout_values = prover.sides["r"]
        self.patched_values = prover.sides["p"]
        self.by_value = defaultdict(list)
        for net in sorted(layout.driver, key=self.preference):
            self.by_value[self.layout_values.value(net)].append(net)
        self.layout_registers = {register_key(name): name for name in layout.cells if layout.is_register(name)}
        self.patched_registers = {register_key(name): name for name in patched.cells if patched.is_register(name)}
        self.refused = set()
        self.novel_cost = {}

    def preference(self, net):
        # among equal nets a gate's or register's own output comes first, then buffered copies, then ports
        cell = self.layout.driver[net][0]
        if cell == "":
            return (2, net)
        return (1 if base_of(self.layout.cells[cell][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4") else 0, net)

    def compare(self):
        before = {point: net for point, net in endpoints(self.layout).items()
                  if not any(fnmatch.fnmatchcase(point, "port:" + pattern) for pattern in self.ignored_outputs)}
        after = endpoints(self.patched)
        added = sorted(key for key in self.patched_registers if key not in self.layout_registers)
        lost = sorted(key for key in self.layout_registers if key not in self.patched_registers)
        if lost:
            raise SystemExit("registers of the release missing from the patched netlist: " + " ".join(lost))
        common = sorted(point for point in after if point in before)
        alike = self.prover.equal([(before[point], after[point]) for point in common])
        changed = defaultdict(list)
        for point, equal in zip(common, alike):
            if equal:
                continue
            kind, name, pin = (point.split(":") + [""])[:3]
            if kind != "reg":
                raise SystemExit(f"the cone of {point} changed, and only register cones are patched")
            if pin in SEQUENTIAL_PINS:
                raise SystemExit(f"the clock of register {name} changed")
            changed[name].append(pin)
        return added, dict(changed)

    def cone(self, net):
        # the patched netlist's nets that feed a net, its leaves included
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            cell = self.patched.driver.get(current, ("", ""))[0]
            if cell and not self.patched.is_register(cell) and self.patched.cells[cell][0] not in self.patched.blocks:
                pending.extend(self.patched.inputs(cell).values())
        return seen

    def novel(self, net):
        # gates that a net would take to copy, counting every net that no release net matches
        if net not in self.novel_cost:
            seen = set()
            pending = [net]
            while pending:
                current = pending.pop()
                if current in seen or self.patched_values.value(current) in self.by_value:
                    continue
                seen.add(current)
                cell = self.patched.driver.get(current, ("", ""))[0]
                if cell and not self.patched.is_register(cell):
                    pending.extend(self.patched.inputs(cell).values())
            self.novel_cost[net] = len(seen)
        return self.novel_cost[net]

    def selects(self, release_net, patched_net, shared=()):
        # selects in front of the release net that give the patched net with fewer copied gates than
        # its own cone, cheapest first; the patterns find them and the prover decides
        patched_value = self.patched_values.value(patched_net)
        difference = patched_value ^ self.layout_values.value(release_net)
        if difference == 0:
            return []
        nets = sorted(self.cone(patched_net) | set(shared))
        polarities = []
        for net in nets:
            value = self.patched_values.value(net)
            polarities += [(net, 1, value), (net, 0, value ^ ONES)]
        covers = [(bin(value).count("1"), net, polarity, value) for net, polarity, value in polarities
                  if not difference & ~value & ONES and value != ONES]
        found = []
        for _, select, select_polarity, select_value in sorted(covers)[:SELECT_TRIES]:
            data = [(self.novel(net), net, polarity) for net, polarity, value in polarities
                    if not (value ^ patched_value) & select_value]
            if data:
                cost, net, polarity = min(data)
                total = self.novel(select) + cost + 2
                if total < self.novel(patched_net):
                    found.append((total, Select(release_net, select, select_polarity, net, polarity)))
        return [select for _, select in sorted(found, key=lambda entry: (entry[0], entry[1].select))]

    def build(self, roots):
        # reuse found by the patterns is proved before it is taken; a refused pair sends the copy
        # one level deeper, so the cones are traced again until every reuse holds
        while True:
            self.net_map = {}
            self.copied = {}
            self.new_nets = []
            self.reuse = {}
            for net in roots:
                self.resolve(net)
            pairs = sorted(self.reuse.items())
            proved = self.prover.equal([(release_net, patched_net) for patched_net, release_net in pairs])
            refused = [pair for pair, equal in zip(pairs, proved) if not equal]
            if not refused:
                return
            self.refused.update(refused)

    def resolve(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.net_map:
                pending.pop()
                continue
            found = None
            for candidate in self.by_value.get(self.patched_values.value(current), []):
                if (current, candidate) not in self.refused:
                    found = candidate
                    self.reuse[current] = candidate
                    break
            if found:
                self.net_map[current] = found
                pending.pop()
                continue
            cell, pin = self.patched.driver.get(current, (None, None))
            if cell is None or cell == "" or self.patched.cells[cell][0] in self.patched.blocks:
                raise SystemExit(f"net {current} of the patched netlist has no counterpart in the layout")
            if self.patched.is_register(cell):
                if register_key(cell) in self.layout_registers:
                    raise SystemExit(f"register {cell} has no output net in the layout")
                self.new_net(current)
                pending.pop()
                continue
            missing = [source for source in self.patched.inputs(cell).values() if source not in self.net_map]
            if missing:
                pending.extend(missing)
                continue
            if cell not in self.copied:
                self.copied[cell] = eco_name(cell)
            self.new_net(current)
            pending.pop()

    def new_net(self, net):
        self.net_map[net] = eco_name(net)
        self.new_nets.append(self.net_map[net])


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist of the released layout")
    parser.add_argument("patched", help="the patched RTL's synthesized netlist")
    parser.add_argument("edits", help="Tcl file of database edits to write")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prover", default="yosys-abc", help="ABC command")
    parser.add_argument("--work", required=True, help="folder for the prover's files")
    parser.add_argument("--ignore-outputs", nargs="*", default=[], help="output ports that are not compared")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    layout = Netlist(arguments.layout, lef)
    patched = Netlist(arguments.patched, lef)
    os.makedirs(arguments.work, exist_ok=True)
    prover = Prover(layout, patched, read_liberty(arguments.liberty), arguments.work, arguments.prover.split())
    patch = Patch(layout, patched, prover, arguments.ignore_outputs)
    added, changed = patch.compare()

    # new registers take core_clk from a leaf of the tree, which the stage picks after placement
    roots = []
    for key in added:
        cell = patch.patched_registers[key]
        for pin, net in patched.inputs(cell).items():
            if pin not in SEQUENTIAL_PINS:
                roots.append(net)
            elif patch.patched_values.value(net) != leaf_values(CLOCK_SOURCE):
                raise SystemExit(f"new register {cell} is not clocked straight from core_clk")

    # a changed register keeps its release cone where a select in front of it gives the new function
    # with fewer new gates; each try is proved, and a register with none proved gets the new cone
    endpoints_changed = [(key, pin) for key, pins in sorted(changed.items()) for pin in pins]
    release_nets = {(key, pin): layout.inputs(patch.layout_registers[key])[pin] for key, pin in endpoints_changed}
    patched_nets = {(key, pin): patched.inputs(patch.patched_registers[key])[pin] for key, pin in endpoints_changed}
    # a second pass offers the selects that the first one proved to the registers still without one
    chosen = {}
    for shared in ((), None):
        if shared is None:
            shared = sorted({select.select for select in chosen.values()})
        tries = {point: patch.selects(release_nets[point], patched_nets[point], shared)
                 for point in endpoints_changed if point not in chosen}
        while True:
            open_points = [point for point in tries if point not in chosen and tries[point]]
            if not open_points:
                break
            proved = prover.equal([(tries[point][0], patched_nets[point]) for point in open_points])
            for point, equal in zip(open_points, proved):
                if equal:
                    chosen[point] = tries[point][0]
                else:
                    tries[point] = tries[point][1:]
    for point in endpoints_changed:
        if point in chosen:
            roots += [chosen[point].select, chosen[point].data]
        else:
            roots.append(patched_nets[point])
    patch.build(roots)
    for key in added:
        master, connections = patched.cells[patch.patched_registers[key]]
        for pin, net in connections.items():
            if patched.pins[master][pin] == "OUTPUT" and net not in patch.net_map:
                patch.new_net(net)

    lines = [f"# written by flow/eco_cones.py from {arguments.layout} and {arguments.patched}"]
    lines += [f"eco_net {tcl_word(net)}" for net in patch.new_nets]
    for cell, name in patch.copied.items():
        master, connections = patched.cells[cell]
        pins = " ".join(f"{pin} {tcl_word(patch.net_map[net])}" for pin, net in sorted(connections.items())
                        if net in patch.net_map)
        lines.append(f"eco_cell {tcl_word(name)} {master} {{{pins}}}")
    for key in added:
        cell = patch.patched_registers[key]
        master, connections = patched.cells[cell]
        pins = " ".join(f"{pin} {tcl_word(patch.net_map[net])}" for pin, net in sorted(connections.items())
                        if pin not in SEQUENTIAL_PINS)
        lines.append(f"eco_flop {tcl_word(cell)} {master} {{{pins}}}")
    inverted = {}

    def inverse(net):
        if net not in inverted:
            name = f"eco_invert_{len(inverted)}"
            inverted[net] = f"{name}_y"
            lines.append(f"eco_net {name}_y")
            lines.append(f"eco_cell {name} {INVERTER} {{A {tcl_word(net)} Y {name}_y}}")
        return inverted[net]

    for index, (key, pin) in enumerate(endpoints_changed):
        cell = patch.layout_registers[key]
        if (key, pin) not in chosen:
            lines.append(f"eco_rewire {tcl_word(cell)} {pin} {tcl_word(patch.net_map[patched_nets[(key, pin)]])}")
            continue
        select = chosen[(key, pin)]
        select_net = patch.net_map[select.select]
        data_net = patch.net_map[select.data]
        data = data_net if select.data_polarity else inverse(data_net)
        picked, passed = (select_net, inverse(select_net)) if select.select_polarity else (inverse(select_net), select_net)
        name = f"eco_select_{index}"
        release_net = select.release
        lines.append(f"eco_net {name}_y")
        lines.append(f"eco_cell {name} {SELECT_CELL} {{A1 {tcl_word(picked)} A2 {tcl_word(data)} "
                     f"B1 {tcl_word(passed)} B2 {tcl_word(release_net)} Y {name}_y}}")
        lines.append(f"eco_rewire {tcl_word(cell)} {pin} {name}_y")
    with open(arguments.edits, "w") as edits:
        edits.write("\n".join(lines) + "\n")

    print(f"registers added: {len(added)}")
    for key in added:
        print(f"  {patch.patched_registers[key]}")
    print(f"registers with a changed cone: {len(changed)}")
    for key, pins in sorted(changed.items()):
        print(f"  {patch.layout_registers[key]} ({' '.join(pins)})")
    print(f"registers that keep their release cone behind a select: {len(chosen)}")
    for key, pin in sorted(chosen):
        print(f"  {patch.layout_registers[key]} ({pin})")
    print(f"gates copied: {len(patch.copied)}, select cells: {len(chosen)}, inverters: {len(inverted)}")
    print(f"nets created: {len(patch.new_nets)}")
    print(f"layout nets reused: {len(set(patch.net_map.values()) - set(patch.new_nets))}")
    print(f"reuse proved: {len(patch.reuse)}, refused: {len(patch.refused)}")
    print(f"prover runs: {prover.calls}")


if __name__ == "__main__":
    main()
