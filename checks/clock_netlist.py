"""Clock structure of a flat gate-level netlist: which cells are clock gates, tree buffers and
clocked sinks, and which gate, if any, each sink is clocked through."""

import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)', re.S)

CLOCK_PINS = {'CLK', 'clk', 'wclk', 'rclk'}
MACROS = ('fakeram', 'fakeregfile')


def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def read(path):
    """Cells as {name: (master, {pin: net})}, nets of bus connections left out."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(');') + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, ports = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(ports):
            if not net.startswith('{'):
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    if not cells:
        sys.exit(f'FAIL no cells read from {path}')
    return cells


def kind(master):
    if master.startswith(MACROS):
        return 'macro'
    if master.startswith('ICG'):
        return 'gate'
    if master.startswith(('DFF', 'SDF', 'ASYNC')):
        return 'flop'
    if master.startswith(('BUF', 'INV', 'CKINV', 'HB')):
        return 'buffer'
    return 'logic'


class ClockNetlist:
    """Follows every clock pin of a flop, macro or gate back through buffers, inverters and
    gates to its port, so that each sink knows its gates and each tree cell is known."""

    def __init__(self, path):
        self.cells = read(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in ('Y', 'GCLK'):
                    self.driver[net] = name
        self.tree = set()
        self.sinks = {}
        for name, (master, pins) in self.cells.items():
            cell_kind = kind(master)
            if cell_kind not in ('flop', 'macro', 'gate'):
                continue
            for pin, net in pins.items():
                if pin in CLOCK_PINS:
                    self.sinks[(name, pin)] = self.trace(net)

    def trace(self, net):
        """Gates on the way up, nearest first, and the net at the top (a port, or the net of the
        first cell that is no buffer, inverter or gate)."""
        gates = []
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name = self.driver[net]
            master, pins = self.cells[name]
            cell_kind = kind(master)
            if cell_kind == 'gate':
                gates.append(name)
                net = pins.get('CLK', '')
            elif cell_kind == 'buffer':
                self.tree.add(name)
                net = pins.get('A', '')
            else:
                break
        return gates, net

    def root(self, sink):
        return self.sinks[sink][1]
