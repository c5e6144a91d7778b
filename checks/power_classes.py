"""Power of a sign-off run by class: macros, clock gates, clock tree, flops (gated and free),
spare cells and other logic, from its instance table and the netlist that it was run on."""

import argparse
import collections
import sys

from clock_netlist import ClockNetlist, kind

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('instances', help='power/instances.tsv of a sign-off run')
parser.add_argument('--clock', default='core_clk')
arguments = parser.parse_args()

netlist = ClockNetlist(arguments.netlist)
gated = {name for (name, pin), (gates, root) in netlist.sinks.items() if gates}

power = collections.defaultdict(float)
count = collections.Counter()
missing = []
with open(arguments.instances) as table:
    header = table.readline().rstrip('\n').split('\t')
    if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
        sys.exit(f'FAIL power_classes: {arguments.instances} has no instance table header')
    total_column = header.index('total_w')
    for line in table:
        fields = line.rstrip('\n').split('\t')
        if len(fields) != len(header):
            sys.exit(f'FAIL power_classes: unparsed line in {arguments.instances}: {line[:80]}')
        name, master, watts = fields[0], fields[1], float(fields[total_column])
        if master.startswith(('FILLER', 'TAPCELL', 'DECAP')):
            group = 'physical only'
        elif name.startswith('spare_'):
            group = 'spare cells'
        elif name not in netlist.cells:
            if watts != 0.0:
                missing.append(name)
            group = 'physical only'
        elif kind(master) == 'macro':
            group = 'macros (clock pins and access)'
        elif kind(master) == 'gate':
            group = 'clock gates'
        elif name in netlist.tree:
            group = 'clock tree buffers'
        elif kind(master) == 'flop':
            group = 'flops behind a gate' if name in gated else 'flops on a free clock'
        else:
            group = 'logic and repair buffers'
        power[group] += watts
        count[group] += 1

if missing:
    sys.exit(f'FAIL power_classes: {len(missing)} instances with power are not in the netlist, such as {missing[0]}')
total = sum(power.values())
print(f'{"class":34s} {"cells":>7s} {"mW":>8s} {"share":>6s}')
for group in ('macros (clock pins and access)', 'flops on a free clock', 'flops behind a gate', 'clock gates',
              'clock tree buffers', 'logic and repair buffers', 'spare cells', 'physical only'):
    print(f'{group:34s} {count[group]:7d} {1e3 * power[group]:8.2f} {100 * power[group] / total:5.1f}%')
print(f'{"total (without the fixed macro estimate)":34s} {sum(count.values()):7d} {1e3 * total:8.2f}')
