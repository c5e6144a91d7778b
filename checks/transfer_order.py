#!/usr/bin/env python3
# usage: transfer_order.py --reference RTL_DIR --design RTL_DIR --out DIR [--peak-lag N]
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--reference', required=True, help='folder of the reference RTL')
parser.add_argument('--design', required=True, help='folder of the release RTL, which drives the outputs')
parser.add_argument('--out', required=True)
parser.add_argument('--design-top', default='mlw_release3', help='name the release top takes')
parser.add_argument('--design-name', default='release 3.0')
parser.add_argument('--reference-name', default='release 2.1')
parser.add_argument('--peak-address', type=lambda text: int(text, 0), default=0x024)
parser.add_argument('--peak-lag', type=int, default=0,
                    help='how far a RETAIN_PEAK read of the reference may lie above the release')
parser.add_argument('--window', type=int, default=32,
                    help='core cycles before the end in which a transfer counts as in flight')
parser.add_argument('--messages', type=int, default=4, help='differences printed per stream')
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
for old in out.glob('*.sv'):
    old.unlink()

MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)

reference_files = sorted(pathlib.Path(arguments.reference).glob('*.sv'))
design_files = sorted(pathlib.Path(arguments.design).glob('*.sv'))
if not reference_files or not design_files:
    sys.exit('FAIL order: no RTL files found')

# reference under a prefix
texts = {path: path.read_text() for path in reference_files}
names = sorted({name for text in texts.values() for name in MODULE.findall(text)}, key=len, reverse=True)
if 'mlw' not in names:
    sys.exit('FAIL order: the reference has no module mlw')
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
    sys.exit('FAIL order: the design has no module mlw')

header = top_text[:top_text.index(');')]
ports = re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$', header, re.M)
port_names = [name for direction, width, name in ports]
needed = ['core_clk', 'core_rst_n', 'fabric_clk', 'fabric_rst_n', 'wc_app_valid', 'wc_app_ready', 'wc_app_desc',
          'wc_app_data', 'wc_commit_valid', 'wc_commit_queue', 'wc_commit_seq', 'ahb_hsel', 'ahb_haddr',
          'ahb_htrans', 'ahb_hwrite', 'ahb_hsize', 'ahb_hready', 'ahb_hreadyout', 'ahb_hresp', 'ahb_hrdata']
needed += [f'tx{lane}_{kind}' for lane in range(4) for kind in ('data', 'valid')]
missing = [name for name in needed if name not in port_names]
if missing:
    sys.exit(f'FAIL order: the design top has no {", ".join(missing)}')

design = arguments.design_name
reference = arguments.reference_name

# streams: name, width, what one transfer is, and the rule at the end of a run
streams = [(f'tx{lane}', 40, f'TX lane {lane} beat', 'window') for lane in range(4)]
streams += [('report', 36, 'commit report {queue, seq}', 'window'),
            ('append', 193, 'append beat {first, descriptor, data}', 'equal'),
            ('ahb', 49, 'AHB response {write, size, address, hresp, rdata}', 'data phase')]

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

# A RETAIN_PEAK read that both copies answer OKAY may read up to --peak-lag more on the reference,
# because release 3.0 takes the register into the response in the decode cycle, one core_clk cycle
# before release 2.1 joins it in. Every other response is compared exactly.
lines += f'''  int differences = 0;
  int core_cycle = 0;
  int peak_reads = 0;
  int peak_lagging = 0;

  always @(posedge core_clk)
    core_cycle++;

  function automatic bit same_response(logic [48:0] design_item, logic [48:0] reference_item);
    automatic bit peak_read = design_item[48:33] == {{1'b0, 3'd2, 12'h{arguments.peak_address:03x}}} &&
                              design_item[32] === 1'b0 && reference_item[32] === 1'b0;
    if (peak_read && design_item[48:32] === reference_item[48:32]) begin
      peak_reads++;
      if (design_item !== reference_item && !$isunknown({{design_item, reference_item}}) &&
          reference_item[31:0] >= design_item[31:0] && reference_item[31:0] - design_item[31:0] <= {arguments.peak_lag}) begin
        peak_lagging++;
        return 1;
      end
    end
    return design_item === reference_item;
  endfunction
'''.split('\n')

for name, width, what, rule in streams:
    same = 'same_response(design_item, reference_item)' if name == 'ahb' else 'design_item === reference_item'
    lines += f'''  // {what}
  logic [{width - 1}:0] design_{name} [$];
  logic [{width - 1}:0] reference_{name} [$];
  int design_{name}_cycle [$];
  int reference_{name}_cycle [$];
  int {name}_matched = 0;
  int {name}_differences = 0;
  int {name}_in_flight = 0;

  function automatic void {name}_take(bit from_design, logic [{width - 1}:0] item);
    if (from_design) begin
      design_{name}.push_back(item);
      design_{name}_cycle.push_back(core_cycle);
    end else begin
      reference_{name}.push_back(item);
      reference_{name}_cycle.push_back(core_cycle);
    end
    while (design_{name}.size() > 0 && reference_{name}.size() > 0) begin
      automatic logic [{width - 1}:0] design_item = design_{name}.pop_front();
      automatic logic [{width - 1}:0] reference_item = reference_{name}.pop_front();
      void'(design_{name}_cycle.pop_front());
      void'(reference_{name}_cycle.pop_front());
      if (!({same})) begin
        differences++;
        {name}_differences++;
        if ({name}_differences <= {arguments.messages})
          $error("order: {name} transfer %0d is %h, {reference} gives %h", {name}_matched, design_item, reference_item);
      end
      {name}_matched++;
    end
  endfunction
'''.split('\n')

# Lanes and reports are taken shortly after the rising edge that launches them, and AHB responses
# shortly after the edge that starts their last cycle, so that a run that finishes at the falling
# edge where the bench takes its last transfer has it compared too. Append beats are taken at the
# rising edge that performs them.
lines += ['  always @(posedge core_clk) begin', '    #0.05;']
for lane in range(4):
    lines += [f'    if (tx{lane}_valid === 1\'b1)',
              f'      tx{lane}_take(1, tx{lane}_data);',
              f'    if (reference_tx{lane}_valid === 1\'b1)',
              f'      tx{lane}_take(0, reference_tx{lane}_data);']
lines += ['    if (wc_commit_valid === 1\'b1)',
          '      report_take(1, {wc_commit_queue, wc_commit_seq});',
          '    if (reference_wc_commit_valid === 1\'b1)',
          '      report_take(0, {reference_wc_commit_queue, reference_wc_commit_seq});',
          '  end',
          '']

lines += '''  // append framing, each copy by its own count of beats from the descriptor's length
  int design_beats_left = 0;
  int reference_beats_left = 0;

  function automatic logic [192:0] append_item(inout int beats_left);
    automatic bit first = beats_left == 0;
    automatic int length = int'(wc_app_desc[12:0]);
    if (first)
      beats_left = (length == 0) ? 1 : (length + 15) / 16;
    beats_left--;
    return {first, first ? wc_app_desc : 64'd0, wc_app_data};
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      design_beats_left = 0;
      reference_beats_left = 0;
    end else if (wc_app_valid === 1'b1) begin
      if (wc_app_ready === 1'b1)
        append_take(1, append_item(design_beats_left));
      if (reference_wc_app_ready === 1'b1)
        append_take(0, append_item(reference_beats_left));
    end
  end

  // AHB data phases: the address phase is taken from the shared bus at the rising edge, and each
  // copy ends its own data phase with its own ahb_hreadyout. A copy still in a data phase when the
  // bus goes on has left the order of the transfers.
  bit          design_busy = 0;
  bit          reference_busy = 0;
  logic [15:0] design_phase;
  logic [15:0] reference_phase;
  int          ahb_overlaps = 0;

  function automatic logic [48:0] response(logic [15:0] phase, logic hresp, logic [31:0] hrdata);
    return {phase, hresp, (!phase[15] && hresp === 1'b0) ? hrdata : 32'd0};
  endfunction

  always @(posedge fabric_clk) begin
    #0.05;
    if (fabric_rst_n !== 1'b1) begin
      design_busy = 0;
      reference_busy = 0;
    end else begin
      if (design_busy && ahb_hreadyout === 1'b1) begin
        ahb_take(1, response(design_phase, ahb_hresp, ahb_hrdata));
        design_busy = 0;
      end
      if (reference_busy && reference_ahb_hreadyout === 1'b1) begin
        ahb_take(0, response(reference_phase, reference_ahb_hresp, reference_ahb_hrdata));
        reference_busy = 0;
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      design_busy = 0;
      reference_busy = 0;
    end else if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) begin
      if (design_busy || reference_busy) begin
        differences++;
        ahb_overlaps++;
        $error("order: a transfer to %h taken while %s is still in a data phase", ahb_haddr,
               design_busy ? "the design" : "REFERENCE");
      end
      design_busy = 1;
      reference_busy = 1;
      design_phase = {ahb_hwrite, ahb_hsize, ahb_haddr};
      reference_phase = design_phase;
    end
  end
'''.replace('REFERENCE', reference).split('\n')

# end of the run: a shorter sequence must be a prefix of the longer, which the pairwise compare
# has already judged, and the longer copy's extra transfers must still be in flight in the
# shorter: on the lanes and reports, made in the last window of core cycles; on the AHB port,
# one response while the shorter copy is in a data phase; append beats never, since both copies
# see the same port
lines += ['  function automatic void finish(string name, int design_left, int reference_left, bit in_flight);',
          '    if (design_left == 0 && reference_left == 0)',
          '      return;',
          '    if (in_flight) begin',
          f'      $display("order: %s ends with %0d transfers of %s and %0d of {reference} in flight", name,',
          '               design_left, "the design", reference_left);',
          '      return;',
          '    end',
          '    differences++;',
          f'    $error("order: %s ends with %0d more transfers of %s", name, design_left + reference_left,',
          f'           design_left > 0 ? "the design" : "{reference}");',
          '  endfunction',
          '']

lines.append('  final begin')
for name, width, what, rule in streams:
    if rule == 'window':
        lines += [f'    {name}_in_flight = 1;',
                  f'    foreach (design_{name}_cycle[i])',
                  f'      {name}_in_flight &= design_{name}_cycle[i] > core_cycle - {arguments.window};',
                  f'    foreach (reference_{name}_cycle[i])',
                  f'      {name}_in_flight &= reference_{name}_cycle[i] > core_cycle - {arguments.window};']
    elif rule == 'data phase':
        lines += [f'    {name}_in_flight = design_{name}.size() + reference_{name}.size() == 1 &&',
                  f'                       (design_{name}.size() == 1 ? reference_busy : design_busy);']
    lines.append(f'    finish("{name}", design_{name}.size(), reference_{name}.size(), {name}_in_flight);')
summary = ', '.join(f'{name} %0d' for name, width, what, rule in streams)
values = ', '.join(f'{name}_matched' for name, width, what, rule in streams)
lines += [f'    $display("order: transfers compared: {summary}", {values});',
          f'    $display("order: %0d RETAIN_PEAK reads compared, %0d of them with {reference} up to {arguments.peak_lag} above",',
          '             peak_reads, peak_lagging);',
          f'    $display("order: %0d differences between {design} and {reference}", differences);',
          '  end',
          '',
          'endmodule']
(out / 'mlw_order.sv').write_text('\n'.join(lines) + '\n')

order = [f'reference_{path.name}' for path in reference_files] + [path.name for path in design_files] + ['mlw_order.sv']
(out / 'files.txt').write_text('\n'.join(str(out / name) for name in order) + '\n')
print(f'order: {len(names)} {reference} modules renamed, {len(ports)} ports, streams '
      + ', '.join(name for name, width, what, rule in streams))
