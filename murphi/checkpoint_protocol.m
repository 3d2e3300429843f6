-- Sizes are the smallest at which two warps meet on the issue port, the
-- sequencer and the log bus. A warp has one register: rows of a warp meet
-- only in the log, which the walk undoes newest first whatever the register,
-- so a second register adds states but no new order. Every buffer holds one
-- entry, and the scheduler sends a marker only when ckpt_req asks for one (a
-- full region), which keeps the run near a minute. Beats, lanes, predicates,
-- the address register and the restart tag are left out.
--
-- An instruction writes the inverse of its destination and may or may not
-- read it first. A double-bit error is injected as a corrupt row at a write.
-- Faults at rest are left out, so a row read clean stays clean and the check
-- reads every row of the warp. For the same reason a replay never meets a
-- second error before a new write, and the rule that ends such a warp is not
-- modelled.

const
  WARP_COUNT: 2;
  REG_COUNT: 1;
  LOG_ENTRIES: 2;
  PORT_DEPTH: 1;
  LINK_DEPTH: 1;
  COLLECTORS: 1;
  LANE_DEPTH: 1;
  INJECTIONS: 2;

type
  Warp: scalarset(WARP_COUNT);
  Reg: scalarset(REG_COUNT);
  Bit: 0..1;
  Values: array [Reg] of Bit;

  PacketKind: enum { INSTRUCTION, MARKER };
  Packet: record
    kind: PacketKind;
    warp: Warp;
    epoch: Bit;
    dest: Reg;
    -- checker only
    snapshot: Values;
    stale: boolean;
  end;

  DownKind: enum { DOWN_INSTRUCTION, DOWN_CHECKPOINT, DOWN_RESTORE, DOWN_RELEASE };
  Down: record
    kind: DownKind;
    warp: Warp;
    dest: Reg;
    value: Bit;
    corrupt: boolean;
    fatal: boolean;
  end;

  UpKind: enum { UP_LOG, UP_ERROR, UP_CHECKPOINT_DONE };
  Up: record
    kind: UpKind;
    warp: Warp;
    reg: Reg;
    value: Bit;
    corrupt: boolean;
  end;

  Row: record
    value: Bit;
    corrupt: boolean;
  end;

  Operation: record
    warp: Warp;
    dest: Reg;
  end;

  LogEntry: record
    reg: Reg;
    value: Bit;
    corrupt: boolean;
  end;

  MarkerState: enum { NO_MARKER, MARKER_SENT, MARKER_SEEN };
  SchedulerWarp: record
    epoch: Bit;
    marker: MarkerState;
    replay_valid: boolean;
    replay_epoch: Bit;
    replay_fatal: boolean;
    -- checker only
    program: Values;
  end;

  TopWarp: record
    epoch: Bit;
    rollback: boolean;
    pending: boolean;
    unrecoverable: boolean;
    used: 0..LOG_ENTRIES;
    log: array [0..LOG_ENTRIES-1] of LogEntry;
    -- checker only
    marker_snapshot: Values;
    checkpoint: Values;
  end;


  SequencerState: enum { SEQUENCER_IDLE, SEQUENCER_DRAIN, SEQUENCER_WALK };

  SliceWarp: record
    drop: boolean;
    check: boolean;
    rows: array [Reg] of Row;
  end;

var
  scheduler: array [Warp] of SchedulerWarp;

  port: array [0..PORT_DEPTH-1] of Packet;
  port_count: 0..PORT_DEPTH;

  top: array [Warp] of TopWarp;
  requests: array [0..WARP_COUNT-1] of Warp;
  request_count: 0..WARP_COUNT;
  sequencer_state: SequencerState;
  sequencer_warp: Warp;
  sequencer_index: 0..LOG_ENTRIES;

  down: array [0..LINK_DEPTH-1] of Down;
  down_count: 0..LINK_DEPTH;
  up: array [0..LINK_DEPTH-1] of Up;
  up_count: 0..LINK_DEPTH;

  slice: array [Warp] of SliceWarp;
  collectors: array [0..COLLECTORS-1] of Operation;
  collector_count: 0..COLLECTORS;
  lanes: array [0..LANE_DEPTH-1] of Operation;
  lane_count: 0..LANE_DEPTH;
  injections_left: 0..INJECTIONS;

-- channels

procedure pop_port();
begin
  for i: 0..PORT_DEPTH-1 do
    if i + 1 < port_count then
      port[i] := port[i+1];
    end;
  end;
  undefine port[port_count - 1];
  port_count := port_count - 1;
end;

procedure push_down(message: Down);
begin
  assert down_count < LINK_DEPTH "down link overflow";
  down[down_count] := message;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: 0..LINK_DEPTH-1 do
    if i + 1 < down_count then
      down[i] := down[i+1];
    end;
  end;
  undefine down[down_count - 1];
  down_count := down_count - 1;
end;

procedure push_up(message: Up);
begin
  assert up_count < LINK_DEPTH "up link overflow";
  up[up_count] := message;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i: 0..LINK_DEPTH-1 do
    if i + 1 < up_count then
      up[i] := up[i+1];
    end;
  end;
  undefine up[up_count - 1];
  up_count := up_count - 1;
end;

procedure remove_collector(index: 0..COLLECTORS-1);
begin
  for i: 0..COLLECTORS-1 do
    if i >= index & i + 1 < collector_count then
      collectors[i] := collectors[i+1];
    end;
  end;
  undefine collectors[collector_count - 1];
  collector_count := collector_count - 1;
end;

procedure remove_lane(index: 0..LANE_DEPTH-1);
begin
  for i: 0..LANE_DEPTH-1 do
    if i >= index & i + 1 < lane_count then
      lanes[i] := lanes[i+1];
    end;
  end;
  undefine lanes[lane_count - 1];
  lane_count := lane_count - 1;
end;

-- levels seen across the boundary

function ckpt_req(w: Warp): boolean;
begin
  return top[w].pending | top[w].used = LOG_ENTRIES;
end;

function slice_credit(): boolean;
var
  queued: 0..LINK_DEPTH;
begin
  queued := 0;
  for i: 0..LINK_DEPTH-1 do
    if i < down_count then
      if down[i].kind = DOWN_INSTRUCTION then
        queued := queued + 1;
      end;
    end;
  end;
  return collector_count + queued < COLLECTORS;
end;

-- a warp stays busy until the top has taken its last log entry, since a walk
-- started earlier would miss that entry
function warp_busy(w: Warp): boolean;
begin
  return (exists i: 0..COLLECTORS-1 do i < collector_count & collectors[i].warp = w end)
       | (exists i: 0..LANE_DEPTH-1 do i < lane_count & lanes[i].warp = w end)
       | (exists i: 0..LINK_DEPTH-1 do i < up_count & up[i].kind = UP_LOG & up[i].warp = w end);
end;

function rows_equal(w: Warp; expected: Values): boolean;
begin
  return forall r: Reg do slice[w].rows[r].value = expected[r] end;
end;

function rows_clean(w: Warp): boolean;
begin
  return forall r: Reg do !slice[w].rows[r].corrupt end;
end;

function quiet(w: Warp): boolean;
begin
  return !(exists i: 0..PORT_DEPTH-1 do i < port_count & port[i].warp = w end)
       & !(exists i: 0..LINK_DEPTH-1 do i < down_count & down[i].warp = w end)
       & !(exists i: 0..LINK_DEPTH-1 do i < up_count & up[i].warp = w end)
       & !(exists i: 0..WARP_COUNT-1 do i < request_count & requests[i] = w end)
       & !(sequencer_state != SEQUENCER_IDLE & sequencer_warp = w)
       & !warp_busy(w)
       & !scheduler[w].replay_valid
       & !top[w].rollback
       & !top[w].pending
       & !slice[w].drop
       & !slice[w].check;
end;

-- scheduler

ruleset w: Warp; dest: Reg do
  rule "scheduler issues an instruction"
    scheduler[w].marker = NO_MARKER & !ckpt_req(w) & port_count < PORT_DEPTH
  ==>
  begin
    port[port_count].kind := INSTRUCTION;
    port[port_count].warp := w;
    port[port_count].epoch := scheduler[w].epoch;
    port[port_count].dest := dest;
    port[port_count].stale := scheduler[w].replay_valid;
    port_count := port_count + 1;
    scheduler[w].program[dest] := 1 - scheduler[w].program[dest];
  end;
end;

ruleset w: Warp do
  rule "scheduler sends a checkpoint marker"
    scheduler[w].marker = NO_MARKER & ckpt_req(w) & port_count < PORT_DEPTH
  ==>
  begin
    port[port_count].kind := MARKER;
    port[port_count].warp := w;
    port[port_count].epoch := scheduler[w].epoch;
    port[port_count].snapshot := scheduler[w].program;
    port[port_count].stale := scheduler[w].replay_valid;
    port_count := port_count + 1;
    scheduler[w].marker := MARKER_SENT;
  end;

  rule "scheduler sees ckpt_req high"
    scheduler[w].marker = MARKER_SENT & ckpt_req(w)
  ==>
  begin
    scheduler[w].marker := MARKER_SEEN;
  end;

  rule "scheduler sees ckpt_req fall"
    scheduler[w].marker = MARKER_SEEN & !ckpt_req(w)
  ==>
  begin
    scheduler[w].marker := NO_MARKER;
  end;

  -- a fatal replay ends the warp, and the next one starts from the rows as they are
  rule "scheduler takes a replay"
    scheduler[w].replay_valid
  ==>
  begin
    scheduler[w].epoch := scheduler[w].replay_epoch;
    scheduler[w].marker := NO_MARKER;
    if scheduler[w].replay_fatal then
      for r: Reg do
        scheduler[w].program[r] := slice[w].rows[r].value;
      end;
    else
      scheduler[w].program := top[w].checkpoint;
    end;
    scheduler[w].replay_valid := false;
    undefine scheduler[w].replay_epoch;
    undefine scheduler[w].replay_fatal;
  end;
end;

-- top issue stage

function dropped(packet: Packet): boolean;
begin
  return top[packet.warp].rollback | packet.epoch != top[packet.warp].epoch;
end;

rule "top drops a packet"
  port_count > 0 & dropped(port[0])
==>
begin
  pop_port();
end;

rule "top takes a packet"
  port_count > 0
  & !dropped(port[0])
  & (port[0].kind = MARKER | slice_credit())
  & down_count < LINK_DEPTH
==>
var
  packet: Packet;
  message: Down;
begin
  packet := port[0];
  pop_port();
  assert !packet.stale "stale packet accepted after replay";
  undefine message;
  message.warp := packet.warp;
  switch packet.kind
  case INSTRUCTION:
    message.kind := DOWN_INSTRUCTION;
    message.dest := packet.dest;
    push_down(message);
  case MARKER:
    if top[packet.warp].pending then
      error "second marker while a checkpoint is pending";
    end;
    message.kind := DOWN_CHECKPOINT;
    push_down(message);
    top[packet.warp].pending := true;
    top[packet.warp].marker_snapshot := packet.snapshot;

    -- ckpt_req rises the cycle after acceptance and stays high through the check
    if scheduler[packet.warp].marker = MARKER_SENT then
      scheduler[packet.warp].marker := MARKER_SEEN;
    end;
  end;
end;

-- top receives from the slice

rule "top receives from the slice"
  up_count > 0
==>
var
  message: Up;
  w: Warp;
begin
  message := up[0];
  pop_up();
  w := message.warp;
  switch message.kind
  case UP_LOG:
    if sequencer_state = SEQUENCER_WALK & sequencer_warp = w then
      error "log entry of a warp under walk";
    end;
    -- a full region loses its oldest entry and with it the restore point
    if top[w].used = LOG_ENTRIES then
      for i: 0..LOG_ENTRIES-1 do
        if i + 1 < LOG_ENTRIES then
          top[w].log[i] := top[w].log[i+1];
        end;
      end;
      top[w].unrecoverable := true;
    else
      top[w].used := top[w].used + 1;
    end;
    top[w].log[top[w].used - 1].reg := message.reg;
    top[w].log[top[w].used - 1].value := message.value;
    top[w].log[top[w].used - 1].corrupt := message.corrupt;
  case UP_ERROR:
    if top[w].rollback then
      error "error report of a warp already in rollback";
    end;
    top[w].rollback := true;
    top[w].pending := false;
    undefine top[w].marker_snapshot;
    requests[request_count] := w;
    request_count := request_count + 1;
  case UP_CHECKPOINT_DONE:
    if !top[w].pending | top[w].rollback then
      error "checkpoint done without a pending checkpoint";
    end;
    assert rows_equal(w, top[w].marker_snapshot) "checkpoint differs from the program at its marker";
    top[w].pending := false;
    top[w].unrecoverable := false;
    top[w].used := 0;
    undefine top[w].log;
    top[w].checkpoint := top[w].marker_snapshot;
    undefine top[w].marker_snapshot;
  end;
end;

-- rollback sequencer

procedure finish_rollback(w: Warp; fatal: boolean);
var
  message: Down;
begin
  undefine message;
  message.kind := DOWN_RELEASE;
  message.warp := w;
  message.fatal := fatal;
  push_down(message);

  if scheduler[w].replay_valid then
    error "replay while the previous one is unseen";
  end;
  top[w].epoch := 1 - top[w].epoch;
  top[w].rollback := false;
  top[w].used := 0;
  undefine top[w].log;
  scheduler[w].replay_valid := true;
  scheduler[w].replay_epoch := top[w].epoch;
  scheduler[w].replay_fatal := fatal;
  for i: 0..PORT_DEPTH-1 do
    if i < port_count then
      if port[i].warp = w then
        port[i].stale := true;
      end;
    end;
  end;

  sequencer_state := SEQUENCER_IDLE;
  undefine sequencer_warp;
  undefine sequencer_index;
end;

rule "sequencer takes a request"
  sequencer_state = SEQUENCER_IDLE & request_count > 0
==>
begin
  sequencer_state := SEQUENCER_DRAIN;
  sequencer_warp := requests[0];
  for i: 0..WARP_COUNT-1 do
    if i + 1 < request_count then
      requests[i] := requests[i+1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

rule "sequencer sees the warp drained"
  sequencer_state = SEQUENCER_DRAIN & !warp_busy(sequencer_warp) & down_count < LINK_DEPTH
==>
begin
  if top[sequencer_warp].unrecoverable then
    finish_rollback(sequencer_warp, true);
  else
    sequencer_state := SEQUENCER_WALK;
    sequencer_index := top[sequencer_warp].used;
  end;
end;

rule "sequencer sends a restore beat"
  sequencer_state = SEQUENCER_WALK & sequencer_index > 0 & down_count < LINK_DEPTH
==>
var
  message: Down;
  entry: LogEntry;
begin
  entry := top[sequencer_warp].log[sequencer_index - 1];
  undefine message;
  message.kind := DOWN_RESTORE;
  message.warp := sequencer_warp;
  message.dest := entry.reg;
  message.value := entry.value;
  message.corrupt := entry.corrupt;
  push_down(message);
  sequencer_index := sequencer_index - 1;
end;

rule "sequencer ends the walk"
  sequencer_state = SEQUENCER_WALK & sequencer_index = 0 & down_count < LINK_DEPTH
==>
begin
  finish_rollback(sequencer_warp, false);
end;

-- slice receives from the top

rule "slice receives from the top"
  down_count > 0
==>
var
  message: Down;
  w: Warp;
begin
  message := down[0];
  w := message.warp;
  switch message.kind
  case DOWN_INSTRUCTION:
    if !slice[w].drop then
      assert collector_count < COLLECTORS "instruction without a collector";
      collectors[collector_count].warp := w;
      collectors[collector_count].dest := message.dest;
      collector_count := collector_count + 1;
    end;
  case DOWN_CHECKPOINT:
    if slice[w].check then
      error "second checkpoint check of a warp";
    end;

    -- a marker the top took before the warp's error report reached it
    if !slice[w].drop then
      slice[w].check := true;
    end;
  case DOWN_RESTORE:
    if !slice[w].drop then
      error "restore beat for a warp not in rollback";
    end;
    if warp_busy(w) then
      error "restore beat while the warp has writes in flight";
    end;
    slice[w].rows[message.dest].value := message.value;
    slice[w].rows[message.dest].corrupt := message.corrupt;
  case DOWN_RELEASE:
    if !slice[w].drop then
      error "release of a warp not in rollback";
    end;
    if !message.fatal then
      assert rows_equal(w, top[w].checkpoint) "replayed warp differs from its checkpoint";
      assert rows_clean(w) "replayed warp holds a corrupt row";
    end;
    slice[w].drop := false;
  end;
  pop_down();
end;

-- slice operand read, dispatch and writeback

procedure report_error(w: Warp);
var
  message: Up;
begin
  undefine message;
  message.kind := UP_ERROR;
  message.warp := w;
  push_up(message);
  slice[w].drop := true;
  slice[w].check := false;
end;

function first_of_warp(index: 0..COLLECTORS-1): boolean;
begin
  return index < collector_count
       & !(exists i: 0..COLLECTORS-1 do i < index & collectors[i].warp = collectors[index].warp end);
end;

ruleset index: 0..COLLECTORS-1 do
  rule "slice drops an instruction"
    first_of_warp(index) & slice[collectors[index].warp].drop
  ==>
  begin
    remove_collector(index);
  end;

  rule "slice finds an uncorrectable operand"
    first_of_warp(index)
    & !slice[collectors[index].warp].drop
    & slice[collectors[index].warp].rows[collectors[index].dest].corrupt
    & up_count < LINK_DEPTH
  ==>
  begin
    report_error(collectors[index].warp);
    remove_collector(index);
  end;

  -- an instruction that does not read its destination passes a corrupt row
  rule "slice dispatches an instruction"
    first_of_warp(index)
    & !slice[collectors[index].warp].drop
    & lane_count < LANE_DEPTH
  ==>
  begin
    lanes[lane_count] := collectors[index];
    lane_count := lane_count + 1;
    remove_collector(index);
  end;
end;

-- writebacks of one warp to one register return in order, other pairs in any
-- order, and each takes its old row to the log before the row is written
ruleset index: 0..LANE_DEPTH-1; corrupt: boolean do
  rule "slice writes back a row"
    index < lane_count
    & !(exists i: 0..LANE_DEPTH-1 do
          i < index & lanes[i].warp = lanes[index].warp & lanes[i].dest = lanes[index].dest
        end)
    & up_count < LINK_DEPTH
    & (!corrupt | injections_left > 0)
  ==>
  var
    operation: Operation;
    message: Up;
  begin
    operation := lanes[index];
    remove_lane(index);

    undefine message;
    message.kind := UP_LOG;
    message.warp := operation.warp;
    message.reg := operation.dest;
    message.value := slice[operation.warp].rows[operation.dest].value;
    message.corrupt := slice[operation.warp].rows[operation.dest].corrupt;
    push_up(message);

    slice[operation.warp].rows[operation.dest].value := 1 - message.value;
    slice[operation.warp].rows[operation.dest].corrupt := corrupt;
    if corrupt then
      injections_left := injections_left - 1;
    end;
  end;
end;

-- checkpoint check

ruleset w: Warp do
  rule "slice checks a checkpoint"
    slice[w].check & !warp_busy(w) & up_count < LINK_DEPTH
  ==>
  var
    message: Up;
  begin
    if !rows_clean(w) then
      report_error(w);
      return;
    end;
    slice[w].check := false;
    undefine message;
    message.kind := UP_CHECKPOINT_DONE;
    message.warp := w;
    push_up(message);
  end;
end;

startstate
begin
  for w: Warp do
    scheduler[w].epoch := 0;
    scheduler[w].marker := NO_MARKER;
    scheduler[w].replay_valid := false;
    undefine scheduler[w].replay_epoch;
    undefine scheduler[w].replay_fatal;

    top[w].epoch := 0;
    top[w].rollback := false;
    top[w].pending := false;
    top[w].unrecoverable := false;
    top[w].used := 0;
    undefine top[w].log;
    undefine top[w].marker_snapshot;

    slice[w].drop := false;
    slice[w].check := false;
    for r: Reg do
      scheduler[w].program[r] := 0;
      top[w].checkpoint[r] := 0;
      slice[w].rows[r].value := 0;
      slice[w].rows[r].corrupt := false;
    end;
  end;

  undefine port;
  port_count := 0;
  undefine requests;
  request_count := 0;
  sequencer_state := SEQUENCER_IDLE;
  undefine sequencer_warp;
  undefine sequencer_index;
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;
  undefine collectors;
  collector_count := 0;
  undefine lanes;
  lane_count := 0;
  injections_left := INJECTIONS;
end;

-- properties

invariant "a quiet warp holds its program values"
  forall w: Warp do quiet(w) -> rows_equal(w, scheduler[w].program) end;

invariant "the walk owns its warp"
  sequencer_state = SEQUENCER_WALK
  -> !warp_busy(sequencer_warp) & !top[sequencer_warp].pending & !slice[sequencer_warp].check;

invariant "a check and a rollback never share a warp"
  forall w: Warp do !(slice[w].check & slice[w].drop) end;

ruleset w: Warp do
  liveness "every checkpoint completes" !top[w].pending;
  liveness "every rollback completes" !top[w].rollback & !slice[w].drop;
end;
