#!/usr/bin/env python3
# usage: transfer_order.py --reference RTL_DIR --design RTL_DIR --out DIR [--peak-lag N]
#        [--feed --lines --reports-per-queue --ahb-free ADDRESS:MASK --ahb-free-queue OFFSET:MASK]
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
parser.add_argument('--feed', action='store_true',
                    help='feed the reference the append beats that the design took, in order, and answer its '
                         'flushes from the completions of the design (for a reference with a smaller retain ring)')
parser.add_argument('--lines', action='store_true',
                    help='compare the lanes as line frames in order of first transmission, without flush '
                         'beats, repeated frames of a replay, or the replay flag')
parser.add_argument('--reports-per-queue', action='store_true',
                    help='compare reports per queue, each in rising order, and the newest value at the end')
parser.add_argument('--ahb-free', action='append', default=[], metavar='ADDRESS:MASK',
                    help='response data bits of a register left free')
parser.add_argument('--ahb-free-queue', action='append', default=[], metavar='OFFSET:MASK',
                    help='response data bits of a queue register left free, in every queue block')
parser.add_argument('--feed-delay', type=int, default=16,
                    help='core cycles from a reference flush to its completion at the earliest')
arguments = parser.parse_args()
if arguments.feed and not arguments.lines:
    sys.exit('FAIL order: --feed needs --lines, since the reference sends its flushes when it can')


def free_field(text):
    address, mask = text.split(':')
    return int(address, 0), int(mask, 0)


ahb_free = [free_field(text) for text in arguments.ahb_free]
ahb_free += [(0x100 + 0x20 * queue + offset, mask) for offset, mask in map(free_field, arguments.ahb_free_queue)
             for queue in range(16)]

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
if arguments.lines:
    streams = [('line', 0, 'line frames of the four lanes by queue', 'per queue')]
else:
    streams = [(f'tx{lane}', 40, f'TX lane {lane} beat', 'window') for lane in range(4)]
streams += [('report', 36, 'commit report {queue, seq}', 'per queue' if arguments.reports_per_queue else 'window'),
            ('append', 193, 'append beat {first, descriptor, data}', 'equal'),
            ('ahb', 49, 'AHB response {write, size, address, hresp, rdata}', 'data phase')]

# Line frames: each copy's lanes are parsed into frames as the partner parses them (beats while
# phy_link_up is low are dropped and cut a frame). Each line is taken at its first transmission. A
# frame with the replay flag (header bit 17) whose queue and line sequence were sent before is a
# repeat, and must equal the first transmission but for the flag and the epoch. Per queue, the line
# sequence must rise by one from line to line, the payload bytes (the line's fill) must equal the
# other copy's, and so must the headers until the copies first close a line of that queue at
# different fills, which the specification leaves free (idle and slot pressure closes).
def line_frames():
    text = []
    for copy in ('design', 'reference'):
        record = [f'    {copy}_flush_lines[{{beat[31:24], beat[15:4]}}] = {copy}_lines;'] if copy == 'design' else \
            ['    reference_flush_beat.push_back({beat[31:24], beat[15:4]});',
             '    reference_flush_lines.push_back(reference_lines);',
             '    reference_flush_cycle.push_back(core_cycle);']
        record = '\n'.join(record) if arguments.feed else ''
        name = 'the design' if copy == 'design' else reference
        text += f'''  // line frames of {name}
  logic [159:0]  {copy}_frame [14];
  int            {copy}_frame_beat = 0;
  logic [2239:0] {copy}_sent [logic [35:0]];
  logic [31:0]   {copy}_next_line [int];
  logic [40:0]   {copy}_header [16][$];
  logic [7:0]    {copy}_bytes [16][$];
  int            {copy}_lines = 0;
  int            {copy}_repeats = 0;
  int            {copy}_flushes = 0;
  int            {copy}_line_cycle = -1000000;

  function automatic void {copy}_line();
    automatic logic [35:0] key = {{{copy}_frame[0][7:4], {copy}_frame[0][63:32]}};
    automatic int queue = int'({copy}_frame[0][7:4]);
    automatic logic [31:0] line_sequence = {copy}_frame[0][63:32];
    automatic int fill = int'({copy}_frame[0][15:8]) + 1;
    automatic logic [2239:0] whole;
    for (int k = 0; k < 14; k++)
      whole[160 * k +: 160] = {copy}_frame[k];
    whole[17] = 1'b0;
    whole[31:24] = 8'd0;
    {copy}_line_cycle = core_cycle;
    if ({copy}_frame[0][17] && {copy}_sent.exists(key)) begin
      {copy}_repeats++;
      if (whole !== {copy}_sent[key]) begin
        differences++;
        line_differences++;
        if (line_differences <= {arguments.messages})
          $error("order: {name} repeats line %h of queue %0d unlike its first transmission", line_sequence, queue);
      end
      return;
    end
    {copy}_sent[key] = whole;
    {copy}_lines++;
    if ({copy}_next_line.exists(queue) && line_sequence !== {copy}_next_line[queue]) begin
      differences++;
      line_differences++;
      if (line_differences <= {arguments.messages})
        $error("order: {name} sends line %h of queue %0d where %h is next", line_sequence, queue, {copy}_next_line[queue]);
    end
    {copy}_next_line[queue] = line_sequence + 32'd1;
    {copy}_header[queue].push_back({{{copy}_frame[0][16], {copy}_frame[0][15:8], line_sequence}});
    for (int k = 0; k < fill; k++)
      {copy}_bytes[queue].push_back(whole[160 + 8 * k +: 8]);
    line_compare(queue);
  endfunction

  function automatic void {copy}_flush(logic [159:0] beat);
    {copy}_flushes++;
{record}
  endfunction

  function automatic void {copy}_beat(logic [159:0] beat);
    if ({copy}_frame_beat == 0 && beat[3:0] == 4'h2)
      {copy}_flush(beat);
    else if ({copy}_frame_beat > 0 || beat[3:0] == 4'h1) begin
      {copy}_frame[{copy}_frame_beat] = beat;
      {copy}_frame_beat++;
      if ({copy}_frame_beat == 14) begin
        {copy}_frame_beat = 0;
        {copy}_line();
      end
    end
  endfunction

'''.split('\n')

    counts = '''  // lines of both copies by queue
  int line_differences = 0;
  int line_matched = 0;
  int line_headers = 0;
  int line_bytes = 0;
  int line_cut = 0;
  bit line_free [16];
'''.split('\n')
    text = counts + text + f'''  function automatic void line_compare(int queue);
    while (design_header[queue].size() > 0 && reference_header[queue].size() > 0) begin
      automatic logic [40:0] design_item = design_header[queue].pop_front();
      automatic logic [40:0] reference_item = reference_header[queue].pop_front();
      if (line_free[queue])
        continue;
      if (design_item[39:32] !== reference_item[39:32]) begin
        line_free[queue] = 1;
        $display("order: queue %0d closes line %h at fill %0d and {reference} at %0d, headers free from there", queue,
                 design_item[31:0], int'(design_item[39:32]) + 1, int'(reference_item[39:32]) + 1);
      end else if (design_item !== reference_item) begin
        differences++;
        line_differences++;
        if (line_differences <= {arguments.messages})
          $error("order: queue %0d line header %h, {reference} gives %h", queue, design_item, reference_item);
      end else
        line_headers++;
    end
    while (design_bytes[queue].size() > 0 && reference_bytes[queue].size() > 0) begin
      automatic logic [7:0] design_byte = design_bytes[queue].pop_front();
      automatic logic [7:0] reference_byte = reference_bytes[queue].pop_front();
      if (design_byte !== reference_byte) begin
        differences++;
        line_differences++;
        if (line_differences <= {arguments.messages})
          $error("order: queue %0d payload byte %0d is %h, {reference} gives %h", queue, line_bytes, design_byte,
                 reference_byte);
      end
      line_bytes++;
    end
  endfunction

'''.split('\n')

    # A core reset starts a new image in both copies. What one copy sent before it and the other had
    # not yet sent is cut and counted, since the fed reference may lag.
    cut = ['    for (int queue = 0; queue < 16; queue++) begin',
           '      line_cut += design_bytes[queue].size() + reference_bytes[queue].size();',
           '      design_header[queue].delete();', '      reference_header[queue].delete();',
           '      design_bytes[queue].delete();', '      reference_bytes[queue].delete();',
           '      line_free[queue] = 0;', '    end']
    if arguments.reports_per_queue:
        cut += ['    report_cut += design_newest.size();', '    design_newest.delete();', '    reference_newest.delete();']
    if arguments.feed:
        cut += ['    feed_durable = 0;', '    design_flush_lines.delete();', '    reference_flush_beat.delete();',
                '    reference_flush_lines.delete();', '    reference_flush_cycle.delete();']
    text += ['  function automatic void core_reset_seen();']
    for copy in ('design', 'reference'):
        text += [f'    {copy}_frame_beat = 0;', f'    {copy}_sent.delete();', f'    {copy}_next_line.delete();']
    text += cut + ['  endfunction', '']

    lag = ' || reference_lags()' if arguments.feed else ''
    text += f'''  function automatic void line_finish();
    automatic int left = 0;
    automatic bit in_flight = design_line_cycle > core_cycle - {arguments.window} ||
                              reference_line_cycle > core_cycle - {arguments.window}{lag};
    for (int queue = 0; queue < 16; queue++)
      left += design_bytes[queue].size() + reference_bytes[queue].size();
    if (left == 0)
      return;
    if (in_flight)
      $display("order: lines end with %0d payload bytes of one copy in flight", left);
    else begin
      differences++;
      $error("order: lines end with %0d payload bytes sent by one copy only", left);
    end
  endfunction

'''.split('\n')
    return text


# The reference takes the append beats that the design took, from a queue, when its own ready is
# high, so that both see the same appends when the reference stalls earlier. Its RX lane 0 answers
# each of its flushes in order, once the design's partner has completed a flush of the design that
# was sent after at least as many distinct lines, so that its commits follow the partner's state.
def feed():
    return f'''  // append beats for the reference
  logic [191:0] feed_beats [$];

  initial begin
    feed_rx0_valid = 0;
    feed_rx0_data = '0;
    feed_rx1_valid = 0;
    feed_rx1_data = '0;
  end

  int           feed_count = 0;
  logic [191:0] feed_front = '0;

  // A beat that the design takes is passed on in the same cycle while the queue is empty, so that
  // both copies take it at the same edge unless the reference stalls. The queue changes just after
  // the edge, away from the reference's own sampling.
  always @* begin
    feed_wc_app_valid = feed_count > 0 || (wc_app_valid === 1'b1 && wc_app_ready === 1'b1);
    feed_wc_app_desc = feed_count > 0 ? feed_front[191:128] : wc_app_desc;
    feed_wc_app_data = feed_count > 0 ? feed_front[127:0] : wc_app_data;
  end

  always @(posedge core_clk) begin
    automatic bit reference_takes = feed_wc_app_valid === 1'b1 && reference_wc_app_ready === 1'b1;
    automatic bit design_takes = wc_app_valid === 1'b1 && wc_app_ready === 1'b1;
    automatic logic [191:0] taken = {{wc_app_desc, wc_app_data}};
    #0.05;
    if (core_rst_n !== 1'b1)
      feed_beats.delete();
    else begin
      if (feed_beats.size() > 0 && reference_takes)
        void'(feed_beats.pop_front());
      if (design_takes && (feed_count > 0 || !reference_takes))
        feed_beats.push_back(taken);
    end
    feed_front = feed_beats.size() > 0 ? feed_beats[0] : '0;
    feed_count = feed_beats.size();
  end

  // completions for the reference
  int           feed_durable = 0;
  int           feed_completions = 0;
  int           design_flush_lines [logic [19:0]];
  logic [19:0]  reference_flush_beat [$];
  int           reference_flush_lines [$];
  int           reference_flush_cycle [$];

  function automatic void design_completion(logic valid, logic [19:0] data);
    if (valid === 1'b1 && !$isunknown(data) && design_flush_lines.exists(data) &&
        design_flush_lines[data] > feed_durable)
      feed_durable = design_flush_lines[data];
  endfunction

  always @(posedge rx_fclk[0])
    design_completion(rx0_valid, rx0_data);

  always @(posedge rx_fclk[1])
    design_completion(rx1_valid, rx1_data);

  always @(negedge rx_fclk[0]) begin
    feed_rx0_valid = 0;
    feed_rx0_data = '0;
    if (core_rst_n === 1'b1 && phy_link_up === 1'b1 && reference_flush_beat.size() > 0 &&
        reference_flush_lines[0] <= feed_durable && core_cycle - reference_flush_cycle[0] >= {arguments.feed_delay}) begin
      feed_rx0_valid = 1;
      feed_rx0_data = reference_flush_beat.pop_front();
      void'(reference_flush_lines.pop_front());
      void'(reference_flush_cycle.pop_front());
      feed_completions++;
    end
  end

  // the link-down clears the reference's flush table
  always @(negedge phy_link_up) begin
    reference_flush_beat.delete();
    reference_flush_lines.delete();
    reference_flush_cycle.delete();
  end

  function automatic bit reference_lags();
    return feed_beats.size() > 0 || reference_flush_beat.size() > 0;
  endfunction

'''.split('\n')


# Reports per queue: each copy's reports of a queue must rise (modulo 2^32) until a NEXT_SEQ write
# to that queue or a core reset, and the newest report of each queue must be equal at the end,
# unless a copy still has one in flight.
def reports_per_queue():
    lag = ' || reference_lags()' if arguments.feed else ''
    return f'''  // commit reports by queue
  logic [31:0] design_newest [int];
  logic [31:0] reference_newest [int];
  int          design_newest_cycle = -1000000;
  int          reference_newest_cycle = -1000000;
  int          report_matched = 0;
  int          report_differences = 0;
  int          report_cut = 0;
  int          design_reports = 0;
  int          reference_reports = 0;

  function automatic void report_note(bit from_design, logic [35:0] item);
    automatic int queue = int'(item[35:32]);
    if (from_design) begin
      design_reports++;
      design_newest_cycle = core_cycle;
      if (design_newest.exists(queue) && !(item[31:0] - design_newest[queue] inside {{[32'd1:32'h7fffffff]}})) begin
        differences++;
        report_differences++;
        $error("order: report of queue %0d goes from %h to %h", queue, design_newest[queue], item[31:0]);
      end
      design_newest[queue] = item[31:0];
    end else begin
      reference_reports++;
      reference_newest_cycle = core_cycle;
      if (reference_newest.exists(queue) && !(item[31:0] - reference_newest[queue] inside {{[32'd1:32'h7fffffff]}})) begin
        differences++;
        report_differences++;
        $error("order: report of queue %0d goes from %h to %h in {reference}", queue, reference_newest[queue], item[31:0]);
      end
      reference_newest[queue] = item[31:0];
    end
  endfunction

  function automatic void report_finish();
    automatic bit in_flight = design_newest_cycle > core_cycle - {arguments.window} ||
                              reference_newest_cycle > core_cycle - {arguments.window}{lag};
    for (int queue = 0; queue < 16; queue++) begin
      if (!design_newest.exists(queue) && !reference_newest.exists(queue))
        continue;
      if (design_newest.exists(queue) && reference_newest.exists(queue) &&
          design_newest[queue] === reference_newest[queue])
        report_matched++;
      else if (in_flight)
        $display("order: report of queue %0d ends at %h and %h in {reference}, one in flight", queue,
                 design_newest.exists(queue) ? design_newest[queue] : 32'hx,
                 reference_newest.exists(queue) ? reference_newest[queue] : 32'hx);
      else begin
        differences++;
        report_differences++;
        $error("order: report of queue %0d ends at %h, {reference} ends at %h", queue,
               design_newest.exists(queue) ? design_newest[queue] : 32'hx,
               reference_newest.exists(queue) ? reference_newest[queue] : 32'hx);
      end
    end
  endfunction

'''.split('\n')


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
fed = {'wc_app_valid', 'wc_app_desc', 'wc_app_data', 'rx0_data', 'rx0_valid', 'rx1_data', 'rx1_valid'}
fed = fed if arguments.feed else set()
for direction, width, name in ports:
    if name in fed:
        lines.append(f'  logic {width or ""} feed_{name};')
if fed:
    lines.append('')


def reference_net(direction, name):
    if direction == 'output':
        return 'reference_' + name
    return 'feed_' + name if name in fed else name


connections = ',\n'.join(f'    .{name} ({reference_net(direction, name)})' for direction, width, name in ports)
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

# Response data bits that the copies may set apart by design, by address. The write flag, size,
# address and hresp are still compared, and so are the other data bits.
if ahb_free:
    function = ['  function automatic logic [31:0] free_bits(logic [11:0] address);', '    case (address)']
    function += [f"      12'h{address:03x}: return 32'h{mask:08x};" for address, mask in ahb_free]
    function += ["      default: return 32'h0;", '    endcase', '  endfunction', '']
    index = lines.index('  function automatic bit same_response(logic [48:0] design_item, logic [48:0] reference_item);')
    lines[index:index] = function
    index = lines.index('    return design_item === reference_item;')
    lines[index:index + 1] = ['    if (design_item[48:32] === reference_item[48:32] && design_item[32] === 1\'b0 &&',
                              '        !design_item[48] && free_bits(design_item[44:33]) != 0)',
                              '      return (design_item[31:0] & ~free_bits(design_item[44:33])) ===',
                              '             (reference_item[31:0] & ~free_bits(design_item[44:33]));',
                              '    return design_item === reference_item;']

for name, width, what, rule in streams:
    if rule == 'per queue':
        continue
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
if arguments.feed:
    lines += feed()
if arguments.reports_per_queue:
    lines += reports_per_queue()
if arguments.lines:
    lines += line_frames()
lines += ['  always @(posedge core_clk) begin', '    #0.05;']
if arguments.lines:
    lines += ['    if (core_rst_n !== 1\'b1)', '      core_reset_seen();', '    else begin']
    for copy, prefix in (('design', ''), ('reference', 'reference_')):
        beat = ', '.join(f'{prefix}tx{lane}_data' for lane in (3, 2, 1, 0))
        lines += ['      if (phy_link_up !== 1\'b1)',
                  f'        {copy}_frame_beat = 0;',
                  f'      else if ({prefix}tx0_valid === 1\'b1)',
                  f'        {copy}_beat({{{beat}}});',
                  '      else',
                  f'        {copy}_frame_beat = 0;']
    lines.append('    end')
else:
    for lane in range(4):
        lines += [f'    if (tx{lane}_valid === 1\'b1)',
                  f'      tx{lane}_take(1, tx{lane}_data);',
                  f'    if (reference_tx{lane}_valid === 1\'b1)',
                  f'      tx{lane}_take(0, reference_tx{lane}_data);']
take = 'report_note' if arguments.reports_per_queue else 'report_take'
lines += ['    if (wc_commit_valid === 1\'b1)',
          f'      {take}(1, {{wc_commit_queue, wc_commit_seq}});',
          '    if (reference_wc_commit_valid === 1\'b1)',
          f'      {take}(0, {{reference_wc_commit_queue, reference_wc_commit_seq}});',
          '  end',
          '']

# edits of the port text below for --feed, --reports-per-queue and --lines
OLD_APPEND = '''  always @(posedge core_clk) begin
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
'''
NEW_APPEND = '''  int append_cut = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      design_beats_left = 0;
      reference_beats_left = 0;
      append_cut += design_append.size() + reference_append.size();
      design_append.delete();
      reference_append.delete();
      design_append_cycle.delete();
      reference_append_cycle.delete();
    end else begin
      if (wc_app_valid === 1'b1 && wc_app_ready === 1'b1)
        append_take(1, append_item(design_beats_left, wc_app_desc, wc_app_data));
      if (feed_wc_app_valid === 1'b1 && reference_wc_app_ready === 1'b1)
        append_take(0, append_item(reference_beats_left, feed_wc_app_desc, feed_wc_app_data));
    end
  end
'''
OLD_ITEM = '''  function automatic logic [192:0] append_item(inout int beats_left);
    automatic bit first = beats_left == 0;
    automatic int length = int'(wc_app_desc[12:0]);
    if (first)
      beats_left = (length == 0) ? 1 : (length + 15) / 16;
    beats_left--;
    return {first, first ? wc_app_desc : 64'd0, wc_app_data};
  endfunction
'''
NEW_ITEM = '''  function automatic logic [192:0] append_item(inout int beats_left, input logic [63:0] desc, input logic [127:0] data);
    automatic bit first = beats_left == 0;
    automatic int length = int'(desc[12:0]);
    if (first)
      beats_left = (length == 0) ? 1 : (length + 15) / 16;
    beats_left--;
    return {first, first ? desc : 64'd0, data};
  endfunction
'''
OLD_PHASE = '''      design_phase = {ahb_hwrite, ahb_hsize, ahb_haddr};
'''
NEXT_SEQ_WRITE = '''      if (ahb_hwrite === 1'b1 && ahb_haddr >= 12'h100 && ahb_haddr[4:0] == 5'h08) begin
        design_newest.delete(int'((ahb_haddr - 12'h100) >> 5));
        reference_newest.delete(int'((ahb_haddr - 12'h100) >> 5));
      end
'''
NEXT_LINE_SEQ_WRITE = '''      if (ahb_hwrite === 1'b1 && ahb_haddr >= 12'h100 && ahb_haddr[4:0] == 5'h0c) begin
        design_next_line.delete(int'((ahb_haddr - 12'h100) >> 5));
        reference_next_line.delete(int'((ahb_haddr - 12'h100) >> 5));
      end
'''

ports_text = '''  // append framing, each copy by its own count of beats from the descriptor's length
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
'''.replace('REFERENCE', reference)
if arguments.feed:
    ports_text = ports_text.replace(OLD_APPEND, NEW_APPEND).replace(OLD_ITEM, NEW_ITEM)
if arguments.reports_per_queue:
    ports_text = ports_text.replace(OLD_PHASE, OLD_PHASE + NEXT_SEQ_WRITE)
if arguments.lines:
    ports_text = ports_text.replace(OLD_PHASE, OLD_PHASE + NEXT_LINE_SEQ_WRITE)
lines += ports_text.split('\n')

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
    elif rule == 'equal' and arguments.feed:
        lines.append(f'    {name}_in_flight = reference_{name}.size() == 0 && reference_lags();')
    elif rule == 'data phase':
        lines += [f'    {name}_in_flight = design_{name}.size() + reference_{name}.size() == 1 &&',
                  f'                       (design_{name}.size() == 1 ? reference_busy : design_busy);']
    if rule == 'per queue':
        lines.append(f'    {name}_finish();')
    else:
        lines.append(f'    finish("{name}", design_{name}.size(), reference_{name}.size(), {name}_in_flight);')
if arguments.lines:
    lines += ['    line_matched = line_headers;',
              '    $display("order: lines %0d and %0d in %s, repeats %0d and %0d, flushes %0d and %0d, %0d headers and %0d payload bytes compared, %0d bytes cut by a core reset",',
              f'             design_lines, reference_lines, "{reference}", design_repeats, reference_repeats, design_flushes,',
              '             reference_flushes, line_headers, line_bytes, line_cut);']
if arguments.reports_per_queue:
    lines += ['    $display("order: reports %0d and %0d in %s, queues cut by a core reset %0d",',
              f'             design_reports, reference_reports, "{reference}", report_cut);']
if arguments.feed:
    lines += ['    $display("order: %0d completions given to %s, %0d append beats still queued for it, %0d cut by a core reset",',
              f'             feed_completions, "{reference}", feed_beats.size(), append_cut);']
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
