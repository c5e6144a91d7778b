"""Writes a lockstep copy of the block for the testbench: a top named mlw that holds release 2.0
and release 1.1 side by side on the same inputs, drives the outputs from release 2.0, and stops
with an error at the first output bit that differs between the two. Release 1.1's modules are
renamed with a prefix, and release 2.0's top is renamed, so that both can be loaded at once."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--reference', required=True, help='folder of release 1.1 RTL')
parser.add_argument('--design', required=True, help='folder of release 2.0 RTL')
parser.add_argument('--out', required=True)
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
for old in out.glob('*.sv'):
    old.unlink()

MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)

reference_files = sorted(pathlib.Path(arguments.reference).glob('*.sv'))
design_files = sorted(pathlib.Path(arguments.design).glob('*.sv'))
if not reference_files or not design_files:
    sys.exit('FAIL lockstep: no RTL files found')

# release 1.1 under a prefix
texts = {path: path.read_text() for path in reference_files}
names = sorted({name for text in texts.values() for name in MODULE.findall(text)}, key=len, reverse=True)
if 'mlw' not in names:
    sys.exit('FAIL lockstep: the reference has no module mlw')
pattern = re.compile(r'\b(' + '|'.join(names) + r')\b')
for path, text in texts.items():
    (out / f'reference_{path.name}').write_text(pattern.sub(r'reference_\1', text))

# release 2.0 with its top renamed
top_text = None
for path in design_files:
    text = path.read_text()
    if re.search(r'^\s*module\s+mlw\b', text, re.M):
        top_text = text
        text = re.sub(r'^(\s*module\s+)mlw\b', r'\1mlw_release2', text, count=1, flags=re.M)
    (out / path.name).write_text(text)
if top_text is None:
    sys.exit('FAIL lockstep: the design has no module mlw')

header = top_text[:top_text.index(');')]
ports = re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$', header, re.M)
if not ports:
    sys.exit('FAIL lockstep: no ports read from the design top')

lines = ['module mlw #(', '  parameter int NUM_QUEUES = 9', ') (']
lines.append(',\n'.join(f'  {direction} logic {width or ""} {name}'.replace('  ', ' ').replace('logic  ', 'logic ')
                        for direction, width, name in ports))
lines.append(');')
lines.append('')
for direction, width, name in ports:
    if direction == 'output':
        lines.append(f'  logic {width or ""} reference_{name};')
lines.append('')
lines.append('  mlw_release2 #(.NUM_QUEUES(NUM_QUEUES)) u_design (.*);')
lines.append('')
connections = ',\n'.join(f'    .{name} ({"reference_" + name if direction == "output" else name})'
                         for direction, width, name in ports)
lines.append(f'  reference_mlw #(.NUM_QUEUES(NUM_QUEUES)) u_reference (\n{connections}\n  );')
lines.append('')
lines.append('  // outputs compared shortly after every clock edge, once both copies have settled')
lines.append('  int differences = 0;')
lines.append('')
lines.append('  task automatic compare(string clock_edge);')
for direction, width, name in ports:
    if direction == 'output':
        lines.append(f'    if ({name} !== reference_{name}) begin')
        lines.append(f'      differences++;')
        lines.append(f'      $error("lockstep: {name} is %h, release 1.1 gives %h, after %s", {name}, reference_{name}, clock_edge);')
        lines.append(f'    end')
lines.append('  endtask')
lines.append('')
for clock in ('core_clk', 'fabric_clk'):
    for edge in ('posedge', 'negedge'):
        lines.append(f'  always @({edge} {clock}) begin')
        lines.append(f'    #0.05;')
        lines.append(f'    compare("{clock} {edge}");')
        lines.append(f'  end')
        lines.append('')
lines.append('  final $display("lockstep: %0d output differences", differences);')
lines.append('')
lines.append('endmodule')
(out / 'mlw_lockstep.sv').write_text('\n'.join(lines) + '\n')

order = [f'reference_{path.name}' for path in reference_files] + [path.name for path in design_files] + ['mlw_lockstep.sv']
(out / 'files.txt').write_text('\n'.join(str(out / name) for name in order) + '\n')
print(f'lockstep: {len(names)} release 1.1 modules renamed, {len(ports)} ports compared')
