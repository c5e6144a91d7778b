#!/usr/bin/env python3
# usage: miter.py CUT.json STATE.json [zero] [strict] > miter.sv
import json
import re
import sys

# zero starts from all zeros instead of any shared state, and strict also
# compares the mutated registers themselves
options = sys.argv[3:]
if set(options) - {"zero", "strict"}:
    sys.exit(f"miter.py: unknown option in {options}")
zero_start = "zero" in options
strict = "strict" in options

MUTATED = ("u_queue_table.config_data", "u_queue_table.config_load")
RESET = "u_core_reset_sync.rst_n_out"
CLOCK = "core_clk"
COPIES = (("gold", "mlw"), ("gate", "mlw_mutant"))

cut = json.load(open(sys.argv[1]))["modules"]
state = json.load(open(sys.argv[2]))["modules"]


def fail(text):
    sys.exit(f"miter.py: {text}")


def local(name):
    return re.sub(r"[^A-Za-z0-9]", "_", name)


# a register becomes ports under every name of its output (name.q in, name.d
# and name.c out), so names are tied to flip-flop bits from the netlist before
def registers(module):
    before = cut[module]
    after = state[module]["ports"]
    new = set(after) - set(before["ports"])
    names = sorted(n[:-2] for n in new if n.endswith(".q"))
    if new != {n + suffix for n in names for suffix in (".q", ".d", ".c")}:
        fail(f"unexpected register ports in {module}")
    flops = set()
    clock = before["ports"][CLOCK]["bits"]
    for cell in before["cells"].values():
        if cell["type"] == "$dff":
            if cell["connections"]["CLK"] != clock:
                fail(f"a register of {module} is not on {CLOCK}")
            flops |= set(cell["connections"]["Q"])
    bits = {}
    for name in names:
        net = before["netnames"][name]["bits"]
        if len(net) != len(after[name + ".q"]["bits"]) or not set(net) <= flops:
            fail(f"register port {name} of {module} is not a flip-flop output")
        bits[name] = net
    if flops - {b for net in bits.values() for b in net}:
        fail(f"a flip-flop of {module} has no register port")
    return bits


bits = {side: registers(module) for side, module in COPIES}
ports = {side: state[module]["ports"] for side, module in COPIES}


# the mutated registers are held apart in each copy and are equal only at the start
def mutated(side, module):
    nets = cut[module]["netnames"]
    flops = set()
    for name in MUTATED:
        if name in nets:
            flops |= set(nets[name]["bits"])
    return {n for n, net in bits[side].items() if flops & set(net)}


apart = mutated("gold", "mlw") | mutated("gate", "mlw_mutant")
if not apart:
    fail("the mutated registers are missing")
shared = sorted((set(bits["gold"]) & set(bits["gate"])) - apart)
if (set(bits["gold"]) ^ set(bits["gate"])) - apart:
    fail(f"registers differ: {sorted((set(bits['gold']) ^ set(bits['gate'])) - apart)}")

cut_ports = cut["mlw"]["ports"]
inputs = sorted(n for n, p in cut_ports.items() if p["direction"] == "input")
outputs = sorted(n for n, p in cut_ports.items() if p["direction"] == "output")
for name in inputs + outputs:
    if cut["mlw_mutant"]["ports"].get(name, {}).get("direction") != cut_ports[name]["direction"]:
        fail(f"port {name} differs between the copies")
if RESET not in inputs:
    fail(f"{RESET} is not a cut input")
labels = ["out_" + local(n) for n in outputs] + ["next_" + local(n) for n in shared]
if len(set(labels)) != len(labels) or len({local(n) for n in inputs}) != len(inputs):
    fail("two ports map to one name")


def held(side, name):
    return f"{side}_state_{local(name)}" if name in apart else f"state_{local(name)}"


def width(side, name):
    return len(ports[side][name]["bits"])


lines = ["module mlw_miter ("]
lines.append(",\n".join(f"  input logic [{width('gold', n) - 1}:0] in_{local(n)}" for n in inputs))
lines.append(");")
lines.append("")

lines.append("  // registers of both copies, held once and loaded with the design's next value")
for name in shared:
    lines.append(f"  logic [{width('gold', name + '.q') - 1}:0] {held('gold', name)};")
lines.append("")
lines.append("  // registers of the mutated logic, one set for each copy")
for side, _ in COPIES:
    for name in sorted(apart & set(bits[side])):
        lines.append(f"  logic [{width(side, name + '.q') - 1}:0] {held(side, name)};")
lines.append("")

lines.append("  // copies")
for side, module in COPIES:
    for name in outputs:
        lines.append(f"  logic [{width(side, name) - 1}:0] {side}_{local(name)};")
    for name in sorted(bits[side]):
        lines.append(f"  logic [{width(side, name + '.d') - 1}:0] {side}_next_{local(name)};")
lines.append("")
for side, module in COPIES:
    connections = [f"    .\\{n} (in_{local(n)})" for n in inputs]
    connections += [f"    .\\{n} ({side}_{local(n)})" for n in outputs]
    for name in sorted(bits[side]):
        connections.append(f"    .\\{name}.q ({held(side, name)})")
        connections.append(f"    .\\{name}.d ({side}_next_{local(name)})")
    lines.append(f"  {module} {side} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

lines.append(f"  always_ff @(posedge in_{local(CLOCK)}) begin")
for name in shared:
    lines.append(f"    {held('gold', name)} <= gold_next_{local(name)};")
for side, _ in COPIES:
    for name in sorted(apart & set(bits[side])):
        lines.append(f"    {held(side, name)} <= {side}_next_{local(name)};")
lines.append("  end")
lines.append("")

# start state: the same in both copies, with the core reset asserted, and
# every name of one flip-flop holding the same value
start = [f"      assume (!in_{local(RESET)});"]
for side, _ in COPIES:
    first = {}
    for name in sorted(bits[side]):
        for index, bit in enumerate(bits[side][name]):
            if bit not in first:
                first[bit] = (name, index)
                continue
            other, other_index = first[bit]
            if side == "gold" or name in apart or other in apart:
                start.append(f"      assume ({held(side, name)}[{index}] == {held(side, other)}[{other_index}]);")
for name in sorted(apart & set(bits["gate"]) & set(bits["gold"])):
    start.append(f"      assume ({held('gold', name)} == {held('gate', name)});")
if zero_start:
    start = [f"      assume (!in_{local(RESET)});"]
    start += [f"      assume ({held('gold', name)} == 0);" for name in shared]
    for side, _ in COPIES:
        start += [f"      assume ({held(side, name)} == 0);" for name in sorted(apart & set(bits[side]))]
lines.append("  always @* begin")
lines.append("    if ($initstate) begin")
lines.extend(start)
lines.append("    end")
lines.append("  end")
lines.append("")

# every output and every shared register's next value equal in every cycle
lines.append("  always @* begin")
for name in outputs:
    lines.append(f"    out_{local(name)}: assert (gold_{local(name)} == gate_{local(name)});")
for name in shared:
    lines.append(f"    next_{local(name)}: assert (gold_next_{local(name)} == gate_next_{local(name)});")
if strict:
    for name in sorted(apart & set(bits["gate"]) & set(bits["gold"])):
        lines.append(f"    mutated_{local(name)}: assert ({held('gold', name)} == {held('gate', name)});")
lines.append("  end")
lines.append("")
lines.append("endmodule")
print("\n".join(lines))
