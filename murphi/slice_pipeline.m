-- One rule is one clock cycle, with the top, the execution lanes and the
-- scheduler as inputs. Rows 0 and 1 carry traffic and sit in banks 0 and 1.
-- Bank 0 also holds a row of the warp under walk, which only restore beats
-- write, so a restore meets the other writes on the bank's write port. A row
-- is one lane of one bit, an instruction has one source and one beat, and the
-- predicate register is one bit. Every write inverts its register as the
-- writebacks are accepted, so a lost or reordered write always shows.
-- Single-bit errors are injected into row 0 only. Lane masks, the address
-- register, checkpoint check reads, uncorrectable errors, poison, warps and
-- the clock gate are left out. A walk reads whenever the log bus is free and
-- takes its last read at any time, which covers walks of every length.

const
  COLLECTORS: 2;
  QUEUE_DEPTH: 2;
  SIDE_DEPTH: 4;

type
  Bit: 0..1;
  Row: 0..1;
  Bank: 0..1;
  Port: 0..1;
  CollectorIndex: 0..COLLECTORS-1;

  -- writeback input: 0 none, 1 and 2 general to row 0 or 1, 3 predicate
  Writeback: 0..3;
  -- issue input: 0 none, 1 and 2 an instruction reading row 0 or 1
  Issue: 0..2;

  StoredRow: record
    value: Bit;
    flipped: boolean;
  end;

  WritebackClass: enum { GENERAL, PREDICATE };
  PortRegister: record
    valid: boolean;
    class: WritebackClass;
    row: Row;
    data: Bit;
  end;

  Write: record
    row: Row;
    data: Bit;
  end;

  Instruction: record
    valid: boolean;
    row: Row;
    -- checker only
    required: Bit;
    newer: boolean;
  end;

  CollectorState: enum { FREE, WAITING, READING, READY };
  Collector: record
    state: CollectorState;
    row: Row;
    -- checker only
    required: Bit;
    newer: boolean;
  end;

  ReadStage: record
    valid: boolean;
    collector: CollectorIndex;
    row: Row;
    value: Bit;
    flipped: boolean;
  end;

  Correction: record
    valid: boolean;
    row: Row;
    value: Bit;
  end;

var
  rows: array [Row] of StoredRow;
  predicate: Bit;

  north: Instruction;
  held: Instruction;
  collectors: array [CollectorIndex] of Collector;
  older: boolean;
  stages: array [Bank] of ReadStage;
  issue_ready: boolean;

  ports: array [Port] of PortRegister;
  writeback_ready: array [Port] of boolean;
  queues: array [Port] of array [0..QUEUE_DEPTH-1] of Write;
  queue_counts: array [Port] of 0..QUEUE_DEPTH;
  order: array [0..2*QUEUE_DEPTH-1] of Port;
  order_count: 0..2*QUEUE_DEPTH;
  corrections: array [Bank] of Correction;
  restore_held: boolean;

  slot_general: boolean;
  slot_side: boolean;
  side_turn: boolean;
  side_count: 0..SIDE_DEPTH;
  log_valid: boolean;

  walk_active: boolean;
  walk_reading: boolean;
  walk_read_done: boolean;
  restore_valid: boolean;

  -- checker only
  architectural: array [Row] of Bit;
  predicate_history: array [1..3] of Bit;
  walk_wait: 0..3;
  walk_before: boolean;
  log_before: boolean;

function bank_of(row: Row): Bank;
begin
  return row;
end;

function queued(port: Port; row: Row): boolean;
begin
  return exists e: 0..QUEUE_DEPTH-1 do e < queue_counts[port] & queues[port][e].row = row end;
end;

-- a read waits while its row has a write in a port register, a write queue
-- or a correction register
function pending(row: Row): boolean;
begin
  return (exists p: Port do ports[p].valid & ports[p].class = GENERAL & ports[p].row = row end)
       | (exists p: Port do queued(p, row) end)
       | (exists b: Bank do corrections[b].valid & corrections[b].row = row end);
end;

-- collector c is older than collector d
function older_than(c: CollectorIndex; d: CollectorIndex): boolean;
begin
  return c != d & (c = 0) = older;
end;

procedure mark_newer(row: Row);
begin
  if north.valid & north.row = row then
    north.newer := true;
    undefine north.required;
  end;
  if held.valid & held.row = row then
    held.newer := true;
    undefine held.required;
  end;
  for c: CollectorIndex do
    if (collectors[c].state = WAITING | collectors[c].state = READING) & collectors[c].row = row then
      collectors[c].newer := true;
      undefine collectors[c].required;
    end;
  end;
end;

-- walk input: 0 none, 1 start, 2 last read
ruleset issue: Issue; alu: Writeback; load: Writeback; injection: boolean; walk: 0..2 do
  rule "cycle"
    (issue = 0 | issue_ready)
    & (alu = 0 | writeback_ready[0])
    & (load = 0 | writeback_ready[1])
    & (!injection | !rows[0].flipped)
    & (walk != 1 | !walk_active)
    & (walk != 2 | walk_reading & !log_valid)
  ==>
  var
    restore_write: boolean;
    correction_write: array [Bank] of boolean;
    bank_free: array [Bank] of boolean;
    head_ready: array [Port] of boolean;
    conflict: array [Port] of boolean;
    oldest_is_load: boolean;
    choose: array [Port] of boolean;
    grant_port: Port;
    log_open: boolean;
    side_available: boolean;
    slot_open: boolean;
    grant: boolean;
    grant_write: Write;
    moves: boolean;
    target: CollectorIndex;
    read_grant: array [Bank] of boolean;
    read_target: array [Bank] of CollectorIndex;
    read_from_held: array [Bank] of boolean;
    candidate: boolean;
    dispatch: 0..COLLECTORS;
    next_stages: array [Bank] of ReadStage;
    inputs: array [Port] of Writeback;
    incoming: PortRegister;
    side_pushes: 0..2;
    side_accepted: 0..2;
    side_next: 0..SIDE_DEPTH+2;
    slot_side_next: boolean;
    walk_read: boolean;
    free_count: 0..COLLECTORS+2;
    first: 0..2*QUEUE_DEPTH;
  begin
    inputs[0] := alu;
    inputs[1] := load;

    -- write ports: restore first, then a correction, then a general write
    restore_write := restore_held;
    for b: Bank do
      correction_write[b] := corrections[b].valid & !(restore_write & b = 0);
      bank_free[b] := !(restore_write & b = 0) & !corrections[b].valid;
    end;

    -- old-row grant, the oldest head first unless it waits and the younger
    -- head's row is not queued on the other port
    for p: Port do
      head_ready[p] := queue_counts[p] > 0 & bank_free[bank_of(queues[p][0].row)];
      conflict[p] := queue_counts[p] > 0 & queued(1 - p, queues[p][0].row);
    end;
    oldest_is_load := order_count > 0 & order[0] = 1;
    choose[0] := head_ready[0] & (!oldest_is_load | (!head_ready[1] & !conflict[0]));
    choose[1] := head_ready[1] & (oldest_is_load | (!head_ready[0] & !conflict[1]));

    -- log slot of the next cycle, never two in a row while a walk is pending
    log_open := !(walk_active & (slot_general | slot_side));
    side_available := side_count - (slot_side ? 1 : 0) > 0;
    slot_open := log_open & !(side_available & side_turn);
    grant := (choose[0] | choose[1]) & slot_open;
    grant_port := choose[1] ? 1 : 0;
    if grant then
      grant_write := queues[grant_port][0];
      assert rows[grant_write.row].value != grant_write.data
        "write landed out of acceptance order";
    end;

    -- operand reads, one per bank after the old-row read, oldest first
    moves := held.valid & exists c: CollectorIndex do collectors[c].state = FREE end;
    target := 0;
    if moves & collectors[0].state != FREE then
      target := 1;
    end;
    for b: Bank do
      read_grant[b] := false;
      read_from_held[b] := false;
      read_target[b] := 0;
      if !(grant & bank_of(grant_write.row) = b) then
        for c: CollectorIndex do
          candidate := collectors[c].state = WAITING
                     & bank_of(collectors[c].row) = b
                     & !pending(collectors[c].row);
          if candidate & (!read_grant[b] | older_than(c, read_target[b])) then
            read_grant[b] := true;
            read_target[b] := c;
          end;
        end;
        if !read_grant[b] & moves & bank_of(held.row) = b & !pending(held.row) then
          read_grant[b] := true;
          read_from_held[b] := true;
          read_target[b] := target;
        end;
      end;
      undefine next_stages[b];
      next_stages[b].valid := false;
      if read_grant[b] then
        next_stages[b].valid := true;
        next_stages[b].collector := read_target[b];
        next_stages[b].row := read_from_held[b] ? held.row : collectors[read_target[b]].row;
        next_stages[b].value := rows[next_stages[b].row].value;
        next_stages[b].flipped := rows[next_stages[b].row].flipped;
      end;
    end;

    -- dispatch the oldest ready beat, predicates taken as the dispatch register loads
    dispatch := COLLECTORS;
    for c: CollectorIndex do
      if collectors[c].state = READY & (dispatch = COLLECTORS | older_than(c, dispatch)) then
        dispatch := c;
      end;
    end;
    if dispatch < COLLECTORS then
      assert predicate = predicate_history[2] | predicate = predicate_history[3]
        "dispatched predicate outside its window";
    end;

    -- top walk reads the log in cycles without a log entry on the bus
    walk_read := walk_reading & !log_valid;
    if walk_before & log_before then
      assert !log_valid "log entries in consecutive cycles during a walk";
    end;
    walk_before := walk_active;
    log_before := log_valid;

    -- decode stage: operand into its collector, and a corrected read into the
    -- bank's correction register unless that register stays busy
    for b: Bank do
      if correction_write[b] then
        assert rows[corrections[b].row].value = corrections[b].value
          "correction overwrote a newer write";
        rows[corrections[b].row].flipped := false;
        undefine corrections[b];
        corrections[b].valid := false;
      end;
      if stages[b].valid then
        alias collector: collectors[stages[b].collector] do
          assert collector.newer | stages[b].value = collector.required
            "stale row reached a collector";
          collector.state := READY;
          undefine collector.required;
          undefine collector.newer;
        end;
        if stages[b].flipped & !corrections[b].valid then
          corrections[b].valid := true;
          corrections[b].row := stages[b].row;
          corrections[b].value := stages[b].value;
        end;
      end;
      stages[b] := next_stages[b];
    end;

    -- single-bit error at rest, overwritten by a write at this edge
    if injection then
      rows[0].flipped := true;
    end;

    -- the old row is read and the new codeword written at one edge
    if grant then
      rows[grant_write.row].value := grant_write.data;
      rows[grant_write.row].flipped := false;
      for e: 0..QUEUE_DEPTH-1 do
        if e + 1 < queue_counts[grant_port] then
          queues[grant_port][e] := queues[grant_port][e+1];
        end;
      end;
      undefine queues[grant_port][queue_counts[grant_port] - 1];
      queue_counts[grant_port] := queue_counts[grant_port] - 1;

      -- the granted port's oldest entry leaves the acceptance order
      first := 2*QUEUE_DEPTH;
      for i: 0..2*QUEUE_DEPTH-1 do
        if first = 2*QUEUE_DEPTH & i < order_count then
          if order[i] = grant_port then
            first := i;
          end;
        end;
      end;
      for i: 0..2*QUEUE_DEPTH-1 do
        if i >= first & i + 1 < order_count then
          order[i] := order[i+1];
        end;
      end;
      undefine order[order_count - 1];
      order_count := order_count - 1;
    end;

    -- port registers: general writes queue, predicates are written now and
    -- their old values enter the side queue, ALU first
    side_pushes := 0;
    for p: Port do
      if ports[p].valid then
        if ports[p].class = GENERAL then
          assert queue_counts[p] < QUEUE_DEPTH "write queue overflow";
          queues[p][queue_counts[p]].row := ports[p].row;
          queues[p][queue_counts[p]].data := ports[p].data;
          queue_counts[p] := queue_counts[p] + 1;
          order[order_count] := p;
          order_count := order_count + 1;
        else
          predicate := ports[p].data;
          side_pushes := side_pushes + 1;
        end;
      end;
    end;

    -- log slots and the side queue
    slot_side_next := !grant & side_available & log_open;
    side_next := side_count - (slot_side ? 1 : 0) + side_pushes;
    assert side_next <= SIDE_DEPTH "side log entry dropped";
    side_count := side_next;
    if slot_side_next then
      side_turn := false;
    elsif grant & side_available then
      side_turn := true;
    end;
    log_valid := slot_general | slot_side;
    slot_general := grant;
    slot_side := slot_side_next;

    -- collectors: free the dispatched one, take the issue register, then the north register
    if dispatch < COLLECTORS then
      undefine collectors[dispatch];
      collectors[dispatch].state := FREE;
    end;
    for b: Bank do
      if read_grant[b] & !read_from_held[b] then
        collectors[read_target[b]].state := READING;
      end;
    end;
    if moves then
      collectors[target].state := (read_grant[bank_of(held.row)] & read_from_held[bank_of(held.row)]) ? READING : WAITING;
      collectors[target].row := held.row;
      collectors[target].newer := held.newer;
      if !held.newer then
        collectors[target].required := held.required;
      end;
      undefine held;
      held.valid := false;
    end;
    if north.valid then
      assert !held.valid "issue register overwritten";
      held := north;
    end;
    if collectors[0].state = FREE | collectors[1].state = FREE then
      older := collectors[0].state != FREE;
    elsif moves then
      older := target = 1;
    end;

    -- issue accepted at the top sees writebacks accepted before this cycle
    undefine north;
    north.valid := false;
    if issue > 0 then
      north.valid := true;
      north.row := issue - 1;
      north.required := architectural[issue - 1];
      north.newer := false;
    end;

    -- writebacks accepted this cycle, ALU before load
    predicate_history[3] := predicate_history[2];
    predicate_history[2] := predicate_history[1];
    side_accepted := 0;
    for p: Port do
      undefine incoming;
      incoming.valid := false;
      if inputs[p] > 0 then
        incoming.valid := true;
        if inputs[p] <= 2 then
          incoming.class := GENERAL;
          incoming.row := inputs[p] - 1;
          incoming.data := 1 - architectural[incoming.row];
          architectural[incoming.row] := incoming.data;
          mark_newer(incoming.row);
        else
          incoming.class := PREDICATE;
          incoming.data := 1 - predicate_history[1];
          predicate_history[1] := incoming.data;
          side_accepted := side_accepted + 1;
        end;
      end;
      ports[p] := incoming;
    end;

    -- top walk: log read in cycle r, beat on restore_* in r + 2, bank write in r + 3
    restore_held := restore_valid;
    restore_valid := walk_read_done;
    walk_read_done := walk_read;
    if walk_read | !walk_reading then
      walk_wait := 0;
    else
      walk_wait := walk_wait + 1;
    end;
    if walk = 1 then
      walk_active := true;
      walk_reading := true;
    elsif walk = 2 then
      walk_reading := false;
    elsif !walk_reading & !walk_read_done & !restore_valid & !restore_held then
      walk_active := false;
    end;

    -- registered ready for the next cycle
    free_count := (held.valid ? 0 : 1)
                + ((exists c: CollectorIndex do collectors[c].state = READY end) ? 1 : 0);
    for c: CollectorIndex do
      if collectors[c].state = FREE then
        free_count := free_count + 1;
      end;
    end;
    issue_ready := free_count > (issue_ready ? 1 : 0);
    for p: Port do
      writeback_ready[p] := queue_counts[p] + ((ports[p].valid & ports[p].class = GENERAL) ? 1 : 0) <= 1
                          & side_count + side_accepted <= 2;
    end;
  end;
end;

startstate
begin
  for r: Row do
    rows[r].value := 0;
    rows[r].flipped := false;
    architectural[r] := 0;
  end;
  predicate := 0;
  for i: 1..3 do
    predicate_history[i] := 0;
  end;

  undefine north;
  north.valid := false;
  undefine held;
  held.valid := false;
  for c: CollectorIndex do
    undefine collectors[c];
    collectors[c].state := FREE;
  end;
  older := false;
  for b: Bank do
    undefine stages[b];
    stages[b].valid := false;
    undefine corrections[b];
    corrections[b].valid := false;
  end;
  issue_ready := true;

  for p: Port do
    undefine ports[p];
    ports[p].valid := false;
    writeback_ready[p] := true;
    undefine queues[p];
    queue_counts[p] := 0;
  end;
  undefine order;
  order_count := 0;
  restore_held := false;

  slot_general := false;
  slot_side := false;
  side_turn := false;
  side_count := 0;
  log_valid := false;

  walk_active := false;
  walk_reading := false;
  walk_read_done := false;
  restore_valid := false;
  walk_wait := 0;
  walk_before := false;
  log_before := false;
end;

invariant "one log entry per cycle"
  !(slot_general & slot_side);

-- the log bus can still be busy in the first two cycles of a walk
invariant "the walk reads the log at least every third cycle"
  walk_wait < 3;
