-- Reduced sizes: 2 queues, a retain ring of 3 lines, 2 flush table entries
-- with 2-bit tags, 2-bit epochs, a flush after every 2 lines, a batch-end
-- FIFO of 1 and one link down in all. A retain position is a wrap bit and an
-- index 0 to RING-1, incremented and compared as in the RTL, so a ring size
-- that is not a power of two wraps here as the 160-line ring does.
-- Two retrains in a row, the guard, core reset and merged flushes are left
-- to the message model.
--
-- There are two start states. The first makes 4 lines in all. The second
-- drains one-line batches of queue 0 without end, and the framer sends a
-- flush after a line only once the next line has drained, so the queue's
-- pending record always holds a newer batch end than the line just sent.
-- Append sequences wrap modulo 16, and a queue that stops committing shows
-- up as an overflow of the later_of window.
--
-- Timing is that of the RTL except in three places: the table read takes one
-- cycle here (two in the RTL), an allocation writes its entry in its own
-- cycle (the next one in the RTL), and a line takes one cycle on the link
-- (fourteen in the RTL). Flushes can therefore come every other cycle, far
-- closer together than in the RTL.

const
  QUEUES: 2;
  RING: 3;
  ENTRIES: 2;
  TAGS: 4;
  SERIALS: 8;
  EPOCHS: 4;
  EVERY: 2;
  FIFO_DEPTH: 1;
  LINES: 4;
  SEQUENCES: 16;
  RX_DEPTH: 2;
  DOWNS: 1;

type
  queue_t: 0..QUEUES-1;
  index_t: 0..RING-1;
  distance_t: -RING..2*RING;

  position_t: record
    wrap: boolean;
    index: index_t;
  end;

  entry_t: 0..ENTRIES-1;
  tag_t: 0..TAGS-1;
  serial_t: 0..SERIALS-1;
  epoch_t: 0..EPOCHS-1;
  append_t: 0..SEQUENCES-1;
  life_t: 0..DOWNS;
  rx_slot_t: 0..RX_DEPTH-1;
  count_t: 0..EVERY;
  fifo_slot_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;

  flags_t: array [queue_t] of boolean;

  due_t: enum { NO_FLUSH, FLUSH_AFTER_LINE, FLUSH_AFTER_REPLAY };

  flush_entry_t: record
    pointer: position_t;
    has_batch: boolean;
    queue: queue_t;
    append: append_t;
    epoch: epoch_t;
  end;

  -- serial and life are checker bookkeeping
  completion_t: record
    tag: tag_t;
    epoch: epoch_t;
    serial: serial_t;
    life: life_t;
  end;

  retain_tag_t: record
    queue: queue_t;
    batch_end: boolean;
    append: append_t;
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
  -- mlw_commit registers and table
  link_up: boolean;
  epoch: epoch_t;
  flush_head: serial_t;
  flush_tail: serial_t;
  table: array [entry_t] of flush_entry_t;
  candidate_valid: boolean;
  candidate: completion_t;
  engine_serial: serial_t;
  walk_active: boolean;
  walk_serial: serial_t;
  data_valid: boolean;
  data_own: boolean;
  data_serial: serial_t;
  data: flush_entry_t;
  retain_head: position_t;
  pending: array [queue_t] of pending_t;
  committed: array [queue_t] of append_t;
  own_report: boolean;
  own_queue: queue_t;
  sweep_report: flags_t;
  walk_report: flags_t;
  round_robin: queue_t;

  -- framer
  retain: array [index_t] of retain_tag_t;
  retain_tail: position_t;
  send: position_t;
  replaying: boolean;
  replay_end: position_t;
  due: due_t;
  lines_since_flush: count_t;
  fifo: array [fifo_slot_t] of batch_t;
  fifo_count: fifo_count_t;
  carry: sent_batch_t;
  next_append: array [queue_t] of append_t;
  lines: 0..LINES;
  steady: boolean;

  -- link, partner and checker bookkeeping
  phy_link_up: boolean;
  rx: array [rx_slot_t] of completion_t;
  durable: array [index_t] of boolean;
  in_flight: array [index_t] of boolean;
  allocated: array [entry_t] of flush_entry_t;
  entry_life: array [entry_t] of life_t;
  entry_serial: array [entry_t] of serial_t;
  last_sent: sent_batch_t;
  retired: array [queue_t] of sent_batch_t;
  reported: array [queue_t] of append_t;
  last_batch: array [queue_t] of sent_batch_t;
  first_sent: sent_batch_t;
  life: life_t;
  downs: 0..DOWNS;

function increment(position: position_t): position_t;
var next: position_t;
begin
  if position.index = RING - 1 then
    next.wrap := !position.wrap;
    next.index := 0;
  else
    next.wrap := position.wrap;
    next.index := position.index + 1;
  endif;
  return next;
end;

-- d(a, b) is only defined with a at most RING lines after b, and the RTL
-- relies on that, so any other use is an error here.
function d(a: position_t; b: position_t): distance_t;
var distance: distance_t;
begin
  distance := a.index - b.index + (a.wrap != b.wrap ? RING : 0);
  assert 0 <= distance & distance <= RING "ring distance outside 0 to RING";
  return distance;
end;

-- The drain's room is formed without d(), as the ring not being full, and
-- an invariant holds it equal to d(drain position, head) < RING.
function not_full(tail: position_t; head: position_t): boolean;
begin
  return tail.index != head.index | tail.wrap = head.wrap;
end;

-- checker arithmetic, kept apart from d() so that a wrong d() shows up
function span(start: position_t; finish: position_t): 0..2*RING-1;
begin
  return (finish.index + (finish.wrap ? RING : 0) + 2 * RING
          - start.index - (start.wrap ? RING : 0)) % (2 * RING);
end;

function retained_lines(): 0..RING;
var count: 0..RING;
begin
  count := 0;
  for i: index_t do
    if !isundefined(retain[i].queue) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function serial_distance(start: serial_t; finish: serial_t): serial_t;
begin
  return (finish + SERIALS - start) % SERIALS;
end;

-- Assumption: a completion returns within 4096 flushes of its own flush
-- while the link stays up, as the specification states for the partner (the
-- tags are 12-bit flush serials). Here that bound is TAGS flushes, so a tag
-- is not reused while a completion of this link life with that tag is in
-- flight.
function tag_in_flight(tag: tag_t): boolean;
begin
  return exists i: rx_slot_t do
           !isundefined(rx[i].tag) & rx[i].life = life & rx[i].tag = tag
         endexists;
end;

function same_entry(a: flush_entry_t; b: flush_entry_t): boolean;
begin
  return a.pointer = b.pointer & a.epoch = b.epoch & a.has_batch = b.has_batch
         & (a.has_batch -> a.queue = b.queue & a.append = b.append);
end;

-- b is newer than a within the window of outstanding serials
function newer(b: tag_t; a: tag_t): boolean;
begin
  return b != a & (b + TAGS - a) % TAGS < TAGS / 2;
end;

function in_window(tag: tag_t): boolean;
begin
  return (tag + TAGS - flush_head % TAGS) % TAGS < serial_distance(flush_head, flush_tail);
end;

-- later_of on append sequences, modulo SEQUENCES
function later(b: append_t; a: append_t): boolean;
begin
  return b != a & (b + SEQUENCES - a) % SEQUENCES < SEQUENCES / 2;
end;

procedure clear_sent(var sent: sent_batch_t);
begin
  sent.valid := false;
  undefine sent.queue;
  undefine sent.append;
end;

procedure commit(queue: queue_t; append: append_t; var report: flags_t);
begin
  if later(append, committed[queue]) then
    assert later(next_append[queue], append) "commit of an append not yet made";
    committed[queue] := append;
    report[queue] := true;
  endif;
end;

-- One rule firing is one core clock edge. drain picks a closing line
-- (0 none, else queue and batch end), action is the framer's beat (0 idle,
-- 1 line, 2 flush), pop a mask of the lane FIFOs holding a completion this
-- cycle, and lose a mask of completions lost if the link falls in this cycle.
ruleset drain: 0..2*QUEUES; action: 0..2; pop: 0..3; toggle: boolean; lose: 0..3 do
  rule "cycle"
    (drain = 0 | (not_full(retain_tail, retain_head) & (steady | lines < LINES)
                  & ((drain - 1) % 2 = 0 | fifo_count < FIFO_DEPTH)
                  & (!steady | drain = 2)))
    & (action != 1 | (link_up & phy_link_up & due = NO_FLUSH & send != (replaying ? replay_end : retain_tail)))
    & (action != 2 | (link_up & due != NO_FLUSH & (!steady | due = FLUSH_AFTER_REPLAY | send != retain_tail)
                      & serial_distance(flush_head, flush_tail) < ENTRIES
                      & exists i: rx_slot_t do isundefined(rx[i].tag) endexists
                      & !tag_in_flight(flush_tail % TAGS)))
    & (forall i: rx_slot_t do ((pop / (i + 1)) % 2 = 1) -> !isundefined(rx[i].tag) endforall)
    & (lose = 0 | (toggle & phy_link_up))
    & (!toggle | !phy_link_up | downs < DOWNS)
  ==>
  var allocate: boolean;
  var falls: boolean;
  var running: boolean;
  var take: boolean;
  var walk_read: boolean;
  var accept: boolean;
  var reference_valid: boolean;
  var reference: tag_t;
  var keep: boolean;
  var kept_valid: boolean;
  var kept: completion_t;
  var completion: completion_t;
  var entry: flush_entry_t;
  var old_head: position_t;
  var advance: distance_t;
  var position: position_t;
  var new_entry: flush_entry_t;
  var line: retain_tag_t;
  var sent_batch: boolean;
  var drained: retain_tag_t;
  var drain_queue: queue_t;
  var report_queue: queue_t;
  var found: boolean;
  var next_data_valid: boolean;
  var next_data_own: boolean;
  var next_data_serial: serial_t;
  var next_data: flush_entry_t;
  begin
    allocate := action = 2;
    falls := link_up & !phy_link_up;
    running := link_up & !falls;

    -- report, own queue first, then the sweep, then the walk
    if own_report then
      assert later(committed[own_queue], reported[own_queue]) "report does not advance";
      reported[own_queue] := committed[own_queue];
      sweep_report[own_queue] := false;
      walk_report[own_queue] := false;
      own_report := false;
    else
      found := false;
      for k: queue_t do
        report_queue := (round_robin + k) % QUEUES;
        if !found & sweep_report[report_queue] then
          found := true;
          assert later(committed[report_queue], reported[report_queue]) "report does not advance";
          reported[report_queue] := committed[report_queue];
          sweep_report[report_queue] := false;
          walk_report[report_queue] := false;
          round_robin := (report_queue + 1) % QUEUES;
        endif;
      endfor;
      for k: queue_t do
        report_queue := (round_robin + k) % QUEUES;
        if !found & walk_report[report_queue] then
          found := true;
          assert later(committed[report_queue], reported[report_queue]) "report does not advance";
          reported[report_queue] := committed[report_queue];
          walk_report[report_queue] := false;
          round_robin := (report_queue + 1) % QUEUES;
        endif;
      endfor;
    endif;

    -- pop both lanes, keep the newest completion in the window
    reference_valid := candidate_valid | data_valid & data_own;
    reference := 0;
    if candidate_valid then
      reference := candidate.tag;
    elsif data_valid & data_own then
      reference := data_serial % TAGS;
    endif;
    kept_valid := false;
    undefine kept;
    for i: rx_slot_t do
      if (pop / (i + 1)) % 2 = 1 then
        completion := rx[i];
        undefine rx[i];
        keep := running & completion.epoch = epoch & in_window(completion.tag)
                & (!reference_valid | newer(completion.tag, reference))
                & (!kept_valid | newer(completion.tag, kept.tag));
        if keep then
          kept_valid := true;
          kept := completion;
        endif;
      endif;
    endfor;

    -- engine control, a table write wins the single port
    take := candidate_valid & !walk_active & !(data_valid & data_own) & !allocate & running;
    walk_read := walk_active & !take & !allocate & running;
    next_data_valid := false;
    undefine next_data_own;
    undefine next_data_serial;
    undefine next_data;
    if take then
      assert in_window(candidate.tag) "candidate outside the window";
      next_data_valid := true;
      next_data_own := true;
      next_data_serial := (flush_head + (candidate.tag + TAGS - flush_head % TAGS) % TAGS) % SERIALS;
      assert candidate.serial = next_data_serial & candidate.life = life "completion accepted for another flush";
      next_data := table[candidate.tag % ENTRIES];
      engine_serial := next_data_serial;
      walk_serial := flush_head;
      walk_active := flush_head != next_data_serial;
    elsif walk_read then
      next_data_valid := true;
      next_data_own := false;
      next_data_serial := walk_serial;
      next_data := table[walk_serial % ENTRIES];
      walk_serial := (walk_serial + 1) % SERIALS;
      walk_active := walk_serial != engine_serial;
    endif;

    -- update stage, own entry
    old_head := retain_head;
    accept := data_valid & data_own & running;
    if accept then
      entry := data;
      assert serial_distance(flush_head, data_serial) < serial_distance(flush_head, flush_tail) "accepted flush outside the window";
      assert same_entry(entry, allocated[data_serial % ENTRIES]) & entry_life[data_serial % ENTRIES] = life
             & entry_serial[data_serial % ENTRIES] = data_serial "table entry read is not the one allocated";
      assert span(old_head, entry.pointer) <= span(old_head, send) "retain head moves outside the sent lines";

      -- batch ends the walk must commit, checked when the engine goes idle
      for k: serial_t do
        if serial_distance(flush_head, k) <= serial_distance(flush_head, data_serial)
           & allocated[k % ENTRIES].has_batch then
          if !retired[allocated[k % ENTRIES].queue].valid
             | later(allocated[k % ENTRIES].append, retired[allocated[k % ENTRIES].queue].append) then
            retired[allocated[k % ENTRIES].queue].valid := true;
            retired[allocated[k % ENTRIES].queue].append := allocated[k % ENTRIES].append;
          endif;
        endif;
      endfor;

      advance := d(entry.pointer, old_head);
      position := old_head;
      while position != entry.pointer do
        assert durable[position.index] "retained line freed before the partner holds it";
        undefine retain[position.index];
        durable[position.index] := false;
        in_flight[position.index] := false;
        position := increment(position);
      endwhile;
      retain_head := entry.pointer;
      flush_head := (data_serial + 1) % SERIALS;

      if entry.has_batch & later(entry.append, committed[entry.queue]) then
        committed[entry.queue] := entry.append;
        own_report := true;
        own_queue := entry.queue;
      endif;
      for queue: queue_t do
        if pending[queue].valid
           & d(pending[queue].position, old_head) < advance then
          commit(queue, pending[queue].append, sweep_report);
          pending[queue].valid := false;
          undefine pending[queue].append;
          undefine pending[queue].position;
        endif;
      endfor;
      if own_report then
        sweep_report[own_queue] := false;
      endif;
    endif;

    -- update stage, superseded entry of the walk
    if data_valid & !data_own & running then
      assert same_entry(data, allocated[data_serial % ENTRIES]) & entry_life[data_serial % ENTRIES] = life
             & entry_serial[data_serial % ENTRIES] = data_serial "walk read an entry overwritten by a newer flush";
      if data.has_batch then
        commit(data.queue, data.append, walk_report);
      endif;
    endif;

    data_valid := next_data_valid & running;
    if data_valid then
      data_own := next_data_own;
      data_serial := next_data_serial;
      data := next_data;
    else
      undefine data_own;
      undefine data_serial;
      undefine data;
    endif;

    if !walk_active then
      undefine engine_serial;
      undefine walk_serial;
    endif;
    if !data_valid & !walk_active & running then
      for queue: queue_t do
        assert !retired[queue].valid | !later(retired[queue].append, committed[queue]) "retired batch end left uncommitted";
        clear_sent(retired[queue]);
      endfor;
    endif;

    if kept_valid then
      candidate_valid := true;
      candidate := kept;
    elsif take then
      candidate_valid := false;
      undefine candidate;
    endif;

    -- flush allocation
    if allocate then
      undefine new_entry;
      new_entry.pointer := send;
      new_entry.epoch := epoch;
      new_entry.has_batch := carry.valid;
      if carry.valid then
        new_entry.queue := carry.queue;
        new_entry.append := carry.append;
      endif;
      assert new_entry.has_batch = last_sent.valid
             & (last_sent.valid -> new_entry.queue = last_sent.queue & new_entry.append = last_sent.append)
             "flush does not carry the batch end sent before it";

      found := false;
      for i: rx_slot_t do
        if !found & isundefined(rx[i].tag) then
          found := true;
          rx[i].tag := flush_tail % TAGS;
          rx[i].epoch := epoch;
          rx[i].serial := flush_tail;
          rx[i].life := life;
        endif;
      endfor;
      for i: index_t do
        if in_flight[i] then
          durable[i] := true;
        endif;
      endfor;

      -- A clear in the same cycle drops the allocation. The beat may still
      -- leave, but it carries the old epoch, so its completion is dropped.
      if !falls then
        table[flush_tail % ENTRIES] := new_entry;
        allocated[flush_tail % ENTRIES] := new_entry;
        entry_life[flush_tail % ENTRIES] := life;
        entry_serial[flush_tail % ENTRIES] := flush_tail;
        flush_tail := (flush_tail + 1) % SERIALS;
      endif;
      due := NO_FLUSH;
      lines_since_flush := 0;
      clear_sent(carry);
      clear_sent(last_sent);
    endif;

    -- line beat, the batch-end FIFO pops on every send of its line
    if action = 1 then
      line := retain[send.index];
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
          first_sent.valid := true;
          first_sent.queue := line.queue;
          first_sent.append := line.append;
        endif;
        for i: fifo_slot_t do
          if i + 1 < fifo_count then
            fifo[i] := fifo[i + 1];
          endif;
        endfor;
        fifo_count := fifo_count - 1;
        undefine fifo[fifo_count];
      endif;
      in_flight[send.index] := true;
      send := increment(send);
      if replaying then
        if send = replay_end then
          replaying := false;
          undefine replay_end;
          due := FLUSH_AFTER_REPLAY;
        endif;
      elsif line.batch_end then
        due := FLUSH_AFTER_LINE;
      else
        lines_since_flush := lines_since_flush + 1;
        if lines_since_flush = EVERY then
          due := FLUSH_AFTER_LINE;
        endif;
      endif;
    endif;

    -- drain notice, a new record wins over a clear by this cycle's sweep
    if drain > 0 then
      drain_queue := (drain - 1) / 2;
      drained.queue := drain_queue;
      drained.batch_end := (drain - 1) % 2 = 1;
      drained.append := next_append[drain_queue];
      assert isundefined(retain[retain_tail.index].queue) "drain overwrites a retained line";
      retain[retain_tail.index] := drained;
      durable[retain_tail.index] := false;
      in_flight[retain_tail.index] := false;
      if drained.batch_end then
        pending[drain_queue].valid := true;
        pending[drain_queue].append := drained.append;
        pending[drain_queue].position := retain_tail;
        last_batch[drain_queue].valid := true;
        last_batch[drain_queue].append := drained.append;
        fifo[fifo_count].position := retain_tail;
        fifo[fifo_count].queue := drain_queue;
        fifo[fifo_count].append := drained.append;
        fifo_count := fifo_count + 1;
      endif;
      next_append[drain_queue] := (next_append[drain_queue] + 1) % SEQUENCES;
      if !steady then
        lines := lines + 1;
      endif;
      retain_tail := increment(retain_tail);
    endif;

    -- Link down clears the table and epoch and aborts a walk. The batch ends
    -- left unwalked commit through the replay flush's sweep or a later flush
    -- of their queue, which the liveness property covers.
    if falls then
      flush_head := flush_tail;
      undefine table;
      epoch := (epoch + 1) % EPOCHS;
      life := life + 1;
      due := NO_FLUSH;
      replaying := false;
      undefine replay_end;
      clear_sent(carry);
      clear_sent(last_sent);
      candidate_valid := false;
      undefine candidate;
      walk_active := false;
      undefine walk_serial;
      undefine engine_serial;
      for queue: queue_t do
        clear_sent(retired[queue]);
      endfor;
      for i: index_t do
        in_flight[i] := false;
      endfor;
    endif;

    -- link up, replay from the head
    if !link_up & phy_link_up then
      send := retain_head;
      lines_since_flush := 0;
      if retain_head = retain_tail then
        due := FLUSH_AFTER_REPLAY;
      else
        replaying := true;
        replay_end := retain_tail;
      endif;
    endif;
    link_up := phy_link_up;

    -- link pins change, completions lost
    if toggle then
      if phy_link_up then
        downs := downs + 1;
        for i: rx_slot_t do
          if ((lose / (i + 1)) % 2) = 1 then
            undefine rx[i];
          endif;
        endfor;
      endif;
      phy_link_up := !phy_link_up;
    endif;
  end;
endruleset;

ruleset mode: boolean do
startstate
begin
  steady := mode;
  link_up := true;
  phy_link_up := true;
  epoch := 0;
  flush_head := 0;
  flush_tail := 0;
  undefine table;
  candidate_valid := false;
  undefine candidate;
  undefine engine_serial;
  walk_active := false;
  undefine walk_serial;
  data_valid := false;
  undefine data_own;
  undefine data_serial;
  undefine data;
  retain_head.wrap := false;
  retain_head.index := 0;
  own_report := false;
  undefine own_queue;
  round_robin := 0;
  undefine retain;
  retain_tail := retain_head;
  send := retain_head;
  replaying := false;
  undefine replay_end;
  due := NO_FLUSH;
  lines_since_flush := 0;
  undefine fifo;
  fifo_count := 0;
  clear_sent(carry);
  clear_sent(last_sent);
  lines := 0;
  undefine rx;
  undefine allocated;
  undefine entry_life;
  undefine entry_serial;
  for i: index_t do
    durable[i] := false;
    in_flight[i] := false;
  endfor;
  for queue: queue_t do
    pending[queue].valid := false;
    undefine pending[queue].append;
    undefine pending[queue].position;
    committed[queue] := SEQUENCES - 1;
    reported[queue] := SEQUENCES - 1;
    clear_sent(last_batch[queue]);
    clear_sent(retired[queue]);
    sweep_report[queue] := false;
    walk_report[queue] := false;
    next_append[queue] := 0;
  endfor;
  clear_sent(first_sent);
  life := 0;
  downs := 0;
end;
endruleset;

invariant "outstanding flushes fit the table"
  serial_distance(flush_head, flush_tail) <= ENTRIES;

invariant "batch-end FIFO holds unsent lines only"
  forall i: fifo_slot_t do
    i < fifo_count -> span(send, fifo[i].position) < span(send, retain_tail)
  endforall;

invariant "retained count equals the lines held"
  d(retain_tail, retain_head) = retained_lines();

invariant "drain room agrees with the distance"
  not_full(retain_tail, retain_head) = (d(retain_tail, retain_head) < RING);

invariant "no more lines retained than the ring holds"
  span(retain_head, send) <= span(retain_head, retain_tail)
  & span(retain_head, retain_tail) <= RING
  & retained_lines() = span(retain_head, retain_tail);

invariant "outstanding entries belong to this epoch"
  forall k: serial_t do
    serial_distance(flush_head, k) < serial_distance(flush_head, flush_tail)
    -> table[k % ENTRIES].epoch = epoch & entry_life[k % ENTRIES] = life
  endforall;

invariant "table is empty while the link is down"
  !link_up -> flush_head = flush_tail;

invariant "report never ahead of commit"
  forall queue: queue_t do !later(reported[queue], committed[queue]) endforall;

invariant "uncommitted appends fit the later_of window"
  forall queue: queue_t do
    (next_append[queue] + SEQUENCES - 1 - committed[queue]) % SEQUENCES < SEQUENCES / 2
  endforall;

liveness "every batch end is committed and reported"
  link_up
  & (steady -> !first_sent.valid | !later(first_sent.append, reported[first_sent.queue]))
  & (!steady -> forall queue: queue_t do
                  !last_batch[queue].valid | !later(last_batch[queue].append, reported[queue])
                endforall);
