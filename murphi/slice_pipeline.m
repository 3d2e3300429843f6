-- one rule is one clock cycle of the slice as built. writebacks, instructions,
-- restore walks and faults at rest are inputs. rows 0 and 1 are beats 0 and 1
-- of one register and lie in banks 0 and 1. row 2 belongs to a warp under walk
-- and lies in bank 0, and only restores write it. a row is one lane of one
-- bit. every write inverts its register in acceptance order, so a lost,
-- doubled or reordered write shows. both ports write the one predicate group.
-- the write queues, the order register and the side queue keep their rtl
-- sizes, a walk restores two beats, and faults hit row 0 only.
--
-- left out: lane masks, the address register (its entries take the side queue
-- as predicate entries do), check reads, uncorrectable errors, poison, tag
-- parity, fatal walks, predicate restores, reset, row initialisation, the
-- clock gate (it only lowers the writeback ready), the north and issue
-- registers with issue ready and the writeback count, a second collector and
-- dropped instructions. an instruction has one source and enters the
-- collector in its move cycle. bank 1 is never blocked, and its cases mirror
-- those of bank 0.

const
  QUEUE_DEPTH: 2;
  ORDER_DEPTH: 4;
  SIDE_DEPTH: 4;
  WALK_ENTRIES: 2;
  WALK_ROW: 2;

type
  Bit: 0..1;
  Row: 0..2;
  TrafficRow: 0..1;
  Bank: 0..1;
  Port: 0..1;

  -- writeback input: 0 none, 1 and 2 general to row 0 or 1, 3 predicate
  Writeback: 0..3;
  Work: 0..127;

  Codeword: record
    value: Bit;
    flipped: boolean;
  end;

  PortRegister: record
    valid: boolean;
    predicate: boolean;
    row: TrafficRow;
    data: Bit;
  end;

  QueueEntry: record
    row: TrafficRow;
    data: Bit;
  end;

  WriteQueue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of QueueEntry;
  end;

  -- the row of a bank's correction and operand read is its traffic row
  Correction: record
    valid: boolean;
    data: Bit;
  end;

  ReadStage: record
    valid: boolean;
    word: Codeword;
  end;

  OldRow: record
    valid: boolean;
    row: TrafficRow;
    value: Bit;
  end;

  LogRegister: record
    valid: boolean;
    predicate: boolean;
    row: TrafficRow;
    value: Bit;
  end;

  Restore: record
    valid: boolean;
    data: Bit;
  end;

  Collector: record
    valid: boolean;
    requested: array [Bank] of boolean;
    present: array [Bank] of boolean;
    beat0_done: boolean;
    required: array [Bank] of Bit;
    newer: array [Bank] of boolean;
  end;

var
  rows: array [Row] of Codeword;
  predicate: Bit;

  collector: Collector;
  stages: array [Bank] of ReadStage;

  ports: array [Port] of PortRegister;
  writeback_ready: array [Port] of boolean;
  queues: array [Port] of WriteQueue;
  order: array [0..ORDER_DEPTH-1] of Port;
  order_count: 0..ORDER_DEPTH;
  corrections: array [Bank] of Correction;

  old_row: OldRow;
  side: array [0..SIDE_DEPTH-1] of Bit;
  side_count: 0..SIDE_DEPTH;
  slot_side: boolean;
  side_turn: boolean;
  log: LogRegister;

  walking: boolean;
  remaining: 0..WALK_ENTRIES;
  walk_read: Restore;
  top_restore: Restore;
  restore: Restore;

  -- checker only
  architectural: array [Row] of Bit;
  predicate_shadow: Bit;
  predicate_before: Bit;
  logged: array [TrafficRow] of Bit;
  predicate_logged: Bit;
  general_owed: 0..2;
  side_owed: 0..SIDE_DEPTH+2;
  side_passed: boolean;
  general_passed: boolean;

function bank_of(row: Row): Bank;
begin
  return row % 2;
end;

function restore_takes(bank: Bank): boolean;
begin
  return restore.valid & bank_of(WALK_ROW) = bank;
end;

-- a read waits while its row sits in a port register, a write queue, the
-- restore register or a correction register
function pending(row: TrafficRow): boolean;
begin
  for p: Port do
    if ports[p].valid & !ports[p].predicate & ports[p].row = row then
      return true;
    end;
    for e: 0..QUEUE_DEPTH-1 do
      if e < queues[p].count & queues[p].entry[e].row = row then
        return true;
      end;
    end;
  end;
  if restore.valid & WALK_ROW = row then
    return true;
  end;
  return corrections[bank_of(row)].valid;
end;

-- the arbiter rule written plainly, to check the rtl's form
function stated_choice(): 0..2;
var
  oldest: Port;
  other: Port;
begin
  if order_count = 0 then
    return 2;
  end;
  oldest := order[0];
  other := 1 - oldest;
  if !restore_takes(bank_of(queues[oldest].entry[0].row))
     & !corrections[bank_of(queues[oldest].entry[0].row)].valid then
    return oldest;
  end;
  if queues[other].count > 0
     & !restore_takes(bank_of(queues[other].entry[0].row))
     & !corrections[bank_of(queues[other].entry[0].row)].valid
     & !(exists e: 0..QUEUE_DEPTH-1 do
           e < queues[oldest].count & queues[oldest].entry[e].row = queues[other].entry[0].row
         end) then
    return other;
  end;
  return 2;
end;

function held_by_other(p: Port): boolean;
begin
  for e: 0..QUEUE_DEPTH-1 do
    if e < queues[1-p].count & queues[1-p].entry[e].row = queues[p].entry[0].row then
      return true;
    end;
  end;
  return false;
end;

-- every check compares two values of one register, so complementing all
-- values of a register changes no outcome. each register is kept with its
-- shadow at zero, so such states count once.
procedure normalise();
begin
  for r: TrafficRow do
    if architectural[r] = 1 then
      architectural[r] := 0;
      rows[r].value := 1 - rows[r].value;
      logged[r] := 1 - logged[r];
      for p: Port do
        if ports[p].valid & !ports[p].predicate & ports[p].row = r then
          ports[p].data := 1 - ports[p].data;
        end;
        for e: 0..QUEUE_DEPTH-1 do
          if e < queues[p].count & queues[p].entry[e].row = r then
            queues[p].entry[e].data := 1 - queues[p].entry[e].data;
          end;
        end;
      end;
      if old_row.valid & old_row.row = r then
        old_row.value := 1 - old_row.value;
      end;
      if log.valid & !log.predicate & log.row = r then
        log.value := 1 - log.value;
      end;
      if stages[r].valid then
        stages[r].word.value := 1 - stages[r].word.value;
      end;
      if corrections[r].valid then
        corrections[r].data := 1 - corrections[r].data;
      end;
      if !isundefined(collector.required[r]) then
        collector.required[r] := 1 - collector.required[r];
      end;
    end;
  end;

  if architectural[WALK_ROW] = 1 then
    architectural[WALK_ROW] := 0;
    rows[WALK_ROW].value := 1 - rows[WALK_ROW].value;
    if walk_read.valid then
      walk_read.data := 1 - walk_read.data;
    end;
    if top_restore.valid then
      top_restore.data := 1 - top_restore.data;
    end;
    if restore.valid then
      restore.data := 1 - restore.data;
    end;
  end;

  if predicate_shadow = 1 then
    predicate_shadow := 0;
    predicate := 1 - predicate;
    predicate_before := 1 - predicate_before;
    predicate_logged := 1 - predicate_logged;
    for p: Port do
      if ports[p].valid & ports[p].predicate then
        ports[p].data := 1 - ports[p].data;
      end;
    end;
    for i: 0..SIDE_DEPTH-1 do
      if i < side_count then
        side[i] := 1 - side[i];
      end;
    end;
    if log.valid & log.predicate then
      log.value := 1 - log.value;
    end;
  end;
end;

-- steps that every entry still has to take. entries only move forward, so a
-- cycle without input must lower the sum, and the pipeline drains once input
-- stops.
function work(): Work;
var
  total: Work;
begin
  total := 0;
  for p: Port do
    if ports[p].valid then
      total := total + (ports[p].predicate ? 8 : 6);
    end;
    for e: 0..QUEUE_DEPTH-1 do
      if e < queues[p].count then
        total := total + 3 + e;
      end;
    end;
  end;
  if old_row.valid then
    total := total + 2;
  end;
  for i: 0..SIDE_DEPTH-1 do
    if i < side_count then
      total := total + ((i = 0 & slot_side) ? 3 : 4 + i);
    end;
  end;
  if log.valid then
    total := total + 1;
  end;
  for b: Bank do
    if stages[b].valid then
      total := total + 2;
    end;
    if corrections[b].valid then
      total := total + 1;
    end;
  end;
  if collector.valid then
    total := total + (collector.beat0_done ? 1 : 2);
    for b: Bank do
      if !collector.requested[b] then
        total := total + 3;
      end;
    end;
  end;
  if walking then
    total := total + 1 + 4 * remaining;
  end;
  if walk_read.valid then
    total := total + 3;
  end;
  if top_restore.valid then
    total := total + 2;
  end;
  if restore.valid then
    total := total + 1;
  end;
  return total;
end;

function order_lists_queues(): boolean;
var
  count: array [Port] of 0..ORDER_DEPTH;
begin
  for p: Port do
    count[p] := 0;
  end;
  for j: 0..ORDER_DEPTH-1 do
    if j < order_count then
      count[order[j]] := count[order[j]] + 1;
    end;
  end;
  return count[0] = queues[0].count & count[1] = queues[1].count;
end;

function quiescent(): boolean;
begin
  return !ports[0].valid & !ports[1].valid
       & queues[0].count = 0 & queues[1].count = 0
       & !corrections[0].valid & !corrections[1].valid
       & !old_row.valid & side_count = 0 & !slot_side & !log.valid
       & !walk_read.valid & !top_restore.valid & !restore.valid;
end;

ruleset alu: Writeback; load: Writeback; instruction: boolean; fault: boolean; start_walk: boolean do
  rule "cycle"
    (alu = 0 | writeback_ready[0])
    & (load = 0 | writeback_ready[1])
    & (!instruction | !collector.valid)
    & (!fault | !rows[0].flipped)
    & (!start_walk | !walking)
  ==>
  var
    restore_write: array [Bank] of boolean;
    correction_write: array [Bank] of boolean;
    bank_free: array [Bank] of boolean;
    head_ready: array [Port] of boolean;
    conflict: array [Port] of boolean;
    choose: array [Port] of boolean;
    oldest_is_load: boolean;
    slot_general: boolean;
    count_after_pop: 0..SIDE_DEPTH;
    side_available: boolean;
    log_open: boolean;
    side_claim: boolean;
    old_grant: boolean;
    grant_port: Port;
    grant: QueueEntry;
    general_write: array [Bank] of boolean;
    request: array [Bank] of boolean;
    operand_grant: array [Bank] of boolean;
    next_stages: array [Bank] of ReadStage;
    next_old_row: OldRow;
    next_log: LogRegister;
    read_now: boolean;
    walk_finish: boolean;
    dispatch: boolean;
    inputs: array [Port] of Writeback;
    incoming: PortRegister;
    pushes: 0..2;
    pushed: array [0..1] of Bit;
    entry_count: 0..ORDER_DEPTH;
    kept: array [0..ORDER_DEPTH-1] of Port;
    removed: boolean;
    slot_side_next: boolean;
    side_accepted: 0..2;
    credit: boolean;
    shadow_before: Bit;
    work_before: Work;
  begin
    inputs[0] := alu;
    inputs[1] := load;
    work_before := work();

    -- fault at rest, seen by the reads and writes of this edge
    if fault then
      rows[0].flipped := true;
    end;

    -- bank write ports: restore, then correction, then a granted write
    for b: Bank do
      restore_write[b] := restore_takes(b);
      correction_write[b] := corrections[b].valid & !restore_write[b];
      bank_free[b] := !restore_write[b] & !corrections[b].valid;
    end;

    -- log slot
    slot_general := old_row.valid;
    count_after_pop := side_count - (slot_side ? 1 : 0);
    side_available := count_after_pop != 0;
    log_open := !(walking & (slot_general | slot_side));
    side_claim := side_available & side_turn;

    -- old-row arbiter
    for p: Port do
      head_ready[p] := queues[p].count > 0 & bank_free[bank_of(queues[p].entry[0].row)];
      conflict[p] := queues[p].count > 0 & held_by_other(p);
    end;
    oldest_is_load := order_count > 0 & order[0] = 1;
    choose[0] := head_ready[0] & (!oldest_is_load | (!head_ready[1] & !conflict[0]));
    choose[1] := head_ready[1] & (oldest_is_load | (!head_ready[0] & !conflict[1]));
    assert !(choose[0] & choose[1]) "both queue heads chosen";
    old_grant := (choose[0] | choose[1]) & log_open & !side_claim;
    grant_port := choose[1] ? 1 : 0;
    assert (choose[0] | choose[1]) = (stated_choice() < 2)
           & (stated_choice() < 2 -> grant_port = stated_choice())
      "queue head chosen against the stated rule";
    cover old_grant & order[0] != grant_port "a younger queue head goes first";
    cover head_ready[0] & head_ready[1] & conflict[0] & conflict[1] "both heads write one row";
    undefine grant;
    if old_grant then
      grant := queues[grant_port].entry[0];
    end;
    for b: Bank do
      general_write[b] := old_grant & bank_of(grant.row) = b;
      assert (restore_write[b] ? 1 : 0) + (correction_write[b] ? 1 : 0)
             + (general_write[b] ? 1 : 0) <= 1 "two writes on one bank write port";
    end;

    -- operand requests, also in the move cycle
    for b: Bank do
      if collector.valid then
        request[b] := !collector.requested[b] & !pending(b);
      else
        request[b] := instruction & !pending(b);
      end;
      operand_grant[b] := request[b] & !general_write[b];
    end;

    -- macro reads at this edge see the rows before its writes
    undefine next_old_row;
    next_old_row.valid := false;
    if old_grant then
      next_old_row.valid := true;
      next_old_row.row := grant.row;
      next_old_row.value := rows[grant.row].value;
    end;
    for b: Bank do
      undefine next_stages[b];
      next_stages[b].valid := false;
      if operand_grant[b] then
        next_stages[b].valid := true;
        next_stages[b].word := rows[b];
      end;
    end;

    -- dispatch, predicates read as the beat is chosen
    dispatch := collector.valid
              & (collector.beat0_done ? collector.present[1] : collector.present[0]);
    if dispatch then
      assert predicate = predicate_before "dispatched predicate outside its window";
    end;

    -- decode stage: operand check and correction capture
    for b: Bank do
      if stages[b].valid then
        assert collector.valid & collector.requested[b] & !collector.present[b]
          "operand read without a waiting slot";
        assert collector.newer[b] | stages[b].word.value = collector.required[b]
          "stale row reached a collector";
        cover !collector.newer[b] & stages[b].word.flipped "a corrected read is checked";
        collector.present[b] := true;
        undefine collector.required[b];
        undefine collector.newer[b];
      end;
    end;

    -- top walk reads the log in cycles without a log write
    read_now := walking & remaining > 0 & !log.valid;
    walk_finish := walking & remaining = 0 & !walk_read.valid;

    -- log bus
    if log.valid then
      if log.predicate then
        assert side_owed > 0 "side entry on the log bus twice";
        assert log.value = predicate_logged "side entry out of order";
        side_owed := side_owed - 1;
        predicate_logged := 1 - log.value;
      else
        assert general_owed > 0 "old row on the log bus twice";
        assert log.value = logged[log.row] "old row out of order";
        general_owed := general_owed - 1;
        logged[log.row] := 1 - log.value;
      end;
    end;

    -- log register
    undefine next_log;
    next_log.valid := old_row.valid | slot_side;
    if old_row.valid then
      next_log.predicate := false;
      next_log.row := old_row.row;
      next_log.value := old_row.value;
    elsif slot_side then
      next_log.predicate := true;
      next_log.value := side[0];
    end;
    log := next_log;
    if !log.valid then
      undefine log;
      log.valid := false;
    end;

    -- bank writes
    cover corrections[0].valid & restore_write[0] & queues[0].count + queues[1].count > 0
      "a correction and a queued write wait for a restore";
    for b: Bank do
      if correction_write[b] then
        assert rows[b].value = corrections[b].data "correction overwrote a newer write";
        cover pending(b) "a correction lands ahead of a newer write of its row";
        rows[b].value := corrections[b].data;
        rows[b].flipped := false;
      end;
    end;
    if restore.valid then
      rows[WALK_ROW].value := restore.data;
      rows[WALK_ROW].flipped := false;
    end;
    if old_grant then
      assert rows[grant.row].value = 1 - grant.data "write landed out of acceptance order";
      rows[grant.row].value := grant.data;
      rows[grant.row].flipped := false;
      assert general_owed < 2 "old row overwritten before the log";
      general_owed := general_owed + 1;
    end;

    -- correction registers
    for b: Bank do
      if correction_write[b] then
        undefine corrections[b];
        corrections[b].valid := false;
      end;
      -- a write of the row at this edge would take its lane out of the
      -- correction, which no legal traffic does
      if stages[b].valid & stages[b].word.flipped & !corrections[b].valid then
        assert !(general_write[b] & grant.row = b) "a write of the row met its correction capture";
        corrections[b].valid := true;
        corrections[b].data := stages[b].word.value;
      end;
    end;
    stages := next_stages;
    old_row := next_old_row;

    -- order register and queues
    entry_count := 0;
    removed := false;
    undefine kept;
    for j: 0..ORDER_DEPTH-1 do
      if j < order_count then
        if old_grant & !removed & order[j] = grant_port then
          removed := true;
        else
          kept[entry_count] := order[j];
          entry_count := entry_count + 1;
        end;
      end;
    end;
    if old_grant then
      assert removed "granted write missing from the order register";
      alias queue: queues[grant_port] do
        if queue.count = 2 then
          queue.entry[0] := queue.entry[1];
        end;
        undefine queue.entry[queue.count - 1];
        queue.count := queue.count - 1;
      end;
    end;

    -- port registers, the load's old predicate after an alu write
    pushes := 0;
    undefine pushed;
    for p: Port do
      if ports[p].valid then
        if !ports[p].predicate then
          assert queues[p].count < QUEUE_DEPTH "write queue overflow";
          assert entry_count < ORDER_DEPTH "order register overflow";
          queues[p].entry[queues[p].count].row := ports[p].row;
          queues[p].entry[queues[p].count].data := ports[p].data;
          queues[p].count := queues[p].count + 1;
          kept[entry_count] := p;
          entry_count := entry_count + 1;
        else
          pushed[pushes] := predicate;
          pushes := pushes + 1;
          predicate := ports[p].data;
        end;
      end;
    end;
    order := kept;
    order_count := entry_count;

    -- side queue and log slots
    slot_side_next := !old_grant & side_available & log_open;
    assert !(walking & (slot_general | slot_side) & (old_grant | slot_side_next))
      "log writes in the two cycles after a walk cycle";
    if slot_side then
      for i: 0..SIDE_DEPTH-2 do
        if i + 1 < side_count then
          side[i] := side[i+1];
        end;
      end;
    end;
    assert count_after_pop + pushes <= SIDE_DEPTH "side queue overflow";
    cover count_after_pop + pushes = SIDE_DEPTH "the side queue fills";
    cover pushes = 2 & side_claim "both ports log predicates while a general entry waits";
    for i: 0..1 do
      if i < pushes then
        side[count_after_pop + i] := pushed[i];
      end;
    end;
    side_count := count_after_pop + pushes;
    for i: 0..SIDE_DEPTH-1 do
      if i >= side_count then
        undefine side[i];
      end;
    end;
    side_owed := side_owed + pushes;
    assert !(side_passed & old_grant & side_available) "two old rows passed a waiting side entry";
    assert !(general_passed & slot_side_next & (choose[0] | choose[1]))
      "two side entries passed a waiting old row";
    if slot_side_next then
      side_passed := false;
    elsif old_grant & side_available then
      side_passed := true;
    end;
    if old_grant then
      general_passed := false;
    elsif slot_side_next & (choose[0] | choose[1]) then
      general_passed := true;
    end;
    if slot_side_next then
      side_turn := false;
    elsif old_grant & side_available then
      side_turn := true;
    end;
    slot_side := slot_side_next;

    -- collector
    if dispatch & collector.beat0_done then
      undefine collector;
      collector.valid := false;
    elsif dispatch then
      collector.beat0_done := true;
    end;
    for b: Bank do
      if collector.valid & operand_grant[b] then
        collector.requested[b] := true;
      end;
    end;
    -- an operand must show every writeback accepted before the move cycle.
    -- one accepted later, before the read is granted, may show or not.
    if instruction then
      collector.valid := true;
      collector.beat0_done := false;
      for b: Bank do
        collector.requested[b] := operand_grant[b];
        collector.present[b] := false;
        collector.required[b] := architectural[b];
        collector.newer[b] := false;
      end;
    end;

    -- writebacks accepted this cycle, alu before load
    shadow_before := predicate_shadow;
    side_accepted := 0;
    for p: Port do
      undefine incoming;
      incoming.valid := false;
      if inputs[p] > 0 then
        incoming.valid := true;
        if inputs[p] <= 2 then
          incoming.predicate := false;
          incoming.row := inputs[p] - 1;
          incoming.data := 1 - architectural[incoming.row];
          architectural[incoming.row] := incoming.data;
          if collector.valid & !collector.requested[incoming.row] then
            collector.newer[incoming.row] := true;
            undefine collector.required[incoming.row];
          end;
        else
          incoming.predicate := true;
          incoming.data := 1 - predicate_shadow;
          predicate_shadow := incoming.data;
          side_accepted := side_accepted + 1;
        end;
      end;
      ports[p] := incoming;
    end;
    predicate_before := shadow_before;

    -- walk read, top restore register, slice restore register
    restore := top_restore;
    top_restore := walk_read;
    undefine walk_read;
    walk_read.valid := false;
    cover read_now & old_grant "a walk read and an old-row read in one cycle";
    if read_now then
      walk_read.valid := true;
      walk_read.data := 1 - architectural[WALK_ROW];
      architectural[WALK_ROW] := walk_read.data;
      remaining := remaining - 1;
    end;
    if walk_finish then
      walking := false;
    end;
    if start_walk then
      walking := true;
      remaining := WALK_ENTRIES;
    end;

    -- registered ready for the next cycle
    credit := side_count + side_accepted <= 2;
    for p: Port do
      writeback_ready[p] := queues[p].count + ((inputs[p] = 1 | inputs[p] = 2) ? 1 : 0) <= 1 & credit;
    end;

    normalise();

    if alu = 0 & load = 0 & !instruction & !fault & !start_walk & work_before > 0 then
      assert work() < work_before "a cycle without input moved nothing";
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

  undefine collector;
  collector.valid := false;
  for b: Bank do
    undefine stages[b];
    stages[b].valid := false;
    undefine corrections[b];
    corrections[b].valid := false;
  end;

  for p: Port do
    undefine ports[p];
    ports[p].valid := false;
    writeback_ready[p] := true;
    undefine queues[p].entry;
    queues[p].count := 0;
  end;
  undefine order;
  order_count := 0;

  undefine old_row;
  old_row.valid := false;
  undefine side;
  side_count := 0;
  slot_side := false;
  side_turn := false;
  undefine log;
  log.valid := false;

  walking := false;
  remaining := 0;
  undefine walk_read;
  walk_read.valid := false;
  undefine top_restore;
  top_restore.valid := false;
  undefine restore;
  restore.valid := false;

  predicate_shadow := 0;
  predicate_before := 0;
  for r: TrafficRow do
    logged[r] := 0;
  end;
  predicate_logged := 0;
  general_owed := 0;
  side_owed := 0;
  side_passed := false;
  general_passed := false;
end;

invariant "a drained pipeline holds the shadow values"
  quiescent() ->
    (forall r: Row do rows[r].value = architectural[r] end)
    & predicate = predicate_shadow
    & (forall r: TrafficRow do logged[r] = architectural[r] end)
    & predicate_logged = predicate_shadow
    & general_owed = 0 & side_owed = 0;

invariant "the order register lists every queued write"
  order_lists_queues();

invariant "no work left only when drained"
  work() = 0 -> quiescent();
