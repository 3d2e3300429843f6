-- One rule is one clock cycle, with the top, the execution lanes and the
-- scheduler as inputs. Rows 0 and 1 carry traffic and sit in banks 0 and 1.
-- Bank 0 also holds a row of the warp under walk, which only restore beats
-- write, so a restore meets the other writes on the bank's write port. A row
-- is one lane of one bit, an instruction has one source and one beat, and the
-- predicate register is one bit. Every write inverts its register as the
-- writebacks are accepted, so a missed write always shows. The log queue is
-- kept as its occupancy, and every entry is checked against the row when the
-- write that made it lands. Single-bit errors are injected into row 0 only.
-- Lane masks, the address register, checkpoint check reads, uncorrectable
-- errors and poison are left out.
--
-- A write's old row is read at one edge and its new codeword written from the
-- write stage at the next. Writes leave the two port queues in acceptance
-- order, old rows and predicate entries share one log queue, and a correction
-- is written in the cycle after its read or not at all.

const
  COLLECTORS: 2;
  QUEUE_DEPTH: 2;
  LOG_DEPTH: 2;
  WALK_ENTRIES: 2;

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
    port: Port;
    row: Row;
    data: Bit;
  end;

  WriteStage: record
    valid: boolean;
    row: Row;
    data: Bit;
    old: Bit;
    logged: boolean;
  end;

  ReadResult: record
    valid: boolean;
    collector: CollectorIndex;
    value: Bit;
    flipped: boolean;
  end;

  CollectorState: enum { FREE, WAITING, READING, READY };
  Collector: record
    state: CollectorState;
    row: Row;
    -- checker only
    required: Bit;
    newer: boolean;
  end;

  NorthRegister: record
    valid: boolean;
    row: Row;
    -- checker only
    required: Bit;
    newer: boolean;
  end;

var
  rows: array [Row] of StoredRow;
  predicate: Bit;

  north: NorthRegister;
  collectors: array [CollectorIndex] of Collector;
  reads: array [Bank] of ReadResult;
  issue_ready: boolean;

  ports: array [Port] of PortRegister;
  writeback_ready: array [Port] of boolean;
  queue: array [0..2*QUEUE_DEPTH-1] of Write;
  queue_count: 0..2*QUEUE_DEPTH;
  write_stage: WriteStage;
  log_count: 0..LOG_DEPTH;
  log_valid: boolean;

  walk_active: boolean;
  walk_phase: Bit;
  walk_left: 0..WALK_ENTRIES;
  restore_valid: boolean;

  -- checker only
  architectural: array [Row] of Bit;
  predicate_history: array [1..3] of Bit;
  walk_wait: 0..2;

function bank_of(row: Row): Bank;
begin
  return row;
end;

function queued_for_port(port: Port): 0..2*QUEUE_DEPTH;
var
  count: 0..2*QUEUE_DEPTH;
begin
  count := 0;
  for i: 0..2*QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].port = port then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- a read waits while any write to its row is queued or in the write stage,
-- including a write that lands at the edge where the read address is taken
function write_in_flight(row: Row): boolean;
begin
  return (exists i: 0..2*QUEUE_DEPTH-1 do i < queue_count & queue[i].row = row end)
       | (write_stage.valid & write_stage.row = row);
end;

-- log entries already promised: the queue, an old row not yet pushed and
-- predicate writes in the port registers
function log_promised(): 0..LOG_DEPTH+3;
var
  count: 0..LOG_DEPTH+3;
begin
  count := log_count;
  if write_stage.valid & !write_stage.logged then
    count := count + 1;
  end;
  for p: Port do
    if ports[p].valid & ports[p].class = PREDICATE then
      count := count + 1;
    end;
  end;
  return count;
end;

ruleset issue: Issue; alu: Writeback; load: Writeback; injection: boolean; start_walk: boolean do
  rule "cycle"
    (issue = 0 | issue_ready)
    & (alu = 0 | writeback_ready[0])
    & (load = 0 | writeback_ready[1])
    & (!injection | !rows[0].flipped)
    & (!start_walk | !walk_active)
  ==>
  var
    bank_written: array [Bank] of boolean;
    commit: boolean;
    dispatch: 0..COLLECTORS;
    log_pop: boolean;
    ready_count: 0..2;
    grant_write: boolean;
    grant_read: array [Bank] of 0..COLLECTORS;
    next_stage: WriteStage;
    next_reads: array [Bank] of ReadResult;
    pushes: 0..3;
    walk_read: boolean;
    inputs: array [Port] of Writeback;
    incoming: PortRegister;
    free: 0..COLLECTORS;
    used: 0..COLLECTORS;
    promised: 0..LOG_DEPTH+3;
  begin
    inputs[0] := alu;
    inputs[1] := load;

    -- write ports: restore first, then the write stage, then corrections
    bank_written[0] := restore_valid;
    bank_written[1] := false;
    commit := write_stage.valid & !bank_written[bank_of(write_stage.row)];
    if commit then
      bank_written[bank_of(write_stage.row)] := true;
    end;

    -- dispatch one ready beat, predicates taken as the dispatch register loads
    dispatch := COLLECTORS;
    for c: CollectorIndex do
      if dispatch = COLLECTORS & collectors[c].state = READY then
        dispatch := c;
      end;
    end;
    if dispatch < COLLECTORS then
      assert predicate = predicate_history[2] | predicate = predicate_history[3]
        "dispatched predicate outside its window";
    end;

    -- log output, every second cycle while a walk is pending
    log_pop := log_count > 0 & !(walk_active & log_valid);

    -- old-row grant, withheld in every second cycle of a walk
    ready_count := 0;
    for p: Port do
      if writeback_ready[p] then
        ready_count := ready_count + 1;
      end;
    end;

    -- An old-row read taken at the edge where the same row lands would log the
    -- value before that write. The log keeps room for this old row and for a
    -- predicate write on each open port.
    grant_write := queue_count > 0
                 & !(walk_active & walk_phase = 1)
                 & (!write_stage.valid | commit)
                 & !(write_stage.valid & write_stage.row = queue[0].row)
                 & log_promised() - (log_pop ? 1 : 0) + 2 * ready_count + 1 <= LOG_DEPTH;

    -- operand grants, one read per bank
    for b: Bank do
      grant_read[b] := COLLECTORS;
      if !(grant_write & bank_of(queue[0].row) = b) then
        for c: CollectorIndex do
          if grant_read[b] = COLLECTORS
             & collectors[c].state = WAITING
             & bank_of(collectors[c].row) = b
             & !write_in_flight(collectors[c].row) then
            grant_read[b] := c;
          end;
        end;
      end;
    end;

    -- macro reads take the rows as they stand before this edge
    undefine next_stage;
    next_stage.valid := false;
    if grant_write then
      next_stage.valid := true;
      next_stage.row := queue[0].row;
      next_stage.data := queue[0].data;
      next_stage.old := rows[queue[0].row].value;
      next_stage.logged := false;
    elsif write_stage.valid & !commit then
      next_stage := write_stage;
      next_stage.logged := true;
    end;
    for b: Bank do
      undefine next_reads[b];
      next_reads[b].valid := false;
      if grant_read[b] < COLLECTORS then
        next_reads[b].valid := true;
        next_reads[b].collector := grant_read[b];
        next_reads[b].value := rows[collectors[grant_read[b]].row].value;
        next_reads[b].flipped := rows[collectors[grant_read[b]].row].flipped;
      end;
    end;

    -- top walk reads the log in cycles without a log entry on the bus
    walk_read := walk_active & walk_left > 0 & !log_valid;

    -- operand delivery and correction in place, which is dropped when its
    -- bank's write port is taken
    for b: Bank do
      if reads[b].valid then
        alias collector: collectors[reads[b].collector] do
          assert collector.newer | reads[b].value = collector.required
            "stale row reached a collector";
          collector.state := READY;
          undefine collector.required;
          undefine collector.newer;
          if reads[b].flipped & !bank_written[b] then
            assert rows[collector.row].value = reads[b].value
              "correction overwrote a newer write";
            rows[collector.row].flipped := false;
            bank_written[b] := true;
          end;
        end;
      end;
    end;

    -- single-bit error at rest, overwritten by a write landing at this edge
    if injection then
      rows[0].flipped := true;
    end;

    -- write stage lands, after its old row went to the log
    pushes := 0;
    if write_stage.valid & !write_stage.logged then
      pushes := pushes + 1;
    end;
    if commit then
      assert rows[write_stage.row].value = write_stage.old
        "log entry is not the old row";
      rows[write_stage.row].value := write_stage.data;
      rows[write_stage.row].flipped := false;
    end;

    -- port registers: general writes queue, predicates are written now
    for p: Port do
      if ports[p].valid then
        if ports[p].class = GENERAL then
          assert queued_for_port(p) < QUEUE_DEPTH "write queue overflow";
          queue[queue_count].port := p;
          queue[queue_count].row := ports[p].row;
          queue[queue_count].data := ports[p].data;
          queue_count := queue_count + 1;
        else
          predicate := ports[p].data;
          pushes := pushes + 1;
        end;
      end;
    end;

    if grant_write then
      for i: 0..2*QUEUE_DEPTH-1 do
        if i + 1 < queue_count then
          queue[i] := queue[i+1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    end;

    -- log queue
    if log_pop then
      log_count := log_count - 1;
    end;
    assert log_count + pushes <= LOG_DEPTH "log entry dropped";
    log_count := log_count + pushes;
    log_valid := log_pop;

    write_stage := next_stage;
    if !write_stage.valid then
      undefine write_stage;
      write_stage.valid := false;
    end;

    -- collectors: free the dispatched one, mark granted ones, take the north register
    if dispatch < COLLECTORS then
      undefine collectors[dispatch];
      collectors[dispatch].state := FREE;
    end;
    for b: Bank do
      if grant_read[b] < COLLECTORS then
        collectors[grant_read[b]].state := READING;
      end;
      reads[b] := next_reads[b];
      if !reads[b].valid then
        undefine reads[b];
        reads[b].valid := false;
      end;
    end;
    if north.valid then
      free := COLLECTORS;
      for c: CollectorIndex do
        if free = COLLECTORS & collectors[c].state = FREE then
          free := c;
        end;
      end;
      assert free < COLLECTORS "instruction without a collector";
      collectors[free].state := WAITING;
      collectors[free].row := north.row;
      collectors[free].newer := north.newer;
      if !north.newer then
        collectors[free].required := north.required;
      end;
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
          if north.valid & north.row = incoming.row then
            north.newer := true;
            undefine north.required;
          end;
          for c: CollectorIndex do
            if (collectors[c].state = WAITING | collectors[c].state = READING)
               & collectors[c].row = incoming.row then
              collectors[c].newer := true;
              undefine collectors[c].required;
            end;
          end;
        else
          incoming.class := PREDICATE;
          incoming.data := 1 - predicate_history[1];
          predicate_history[1] := incoming.data;
        end;
      end;
      ports[p] := incoming;
    end;

    -- top walk
    restore_valid := walk_read;
    if walk_read then
      walk_left := walk_left - 1;
      walk_wait := 0;
    elsif walk_active & walk_left > 0 then
      walk_wait := walk_wait + 1;
    end;
    if walk_active & walk_left = 0 & !walk_read then
      walk_active := false;
      walk_phase := 0;
      walk_wait := 0;
    elsif walk_active then
      walk_phase := 1 - walk_phase;
    end;
    if start_walk then
      walk_active := true;
      walk_left := WALK_ENTRIES;
      walk_phase := 0;
    end;

    -- registered ready for the next cycle
    used := 0;
    for c: CollectorIndex do
      if collectors[c].state != FREE then
        used := used + 1;
      end;
    end;
    issue_ready := used + (north.valid ? 1 : 0) + 1 <= COLLECTORS;
    promised := log_promised();
    for p: Port do
      writeback_ready[p] := queued_for_port(p) + (ports[p].valid ? 1 : 0) + 1 <= QUEUE_DEPTH
                          & promised + 2 <= LOG_DEPTH;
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
  for c: CollectorIndex do
    undefine collectors[c];
    collectors[c].state := FREE;
  end;
  for b: Bank do
    undefine reads[b];
    reads[b].valid := false;
  end;
  issue_ready := true;

  for p: Port do
    undefine ports[p];
    ports[p].valid := false;
    writeback_ready[p] := true;
  end;
  undefine queue;
  queue_count := 0;
  undefine write_stage;
  write_stage.valid := false;
  log_count := 0;
  log_valid := false;

  walk_active := false;
  walk_phase := 0;
  walk_left := 0;
  restore_valid := false;
  walk_wait := 0;
end;

invariant "the walk reads the log at least every second cycle"
  walk_wait < 2;
