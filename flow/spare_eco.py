#!/usr/bin/env python3
import argparse
import importlib.util
import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

CELL_TYPES = {
    "INV": "INVx2_ASAP7_75t_L",
    "BUF": "BUFx4_ASAP7_75t_L",
    "NAND2": "NAND2x1_ASAP7_75t_L",
    "NOR2": "NOR2x1_ASAP7_75t_L",
    "AOI21": "AOI21x1_ASAP7_75t_L",
    "OAI21": "OAI21x1_ASAP7_75t_L",
    "AOI22": "AOI22x1_ASAP7_75t_L",
    "OAI22": "OAI22x1_ASAP7_75t_L",
    "AO22": "AO22x1_ASAP7_75t_L",
    "DFF": "DFFHQNx1_ASAP7_75t_L",
    "TIEHI": "TIEHIx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)$")
MAX_LEAF_BITS = 16


def read_positions(def_path):
    positions = {}
    section = None
    units = 1000
    name = None
    place = re.compile(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section:
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                match = place.search(line)
                if match and name and name not in positions:
                    positions[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return positions


class Truth:
    # every net whose value depends only on the leaves, over all their combinations
    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.bits = []
        for name, kind, source, width in leaves:
            for bit in range(width):
                self.bits.append((name, bit, kind, source, width))
        if len(self.bits) > MAX_LEAF_BITS:
            raise SystemExit(f"spare eco: {len(self.bits)} leaf bits, at most {MAX_LEAF_BITS}")
        self.count = 1 << len(self.bits)
        self.ones = (1 << self.count) - 1
        self.columns = []
        for index in range(len(self.bits)):
            column = 0
            for pattern in range(self.count):
                if pattern >> index & 1:
                    column |= 1 << pattern
            self.columns.append(column)
        self.values = {}
        for index, (name, bit, kind, source, width) in enumerate(self.bits):
            self.seed(kind, source, width, bit, self.columns[index])
        for net, (cell, pin) in netlist.driver.items():
            if cell and netlist.cells[cell][0].startswith("TIEHI"):
                self.values[net] = self.ones
            elif cell and netlist.cells[cell][0].startswith("TIELO"):
                self.values[net] = 0
        self.propagate()

    def seed(self, kind, source, width, bit, column):
        if kind == "port":
            net = f"{source}[{bit}]" if width > 1 else source
            if net not in self.netlist.driver:
                raise SystemExit(f"spare eco: no input port {net}")
            self.values[net] = column
            return
        register = f"{source}[{bit}]" if width > 1 else source
        found = False
        for cell, (master, connections) in self.netlist.cells.items():
            if eco_cones.register_key(cell) != register or not self.netlist.is_register(cell):
                continue
            if "QN" in connections:
                self.values[connections["QN"]] = ~column & self.ones
                found = True
            if "Q" in connections:
                self.values[connections["Q"]] = column
                found = True
        if not found:
            raise SystemExit(f"spare eco: no register {register}")

    def propagate(self):
        netlist = self.netlist
        pending = list(self.values)
        done = set()
        while pending:
            net = pending.pop()
            for cell, _ in netlist.loads.get(net, []):
                if not cell or cell in done:
                    continue
                master, connections = netlist.cells[cell]
                if master in netlist.blocks or netlist.is_register(cell):
                    continue
                inputs = netlist.inputs(cell)
                if not all(source in self.values for source in inputs.values()):
                    continue
                done.add(cell)
                for pin, output in connections.items():
                    if netlist.pins[master].get(pin) == "OUTPUT":
                        values = {input_pin: self.values[source] for input_pin, source in inputs.items()}
                        self.values[output] = self.functions[master][pin](values, self.ones) & self.ones
                        pending.append(output)

    def target(self, expression):
        column = 0
        for pattern in range(self.count):
            words = {name: 0 for name, *_ in self.bits}
            for index, (name, bit, kind, source, width) in enumerate(self.bits):
                if pattern >> index & 1:
                    words[name] |= 1 << bit
            if eval(expression, {}, dict(words)) & 1:
                column |= 1 << pattern
        return column


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("edits")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--candidates", help="write every net that could serve a tap, and stop")
    parser.add_argument("--slack", help="setup slack of the candidate nets in the released layout, in ps")
    arguments = parser.parse_args()

    specification = importlib.util.spec_from_file_location("plan", arguments.plan)
    plan = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(plan)

    netlist = eco_cones.Netlist(arguments.netlist, eco_cones.read_lef(arguments.lef))
    functions = eco_cones.read_liberty(arguments.liberty)
    positions = read_positions(arguments.def_file)
    report = []

    # spare cells by cluster and type, unused ones only
    free = defaultdict(list)
    tie_nets = {}
    for name, (master, connections) in netlist.cells.items():
        match = SPARE_NAME.match(name)
        if not match:
            if name.startswith("spare_") and name.endswith("_tie_low"):
                tie_nets[int(name.split("_")[1])] = connections["L"]
            continue
        cluster = int(match.group(1))
        for kind, cell_master in CELL_TYPES.items():
            if master == cell_master:
                free[cluster, kind].append((int(match.group(2)), name))
    for key in free:
        free[key].sort()
    for name, (master, connections) in netlist.cells.items():
        if SPARE_NAME.match(name):
            cluster = int(SPARE_NAME.match(name).group(1))
            for pin, net in connections.items():
                direction = netlist.pins[master].get(pin)
                if direction == "INPUT" and pin != "CLK" and net != tie_nets.get(cluster):
                    raise SystemExit(f"spare eco: {name}/{pin} is not on its cluster's tie net")
                if direction == "OUTPUT" and net in netlist.loads and netlist.loads[net]:
                    raise SystemExit(f"spare eco: {name}/{pin} already drives {net}")

    def cluster_center(cluster):
        points = [positions[name] for name, (master, _) in netlist.cells.items()
                  if name.startswith(f"spare_{cluster}_") and name in positions]
        if not points:
            raise SystemExit(f"spare eco: no placed cell in cluster {cluster}")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def net_points(net):
        points = []
        cells = [netlist.driver.get(net, ("", ""))] + netlist.loads.get(net, [])
        for cell, _ in cells:
            name = cell or net
            if name in positions:
                points.append(positions[name])
        return points

    # taps: existing nets of a given function of the leaves
    truths = {}
    candidates = {}
    for tap, (leaf_names, expression) in plan.TAPS.items():
        key = tuple(leaf_names)
        if key not in truths:
            truths[key] = Truth(netlist, functions, [plan.LEAVES[name] for name in leaf_names])
        truth = truths[key]
        column = truth.target(expression)
        for polarity, wanted in (("", column), ("~", ~column & truth.ones)):
            nets = sorted(net for net, value in truth.values.items() if value == wanted and not net.startswith("1'b"))
            nets = [net for net in nets if netlist.driver.get(net, ("", ""))[0]]
            candidates[polarity + tap] = nets
        report.append(f"tap {tap}: {len(candidates[tap])} nets, complement {len(candidates['~' + tap])}")

    def cell_name(instance):
        for cell in netlist.cells:
            if eco_cones.register_key(cell) == instance or cell == instance:
                return cell
        raise SystemExit(f"spare eco: no cell {instance}")

    holds = {}

    def register_truth(instance):
        if instance not in holds:
            holds[instance] = Truth(netlist, functions, [("self", "reg", instance, 1)])
        return holds[instance]

    # the input of a register's data gate that carries the register's own value or its complement,
    # its hold path
    def hold_input(instance):
        truth = register_truth(instance)
        gate = netlist.driver[netlist.cells[cell_name(instance)][1]["D"]][0]
        pins = []
        for pin, net in netlist.inputs(gate).items():
            if truth.values.get(net) == truth.columns[0]:
                pins.append((pin, net, "+"))
            elif truth.values.get(net) == truth.ones ^ truth.columns[0]:
                pins.append((pin, net, "-"))
        if len(pins) != 1:
            raise SystemExit(f"spare eco: {len(pins)} inputs of {gate} carry {instance}, one wanted")
        return (gate, *pins[0])

    # nets that carry a register's value ("value:") or its complement ("~value:")
    def register_value(signal):
        inverted = signal.startswith("~")
        instance = signal.split(":", 1)[1]
        truth = register_truth(instance)
        wanted = truth.ones ^ truth.columns[0] if inverted else truth.columns[0]
        nets = sorted(net for net, value in truth.values.items() if value == wanted and netlist.driver.get(net, ("", ""))[0])
        if not nets:
            raise SystemExit(f"spare eco: no net carries {signal}")
        return nets

    # every net that a tap or a register value could take, for the released layout's timing
    if arguments.candidates:
        names = set()
        for nets in candidates.values():
            names.update(nets)
        for cluster, kind, output, inputs in plan.CELLS:
            for signal in inputs.values():
                if signal.startswith(("value:", "~value:")):
                    names.update(register_value(signal))
        with open(arguments.candidates, "w") as out:
            out.write("\n".join(sorted(names)) + "\n")
        print(f"spare eco: {len(names)} candidate nets")
        return
    slacks = {}
    with open(arguments.slack) as text:
        for line in text:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"{arguments.slack}: unreadable line {line.strip()}")
            slacks[words[0]] = float(words[1])

    new_nets = set()
    edits = []
    used = []
    distances = []

    def resolve(signal, cluster, where):
        if signal == "low":
            return tie_nets[cluster]
        if signal == "high":
            net = f"spare_{cluster}_high"
            if net not in new_nets:
                tiehi = free[cluster, "TIEHI"].pop(0)[1]
                new_nets.add(net)
                edits.append(f"spare_net {net}")
                edits.append(f"spare_pin {tiehi} H {net}")
                used.append((cluster, tiehi, "TIEHI", net, {}))
            return net
        if signal.startswith("net:"):
            return signal[4:]
        if signal.startswith("hold:"):
            gate, pin, net, polarity = hold_input(signal[5:])
            return net
        if signal.startswith(("value:", "~value:")) and signal not in candidates:
            candidates[signal] = register_value(signal)
        if signal.startswith("pin:"):
            instance, pin = signal[4:].rsplit("/", 1)
            return netlist.cells[cell_name(instance)][1][pin]
        if signal in plan_outputs:
            return signal
        if signal not in candidates:
            raise SystemExit(f"spare eco: unknown signal {signal}")
        if not candidates[signal]:
            raise SystemExit(f"spare eco: no net computes {signal}")
        # the nearest net among those with room for the new load, else the one with the most slack
        best = None
        for net in candidates[signal]:
            if net not in slacks:
                raise SystemExit(f"spare eco: no slack for candidate net {net}")
            roomy = slacks[net] >= plan.TAP_SLACK
            for point in net_points(net):
                distance = abs(point[0] - where[0]) + abs(point[1] - where[1])
                key = (0, distance) if roomy else (1, -slacks[net])
                if best is None or key < best[0]:
                    best = (key, net, distance)
        if best is None:
            raise SystemExit(f"spare eco: no placed pin on any net of {signal}")
        if slacks[best[1]] < plan.TAP_SLACK and signal not in plan.TAP_SLACK_WAIVED:
            raise SystemExit(f"spare eco: every net of {signal} has less than {plan.TAP_SLACK} ps of slack, "
                             f"at best {best[1]} with {slacks[best[1]]} ps")
        distances.append((signal, best[1], best[2]))
        return best[1]

    plan_outputs = {output for _, _, output, _ in plan.CELLS}
    for cluster, kind, output, inputs in plan.CELLS:
        if not free[cluster, kind]:
            raise SystemExit(f"spare eco: cluster {cluster} has no {kind} left")
        instance = free[cluster, kind].pop(0)[1]
        where = cluster_center(cluster)
        if output not in new_nets:
            new_nets.add(output)
            edits.append(f"spare_net {output}")
        output_pin = "QN" if kind == "DFF" else "H" if kind == "TIEHI" else "Y"
        edits.append(f"spare_pin {instance} {output_pin} {output}")
        connected = {}
        for pin, signal in inputs.items():
            net = resolve(signal, cluster, where)
            connected[pin] = net
            if net != tie_nets[cluster]:
                edits.append(f"spare_pin {instance} {pin} {net}")
        used.append((cluster, instance, kind, output, connected))

    # rewires: a pin, or every load of a tap's net but those feeding a given pin, moves to a new net
    for rewire in plan.REWIRES:
        net = resolve(rewire["signal"], None, None)
        if "pin" in rewire:
            instance, pin = rewire["pin"].rsplit("/", 1)
            targets = [(cell_name(instance), pin)]
        elif "hold_of" in rewire:
            gate, pin, held, polarity = hold_input(rewire["hold_of"])
            if polarity != rewire["polarity"]:
                raise SystemExit(f"spare eco: the hold input {gate}/{pin} of {rewire['hold_of']} carries "
                                 f"{'the complement' if polarity == '-' else 'the value'}, the plan wants the other")
            report.append(f"hold input of {rewire['hold_of']}: {gate}/{pin} on {held} ({polarity})")
            targets = [(gate, pin)]
        else:
            sources = candidates[rewire["loads_of"]]
            if len(sources) != 1:
                raise SystemExit(f"spare eco: {rewire['loads_of']} has {len(sources)} nets, one wanted")
            instance, pin = rewire["except_feeding"].rsplit("/", 1)
            kept = netlist.cells[cell_name(instance)][1][pin]
            targets = []
            for cell, load_pin in netlist.loads[sources[0]]:
                master, connections = netlist.cells[cell]
                outputs = [out for name, out in connections.items() if netlist.pins[master].get(name) == "OUTPUT"]
                if kept not in outputs and not cell.startswith("spare_"):
                    targets.append((cell, load_pin))
            report.append(f"rewire {rewire['loads_of']}: {len(targets)} loads of {sources[0]} move to {net}, "
                          f"the one feeding {rewire['except_feeding']} stays")
        for cell, pin in targets:
            edits.append(f"spare_rewire {cell} {pin} {net}")

    # routing limits of tapped nets, by the plan's signal names
    for signal, (layers, length) in getattr(plan, "ROUTE_LIMITS", {}).items():
        nets = [net for tapped, net, _ in distances if tapped == signal]
        if not nets:
            raise SystemExit(f"spare eco: the routing limit names {signal}, which no cell taps")
        for net in sorted(set(nets)):
            edits.append(f"route_limit {net} {layers} {length}")
            report.append(f"routing of {net} ({signal}) held to {layers}, at most {length} um")

    with open(arguments.edits, "w") as out:
        nets = [line for line in edits if line.startswith("spare_net ")]
        out.write("\n".join(nets + [line for line in edits if not line.startswith("spare_net ")]) + "\n")
    report.append("")
    report.append("cluster instance type output inputs")
    for cluster, instance, kind, output, connected in used:
        pins = " ".join(f"{pin}={net}" for pin, net in connected.items())
        report.append(f"{cluster} {instance} {kind} {output} {pins}")
    report.append("")
    for signal, net, distance in distances:
        waived = f", under {plan.TAP_SLACK:.0f} ps: {plan.TAP_SLACK_WAIVED[signal]}" if slacks[net] < plan.TAP_SLACK else ""
        report.append(f"tap {signal} -> {net} ({distance:.1f} um, {slacks[net]:.1f} ps of setup slack in the release{waived})")
    counts = defaultdict(int)
    for cluster, _, kind, _, _ in used:
        counts[kind] += 1
    report.append("")
    report.append("cells used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) +
                  f", total {len(used)} in {len({cluster for cluster, *_ in used})} clusters")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[-1:]))


if __name__ == "__main__":
    main()
