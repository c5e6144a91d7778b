-- Reduced sizes: 2 queues, a retain ring of 2 lines with 2-bit positions (so
-- positions wrap), 2 flush table entries with 2-bit tags, 2-bit epochs, a
-- flush after every 2 lines, 4 lines and one link down in all. Two retrains
-- in a row, the guard and core reset are left to the message model, and at
-- most one completion a cycle leaves the two lane FIFOs, because the table
-- has a single port.

const
  QUEUES: 2;
  RING: 2;
  POSITIONS: 4;
  ENTRIES: 2;
  TAGS: 4;
  SERIALS: 8;
  EPOCHS: 4;
  EVERY: 2;
  LINES: 4;
  RX_DEPTH: 2;
  DOWNS: 1;

type
  queue_t: 0..QUEUES-1;
  index_t: 0..RING-1;
  position_t: 0..POSITIONS-1;
  entry_t: 0..ENTRIES-1;
  tag_t: 0..TAGS-1;
  serial_t: 0..SERIALS-1;
  epoch_t: 0..EPOCHS-1;
  append_t: 0..LINES-1;
  committed_t: -1..LINES-1;
  life_t: 0..DOWNS;
  rx_slot_t: 0..RX_DEPTH-1;
  count_t: 0..EVERY;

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

var
  -- mlw_commit registers and table
  link_up: boolean;
  epoch: epoch_t;
  flush_head: serial_t;
  flush_tail: serial_t;
  table: array [entry_t] of flush_entry_t;
  read_data: flush_entry_t;
  stage_valid: boolean;
  stage: completion_t;
  retain_head: position_t;
  pending: array [queue_t] of pending_t;
  committed: array [queue_t] of committed_t;
  own_report: boolean;
  own_queue: queue_t;
  sweep_report: array [queue_t] of boolean;
  round_robin: queue_t;

  -- framer
  retain: array [index_t] of retain_tag_t;
  retain_tail: position_t;
  send: position_t;
  replaying: boolean;
  replay_end: position_t;
  due: due_t;
  lines_since_flush: count_t;
  next_append: array [queue_t] of 0..LINES;
  lines: 0..LINES;

  -- link, partner and checker bookkeeping
  phy_link_up: boolean;
  rx: array [rx_slot_t] of completion_t;
  durable: array [index_t] of boolean;
  in_flight: array [index_t] of boolean;
  allocated: array [entry_t] of flush_entry_t;
  entry_life: array [entry_t] of life_t;
  reported: array [queue_t] of committed_t;
  last_batch: array [queue_t] of committed_t;
  life: life_t;
  downs: 0..DOWNS;

function distance(start: position_t; finish: position_t): position_t;
begin
  return (finish - start + POSITIONS) % POSITIONS;
end;

function serial_distance(start: serial_t; finish: serial_t): serial_t;
begin
  return (finish - start + SERIALS) % SERIALS;
end;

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

procedure commit(queue: queue_t; append: append_t);
begin
  if append > committed[queue] then
    assert append < next_append[queue] "commit of an append not yet made";
    committed[queue] := append;
    sweep_report[queue] := true;
  endif;
end;

-- One rule firing is one core clock edge. drain picks a closing line
-- (0 none, else queue and batch end), action is the framer's beat (0 idle,
-- 1 line, 2 flush), pop the completion popped this cycle (0 none) and lose a
-- mask of completions lost if the link falls in this cycle.
ruleset drain: 0..2*QUEUES; action: 0..2; pop: 0..RX_DEPTH; toggle: boolean; lose: 0..3 do
  rule "cycle"
    (drain = 0 | (distance(retain_head, retain_tail) < RING & lines < LINES))
    & (action != 1 | (link_up & phy_link_up & due = NO_FLUSH & send != (replaying ? replay_end : retain_tail)))
    & (action != 2 | (link_up & due != NO_FLUSH & serial_distance(flush_head, flush_tail) < ENTRIES
                      & exists i: rx_slot_t do isundefined(rx[i].tag) endexists
                      & !tag_in_flight(flush_tail % TAGS)))
    & (pop = 0 | !isundefined(rx[pop - 1].tag))
    & (lose = 0 | (toggle & phy_link_up))
    & (!toggle | !phy_link_up | downs < DOWNS)
  ==>
  var allocate: boolean;
  var read: boolean;
  var falls: boolean;
  var accept: boolean;
  var entry: flush_entry_t;
  var old_head: position_t;
  var position: position_t;
  var offset: tag_t;
  var serial: serial_t;
  var new_entry: flush_entry_t;
  var last: position_t;
  var line: retain_tag_t;
  var drained: retain_tag_t;
  var drain_queue: queue_t;
  var report_queue: queue_t;
  var found: boolean;
  var slot: rx_slot_t;
  begin
    allocate := action = 2;
    falls := link_up & !phy_link_up;

    -- report, own queue first
    if own_report then
      assert committed[own_queue] > reported[own_queue] "report does not advance";
      reported[own_queue] := committed[own_queue];
      sweep_report[own_queue] := false;
      own_report := false;
    else
      found := false;
      for k: queue_t do
        report_queue := (round_robin + k) % QUEUES;
        if !found & sweep_report[report_queue] then
          found := true;
          assert committed[report_queue] > reported[report_queue] "report does not advance";
          reported[report_queue] := committed[report_queue];
          sweep_report[report_queue] := false;
          round_robin := (report_queue + 1) % QUEUES;
        endif;
      endfor;
    endif;

    -- acceptance, second stage
    old_head := retain_head;
    if stage_valid then
      offset := (stage.tag - (flush_head % TAGS) + TAGS) % TAGS;
      accept := link_up & !falls & stage.epoch = epoch
                & offset < serial_distance(flush_head, flush_tail);
      if accept then
        serial := (flush_head + offset) % SERIALS;
        entry := read_data;
        assert stage.serial = serial & stage.life = life "completion accepted for another flush";
        assert same_entry(entry, allocated[serial % ENTRIES]) & entry_life[serial % ENTRIES] = life "table entry read is not the one allocated";
        assert distance(old_head, entry.pointer) <= distance(old_head, send) "retain head moves outside the sent lines";

        position := old_head;
        while position != entry.pointer do
          assert durable[position % RING] "retained line freed before the partner holds it";
          undefine retain[position % RING];
          durable[position % RING] := false;
          in_flight[position % RING] := false;
          position := (position + 1) % POSITIONS;
        endwhile;
        retain_head := entry.pointer;
        flush_head := (serial + 1) % SERIALS;

        if entry.has_batch & entry.append > committed[entry.queue] then
          committed[entry.queue] := entry.append;
          own_report := true;
          own_queue := entry.queue;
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
        if own_report then
          sweep_report[own_queue] := false;
        endif;
      endif;
      stage_valid := false;
      undefine stage;
    endif;

    -- flush allocation, table write wins the single port
    if allocate then
      undefine new_entry;
      new_entry.pointer := send;
      new_entry.epoch := epoch;
      new_entry.has_batch := false;
      if due = FLUSH_AFTER_LINE then
        last := (send + POSITIONS - 1) % POSITIONS;
        line := retain[last % RING];
        if line.batch_end & pending[line.queue].valid & pending[line.queue].position = last then
          new_entry.has_batch := true;
          new_entry.queue := line.queue;
          new_entry.append := pending[line.queue].append;
        endif;
      endif;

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
        flush_tail := (flush_tail + 1) % SERIALS;
      endif;
      due := NO_FLUSH;
      lines_since_flush := 0;
    endif;

    -- completion pop and table read, first stage
    if pop > 0 & !allocate then
      slot := pop - 1;
      stage_valid := true;
      stage := rx[slot];
      undefine rx[slot];
      read_data := table[stage.tag % ENTRIES];
    endif;

    -- line beat
    if action = 1 then
      line := retain[send % RING];
      in_flight[send % RING] := true;
      send := (send + 1) % POSITIONS;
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
      retain[retain_tail % RING] := drained;
      durable[retain_tail % RING] := false;
      in_flight[retain_tail % RING] := false;
      if drained.batch_end then
        pending[drain_queue].valid := true;
        pending[drain_queue].append := drained.append;
        pending[drain_queue].position := retain_tail;
        last_batch[drain_queue] := drained.append;
      endif;
      next_append[drain_queue] := next_append[drain_queue] + 1;
      lines := lines + 1;
      retain_tail := (retain_tail + 1) % POSITIONS;
    endif;

    -- link down clear and epoch
    if falls then
      flush_head := flush_tail;
      undefine table;
      epoch := (epoch + 1) % EPOCHS;
      life := life + 1;
      due := NO_FLUSH;
      replaying := false;
      undefine replay_end;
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

startstate
begin
  link_up := true;
  phy_link_up := true;
  epoch := 0;
  flush_head := 0;
  flush_tail := 0;
  undefine table;
  undefine read_data;
  stage_valid := false;
  undefine stage;
  retain_head := 0;
  own_report := false;
  undefine own_queue;
  round_robin := 0;
  undefine retain;
  retain_tail := 0;
  send := 0;
  replaying := false;
  undefine replay_end;
  due := NO_FLUSH;
  lines_since_flush := 0;
  lines := 0;
  undefine rx;
  undefine allocated;
  undefine entry_life;
  for i: index_t do
    durable[i] := false;
    in_flight[i] := false;
  endfor;
  for queue: queue_t do
    pending[queue].valid := false;
    undefine pending[queue].append;
    undefine pending[queue].position;
    committed[queue] := -1;
    reported[queue] := -1;
    last_batch[queue] := -1;
    sweep_report[queue] := false;
    next_append[queue] := 0;
  endfor;
  life := 0;
  downs := 0;
end;

invariant "outstanding flushes fit the table"
  serial_distance(flush_head, flush_tail) <= ENTRIES;

invariant "no more lines retained than the ring holds"
  distance(retain_head, send) <= distance(retain_head, retain_tail)
  & distance(retain_head, retain_tail) <= RING;

invariant "outstanding entries belong to this epoch"
  forall k: serial_t do
    serial_distance(flush_head, k) < serial_distance(flush_head, flush_tail)
    -> table[k % ENTRIES].epoch = epoch & entry_life[k % ENTRIES] = life
  endforall;

invariant "table is empty while the link is down"
  !link_up -> flush_head = flush_tail;

invariant "report never ahead of commit"
  forall queue: queue_t do reported[queue] <= committed[queue] endforall;

liveness "every batch end is committed and reported"
  link_up & forall queue: queue_t do last_batch[queue] <= reported[queue] endforall;
