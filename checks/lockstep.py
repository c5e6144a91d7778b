"""Writes a lockstep copy of the block for the testbench: a top named mlw that holds a release and
an earlier reference release side by side on the same inputs, drives the outputs from the release,
and reports every output bit that differs between the two. The reference's modules are renamed
with a prefix, and the release's top is renamed, so that both can be loaded at once. By default
the release is 2.0 and the reference 1.1."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--reference', required=True, help='folder of the reference RTL')
parser.add_argument('--design', required=True, help='folder of the release RTL')
parser.add_argument('--out', required=True)
parser.add_argument('--design-top', default='mlw_release2', help='name the release top takes')
parser.add_argument('--reference-name', default='release 1.1', help='the reference in messages')
parser.add_argument('--excuse-address', type=lambda text: int(text, 0),
                    help='AHB word address that only the release maps')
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

# reference under a prefix
texts = {path: path.read_text() for path in reference_files}
names = sorted({name for text in texts.values() for name in MODULE.findall(text)}, key=len, reverse=True)
if 'mlw' not in names:
    sys.exit('FAIL lockstep: the reference has no module mlw')
pattern = re.compile(r'\b(' + '|'.join(names) + r')\b')
for path, text in texts.items():
    (out / f'reference_{path.name}').write_text(pattern.sub(r'reference_\1', text))

# release with its top renamed
top_text = None
for path in design_files:
    text = path.read_text()
    if re.search(r'^\s*module\s+mlw\b', text, re.M):
        top_text = text
        text = re.sub(r'^(\s*module\s+)mlw\b', rf'\g<1>{arguments.design_top}', text, count=1, flags=re.M)
    (out / path.name).write_text(text)
if top_text is None:
    sys.exit('FAIL lockstep: the design has no module mlw')

header = top_text[:top_text.index(');')]
ports = re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$', header, re.M)
if not ports:
    sys.exit('FAIL lockstep: no ports read from the design top')

# Transfers to the excused address are answered by the release and get ERROR from the reference,
# so ahb_hreadyout, ahb_hresp and ahb_hrdata are excused from the fabric_clk edge at which either
# copy takes a word transfer to that address until the edge by which both copies have ended its
# data phase (each has shown ahb_hreadyout high at an edge since). The address phase cycle is still
# compared, since it is also the last cycle of the transfer before. A transfer that either copy takes
# while the other is still in that data phase is a difference, so no cycle of another transfer is
# excused. A fabric reset ends the window. ahb_hrdata holds what a read left until the next read
# loads it, so after the window it stays excused only while both copies still show the values of
# the window's last cycle, and never in the last cycle of an OKAY read's data phase, where the
# master samples it.
EXCUSED = ('ahb_hreadyout', 'ahb_hresp', 'ahb_hrdata')
excusing = arguments.excuse_address is not None
outputs = [name for direction, width, name in ports if direction == 'output']
if excusing:
    missing = [name for name in EXCUSED + ('ahb_hsel', 'ahb_haddr', 'ahb_htrans', 'ahb_hwrite', 'ahb_hsize',
                                           'ahb_hready', 'fabric_rst_n')
               if name not in [port[2] for port in ports]]
    if missing:
        sys.exit(f'FAIL lockstep: the design top has no {", ".join(missing)}')

lines = ['module mlw #(', '  parameter int NUM_QUEUES = 9', ') (']
lines.append(',\n'.join(f'  {direction} logic {width or ""} {name}'.replace('  ', ' ').replace('logic  ', 'logic ')
                        for direction, width, name in ports))
lines.append(');')
lines.append('')
for direction, width, name in ports:
    if direction == 'output':
        lines.append(f'  logic {width or ""} reference_{name};')
lines.append('')
lines.append(f'  {arguments.design_top} #(.NUM_QUEUES(NUM_QUEUES)) u_design (.*);')
lines.append('')
connections = ',\n'.join(f'    .{name} ({"reference_" + name if direction == "output" else name})'
                         for direction, width, name in ports)
lines.append(f'  reference_mlw #(.NUM_QUEUES(NUM_QUEUES)) u_reference (\n{connections}\n  );')
lines.append('')
lines.append('  // outputs compared shortly after every clock edge, once both copies have settled')
lines.append('  int differences = 0;')
lines.append('')

if excusing:
    address = arguments.excuse_address
    lines += f'''  // excused transfers to 0x{address:03x}, judged from the values just before each fabric_clk edge
  bit          excuse_open = 0;
  bit          design_ended;
  bit          reference_ended;
  bit          read_open = 0;
  bit          data_held = 0;
  logic [31:0] held_design_data;
  logic [31:0] held_reference_data;
  int          excused_transfers = 0;
  int          excused_cycles = 0;
  int          held_cycles = 0;

  always @(posedge fabric_clk) begin
    automatic bit request = ahb_hsel && ahb_hready && ahb_htrans[1];
    automatic bit design_takes = request && ahb_hreadyout;
    automatic bit reference_takes = request && reference_ahb_hreadyout;
    automatic bit close = 0;

    if (excuse_open) begin
      design_ended = design_ended || ahb_hreadyout;
      reference_ended = reference_ended || reference_ahb_hreadyout;
      close = (design_ended && reference_ended) || !fabric_rst_n;
    end
    if (close) begin
      excuse_open = 0;
      data_held = 1;
      held_design_data = ahb_hrdata;
      held_reference_data = reference_ahb_hrdata;
    end

    if (!fabric_rst_n) begin
      read_open = 0;
    end else begin
      if (excuse_open && (design_takes || reference_takes)) begin
        differences++;
        $error("lockstep: a transfer to %h taken by %s while the transfer to 0x{address:03x} is still in its data phase on %s",
               ahb_haddr, design_takes ? "the design" : "{arguments.reference_name}",
               design_ended ? "{arguments.reference_name}" : "the design");
      end else if ((design_takes || reference_takes) && ahb_haddr == 12'h{address:03x} && ahb_hsize == 3'd2) begin
        excuse_open = 1;
        design_ended = 0;
        reference_ended = 0;
        data_held = 0;
        excused_transfers++;
      end
      if (ahb_hready)
        read_open = request && !ahb_hwrite;
    end
  end
'''.split('\n')

lines.append('  task automatic compare(string clock_edge);')
if excusing:
    lines += '''    automatic bit excused_differ = ahb_hreadyout !== reference_ahb_hreadyout || ahb_hresp !== reference_ahb_hresp ||
                                   ahb_hrdata !== reference_ahb_hrdata;
    automatic bit data_sampled = read_open && (ahb_hreadyout && !ahb_hresp || reference_ahb_hreadyout && !reference_ahb_hresp);
    if (data_held && (ahb_hrdata !== held_design_data || reference_ahb_hrdata !== held_reference_data || data_sampled))
      data_held = 0;
    if (excuse_open && excused_differ)
      excused_cycles++;
    else if (data_held && ahb_hrdata !== reference_ahb_hrdata)
      held_cycles++;'''.split('\n')


def compare_lines(name, indent):
    return [f'{indent}if ({name} !== reference_{name}) begin',
            f'{indent}  differences++;',
            f'{indent}  $error("lockstep: {name} is %h, {arguments.reference_name} gives %h, after %s", {name}, reference_{name}, clock_edge);',
            f'{indent}end']


for name in outputs:
    if excusing and name == 'ahb_hrdata':
        lines.append('    if (!excuse_open && !data_held) begin')
        lines += compare_lines(name, '      ')
        lines.append('    end')
    elif excusing and name in EXCUSED:
        lines.append('    if (!excuse_open) begin')
        lines += compare_lines(name, '      ')
        lines.append('    end')
    else:
        lines += compare_lines(name, '    ')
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
if excusing:
    lines.append(f'  final $display("lockstep: %0d transfers to 0x{address:03x} excused, responses differing in %0d compares, '
                 f'read data held in %0d more", excused_transfers, excused_cycles, held_cycles);')
lines.append('')
lines.append('endmodule')
(out / 'mlw_lockstep.sv').write_text('\n'.join(lines) + '\n')

order = [f'reference_{path.name}' for path in reference_files] + [path.name for path in design_files] + ['mlw_lockstep.sv']
(out / 'files.txt').write_text('\n'.join(str(out / name) for name in order) + '\n')
print(f'lockstep: {len(names)} {arguments.reference_name} modules renamed, {len(ports)} ports compared'
      + (f', AHB responses to 0x{arguments.excuse_address:03x} excused' if excusing else ''))
