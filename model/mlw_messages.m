-- Reduced sizes: 2 queues, a retain ring of 4 lines with 3-bit positions,
-- 2 flush table entries with 2-bit tags, 2-bit epochs, a flush after every
-- 2 lines and a batch-end FIFO of 2. Append and line sequences do not wrap
-- here (each queue makes at most 2 appends per life of the block), so
-- later_of is a plain maximum. A completion is taken whole in one step,
-- walk included, so the walk is never cut by a link down here and both
-- lanes are one unordered set. The commit pipeline model has the cycles.

const
  QUEUES: 2;
  RING: 4;
  POSITIONS: 8;
  ENTRIES: 2;
  TAGS: 4;
  SERIALS: 8;
  EPOCHS: 4;
  EVERY: 2;
  FIFO_DEPTH: 2;
  APPENDS: 2;
  LINES: 4;
  TX_DEPTH: 2;
  RX_DEPTH: 2;
  DOWNS: 2;
  RESETS: 1;

type
  queue_t: 0..QUEUES-1;
  index_t: 0..RING-1;
  position_t: 0..POSITIONS-1;
  entry_t: 0..ENTRIES-1;
  tag_t: 0..TAGS-1;
  serial_t: 0..SERIALS-1;
  epoch_t: 0..EPOCHS-1;
  append_t: 0..APPENDS-1;
  next_append_t: 0..APPENDS;
  committed_t: -1..APPENDS-1;
  line_t: 0..LINES-1;
  line_count_t: 0..LINES;
  life_t: 0..DOWNS+RESETS;
  tx_slot_t: 0..TX_DEPTH-1;
  tx_count_t: 0..TX_DEPTH;
  rx_slot_t: 0..RX_DEPTH-1;
  count_t: 0..EVERY;
  fifo_slot_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;

  due_t: enum { NO_FLUSH, FLUSH_AFTER_LINE, FLUSH_AFTER_REPLAY };
  kind_t: enum { LINE, FLUSH };

  -- serial, life and old are checker bookkeeping, not sent on the link
  message_t: record
    kind: kind_t;
    queue: queue_t;
    line: line_t;
    tag: tag_t;
    epoch: epoch_t;
    serial: serial_t;
    life: life_t;
    old: boolean;
  end;

  completion_t: record
    tag: tag_t;
    epoch: epoch_t;
    serial: serial_t;
    life: life_t;
    old: boolean;
  end;

  retain_tag_t: record
    queue: queue_t;
    line: line_t;
    batch_end: boolean;
    append: append_t;
  end;

  flush_entry_t: record
    pointer: position_t;
    has_batch: boolean;
    queue: queue_t;
    append: append_t;
    epoch: epoch_t;
  end;

  pending_t: record
    valid: boolean;
    append: append_t;
    position: position_t;
  end;

  batch_t: record
    position: position_t;
    queue: queue_t;
    append: append_t;
  end;

  sent_batch_t: record
    valid: boolean;
    queue: queue_t;
    append: append_t;
  end;

var
  -- block
  enabled: boolean;
  link_up: boolean;
  guard_over: boolean;
  epoch: epoch_t;
  retain: array [index_t] of retain_tag_t;
  retain_head: position_t;
  retain_tail: position_t;
  send: position_t;
  replaying: boolean;
  replay_end: position_t;
  due: due_t;
  lines_since_flush: count_t;
  fifo: array [fifo_slot_t] of batch_t;
  fifo_count: fifo_count_t;
  carry: sent_batch_t;
  flush_head: serial_t;
  flush_tail: serial_t;
  table: array [entry_t] of flush_entry_t;
  pending: array [queue_t] of pending_t;
  committed: array [queue_t] of committed_t;
  next_append: array [queue_t] of next_append_t;
  next_line: array [queue_t] of line_count_t;

  -- link
  tx: array [tx_slot_t] of message_t;
  tx_count: tx_count_t;
  rx: array [rx_slot_t] of completion_t;

  -- partner
  held: array [queue_t] of line_count_t;

  -- write cache and checker bookkeeping
  reported: array [queue_t] of committed_t;
  last_sent: sent_batch_t;
  last_batch: array [queue_t] of committed_t;
  append_line: array [queue_t] of array [append_t] of line_t;
  life: life_t;
  downs: 0..DOWNS;
  resets: 0..RESETS;

-- modular helpers

function distance(start: position_t; finish: position_t): position_t;
begin
  return (finish - start + POSITIONS) % POSITIONS;
end;

function serial_distance(start: serial_t; finish: serial_t): serial_t;
begin
  return (finish - start + SERIALS) % SERIALS;
end;

function table_full(): boolean;
begin
  return serial_distance(flush_head, flush_tail) = ENTRIES;
end;

function ring_full(): boolean;
begin
  return distance(retain_head, retain_tail) = RING;
end;

function old_in_flight(): boolean;
begin
  return (exists i: tx_slot_t do i < tx_count & tx[i].old endexists)
       | (exists i: rx_slot_t do !isundefined(rx[i].tag) & rx[i].old endexists);
end;

procedure push(message: message_t);
begin
  assert tx_count < TX_DEPTH "link queue overflow";
  tx[tx_count] := message;
  tx_count := tx_count + 1;
end;

procedure pop();
begin
  for i: tx_slot_t do
    if i + 1 < tx_count then
      tx[i] := tx[i + 1];
    endif;
  endfor;
  tx_count := tx_count - 1;
  undefine tx[tx_count];
end;

procedure fifo_pop();
begin
  for i: fifo_slot_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure clear_sent(var sent: sent_batch_t);
begin
  sent.valid := false;
  undefine sent.queue;
  undefine sent.append;
end;

procedure commit(queue: queue_t; append: append_t);
begin
  if append > committed[queue] then
    assert append < next_append[queue] "commit of an append not yet made";
    assert append > reported[queue] "commit report out of order";
    committed[queue] := append;
    reported[queue] := append;
  endif;
end;

procedure clear_table();
begin
  flush_head := flush_tail;
  undefine table;
end;

-- write cache appends, packer closes the line, framer drains it

ruleset queue: queue_t; batch_end: boolean do
  rule "append and drain"
    enabled & next_append[queue] < APPENDS & !ring_full()
    & (!batch_end | fifo_count < FIFO_DEPTH)
  ==>
  var append: append_t;
  begin
    append := next_append[queue];
    retain[retain_tail % RING].queue := queue;
    retain[retain_tail % RING].line := next_line[queue];
    retain[retain_tail % RING].batch_end := batch_end;
    retain[retain_tail % RING].append := append;
    append_line[queue][append] := next_line[queue];
    if batch_end then
      pending[queue].valid := true;
      pending[queue].append := append;
      pending[queue].position := retain_tail;
      last_batch[queue] := append;
      fifo[fifo_count].position := retain_tail;
      fifo[fifo_count].queue := queue;
      fifo[fifo_count].append := append;
      fifo_count := fifo_count + 1;
    endif;
    next_append[queue] := append + 1;
    next_line[queue] := next_line[queue] + 1;
    retain_tail := (retain_tail + 1) % POSITIONS;
  end;
endruleset;

-- framer sends a line, first time or replay

-- A flush owed while flushes are not allowed (post-reset guard) lets lines
-- go on, and the owed flush then carries the latest batch end sent.
rule "send line"
  link_up & (due = NO_FLUSH | !guard_over) & tx_count < TX_DEPTH
  & send != (replaying ? replay_end : retain_tail)
==>
var message: message_t;
var line: retain_tag_t;
var sent_batch: boolean;
begin
  line := retain[send % RING];
  sent_batch := fifo_count > 0 & fifo[0].position = send;
  assert replaying | (line.batch_end = sent_batch) "batch end sent first time is not at the fifo head";
  if sent_batch then
    if !replaying then
      carry.valid := true;
      carry.queue := fifo[0].queue;
      carry.append := fifo[0].append;
      last_sent.valid := true;
      last_sent.queue := line.queue;
      last_sent.append := line.append;
    endif;
    fifo_pop();
  endif;

  undefine message;
  message.kind := LINE;
  message.queue := line.queue;
  message.line := line.line;
  message.old := false;
  push(message);
  send := (send + 1) % POSITIONS;

  if replaying then
    if send = replay_end then
      replaying := false;
      undefine replay_end;
      due := FLUSH_AFTER_REPLAY;
    endif;
  elsif line.batch_end then
    due := FLUSH_AFTER_LINE;
  elsif due = NO_FLUSH then
    lines_since_flush := lines_since_flush + 1;
    if lines_since_flush = EVERY then
      due := FLUSH_AFTER_LINE;
    endif;
  endif;
end;

-- Assumption: a completion returns within 4096 flushes of its own flush
-- while the link stays up, as the specification states for the partner (the
-- tags are 12-bit flush serials). Here that bound is TAGS flushes, so a tag
-- is not reused while a flush or completion of this link life with that tag
-- is in flight. Without it a late completion is taken for the newer flush
-- with the same tag and frees lines the partner does not hold.
function tag_in_flight(tag: tag_t): boolean;
begin
  return (exists i: tx_slot_t do
            i < tx_count & tx[i].kind = FLUSH & tx[i].life = life & tx[i].tag = tag endexists)
       | (exists i: rx_slot_t do
            !isundefined(rx[i].tag) & rx[i].life = life & rx[i].tag = tag endexists);
end;

-- framer sends a flush, commit tracker allocates its entry

rule "send flush"
  link_up & guard_over & due != NO_FLUSH & !table_full() & tx_count < TX_DEPTH
  & !tag_in_flight(flush_tail % TAGS)
==>
var message: message_t;
var entry: entry_t;
begin
  entry := flush_tail % ENTRIES;
  table[entry].pointer := send;
  table[entry].epoch := epoch;
  table[entry].has_batch := carry.valid;
  if carry.valid then
    table[entry].queue := carry.queue;
    table[entry].append := carry.append;
  endif;
  assert table[entry].has_batch = last_sent.valid
         & (last_sent.valid -> table[entry].queue = last_sent.queue & table[entry].append = last_sent.append)
         "flush does not carry the batch end sent before it";
  clear_sent(carry);
  clear_sent(last_sent);

  undefine message;
  message.kind := FLUSH;
  message.tag := flush_tail % TAGS;
  message.epoch := epoch;
  message.serial := flush_tail;
  message.life := life;
  message.old := false;
  push(message);

  flush_tail := (flush_tail + 1) % SERIALS;
  due := NO_FLUSH;
  lines_since_flush := 0;
end;

-- partner takes the oldest beat off the link

rule "partner receives line"
  tx_count > 0 & tx[0].kind = LINE
==>
var message: message_t;
begin
  message := tx[0];
  assert message.line <= held[message.queue] "line arrives ahead of an earlier line of its queue";
  if message.line = held[message.queue] then
    held[message.queue] := held[message.queue] + 1;
  endif;
  pop();
end;

ruleset slot: rx_slot_t do
  rule "partner answers flush"
    tx_count > 0 & tx[0].kind = FLUSH & isundefined(rx[slot].tag)
    & forall i: rx_slot_t do i < slot -> !isundefined(rx[i].tag) endforall
  ==>
  var message: message_t;
  begin
    message := tx[0];
    rx[slot].tag := message.tag;
    rx[slot].epoch := message.epoch;
    rx[slot].serial := message.serial;
    rx[slot].life := message.life;
    rx[slot].old := message.old;
    pop();
  end;
endruleset;

-- completion reaches the commit tracker, either lane, any order

ruleset slot: rx_slot_t do
  rule "completion"
    !isundefined(rx[slot].tag)
  ==>
  var completion: completion_t;
  var offset: tag_t;
  var serial: serial_t;
  var entry: flush_entry_t;
  var old_head: position_t;
  var position: position_t;
  var index: index_t;
  var old_flush_head: serial_t;
  var superseded: flush_entry_t;
  begin
    completion := rx[slot];
    undefine rx[slot];

    offset := (completion.tag - (flush_head % TAGS) + TAGS) % TAGS;
    if link_up & guard_over & completion.epoch = epoch
       & offset < serial_distance(flush_head, flush_tail) then
      serial := (flush_head + offset) % SERIALS;
      entry := table[serial % ENTRIES];
      old_head := retain_head;

      -- release retained lines
      assert distance(old_head, entry.pointer) <= distance(old_head, send) "retain head moves outside the sent lines";
      position := old_head;
      while position != entry.pointer do
        index := position % RING;
        assert retain[index].line < held[retain[index].queue] "retained line freed before the partner holds it";
        undefine retain[index];
        position := (position + 1) % POSITIONS;
      endwhile;
      retain_head := entry.pointer;

      assert completion.serial = serial & completion.life = life & !completion.old "completion accepted for another flush";

      -- supersede older flushes
      old_flush_head := flush_head;
      flush_head := (serial + 1) % SERIALS;

      -- own queue, then sweep
      if entry.has_batch then
        commit(entry.queue, entry.append);
      endif;
      for queue: queue_t do
        if pending[queue].valid
           & distance(old_head, pending[queue].position) < distance(old_head, entry.pointer) then
          commit(queue, pending[queue].append);
          pending[queue].valid := false;
          undefine pending[queue].append;
          undefine pending[queue].position;
        endif;
      endfor;

      -- walk the superseded entries
      for k: serial_t do
        if serial_distance(old_flush_head, k) < offset then
          superseded := table[k % ENTRIES];
          if superseded.has_batch then
            commit(superseded.queue, superseded.append);
          endif;
        endif;
      endfor;

      -- every batch end carried up to t is committed
      for k: serial_t do
        if serial_distance(old_flush_head, k) <= offset then
          superseded := table[k % ENTRIES];
          assert !superseded.has_batch | superseded.append <= committed[superseded.queue] "retired batch end left uncommitted";
          undefine table[k % ENTRIES];
        endif;
      endfor;
    endif;
  end;
endruleset;

-- link down, retrain and loss

rule "link down"
  link_up & downs < DOWNS
==>
begin
  link_up := false;
  clear_table();
  epoch := (epoch + 1) % EPOCHS;
  due := NO_FLUSH;
  replaying := false;
  undefine replay_end;
  clear_sent(carry);
  clear_sent(last_sent);
  downs := downs + 1;
  life := life + 1;
end;

rule "beat lost on link down"
  !link_up & tx_count > 0
==>
begin
  tx_count := tx_count - 1;
  undefine tx[tx_count];
end;

rule "link up"
  !link_up
==>
begin
  link_up := true;
  send := retain_head;
  lines_since_flush := 0;
  if retain_head = retain_tail then
    due := FLUSH_AFTER_REPLAY;
  else
    replaying := true;
    replay_end := retain_tail;
  endif;
end;

-- core reset alone: block cleared, link and partner kept

rule "core reset"
  resets < RESETS
==>
begin
  enabled := false;
  guard_over := false;
  epoch := 0;
  undefine retain;
  retain_head := 0;
  retain_tail := 0;
  send := 0;
  replaying := false;
  undefine replay_end;
  due := NO_FLUSH;
  lines_since_flush := 0;
  undefine fifo;
  fifo_count := 0;
  clear_sent(carry);
  clear_sent(last_sent);
  flush_head := 0;
  flush_tail := 0;
  undefine table;
  for queue: queue_t do
    pending[queue].valid := false;
    undefine pending[queue].append;
    undefine pending[queue].position;
    committed[queue] := -1;
    next_append[queue] := 0;
    next_line[queue] := 0;
    last_batch[queue] := reported[queue];
    for append: append_t do
      if append > reported[queue] then
        undefine append_line[queue][append];
      endif;
    endfor;
  endfor;

  for i: tx_slot_t do
    if i < tx_count then
      tx[i].old := true;
    endif;
  endfor;
  for i: rx_slot_t do
    if !isundefined(rx[i].tag) then
      rx[i].old := true;
    endif;
  endfor;
  resets := resets + 1;
  life := life + 1;
end;

-- The guard stands for 4096 cycles of link up in a row, longer than any
-- flight, so it can only end once every beat from before the reset is gone.
rule "guard ends"
  !guard_over & link_up & !old_in_flight()
==>
begin
  guard_over := true;
end;

-- Software recovery once no beat from before the reset is in flight, which
-- may be before the guard ends: the write cache restarts each queue after its
-- last reported append, and the next line sequence continues from the
-- partner's own count, so that no new line is taken for a duplicate.
rule "recovery"
  !enabled & !old_in_flight()
==>
begin
  for queue: queue_t do
    next_append[queue] := reported[queue] + 1;
    committed[queue] := reported[queue];
    next_line[queue] := held[queue];
  endfor;
  enabled := true;
end;

startstate
begin
  enabled := true;
  link_up := true;
  guard_over := true;
  epoch := 0;
  undefine retain;
  retain_head := 0;
  retain_tail := 0;
  send := 0;
  replaying := false;
  undefine replay_end;
  due := NO_FLUSH;
  lines_since_flush := 0;
  undefine fifo;
  fifo_count := 0;
  clear_sent(carry);
  clear_sent(last_sent);
  flush_head := 0;
  flush_tail := 0;
  undefine table;
  for queue: queue_t do
    pending[queue].valid := false;
    undefine pending[queue].append;
    undefine pending[queue].position;
    committed[queue] := -1;
    next_append[queue] := 0;
    next_line[queue] := 0;
    held[queue] := 0;
    reported[queue] := -1;
    last_batch[queue] := -1;
  endfor;
  undefine append_line;
  undefine tx;
  tx_count := 0;
  undefine rx;
  life := 0;
  downs := 0;
  resets := 0;
end;

-- ownership and order

invariant "batch-end FIFO holds unsent lines only"
  forall i: fifo_slot_t do
    i < fifo_count -> distance(send, fifo[i].position) < distance(send, retain_tail)
  endforall;

invariant "no more lines retained than the ring holds"
  distance(retain_head, send) <= distance(retain_head, retain_tail)
  & distance(retain_head, retain_tail) <= RING;

invariant "outstanding flushes fit the table"
  serial_distance(flush_head, flush_tail) <= ENTRIES;

invariant "committed append was made"
  forall queue: queue_t do reported[queue] < next_append[queue] | !enabled endforall;

-- data

invariant "committed append is held by the partner"
  forall queue: queue_t do
    forall append: append_t do
      append <= reported[queue] -> append_line[queue][append] < held[queue]
    endforall
  endforall;

-- deadlock freedom

liveness "every batch end is committed"
  link_up & forall queue: queue_t do last_batch[queue] <= reported[queue] endforall;
