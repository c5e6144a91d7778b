"""Share of core_clk flops clocked through a clock gate, with the sinks of every gate."""

import argparse
import collections
import sys

from clock_netlist import ClockNetlist, kind

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('--clock', default='core_clk')
parser.add_argument('--min-share', type=float, default=0.0, help='fail under this share of gated flops')
parser.add_argument('--min-gates', type=int, default=0, help='fail with fewer gates than this')
arguments = parser.parse_args()

netlist = ClockNetlist(arguments.netlist)
flops = collections.Counter()
macros = collections.Counter()
gated = 0
free = 0
for (name, pin), (gates, root) in netlist.sinks.items():
    if root != arguments.clock:
        continue
    cell_kind = kind(netlist.cells[name][0])
    if cell_kind == 'flop':
        if gates:
            gated += 1
            flops[gates[0]] += 1
        else:
            free += 1
    elif cell_kind == 'macro' and gates:
        macros[gates[0]] += 1

gate_names = sorted(name for name, (master, pins) in netlist.cells.items() if kind(master) == 'gate')
failures = []
print(f'{"gate":70s} {"flops":>6s} {"macro pins":>10s}')
for gate in gate_names:
    print(f'{gate:70s} {flops[gate]:6d} {macros[gate]:10d}')
    if flops[gate] + macros[gate] == 0:
        failures.append(f'{gate} clocks nothing')
total = gated + free
if total == 0:
    sys.exit(f'FAIL gated_share {arguments.netlist}: no {arguments.clock} flops found')
share = gated / total
print(f'{arguments.clock} flops: {total}, behind a gate: {gated} ({100 * share:.1f}%), free: {free}')
print(f'clock gates: {len(gate_names)}, clocking {sum(1 for g in gate_names if macros[g])} macros')
if share < arguments.min_share:
    failures.append(f'share {100 * share:.1f}% under {100 * arguments.min_share:.1f}%')
if len(gate_names) < arguments.min_gates:
    failures.append(f'{len(gate_names)} gates, fewer than {arguments.min_gates}')
for failure in failures:
    print(f'FAIL gated_share {arguments.netlist}: {failure}')
if failures:
    sys.exit(1)
print(f'PASS gated_share {arguments.netlist}')
