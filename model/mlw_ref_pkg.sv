package mlw_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_IDS = 16;
  localparam int LINE_BYTES = 256;
  localparam int HEADER_BYTES = 32;
  localparam int MAX_LENGTH = 4096;
  localparam logic [31:0] HEADER_MAGIC = 32'h4857_4C4D;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_5701;
  localparam int GUARD_CYCLES = 4096;
  localparam int FLUSH_TABLE_ENTRIES = 64;
  localparam int RETAIN_LINES = 128;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_FABRIC_STATUS = 12'h004;
  localparam logic [11:0] REG_QUEUE_ENABLE = 12'h010;
  localparam logic [11:0] REG_LINK_STATUS = 12'h014;
  localparam logic [11:0] REG_REJECT_COUNT = 12'h018;
  localparam logic [11:0] REG_CONFIG = 12'h01C;
  localparam int QREG_RING_BASE = 0;
  localparam int QREG_RING_CONFIG = 4;
  localparam int QREG_NEXT_SEQ = 8;
  localparam int QREG_NEXT_LINE_SEQ = 12;
  localparam int QREG_COMMITTED_SEQ = 16;

  // beat types
  localparam logic [3:0] BEAT_LINE = 4'h1;
  localparam logic [3:0] BEAT_FLUSH = 4'h2;

  typedef struct {
    logic [31:0] seq;
    longint      end_offset;
    bit          batch_end;
  } append_record_t;

  typedef struct {
    longint      end_offset;
    logic [31:0] seq;
  } batch_mark_t;

  typedef struct {
    bit          is_new;
    bit          batch_end;
    logic [31:0] batch_seq;
  } line_result_t;

  // model state
  int num_queues = 14;
  int error_count = 0;
  int errors_printed = 0;
  int incarnation = 0;
  int reject_count = 0;
  logic [31:0] crc_table [256];

  bit          queue_enabled [QUEUE_IDS];
  bit          early_close_allowed [QUEUE_IDS];
  bit          enable_unknown [QUEUE_IDS];
  bit          undecided [QUEUE_IDS];
  logic [63:0] undecided_desc [QUEUE_IDS];
  int unsigned undecided_key [QUEUE_IDS];
  logic [31:0] next_seq [QUEUE_IDS];
  logic [31:0] committed [QUEUE_IDS];
  logic [31:0] line_seq_base [QUEUE_IDS];
  longint      stream_base [QUEUE_IDS];
  longint      stream_total [QUEUE_IDS];
  longint      lines_held [QUEUE_IDS];
  longint      held_offset [QUEUE_IDS];
  longint      durable_offset [QUEUE_IDS];
  byte unsigned stream [QUEUE_IDS][$];
  append_record_t appends [QUEUE_IDS][$];
  batch_mark_t batch_marks [QUEUE_IDS][$];
  logic [63:0] line_digest [QUEUE_IDS][$];
  logic [31:0] last_batch_seq [QUEUE_IDS];
  longint      accepted_appends = 0;
  longint      accepted_payload = 0;

  function automatic void report_error(string text);
    error_count++;
    if (errors_printed < 40) begin
      errors_printed++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // crc32c
  function automatic void build_crc_table();
    for (int value = 0; value < 256; value++) begin
      logic [31:0] crc;
      crc = 32'(value);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      crc_table[value] = crc;
    end
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, byte unsigned data);
    return (crc >> 8) ^ crc_table[(crc[7:0] ^ data)];
  endfunction

  // payload bytes follow from a key so that stimulus needs no storage
  function automatic byte unsigned payload_byte(int unsigned key, int index);
    logic [31:0] mix;
    mix = key * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77 + 32'h1234_5677;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7:0] ^ mix[23:16];
  endfunction

  function automatic int descriptor_length(logic [63:0] desc);
    return int'(desc[12:0]);
  endfunction

  function automatic int descriptor_queue(logic [63:0] desc);
    return int'(desc[63:60]);
  endfunction

  function automatic int append_beats(logic [63:0] desc);
    int length;
    length = descriptor_length(desc);
    return (length == 0) ? 1 : (length + 15) / 16;
  endfunction

  function automatic logic [63:0] make_descriptor(int queue, int length, bit batch_end,
                                                  logic [35:0] lba, logic [7:0] volume,
                                                  logic [1:0] reserved);
    return {4'(queue), volume, lba, reserved, batch_end, 13'(length)};
  endfunction

  function automatic logic [31:0] queue_reg(int queue, int offset);
    return 32'h100 + 32'(queue * 32 + offset);
  endfunction

  // b is later than a, modulo 2^32
  function automatic bit seq_later(logic [31:0] a, logic [31:0] b);
    logic [31:0] distance;
    distance = b - a;
    return (distance != 0) && (distance < 32'h8000_0000);
  endfunction

  function automatic void init(int queues);
    num_queues = queues;
    build_crc_table();
    incarnation = 0;
    core_reset();
  endfunction

  // everything the core reset clears, and a fresh partner image
  function automatic void core_reset();
    incarnation++;
    reject_count = 0;
    for (int q = 0; q < QUEUE_IDS; q++) begin
      queue_enabled[q] = 0;
      early_close_allowed[q] = 0;
      enable_unknown[q] = 0;
      undecided[q] = 0;
      next_seq[q] = 0;
      committed[q] = 32'hFFFF_FFFF;
      line_seq_base[q] = 0;
      stream_base[q] = 0;
      stream_total[q] = 0;
      lines_held[q] = 0;
      held_offset[q] = 0;
      durable_offset[q] = 0;
      stream[q].delete();
      appends[q].delete();
      batch_marks[q].delete();
      line_digest[q].delete();
      last_batch_seq[q] = 0;
    end
  endfunction

  // append accepted at the port: returns 1 when it takes a sequence number
  function automatic bit accept_append(logic [63:0] desc, int unsigned key);
    int queue;
    int length;
    logic [31:0] crc;
    logic [31:0] seq;
    logic [255:0] header;
    append_record_t record;

    queue = descriptor_queue(desc);
    length = descriptor_length(desc);

    // enable written around the first beat, settled later from the block's registers
    if (queue < num_queues && enable_unknown[queue] && length != 0 && length <= MAX_LENGTH) begin
      if (undecided[queue])
        report_error($sformatf("two appends of queue %0d while its enable was changing", queue));
      undecided[queue] = 1;
      undecided_desc[queue] = desc;
      undecided_key[queue] = key;
      return 0;
    end

    if (queue >= num_queues || !queue_enabled[queue] || length == 0 || length > MAX_LENGTH) begin
      reject_count++;
      return 0;
    end

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      byte unsigned data;
      data = payload_byte(key, i);
      crc = crc_step(crc, data);
      stream[queue].push_back(data);
    end
    crc = ~crc;

    seq = next_seq[queue];
    next_seq[queue] = seq + 1;
    header = '0;
    header[31:0] = HEADER_MAGIC;
    header[63:32] = seq;
    header[127:64] = desc;
    header[159:128] = crc;
    for (int i = 0; i < HEADER_BYTES; i++)
      stream[queue].push_back(header[8*i +: 8]);

    stream_total[queue] += length + HEADER_BYTES;
    record.seq = seq;
    record.end_offset = stream_total[queue];
    record.batch_end = desc[13];
    appends[queue].push_back(record);
    if (desc[13]) begin
      batch_mark_t mark;
      mark.end_offset = stream_total[queue];
      mark.seq = seq;
      batch_marks[queue].push_back(mark);
      last_batch_seq[queue] = seq;
    end
    accepted_appends++;
    accepted_payload += length;
    return 1;
  endfunction

  function automatic logic [63:0] line_signature(logic [2047:0] line, int fill, bit batch_end);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < LINE_BYTES; i++)
      crc = crc_step(crc, line[8*i +: 8]);
    return {23'(fill), batch_end, 8'h00, crc};
  endfunction

  // a line frame seen by the partner
  function automatic line_result_t check_line(int queue, logic [31:0] line_seq, int fill,
                                              bit batch_end, bit replay, logic [2047:0] line);
    line_result_t result;
    logic [31:0] index32;
    longint index;
    longint line_end;
    longint available;
    bit ends_batch;

    result.is_new = 0;
    result.batch_end = 0;
    result.batch_seq = 0;
    index32 = line_seq - line_seq_base[queue];
    index = longint'(index32);

    if (index < lines_held[queue]) begin
      if (!replay)
        report_error($sformatf("queue %0d line %0h sent again without the replay flag", queue, line_seq));
      if (line_digest[queue][index] != line_signature(line, fill, batch_end))
        report_error($sformatf("queue %0d line %0h differs from its first transmission", queue, line_seq));
      return result;
    end
    if (index > lines_held[queue]) begin
      report_error($sformatf("queue %0d line sequence %0h skips ahead of %0h", queue, line_seq,
                             line_seq_base[queue] + 32'(lines_held[queue])));
      return result;
    end

    available = stream_total[queue] - stream_base[queue];
    if (fill > available) begin
      report_error($sformatf("queue %0d line %0h fill %0d but only %0d bytes were appended",
                             queue, line_seq, fill, available));
      return result;
    end

    for (int i = 0; i < LINE_BYTES; i++) begin
      byte unsigned expected;
      expected = (i < fill) ? stream[queue][i] : 8'h00;
      if (line[8*i +: 8] != expected) begin
        report_error($sformatf("queue %0d line %0h byte %0d is %02h, expected %02h (fill %0d)",
                               queue, line_seq, i, line[8*i +: 8], expected, fill));
        break;
      end
    end

    line_end = stream_base[queue] + fill;
    ends_batch = 0;
    while (batch_marks[queue].size() > 0 && batch_marks[queue][0].end_offset <= line_end) begin
      if (batch_marks[queue][0].end_offset < line_end)
        report_error($sformatf("queue %0d line %0h runs past a batch end (offset %0d, line end %0d)",
                               queue, line_seq, batch_marks[queue][0].end_offset, line_end));
      else begin
        ends_batch = 1;
        result.batch_seq = batch_marks[queue][0].seq;
      end
      void'(batch_marks[queue].pop_front());
    end

    if (batch_end != ends_batch)
      report_error($sformatf("queue %0d line %0h batch_end flag %0d, expected %0d",
                             queue, line_seq, batch_end, ends_batch));
    if (fill < LINE_BYTES && !ends_batch && !early_close_allowed[queue])
      report_error($sformatf("queue %0d line %0h closed early (fill %0d) with no batch end, timeout or disable",
                             queue, line_seq, fill));

    for (int i = 0; i < fill; i++)
      void'(stream[queue].pop_front());
    stream_base[queue] = line_end;
    held_offset[queue] = line_end;
    line_digest[queue].push_back(line_signature(line, fill, batch_end));
    lines_held[queue]++;
    result.is_new = 1;
    result.batch_end = ends_batch;
    return result;
  endfunction

  // a completion of a flush reached the block: what the partner held then is durable
  function automatic void make_durable(longint snapshot [QUEUE_IDS], int snapshot_incarnation);
    if (snapshot_incarnation != incarnation)
      return;
    for (int q = 0; q < QUEUE_IDS; q++)
      if (snapshot[q] > durable_offset[q])
        durable_offset[q] = snapshot[q];
  endfunction

  // commit report on wc_commit: safety and order
  function automatic void check_commit(int queue, logic [31:0] seq);
    bit found;
    if (queue >= num_queues) begin
      report_error($sformatf("commit report for queue %0d, beyond NUM_QUEUES", queue));
      return;
    end
    if (!seq_later(committed[queue], seq)) begin
      report_error($sformatf("queue %0d committed sequence moved from %0h to %0h, not later",
                             queue, committed[queue], seq));
      return;
    end
    found = 0;
    for (int i = 0; i < appends[queue].size(); i++)
      if (appends[queue][i].seq == seq && appends[queue][i].batch_end) begin
        found = 1;
        break;
      end
    if (!found) begin
      report_error($sformatf("queue %0d committed sequence %0h is no pending batch end", queue, seq));
      committed[queue] = seq;
      return;
    end
    while (appends[queue].size() > 0) begin
      append_record_t record;
      record = appends[queue].pop_front();
      if (record.end_offset > durable_offset[queue])
        report_error($sformatf("queue %0d commit %0h covers append %0h that is not durable (end %0d, durable %0d)",
                               queue, seq, record.seq, record.end_offset, durable_offset[queue]));
      if (record.seq == seq)
        break;
    end
    committed[queue] = seq;
  endfunction

  // outcome of an append that raced its queue's enable, read back from the block
  function automatic void resolve_append(int queue, bit accepted);
    bit enabled;
    if (!undecided[queue])
      return;
    undecided[queue] = 0;
    enable_unknown[queue] = 0;
    enabled = queue_enabled[queue];
    queue_enabled[queue] = accepted;
    void'(accept_append(undecided_desc[queue], undecided_key[queue]));
    queue_enabled[queue] = enabled;
  endfunction

  // NEXT_SEQ written while the queue is disabled
  function automatic void set_next_seq(int queue, logic [31:0] value);
    next_seq[queue] = value;
    committed[queue] = value - 1;
    appends[queue].delete();
  endfunction

  function automatic void set_next_line_seq(int queue, logic [31:0] value);
    if (stream_total[queue] != stream_base[queue])
      report_error($sformatf("bench wrote NEXT_LINE_SEQ of queue %0d with an open line", queue));
    line_seq_base[queue] = value;
    lines_held[queue] = 0;
    line_digest[queue].delete();
  endfunction

  function automatic logic [31:0] expected_line_seq(int queue);
    return line_seq_base[queue] + 32'(lines_held[queue]);
  endfunction

  // batch ends that still wait for their report
  function automatic int uncommitted_batches(int queue);
    int count;
    count = 0;
    for (int i = 0; i < appends[queue].size(); i++)
      if (appends[queue][i].batch_end)
        count++;
    return count;
  endfunction

  function automatic longint unsent_bytes(int queue);
    return stream_total[queue] - stream_base[queue];
  endfunction

endpackage
