`timescale 1ns/1ps

module shader_rf_tb_slice
  import shader_rf_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,
  input  logic         quiet_reset,
  input  logic         hold_writebacks,
  input  logic         measure,
  input  logic         report,

  output logic         issue_valid,
  output logic [63:0]  issue_packet,
  input  logic         issue_ready,

  input  logic         disp_valid,
  input  logic [767:0] disp_data,
  input  logic [2:0]   disp_warp,
  input  logic         disp_beat,
  input  logic [7:0]   disp_tag,
  input  logic         disp_dest_valid,
  input  logic [1:0]   disp_dest_class,
  input  logic [3:0]   disp_dest_reg,
  input  logic [31:0]  disp_pred,
  input  logic [31:0]  disp_addr,
  input  logic         disp_poison,

  output logic         wb_alu_valid,
  input  logic         wb_alu_ready,
  output logic [2:0]   wb_alu_warp,
  output logic [3:0]   wb_alu_reg,
  output logic         wb_alu_beat,
  output logic [1:0]   wb_alu_class,
  output logic [7:0]   wb_alu_mask,
  output logic [255:0] wb_alu_data,

  output logic         wb_ld_valid,
  input  logic         wb_ld_ready,
  output logic [2:0]   wb_ld_warp,
  output logic [3:0]   wb_ld_reg,
  output logic         wb_ld_beat,
  output logic [1:0]   wb_ld_class,
  output logic [7:0]   wb_ld_mask,
  output logic [255:0] wb_ld_data,

  input  logic [7:0]   ckpt_req,
  input  logic         replay_valid,
  input  logic [1:0]   replay_slice,
  input  logic [2:0]   replay_warp,
  input  logic [7:0]   replay_tag,
  input  logic         replay_epoch,
  input  logic         replay_fatal,

  input  logic         sync_release,
  input  logic [19:0]  signal_level,
  input  logic         core_quiet,
  output logic         at_sync,
  output logic         quiet,
  output logic         done,
  output logic         asleep,
  output logic [19:0]  signal_raised,
  output logic [3:0]   config_group,
  output logic         counter_clear,
  output logic [7:0]   silent_warps,
  output logic         hang,
  output int           cycles_per_100 [WINDOWS],
  output int           operand_reads_per_100 [WINDOWS],
  output int           old_row_reads_per_100 [WINDOWS],
  output int           check_reads_per_100 [WINDOWS]
);

  localparam int WARPS = 8;
  localparam int FIFO_DEPTH = 16;
  localparam int QUEUE_DEPTH = 64;
  localparam int WARP_STALL_LIMIT = 8000;
  localparam int WALK_LIMIT = 4000;
  localparam int MARKER_LIMIT = 3000;
  localparam int WRITEBACK_LIMIT = 3000;
  localparam int STATE_KEYS = 288;
  localparam int SPLIT_DELAY = 40;
  localparam int RESERVE_EDGE_LIMIT = 10;
  localparam int CKPT_REQ_LIMIT = 1200;

  // presented packet kinds
  localparam int PRESENT_INSTRUCTION = 0;
  localparam int PRESENT_MARKER = 1;
  localparam int PRESENT_RESERVE_MARKER = 2;
  localparam int PRESENT_CONFIG = 3;
  localparam int PRESENT_RAW = 4;
  localparam int PRESENT_STALE = 5;
  localparam int PRESENT_FULL_MARKER = 6;

  // case files
  logic [191:0] program_memory [PROGRAM_DEPTH];
  logic [255:0] operand_memory [OPERAND_DEPTH];
  logic         once_done [PROGRAM_DEPTH];
  logic [1:0]   left_clean [PROGRAM_DEPTH];

  // warp state
  int          pc [WARPS];
  int          program_start [WARPS];
  logic [7:0]  warp_flags [WARPS];
  logic        ended [WARPS];
  logic        epoch [WARPS];
  logic        waiting_sync [WARPS];
  logic        delay_active [WARPS];
  int          delay_count [WARPS];
  int          marker_state [WARPS];
  int          marker_timer [WARPS];
  logic [7:0]  marker_tag [WARPS];
  int          tag_pc [WARPS][256];
  logic        tag_valid [WARPS][256];
  int          replays [WARPS];
  int          pending_general [WARPS][16];
  int          pending_predicate [WARPS];
  int          pending_address [WARPS];
  int          writebacks_pending [WARPS];
  logic        suspect [WARPS];
  int          walk_timer [WARPS];
  int          stall_timer [WARPS];
  int          watched_pc [WARPS];
  logic [63:0] last_packet [WARPS];
  logic        last_packet_valid [WARPS];
  logic        stale_pending [WARPS];
  logic        fatal_seen [WARPS];
  logic        row_unread [WARPS][32];
  logic        fence_active [WARPS];
  int          entries_since_marker [WARPS];
  int          fence_tail [WARPS];
  int          timed_cycle [WARPS];

  // issued instructions per warp, in issue order
  int           fifo_pc [WARPS][FIFO_DEPTH];
  int           fifo_cycle [WARPS][FIFO_DEPTH];
  logic         fifo_check [WARPS][FIFO_DEPTH];
  logic [255:0] fifo_result [WARPS][FIFO_DEPTH];
  int           fifo_tail [WARPS];
  int           fifo_beat0 [WARPS];
  int           fifo_beat1 [WARPS];

  // writeback queues, index 0 alu and 1 load
  logic [2:0]   queue_warp [2][QUEUE_DEPTH];
  logic [3:0]   queue_reg [2][QUEUE_DEPTH];
  logic         queue_beat [2][QUEUE_DEPTH];
  logic [1:0]   queue_class [2][QUEUE_DEPTH];
  logic [7:0]   queue_mask [2][QUEUE_DEPTH];
  logic [255:0] queue_data [2][QUEUE_DEPTH];
  int           queue_due [2][QUEUE_DEPTH];
  int           queue_sequence [2][QUEUE_DEPTH];
  logic         queue_edge [2][QUEUE_DEPTH];
  logic         queue_held [2][QUEUE_DEPTH];
  int           queue_head [2];
  int           queue_tail [2];
  logic         presenting [2];
  int           present_timer [2];
  int           state_next_sequence [STATE_KEYS];
  int           state_done_sequence [STATE_KEYS];

  // presented issue packet
  logic         present_valid;
  logic [63:0]  present_packet;
  int           present_kind;
  int           present_warp;
  int           present_pc;
  logic         present_check;
  logic         issue_driven;

  // slice-wide state
  int           cycle;
  logic         reset_seen;
  logic         init_done;
  int           cycles_since_reset;
  int           cycles_in_reset;
  logic         clock_started = 1'b0;
  int           state_writebacks_queued;
  int           general_writebacks_queued;
  int           round_robin;
  int           last_dispatch_cycle;
  int           last_writeback_cycle;
  int           last_general_writeback_cycle;
  int           last_replay_cycle;
  int           ckpt_quiet_cycles;
  int           instruction_quiet_cycles;
  int           accepted_instructions;
  int           total_instructions [WINDOWS];
  int           window_instructions [WINDOWS];
  int           measure_start_cycle [WINDOWS];
  int           measure_end_cycle [WINDOWS];
  int           measure_start_count [WINDOWS];
  int           measure_end_count [WINDOWS];
  int           quiet_core_cycles;
  int           cycles_not_ready [WINDOWS];
  int           cycles_nothing_ready [WINDOWS];
  logic         reported;

  // traffic statistics
  int           count_markers;
  int           count_reserve_markers;
  int           count_full_markers;
  int           count_configs;
  int           count_dropped_packets;
  int           count_beats;
  int           count_poisoned_beats;
  int           count_writebacks [2];
  int           count_partial_writebacks;
  int           count_both_valid;
  int           count_same_register_pairs;
  int           count_address_pairs;
  int           longest_edge_delay;
  int           count_bank_conflicts;
  int           count_latency_checks;
  int           count_replays;
  int           count_marker_checks;
  int           count_predicate_behind_full;
  int           count_dropped_markers;
  int           count_new_warps;
  int           count_sleeping_issues;
  int           count_timed_configs;
  int           asleep_cycles;
  int           window_operand_reads [WINDOWS];
  int           window_old_row_reads [WINDOWS];
  int           window_check_reads [WINDOWS];
  int           ckpt_req_rise [WARPS];
  logic         ckpt_req_late [WARPS];
  int           longest_ckpt_req;
  logic         alu_ready_before;
  logic         reset_write_active;
  int           edge_cycle [WARPS];
  logic [1:0]   reset_write_taken;
  logic [19:0]  signal_value;
  logic         phase_seen;

  // dispatch outputs of the cycle before
  logic         held_known;
  logic [767:0] held_data;
  logic [2:0]   held_warp;
  logic         held_beat;
  logic [7:0]   held_tag;
  logic         held_dest_valid;
  logic [1:0]   held_dest_class;
  logic [3:0]   held_dest_reg;
  logic [31:0]  held_pred;
  logic [31:0]  held_addr;
  logic         held_poison;

  string        case_name;
  string        program_file;
  string        operand_file;

  // functions

  function automatic logic [3:0] op_kind(int address);
    return program_memory[address][191:188];
  endfunction

  // A timed configuration write waits for the next writeback of its warp and beat, and is sent a
  // fixed number of cycles after that writeback is taken. Bit 16 of argument20 holds the beat and
  // bits 15:0 the cycles plus one.
  function automatic logic timed_config(int address);
    return op_kind(address) == OP_CONFIG && program_memory[address][175:160] != 16'd0;
  endfunction

  function automatic int fifo_count(int warp);
    return fifo_tail[warp] - fifo_beat1[warp];
  endfunction

  function automatic int in_flight_total();
    int total;
    total = 0;
    for (int warp = 0; warp < WARPS; warp++) begin
      total += fifo_count(warp);
    end
    return total;
  endfunction

  function automatic int queue_count(int port);
    return queue_tail[port] - queue_head[port];
  endfunction

  function automatic logic warp_quiet(int warp);
    return fifo_count(warp) == 0 && writebacks_pending[warp] == 0 && marker_state[warp] == 0
        && !stale_pending[warp] && !(present_valid && present_warp == warp);
  endfunction

  // general rows, then predicate groups of a beat, then address registers
  function automatic int state_key(logic [2:0] warp, logic [1:0] register_class, logic [3:0] register,
                                   logic beat);
    case (register_class)
      CLASS_GENERAL: return {24'd0, warp, register, beat};
      CLASS_PREDICATE: return 256 + {28'd0, warp, beat};
      default: return 272 + {29'd0, warp};
    endcase
  endfunction

  // A writeback orders against the others of its register only when it can change state, so an
  // address writeback of beat 1 or without lane 0 may meet any other in one cycle.
  function automatic logic ordered(logic [1:0] register_class, logic beat, logic [7:0] mask);
    return register_class != CLASS_NONE && !(register_class == CLASS_ADDRESS && (beat || !mask[0]));
  endfunction

  function automatic logic sources_ready(int warp, logic [63:0] packet, logic early);
    logic [1:0] count;
    count = packet[57:56];
    if (!early && (pending_predicate[warp] != 0 || pending_address[warp] != 0)) return 1'b0;
    if (count >= 2'd1 && pending_general[warp][packet[55:52]] != 0) return 1'b0;
    if (count >= 2'd2 && pending_general[warp][packet[51:48]] != 0) return 1'b0;
    if (count >= 2'd3 && pending_general[warp][packet[47:44]] != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int log_entries(logic [63:0] packet);
    if (!packet[43]) return 0;
    case (packet[42:41])
      CLASS_GENERAL, CLASS_PREDICATE: return 2;
      CLASS_ADDRESS: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic beat0_conflict_free(logic [63:0] packet);
    case (packet[57:56])
      2'd0, 2'd1: return 1'b1;
      2'd2: return packet[52] != packet[48];
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic slice_idle();
    logic idle;
    idle = init_done && in_flight_total() == 0 && state_writebacks_queued == 0
        && cycle - last_dispatch_cycle >= 8 && cycle - last_writeback_cycle >= 8
        && cycle - last_replay_cycle >= 8 && ckpt_quiet_cycles >= 8;
    for (int warp = 0; warp < WARPS; warp++) begin
      if (suspect[warp]) idle = 1'b0;
    end
    return idle;
  endfunction

  // predicate and address writebacks need no bank read, so they may be in flight
  function automatic logic read_path_idle();
    logic idle;
    idle = init_done && in_flight_total() == 0 && general_writebacks_queued == 0
        && cycle - last_dispatch_cycle >= 8 && cycle - last_general_writeback_cycle >= 8
        && cycle - last_replay_cycle >= 8 && ckpt_quiet_cycles >= 8;
    for (int warp = 0; warp < WARPS; warp++) begin
      if (suspect[warp]) idle = 1'b0;
    end
    return idle;
  endfunction

  function automatic logic [1:0] window_of(int address);
    return program_memory[address][181:180];
  endfunction

  function automatic int open_window();
    for (int window = 0; window < WINDOWS; window++) begin
      if (measure_start_cycle[window] != 0 && measure_end_cycle[window] == 0) return window;
    end
    return -1;
  endfunction

  // a checkpoint check reads the rows written and not read clean since the last checkpoint
  task automatic count_check_reads(int warp);
    int window;
    window = open_window();
    for (int row = 0; row < 32; row++) begin
      if (row_unread[warp][row] && window >= 0) window_check_reads[window]++;
      row_unread[warp][row] = 1'b0;
    end
  endtask

  // state reset at every core reset

  task automatic reset_state();
    logic [191:0] entry;
    for (int warp = 0; warp < WARPS; warp++) begin
      entry = program_memory[1 + 32 * (phase ? 1 : 0) + 8 * SLICE + warp];
      program_start[warp] = entry[63:32];
      pc[warp] = entry[63:32];
      warp_flags[warp] = entry[71:64];
      ended[warp] = entry[31:0] == 0;
      epoch[warp] = 1'b0;
      waiting_sync[warp] = 1'b0;
      delay_active[warp] = 1'b0;
      delay_count[warp] = 0;
      marker_state[warp] = 0;
      marker_timer[warp] = 0;
      marker_tag[warp] = 8'd0;
      replays[warp] = 0;
      pending_predicate[warp] = 0;
      pending_address[warp] = 0;
      writebacks_pending[warp] = 0;
      suspect[warp] = 1'b0;
      walk_timer[warp] = 0;
      stall_timer[warp] = 0;
      watched_pc[warp] = pc[warp];
      last_packet[warp] = 64'd0;
      last_packet_valid[warp] = 1'b0;
      stale_pending[warp] = 1'b0;
      fatal_seen[warp] = 1'b0;
      fence_active[warp] = 1'b0;
      fence_tail[warp] = 0;
      timed_cycle[warp] = 0;
      entries_since_marker[warp] = 0;
      edge_cycle[warp] = 0;
      for (int row = 0; row < 32; row++) begin
        row_unread[warp][row] = 1'b0;
      end
      fifo_tail[warp] = 0;
      fifo_beat0[warp] = 0;
      fifo_beat1[warp] = 0;
      for (int register = 0; register < 16; register++) begin
        pending_general[warp][register] = 0;
      end
      for (int tag = 0; tag < 256; tag++) begin
        tag_valid[warp][tag] = 1'b0;
        tag_pc[warp][tag] = 0;
      end
    end
    for (int key = 0; key < STATE_KEYS; key++) begin
      state_next_sequence[key] = 0;
      state_done_sequence[key] = 0;
    end
    for (int address = 0; address < PROGRAM_DEPTH; address++) begin
      once_done[address] = 1'b0;
      left_clean[address] = 2'b00;
    end
    for (int port = 0; port < 2; port++) begin
      queue_head[port] = 0;
      queue_tail[port] = 0;
      presenting[port] = 1'b0;
      present_timer[port] = 0;
    end
    present_valid = 1'b0;
    present_packet = 64'd0;
    present_kind = 0;
    present_warp = 0;
    present_pc = 0;
    present_check = 1'b0;
    issue_driven = 1'b0;
    init_done = 1'b0;
    cycles_since_reset = 0;
    cycles_in_reset = 0;
    state_writebacks_queued = 0;
    general_writebacks_queued = 0;
    round_robin = 0;
    last_dispatch_cycle = -100;
    last_writeback_cycle = -100;
    last_general_writeback_cycle = -100;
    last_replay_cycle = -100;
    ckpt_quiet_cycles = 0;
    instruction_quiet_cycles = 0;
    accepted_instructions = 0;
    quiet_core_cycles = 0;
    count_markers = 0;
    count_reserve_markers = 0;
    count_full_markers = 0;
    count_configs = 0;
    count_dropped_packets = 0;
    count_beats = 0;
    count_poisoned_beats = 0;
    count_writebacks[0] = 0;
    count_writebacks[1] = 0;
    count_partial_writebacks = 0;
    count_both_valid = 0;
    count_same_register_pairs = 0;
    count_address_pairs = 0;
    longest_edge_delay = 0;
    count_bank_conflicts = 0;
    count_latency_checks = 0;
    count_replays = 0;
    count_marker_checks = 0;
    count_predicate_behind_full = 0;
    count_dropped_markers = 0;
    count_new_warps = 0;
    count_sleeping_issues = 0;
    count_timed_configs = 0;
    asleep_cycles = 0;
    for (int window = 0; window < WINDOWS; window++) begin
      total_instructions[window] = 0;
      window_instructions[window] = 0;
      measure_start_cycle[window] = 0;
      measure_end_cycle[window] = 0;
      measure_start_count[window] = 0;
      measure_end_count[window] = 0;
      cycles_not_ready[window] = 0;
      cycles_nothing_ready[window] = 0;
      window_operand_reads[window] = 0;
      window_old_row_reads[window] = 0;
      window_check_reads[window] = 0;
    end
    for (int warp = 0; warp < WARPS; warp++) begin
      ckpt_req_rise[warp] = 0;
      ckpt_req_late[warp] = 1'b0;
    end
    longest_ckpt_req = 0;
    alu_ready_before = 1'b1;
    signal_value = 20'd0;
    for (int warp = 0; warp < WARPS; warp++) begin
      entry = program_memory[1 + 32 * (phase ? 1 : 0) + 8 * SLICE + warp];
      for (int address = entry[63:32]; address < entry[63:32] + entry[31:0]; address++) begin
        if (op_kind(address) == OP_INSTRUCTION && window_of(address) != WINDOW_NONE) begin
          total_instructions[window_of(address)]++;
        end
      end
    end

    // A core reset in mid-traffic first meets an address writeback of warp 0 and a predicate
    // writeback of warp 4, which it must lose. The next phase reads both registers before it
    // writes them.
    reset_write_active = phase && !quiet_reset;
    reset_write_taken = 2'b00;

    // Class 3 writebacks wait at both ports through reset, so the first cycle after it has an
    // access. A reset of sleeping slices gets none, since a valid writeback would open the gate.
    for (int port = 0; port < 2 && !(phase && quiet_reset); port++) begin
      queue_warp[port][0] = 3'd7;
      queue_reg[port][0] = 4'd0;
      queue_beat[port][0] = 1'b0;
      queue_class[port][0] = CLASS_NONE;
      queue_mask[port][0] = 8'hFF;
      queue_data[port][0] = '0;
      queue_due[port][0] = 0;
      queue_sequence[port][0] = 0;
      queue_edge[port][0] = 1'b0;
      queue_held[port][0] = 1'b0;
      queue_tail[port] = 1;
      writebacks_pending[7]++;
    end
  endtask

  // writeback queue

  task automatic enqueue_writeback(int port, logic [2:0] warp, logic [3:0] register, logic beat,
                                   logic [1:0] register_class, logic [7:0] mask,
                                   logic [255:0] data, int due, logic held);
    int slot;
    if (queue_count(port) >= QUEUE_DEPTH) begin
      fail($sformatf("slice %0d writeback queue overflow", SLICE));
      return;
    end
    slot = queue_tail[port] % QUEUE_DEPTH;
    queue_warp[port][slot] = warp;
    queue_reg[port][slot] = register;
    queue_beat[port][slot] = beat;
    queue_class[port][slot] = register_class;
    queue_mask[port][slot] = mask;
    queue_data[port][slot] = data;
    queue_due[port][slot] = due;
    queue_sequence[port][slot] = 0;
    queue_edge[port][slot] = 1'b0;
    queue_held[port][slot] = held;
    if (ordered(register_class, beat, mask)) begin
      queue_sequence[port][slot] = state_next_sequence[state_key(warp, register_class, register, beat)];
      state_next_sequence[state_key(warp, register_class, register, beat)]++;
    end
    queue_tail[port]++;
    writebacks_pending[warp]++;
    if (register_class != CLASS_NONE) state_writebacks_queued++;
    if (register_class == CLASS_GENERAL) general_writebacks_queued++;
  endtask

  task automatic release_held(logic [2:0] warp, int due);
    int slot;
    for (int port = 0; port < 2; port++) begin
      for (int position = queue_head[port]; position < queue_tail[port]; position++) begin
        slot = position % QUEUE_DEPTH;
        if (queue_held[port][slot] && queue_warp[port][slot] == warp) begin
          queue_held[port][slot] = 1'b0;
          if (queue_due[port][slot] < due) queue_due[port][slot] = due;
        end
      end
    end
  endtask

  // dispatch port

  task automatic observe_dispatch();
    int warp;
    int slot;
    int position;
    int address;
    int latency;
    int due;
    logic [191:0] entry;
    logic [63:0] packet;
    logic [31:0] digest;
    logic [31:0] expected_digest;
    logic [255:0] results;
    logic [255:0] expected_line;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic held;
    if (!disp_valid) return;
    warp = int'(disp_warp);
    last_dispatch_cycle = cycle;
    count_beats++;
    if (disp_poison) count_poisoned_beats++;
    if (disp_beat == 1'b0) begin
      // the rollback drops every instruction of which no beat has left when the error is found
      if (suspect[warp]) begin
        fail($sformatf("slice %0d warp %0d: beat 0 of tag %0d left after a poisoned beat of the warp, before its replay",
                       SLICE, warp, disp_tag));
      end
      if (fifo_beat0[warp] == fifo_tail[warp]) begin
        fail($sformatf("slice %0d warp %0d: beat 0 dispatched with no instruction outstanding (tag %0d)",
                       SLICE, warp, disp_tag));
        return;
      end
      position = fifo_beat0[warp];
      slot = position % FIFO_DEPTH;
      fifo_beat0[warp]++;
    end else begin
      if (fifo_beat1[warp] == fifo_beat0[warp]) begin
        fail($sformatf("slice %0d warp %0d: beat 1 dispatched before its beat 0 (tag %0d)",
                       SLICE, warp, disp_tag));
        return;
      end
      position = fifo_beat1[warp];
      slot = position % FIFO_DEPTH;
      fifo_beat1[warp]++;
    end
    address = fifo_pc[warp][slot];
    entry = program_memory[address];
    packet = entry[63:0];

    // A checkpoint ends only after every earlier instruction of its warp has left, and a
    // rollback that cancels it poisons every later beat of the warp.
    if (fence_active[warp] && position < fence_tail[warp] && !disp_poison) begin
      fail($sformatf("slice %0d warp %0d beat %0d tag %0d (program entry %0d): left after ckpt_req fell for a later marker",
                     SLICE, warp, disp_beat, disp_tag, address));
    end
    if (fifo_beat1[warp] >= fence_tail[warp]) fence_active[warp] = 1'b0;
    if (!disp_poison) left_clean[address][disp_beat] = 1'b1;

    // sideband
    if (disp_tag != packet[36:29] || disp_dest_valid != packet[43]
        || (packet[43] && (disp_dest_class != packet[42:41] || disp_dest_reg != packet[40:37]))) begin
      fail($sformatf("slice %0d warp %0d beat %0d: sideband tag %0d dest %0d/%0d/%0d, expected tag %0d dest %0d/%0d/%0d",
                     SLICE, warp, disp_beat, disp_tag, disp_dest_valid, disp_dest_class, disp_dest_reg,
                     packet[36:29], packet[43], packet[42:41], packet[40:37]));
    end

    // issue to first beat
    if (disp_beat == 1'b0) begin
      latency = cycle - fifo_cycle[warp][slot];
      assert (latency >= ISSUE_LATENCY)
      else fail($sformatf("slice %0d warp %0d tag %0d: first beat %0d cycles after issue, earlier than %0d",
                          SLICE, warp, disp_tag, latency, ISSUE_LATENCY));
      if (fifo_check[warp][slot]) count_latency_checks++;
    end

    // operands
    if (disp_poison) begin
      if (!suspect[warp]) begin
        suspect[warp] = 1'b1;
        walk_timer[warp] = 0;
        // the rollback may drop the early instruction that holds them
        release_held(warp[2:0], cycle);
      end
    end else begin
      for (int slot_index = 0; slot_index < int'(packet[57:56]); slot_index++) begin
        row_unread[warp][{packet[55 - 4*slot_index -: 4], disp_beat}] = 1'b0;
      end
      digest = beat_digest(disp_data, disp_pred, disp_addr);
      expected_digest = disp_beat ? entry[159:128] : entry[127:96];
      if (digest != expected_digest) begin
        fail($sformatf("slice %0d warp %0d beat %0d tag %0d (program entry %0d): operands differ from the model (digest %08h, expected %08h); pred %08h addr %08h slot0 lane0 %08h slot1 lane0 %08h",
                       SLICE, warp, disp_beat, disp_tag, address, digest, expected_digest,
                       disp_pred, disp_addr, disp_data[31:0], disp_data[287:256]));
      end
      if (entry[69]) begin
        for (int slot_index = 0; slot_index < 3; slot_index++) begin
          expected_line = operand_memory[8 * entry[179:160] + 3 * disp_beat + slot_index];
          for (int lane = 0; lane < 8; lane++) begin
            if (disp_data[256*slot_index + 32*lane +: 32] != expected_line[32*lane +: 32]) begin
              silent_warps[warp] <= 1'b1;
              fail($sformatf("slice %0d warp %0d final r%0d beat %0d lane %0d: read %08h, model %08h",
                             SLICE, warp, packet[55 - 4*slot_index -: 4], disp_beat, lane,
                             disp_data[256*slot_index + 32*lane +: 32], expected_line[32*lane +: 32]));
            end
          end
        end
        expected_line = operand_memory[8 * entry[179:160] + 6];
        if (disp_pred != (disp_beat ? expected_line[63:32] : expected_line[127:96])
            || disp_addr != (disp_beat ? expected_line[31:0] : expected_line[95:64])) begin
          silent_warps[warp] <= 1'b1;
          fail($sformatf("slice %0d warp %0d final beat %0d: predicates %08h address %08h, model %08h %08h",
                         SLICE, warp, disp_beat, disp_pred, disp_addr,
                         disp_beat ? expected_line[63:32] : expected_line[127:96],
                         disp_beat ? expected_line[31:0] : expected_line[95:64]));
        end
      end
    end

    // execution lanes
    for (int lane = 0; lane < 8; lane++) begin
      first = disp_data[32*lane +: 32];
      second = disp_data[256 + 32*lane +: 32];
      third = disp_data[512 + 32*lane +: 32];
      results[32*lane +: 32] = lane_result(packet[36:29], disp_beat, lane[2:0], first, second, third);
    end
    if (disp_beat == 1'b0) begin
      fifo_result[warp][slot] = results;
    end else begin
      // batched results wait for the slice's next multiple of 256 cycles, so many arrive together
      due = cycle + int'(entry[94:86]);
      if (entry[68]) due = ((due - 64 * SLICE) / 256 + 1) * 256 + 64 * SLICE;

      // An early instruction reads the predicates and address register from before the writes in
      // flight, and a batch can fall between such a write and the early read after it. A batched
      // write to them is therefore held while the warp's next instruction is early, until that
      // instruction's beat 1 has left, and then goes with its result.
      if (entry[67]) release_held(warp[2:0], packet[43] ? due : cycle);
      held = entry[68] && packet[43] && packet[42:41] inside {CLASS_PREDICATE, CLASS_ADDRESS}
          && op_kind(address + 1) == OP_INSTRUCTION && program_memory[address + 1][67];

      if (packet[43]) begin
        enqueue_writeback(int'(entry[95]), warp[2:0], packet[40:37], 1'b0, packet[42:41], entry[85:78],
                          fifo_result[warp][slot], due, held);
        if (entry[64]) queue_edge[int'(entry[95])][(queue_tail[int'(entry[95])] - 1) % QUEUE_DEPTH] = 1'b1;
        // a split result returns beat 1 on the other port, after the beats 0 of later instructions
        if (entry[65]) begin
          enqueue_writeback(1 - int'(entry[95]), warp[2:0], packet[40:37], 1'b1, packet[42:41], entry[77:70],
                            results, due + SPLIT_DELAY, held);
        end else begin
          enqueue_writeback(int'(entry[95]), warp[2:0], packet[40:37], 1'b1, packet[42:41], entry[77:70],
                            results, due, held);
        end
      end
    end
  endtask

  // An instruction on an idle slice has its first beat out five cycles after issue, even when
  // it has no destination to keep the slice's clock running.
  task automatic check_first_beats();
    int slot;
    for (int warp = 0; warp < WARPS; warp++) begin
      if (fifo_beat0[warp] != fifo_tail[warp]) begin
        slot = fifo_beat0[warp] % FIFO_DEPTH;
        if (fifo_check[warp][slot] && cycle - fifo_cycle[warp][slot] >= ISSUE_LATENCY) begin
          fail($sformatf("slice %0d warp %0d program entry %0d: no first beat %0d cycles after issue on an idle slice with no bank conflict",
                         SLICE, warp, fifo_pc[warp][slot], ISSUE_LATENCY));
          fifo_check[warp][slot] = 1'b0;
        end
      end
    end
  endtask

  // replay

  task automatic observe_replay();
    int warp;
    if (!replay_valid || replay_slice != SLICE[1:0]) return;
    warp = int'(replay_warp);
    last_replay_cycle = cycle;
    if (replay_epoch != !epoch[warp]) begin
      fail($sformatf("slice %0d warp %0d: replay epoch %0d does not flip epoch %0d",
                     SLICE, warp, replay_epoch, epoch[warp]));
    end
    if (writebacks_pending[warp] != 0 || fifo_beat0[warp] != fifo_beat1[warp]) begin
      fail($sformatf("slice %0d warp %0d: replay while %0d writebacks and %0d half-dispatched instructions of the warp are outstanding",
                     SLICE, warp, writebacks_pending[warp], fifo_beat0[warp] - fifo_beat1[warp]));
    end
    $display("replay at %0d ns: slice %0d warp %0d tag %0d epoch %0d fatal %0d", $time, SLICE, warp,
             replay_tag, replay_epoch, replay_fatal);
    epoch[warp] = replay_epoch;
    replays[warp]++;
    count_replays++;
    stale_pending[warp] = warp_flags[warp][FLAG_STALE_AFTER_REPLAY] && last_packet_valid[warp];
    fifo_tail[warp] = fifo_beat1[warp];
    fifo_beat0[warp] = fifo_beat1[warp];
    for (int register = 0; register < 16; register++) begin
      pending_general[warp][register] = 0;
    end
    pending_predicate[warp] = 0;
    pending_address[warp] = 0;
    if (marker_state[warp] == 3) count_dropped_markers++;
    marker_state[warp] = 0;
    fence_active[warp] = 1'b0;
    entries_since_marker[warp] = 0;
    for (int row = 0; row < 32; row++) begin
      row_unread[warp][row] = 1'b0;
    end
    delay_active[warp] = 1'b0;
    waiting_sync[warp] = 1'b0;
    suspect[warp] = 1'b0;
    walk_timer[warp] = 0;
    stall_timer[warp] = 0;
    if (replay_fatal) begin
      if (!warp_flags[warp][FLAG_EXPECT_FATAL]) begin
        fail($sformatf("slice %0d warp %0d: fatal replay of a recoverable warp", SLICE, warp));
      end
      fatal_seen[warp] = 1'b1;
      ended[warp] = 1'b1;
      if (warp_flags[warp][FLAG_RESTART_AFTER_FATAL]) start_new_warp(warp);
    end else if (replay_tag == 8'd0) begin
      pc[warp] = program_start[warp];
    end else if (tag_valid[warp][replay_tag]) begin
      pc[warp] = tag_pc[warp][replay_tag];
    end else begin
      fail($sformatf("slice %0d warp %0d: replay names restart tag %0d that no marker carried",
                     SLICE, warp, replay_tag));
      ended[warp] = 1'b1;
    end
  endtask

  // The scheduler ends the warp and starts the next one in its slot, whose program follows the
  // old one's end. The new warp is recoverable and follows ckpt_req.
  task automatic start_new_warp(int warp);
    int address;
    address = pc[warp];
    while (op_kind(address) != OP_END) address++;
    pc[warp] = address + 1;
    program_start[warp] = address + 1;
    watched_pc[warp] = address + 1;
    ended[warp] = 1'b0;
    warp_flags[warp][FLAG_RESTART_AFTER_FATAL] = 1'b0;
    warp_flags[warp][FLAG_EXPECT_FATAL] = 1'b0;
    warp_flags[warp][FLAG_IGNORE_CKPT_REQ] = 1'b0;
    count_new_warps++;
  endtask

  // An entry that leaves the region with fewer free entries than the reserve shows on ckpt_req two
  // cycles after it reaches the log. A side entry takes turns with general entries there, so a
  // flood of general writebacks delays it by a few cycles at most, and a younger queue head whose
  // bank is free goes first while the oldest head waits for a restore.
  task automatic check_reserve_edges();
    for (int warp = 0; warp < WARPS; warp++) begin
      if (edge_cycle[warp] != 0) begin
        if (ckpt_req[warp]) begin
          if (cycle - edge_cycle[warp] > longest_edge_delay) longest_edge_delay = cycle - edge_cycle[warp];
          edge_cycle[warp] = 0;
        end else if (cycle - edge_cycle[warp] > RESERVE_EDGE_LIMIT) begin
          fail($sformatf("slice %0d warp %0d: ckpt_req still low %0d cycles after a writeback took the region below its reserve, so its log entry was held back",
                         SLICE, warp, RESERVE_EDGE_LIMIT));
          edge_cycle[warp] = 0;
        end
      end
    end
  endtask

  // checkpoint requests

  // A check reads at most 16 rows a bank, the banks in parallel. A check read goes ahead of operand
  // reads after three cycles of waiting, so a row takes four cycles, or eight when an old-row read
  // takes its bank and the other bank's grant starts the wait again, and a check at most 128.
  // Checks start round robin, so a pending warp waits for at most one check of each other warp,
  // and its own ends within eight checks, 1,024 cycles. The rest of CKPT_REQ_LIMIT covers the
  // marker's way through the issue port, the warp's last writes and the fall of the bit.
  task automatic check_ckpt_req_bound();
    for (int warp = 0; warp < WARPS; warp++) begin
      if (!warp_flags[warp][FLAG_BOUNDED_CKPT_REQ]) begin
        ckpt_req_rise[warp] = 0;
      end else if (!ckpt_req[warp]) begin
        if (ckpt_req_rise[warp] != 0 && cycle - ckpt_req_rise[warp] > longest_ckpt_req) begin
          longest_ckpt_req = cycle - ckpt_req_rise[warp];
        end
        ckpt_req_rise[warp] = 0;
      end else if (ckpt_req_rise[warp] == 0) begin
        ckpt_req_rise[warp] = cycle;
      end else if (cycle - ckpt_req_rise[warp] > CKPT_REQ_LIMIT && !ckpt_req_late[warp]) begin
        ckpt_req_late[warp] = 1'b1;
        fail($sformatf("slice %0d warp %0d: ckpt_req high for more than %0d cycles, since cycle %0d (marker state %0d)",
                       SLICE, warp, CKPT_REQ_LIMIT, ckpt_req_rise[warp], marker_state[warp]));
      end
    end
  endtask

  // A marker accepted in cycle A shows on ckpt_req in cycle A + 1 unless it was dropped, and a
  // dropped marker means the warp is in rollback, so its replay must follow.
  task automatic observe_ckpt_req();
    for (int warp = 0; warp < WARPS; warp++) begin
      if (marker_state[warp] == 1) begin
        marker_timer[warp]++;
        if (ckpt_req[warp]) begin
          marker_state[warp] = 2;
        end else begin
          marker_state[warp] = 3;
        end
      end else if (marker_state[warp] == 3) begin
        marker_timer[warp]++;
        if (marker_timer[warp] > MARKER_LIMIT) begin
          fail($sformatf("slice %0d warp %0d: ckpt_req was low in the cycle after an accepted marker, and no replay of the warp followed",
                         SLICE, warp));
          hang <= 1'b1;
          marker_state[warp] = 0;
        end
      end else if (marker_state[warp] == 2) begin
        marker_timer[warp]++;
        if (!ckpt_req[warp]) begin
          marker_state[warp] = 0;
          count_check_reads(warp);
          if (fifo_count(warp) != 0) begin
            fence_active[warp] = 1'b1;
            fence_tail[warp] = fifo_tail[warp];
          end
        end else if (marker_timer[warp] > MARKER_LIMIT) begin
          fail($sformatf("slice %0d warp %0d: ckpt_req stays high %0d cycles after the marker",
                         SLICE, warp, marker_timer[warp]));
          hang <= 1'b1;
          marker_state[warp] = 0;
        end
      end
    end
  endtask

  // operations that do not use the issue port

  task automatic advance_warps();
    logic [191:0] entry;
    logic blocked;
    for (int warp = 0; warp < WARPS; warp++) begin
      blocked = 1'b0;
      for (int step = 0; step < 6 && !blocked; step++) begin
        if (ended[warp] || marker_state[warp] != 0) begin
          blocked = 1'b1;
        end else begin
          entry = program_memory[pc[warp]];
          case (entry[191:188])
            OP_DELAY: begin
              if (!delay_active[warp]) begin
                delay_active[warp] = 1'b1;
                delay_count[warp] = int'(entry[179:160]);
              end
              if (delay_count[warp] == 0) begin
                delay_active[warp] = 1'b0;
                pc[warp]++;
              end else begin
                delay_count[warp]--;
                stall_timer[warp] = 0;
                blocked = 1'b1;
              end
            end
            OP_CONFIG, OP_RAW: begin
              if (once_done[pc[warp]]) begin
                pc[warp]++;
              end else begin
                blocked = 1'b1;
              end
            end
            OP_DRAIN: begin
              if (warp_quiet(warp)) begin
                pc[warp]++;
              end else begin
                blocked = 1'b1;
              end
            end
            OP_DRAIN_ALL: begin
              if (quiet_core_cycles >= 32) begin
                pc[warp]++;
              end else begin
                blocked = 1'b1;
              end
            end
            OP_SYNC: begin
              if (waiting_sync[warp] && sync_release) begin
                waiting_sync[warp] = 1'b0;
                pc[warp]++;
              end else begin
                waiting_sync[warp] = 1'b1;
                stall_timer[warp] = 0;
                blocked = 1'b1;
              end
            end
            OP_WAIT_REPLAY: begin
              if (replays[warp] >= int'(entry[187:180])) begin
                pc[warp]++;
              end else begin
                blocked = 1'b1;
              end
            end
            OP_SIGNAL: begin
              if (entry[179:160] > signal_value) signal_value = entry[179:160];
              pc[warp]++;
            end
            OP_WAIT_SIGNAL: begin
              if (signal_level >= entry[179:160]) begin
                pc[warp]++;
              end else begin
                stall_timer[warp] = 0;
                blocked = 1'b1;
              end
            end
            OP_EXPECT_CKPT_REQ: begin
              if (ckpt_req[warp] != entry[180]) begin
                fail($sformatf("slice %0d warp %0d: ckpt_req is %0d, expected %0d",
                               SLICE, warp, ckpt_req[warp], entry[180]));
              end
              pc[warp]++;
            end
            OP_EXPECT_ASLEEP: begin
              if (asleep_cycles < 8) begin
                fail($sformatf("slice %0d warp %0d: slice not asleep, its writeback ready was high %0d cycles ago",
                               SLICE, warp, asleep_cycles));
              end
              pc[warp]++;
            end
            OP_IDLE_BEGIN: begin
              $display("FIGURE idle_start_ns %0d", $time);
              pc[warp]++;
            end
            OP_IDLE_END: begin
              $display("FIGURE idle_end_ns %0d", $time);
              pc[warp]++;
            end
            OP_END: begin
              ended[warp] = 1'b1;
              if (warp_flags[warp][FLAG_EXPECT_FATAL] && !fatal_seen[warp]) begin
                fail($sformatf("slice %0d warp %0d: expected a fatal replay", SLICE, warp));
              end
              blocked = 1'b1;
            end
            default: begin
              blocked = 1'b1;
            end
          endcase
        end
      end

      // progress watchdogs
      if (ended[warp] || pc[warp] != watched_pc[warp]) begin
        stall_timer[warp] = 0;
        watched_pc[warp] = pc[warp];
      end else begin
        stall_timer[warp]++;
        if (stall_timer[warp] == WARP_STALL_LIMIT) begin
          fail($sformatf("slice %0d warp %0d: hang, no progress for %0d cycles at program entry %0d (operation %0d, %0d instructions and %0d writebacks outstanding, marker state %0d, ckpt_req %0d)",
                         SLICE, warp, WARP_STALL_LIMIT, pc[warp], op_kind(pc[warp]), fifo_count(warp),
                         writebacks_pending[warp], marker_state[warp], ckpt_req[warp]));
          hang <= 1'b1;
        end
      end
      if (suspect[warp]) begin
        walk_timer[warp]++;
        if (walk_timer[warp] == WALK_LIMIT) begin
          fail($sformatf("slice %0d warp %0d: hang, no replay %0d cycles after the first poisoned beat",
                         SLICE, warp, WALK_LIMIT));
          hang <= 1'b1;
        end
      end
    end
  endtask

  // issue port

  task automatic choose_packet();
    logic [191:0] entry;
    logic [63:0] packet;
    int warp;
    for (int offset = 0; offset < WARPS && !present_valid; offset++) begin
      warp = (round_robin + offset) % WARPS;
      if (stale_pending[warp]) begin
        present_valid = 1'b1;
        present_packet = last_packet[warp];
        present_kind = PRESENT_STALE;
        present_warp = warp;
        present_pc = pc[warp];
      end else if (!ended[warp] && marker_state[warp] == 0) begin
        entry = program_memory[pc[warp]];
        packet = entry[63:0];
        case (entry[191:188])
          OP_INSTRUCTION: begin
            if (ckpt_req[warp] && !warp_flags[warp][FLAG_IGNORE_CKPT_REQ]) begin
              present_valid = 1'b1;
              present_packet = {2'd1, epoch[warp], warp[2:0], marker_tag[warp] + 8'd1, 50'd0};
              present_kind = PRESENT_RESERVE_MARKER;
            end else if (warp_flags[warp][FLAG_COUNT_ENTRIES]
                         && entries_since_marker[warp] + log_entries(packet) > REGION_ENTRIES) begin
              // ckpt_req shows an entry well after the instruction's acceptance, so a warp that
              // issues back to back can fill its region before the request arrives
              present_valid = 1'b1;
              present_packet = {2'd1, epoch[warp], warp[2:0], marker_tag[warp] + 8'd1, 50'd0};
              present_kind = PRESENT_FULL_MARKER;
            end else if (sources_ready(warp, packet, entry[67]) && fifo_count(warp) < FIFO_DEPTH - 1) begin
              present_valid = 1'b1;
              present_packet = {packet[63:62], epoch[warp], packet[60:0]};
              present_kind = PRESENT_INSTRUCTION;
            end
          end
          OP_MARKER: begin
            present_valid = 1'b1;
            present_packet = {2'd1, epoch[warp], warp[2:0], marker_tag[warp] + 8'd1, 50'd0};
            present_kind = PRESENT_MARKER;
          end
          OP_CONFIG: begin
            if (!once_done[pc[warp]] && (!timed_config(pc[warp]) || timed_cycle[warp] < 0)) begin
              present_valid = 1'b1;
              present_packet = packet;
              present_kind = PRESENT_CONFIG;
            end
          end
          OP_RAW: begin
            if (!once_done[pc[warp]]) begin
              present_valid = 1'b1;
              present_packet = {packet[63:62], epoch[warp] ^ entry[180], packet[60:0]};
              present_kind = PRESENT_RAW;
            end
          end
          default: begin
          end
        endcase
        if (present_valid) begin
          present_warp = warp;
          present_pc = pc[warp];
        end
      end
      if (present_valid) begin
        round_robin = (warp + 1) % WARPS;
      end
    end
  endtask

  task automatic accept_packet();
    int warp;
    int slot;
    int window;
    logic [191:0] entry;
    logic current;
    warp = present_warp;
    current = pc[warp] == present_pc && present_packet[61] == epoch[warp];
    entry = program_memory[present_pc];
    present_check = present_kind == PRESENT_INSTRUCTION && beat0_conflict_free(present_packet)
                 && (slice_idle() || (entry[67] && read_path_idle()));
    if (present_kind == PRESENT_INSTRUCTION && !beat0_conflict_free(present_packet)) count_bank_conflicts++;
    case (present_kind)
      PRESENT_INSTRUCTION: begin
        if (current) begin
          slot = fifo_tail[warp] % FIFO_DEPTH;
          fifo_pc[warp][slot] = present_pc;
          fifo_cycle[warp][slot] = cycle;
          fifo_check[warp][slot] = present_check;
          fifo_tail[warp]++;
          if (present_packet[43]) begin
            case (present_packet[42:41])
              CLASS_GENERAL: pending_general[warp][present_packet[40:37]] += 2;
              CLASS_PREDICATE: pending_predicate[warp] += 2;
              CLASS_ADDRESS: pending_address[warp] += 2;
              default: begin
              end
            endcase
          end
          last_packet[warp] = present_packet;
          last_packet_valid[warp] = 1'b1;
          if (asleep_cycles >= 8) count_sleeping_issues++;
          window = open_window();
          if (window >= 0) begin
            window_operand_reads[window] += 2 * int'(present_packet[57:56]);
            if (present_packet[43] && present_packet[42:41] == CLASS_GENERAL) window_old_row_reads[window] += 2;
          end
          accepted_instructions++;
          entries_since_marker[warp] += log_entries(present_packet);
          if (window_of(present_pc) != WINDOW_NONE) window_instructions[window_of(present_pc)]++;
          pc[warp]++;
        end
      end
      PRESENT_MARKER, PRESENT_RESERVE_MARKER, PRESENT_FULL_MARKER: begin
        if (current) begin
          entries_since_marker[warp] = 0;
          marker_tag[warp] = present_packet[57:50] == 8'd255 ? 8'd0 : present_packet[57:50];
          tag_valid[warp][present_packet[57:50]] = 1'b1;
          tag_pc[warp][present_packet[57:50]] = present_kind == PRESENT_MARKER ? present_pc + 1 : present_pc;
          marker_state[warp] = 1;
          marker_timer[warp] = 0;
          if (present_kind == PRESENT_MARKER) count_markers++;
          else if (present_kind == PRESENT_RESERVE_MARKER) count_reserve_markers++;
          else count_full_markers++;
          if (present_kind == PRESENT_MARKER) pc[warp]++;
        end
      end
      PRESENT_CONFIG: begin
        take_config(warp, present_pc);
      end
      PRESENT_RAW: begin
        count_dropped_packets++;
        once_done[present_pc] = 1'b1;
        if (pc[warp] == present_pc) pc[warp]++;
      end
      PRESENT_STALE: begin
        count_dropped_packets++;
        stale_pending[warp] = 1'b0;
      end
      default: begin
      end
    endcase
    present_valid = 1'b0;
  endtask

  task automatic take_config(int warp, int address);
    count_configs++;
    if (timed_config(address)) begin
      count_timed_configs++;
      timed_cycle[warp] = 0;
    end
    once_done[address] = 1'b1;
    if (pc[warp] == address) pc[warp]++;
    config_group <= program_memory[address][183:180];
    if (program_memory[address][57:50] == 8'h02) counter_clear <= 1'b1;
  endtask

  // timed configuration writes

  task automatic arm_timed_config(int warp, logic beat);
    int address;
    address = pc[warp];
    if (ended[warp] || !timed_config(address) || once_done[address] || timed_cycle[warp] != 0
        || program_memory[address][176] != beat) return;
    timed_cycle[warp] = cycle + int'(program_memory[address][175:160]) - 1;
    if (timed_cycle[warp] == cycle) send_timed_config(warp);
  endtask

  // Sent with the writeback, after drive_issue has left the issue port idle in this cycle.
  task automatic send_timed_config(int warp);
    if (issue_driven || !issue_ready || !init_done) begin
      fail($sformatf("slice %0d warp %0d: configuration write timed to its writeback found the issue port busy or not ready",
                     SLICE, warp));
      timed_cycle[warp] = -1;
      return;
    end
    issue_valid <= 1'b1;
    issue_packet <= program_memory[pc[warp]][63:0];
    issue_driven = 1'b1;
    timed_cycle[warp] = 0;
    take_config(warp, pc[warp]);
  endtask

  task automatic present_timed_configs();
    for (int warp = 0; warp < WARPS; warp++) begin
      if (timed_cycle[warp] > 0 && timed_cycle[warp] == cycle) begin
        if (present_valid || !issue_ready) begin
          fail($sformatf("slice %0d warp %0d: configuration write timed to its writeback found the issue port busy or not ready",
                         SLICE, warp));
          timed_cycle[warp] = -1;
        end else begin
          present_valid = 1'b1;
          present_packet = program_memory[pc[warp]][63:0];
          present_kind = PRESENT_CONFIG;
          present_warp = warp;
          present_pc = pc[warp];
          timed_cycle[warp] = 0;
        end
      end
    end
  endtask

  task automatic drive_issue();
    int window;
    present_timed_configs();
    if (!present_valid) choose_packet();
    window = open_window();
    if (window >= 0) begin
      if (!present_valid) cycles_nothing_ready[window]++;
      else if (!issue_ready) cycles_not_ready[window]++;
    end
    issue_valid <= present_valid;
    issue_packet <= present_valid ? present_packet : 64'd0;
    issue_driven = present_valid;
    if (present_valid && issue_ready && rst_n && init_done) accept_packet();
  endtask

  // writeback ports

  task automatic drive_writebacks();
    int slot;
    int key;
    logic ready;
    logic may_present;
    logic alu_pair_ready;
    int alu_key;
    int alu_sequence;
    alu_pair_ready = 1'b0;
    alu_key = -1;
    alu_sequence = -1;
    if (presenting[0] || (queue_count(0) > 0 && queue_due[0][queue_head[0] % QUEUE_DEPTH] <= cycle
                          && !queue_held[0][queue_head[0] % QUEUE_DEPTH])) begin
      if (presenting[1] || (queue_count(1) > 0 && queue_due[1][queue_head[1] % QUEUE_DEPTH] <= cycle
                            && !queue_held[1][queue_head[1] % QUEUE_DEPTH])) begin
        count_both_valid++;
      end
    end
    for (int port = 0; port < 2; port++) begin
      ready = port == 0 ? wb_alu_ready : wb_ld_ready;
      slot = queue_head[port] % QUEUE_DEPTH;
      if (!presenting[port] && queue_count(port) > 0 && queue_due[port][slot] <= cycle && !queue_held[port][slot]
          && !hold_writebacks) begin
        may_present = 1'b1;
        if (ordered(queue_class[port][slot], queue_beat[port][slot], queue_mask[port][slot])) begin
          key = state_key(queue_warp[port][slot], queue_class[port][slot], queue_reg[port][slot],
                          queue_beat[port][slot]);
          // a pair on one register in one cycle only when the older write is sure to go on the alu port
          may_present = state_done_sequence[key] == queue_sequence[port][slot]
                     || (port == 1 && alu_pair_ready && alu_key == key
                         && alu_sequence + 1 == queue_sequence[port][slot]
                         && state_done_sequence[key] == alu_sequence);
        end
        presenting[port] = may_present;
        present_timer[port] = 0;
      end
      if (port == 0 && presenting[0] && ordered(queue_class[0][slot], queue_beat[0][slot], queue_mask[0][slot])
          && ready) begin
        alu_pair_ready = 1'b1;
        alu_key = state_key(queue_warp[0][slot], queue_class[0][slot], queue_reg[0][slot], queue_beat[0][slot]);
        alu_sequence = queue_sequence[0][slot];
      end
      if (port == 0) begin
        wb_alu_valid <= presenting[0];
        wb_alu_warp <= queue_warp[0][slot];
        wb_alu_reg <= queue_reg[0][slot];
        wb_alu_beat <= queue_beat[0][slot];
        wb_alu_class <= queue_class[0][slot];
        wb_alu_mask <= queue_mask[0][slot];
        wb_alu_data <= queue_data[0][slot];
      end else begin
        wb_ld_valid <= presenting[1];
        wb_ld_warp <= queue_warp[1][slot];
        wb_ld_reg <= queue_reg[1][slot];
        wb_ld_beat <= queue_beat[1][slot];
        wb_ld_class <= queue_class[1][slot];
        wb_ld_mask <= queue_mask[1][slot];
        wb_ld_data <= queue_data[1][slot];
      end
      if (presenting[port]) begin
        present_timer[port]++;
        if (present_timer[port] == WRITEBACK_LIMIT) begin
          fail($sformatf("slice %0d: hang, writeback port %0d not ready for %0d cycles",
                         SLICE, port, WRITEBACK_LIMIT));
          hang <= 1'b1;
        end
        if (ready && rst_n) begin
          count_writebacks[port]++;
          arm_timed_config(int'(queue_warp[port][slot]), queue_beat[port][slot]);
          if (queue_edge[port][slot]) edge_cycle[queue_warp[port][slot]] = cycle;
          if (port == 0 && queue_class[0][slot] == CLASS_PREDICATE && !alu_ready_before) count_predicate_behind_full++;
          if (queue_mask[port][slot] != 8'hFF) count_partial_writebacks++;
          if (port == 1 && alu_pair_ready && ordered(queue_class[1][slot], queue_beat[1][slot], queue_mask[1][slot])
              && alu_key == state_key(queue_warp[1][slot], queue_class[1][slot], queue_reg[1][slot],
                                      queue_beat[1][slot])) begin
            count_same_register_pairs++;
            if (queue_class[1][slot] == CLASS_ADDRESS) count_address_pairs++;
          end
          case (queue_class[port][slot])
            CLASS_GENERAL: begin
              pending_general[queue_warp[port][slot]][queue_reg[port][slot]]--;
              general_writebacks_queued--;
              last_general_writeback_cycle = cycle;
              row_unread[queue_warp[port][slot]][{queue_reg[port][slot], queue_beat[port][slot]}] = 1'b1;
            end
            CLASS_PREDICATE: pending_predicate[queue_warp[port][slot]]--;
            CLASS_ADDRESS: pending_address[queue_warp[port][slot]]--;
            default: begin
            end
          endcase
          if (queue_class[port][slot] != CLASS_NONE) begin
            last_writeback_cycle = cycle;
            state_writebacks_queued--;
          end
          if (ordered(queue_class[port][slot], queue_beat[port][slot], queue_mask[port][slot])) begin
            state_done_sequence[state_key(queue_warp[port][slot], queue_class[port][slot], queue_reg[port][slot],
                                          queue_beat[port][slot])]++;
          end
          writebacks_pending[queue_warp[port][slot]]--;
          queue_head[port]++;
          presenting[port] = 1'b0;
        end
      end
    end
    alu_ready_before = wb_alu_ready;
    if (reset_write_active) offer_reset_writes();
  endtask

  // Ready falls in the third cycle of the reset, so the writebacks are offered in the two cycles
  // before it and then withdrawn. The one taken in the second cycle sits in the slice's port
  // register in the first cycle of the slice's own reset. Even slices take the address write on
  // the alu port and odd slices on the load port.
  task automatic offer_reset_writes();
    logic [255:0] data;
    logic         address_on_alu;
    if (rst_n || cycles_in_reset >= 3) begin
      reset_write_active = 1'b0;
      if (reset_write_taken != 2'b11) begin
        fail($sformatf("slice %0d: the writebacks offered in the first cycles of the core reset were not all taken (%b), so the reset of their registers was not exercised",
                       SLICE, reset_write_taken));
      end
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      data[32*lane +: 32] = 32'hA5A5A5A0 | 32'(lane + 1);
    end
    address_on_alu = SLICE % 2 == 0;
    wb_alu_valid <= 1'b1;
    wb_alu_warp <= address_on_alu ? 3'd0 : 3'd4;
    wb_alu_reg <= 4'd0;
    wb_alu_beat <= !address_on_alu;
    wb_alu_class <= address_on_alu ? CLASS_ADDRESS : CLASS_PREDICATE;
    wb_alu_mask <= 8'hFF;
    wb_alu_data <= data;
    wb_ld_valid <= 1'b1;
    wb_ld_warp <= address_on_alu ? 3'd4 : 3'd0;
    wb_ld_reg <= 4'd0;
    wb_ld_beat <= 1'b0;
    wb_ld_class <= address_on_alu ? CLASS_PREDICATE : CLASS_ADDRESS;
    wb_ld_mask <= 8'hFF;
    wb_ld_data <= ~data;
    if (wb_alu_ready) reset_write_taken[0] = 1'b1;
    if (wb_ld_ready) reset_write_taken[1] = 1'b1;
  endtask

  // measurement of the steady state

  task automatic measure_throughput();
    int first_count;
    int last_count;
    int measured;
    int window_reads;
    for (int window = 0; window < WINDOWS; window++) begin
      first_count = total_instructions[window] / 4;
      last_count = (3 * total_instructions[window]) / 4;
      if (total_instructions[window] != 0 && window_instructions[window] == first_count
          && measure_start_cycle[window] == 0) begin
        measure_start_cycle[window] = cycle;
        measure_start_count[window] = window_instructions[window];
      end
      if (window_instructions[window] == last_count && measure_end_cycle[window] == 0
          && measure_start_cycle[window] != 0) begin
        measure_end_cycle[window] = cycle;
        measure_end_count[window] = window_instructions[window];
        measured = measure_end_count[window] - measure_start_count[window];
        cycles_per_100[window] <= ((measure_end_cycle[window] - measure_start_cycle[window]) * 100 + measured - 1)
                                  / measured;
        operand_reads_per_100[window] <= (window_operand_reads[window] * 100 + measured / 2) / measured;
        old_row_reads_per_100[window] <= (window_old_row_reads[window] * 100 + measured / 2) / measured;
        check_reads_per_100[window] <= (window_check_reads[window] * 100 + measured / 2) / measured;
        window_reads = window_operand_reads[window] + window_old_row_reads[window] + window_check_reads[window];
        $display("slice %0d window %0d: %0d instructions in %0d cycles of steady state, issue_ready low in %0d cycles with a packet waiting, no packet ready in %0d cycles",
                 SLICE, window, measured, measure_end_cycle[window] - measure_start_cycle[window],
                 cycles_not_ready[window], cycles_nothing_ready[window]);
        $display("slice %0d window %0d: %0d operand, %0d old-row and %0d checkpoint check reads, %0d of %0d bank read slots used",
                 SLICE, window, window_operand_reads[window], window_old_row_reads[window],
                 window_check_reads[window], window_reads,
                 2 * (measure_end_cycle[window] - measure_start_cycle[window]));
      end
    end
  endtask

  // reset checks and the issue ready rule

  task automatic check_ready_rules();
    if (!rst_n) begin
      if (cycles_in_reset >= 1 && issue_ready) begin
        fail($sformatf("slice %0d: issue_ready is high in the first cycle after rst_n falls or later", SLICE));
      end
      if (cycles_in_reset >= 2 && (wb_alu_ready || wb_ld_ready)) begin
        fail($sformatf("slice %0d: a writeback ready is high in the second cycle after rst_n falls or later", SLICE));
      end
      return;
    end
    if (!init_done) begin
      if (issue_ready) begin
        if (cycles_since_reset < 128) begin
          fail($sformatf("slice %0d: issue_ready rose %0d cycles after reset, before the 128 rows were written",
                         SLICE, cycles_since_reset));
        end
        init_done = 1'b1;
      end else if ((wb_alu_ready || wb_ld_ready) && cycles_since_reset < 128) begin
        fail($sformatf("slice %0d: writeback ready rose %0d cycles after reset, before the 128 rows were written",
                       SLICE, cycles_since_reset));
      end
      return;
    end
    if (in_flight_total() == 0) begin
      instruction_quiet_cycles++;
    end else begin
      instruction_quiet_cycles = 0;
    end
    // a marker takes no collector, so ready stays high whatever markers are pending
    if (instruction_quiet_cycles >= 3 && ckpt_req != 8'd0) count_marker_checks++;
    assert (issue_ready || instruction_quiet_cycles < 3)
    else fail($sformatf("slice %0d: issue_ready low with no instruction in flight for %0d cycles",
                        SLICE, instruction_quiet_cycles));
  endtask

  // Every dispatch output holds the last beat's value while disp_valid is low. A core reset may
  // change them, so cycles with rst_n low and the first cycle after them are not compared.
  task automatic check_dispatch_hold();
    string changed;
    changed = "";
    if (held_known && rst_n && !disp_valid) begin
      if (disp_data != held_data) changed = {changed, " disp_data"};
      if (disp_warp != held_warp) changed = {changed, " disp_warp"};
      if (disp_beat != held_beat) changed = {changed, " disp_beat"};
      if (disp_tag != held_tag) changed = {changed, " disp_tag"};
      if (disp_dest_valid != held_dest_valid) changed = {changed, " disp_dest_valid"};
      if (disp_dest_class != held_dest_class) changed = {changed, " disp_dest_class"};
      if (disp_dest_reg != held_dest_reg) changed = {changed, " disp_dest_reg"};
      if (disp_pred != held_pred) changed = {changed, " disp_pred"};
      if (disp_addr != held_addr) changed = {changed, " disp_addr"};
      if (disp_poison != held_poison) changed = {changed, " disp_poison"};
      if (changed != "") begin
        fail($sformatf("slice %0d:%s changed while disp_valid was low", SLICE, changed));
      end
    end
    held_known = rst_n;
    held_data = disp_data;
    held_warp = disp_warp;
    held_beat = disp_beat;
    held_tag = disp_tag;
    held_dest_valid = disp_dest_valid;
    held_dest_class = disp_dest_class;
    held_dest_reg = disp_dest_reg;
    held_pred = disp_pred;
    held_addr = disp_addr;
    held_poison = disp_poison;
  endtask

  // An instruction that its case marks must leave whole and without poison, so that no rollback
  // restarts after it while it is still waiting.
  task automatic check_kept_instructions();
    logic [191:0] entry;
    for (int warp = 0; warp < WARPS; warp++) begin
      entry = program_memory[1 + 32 * (phase ? 1 : 0) + 8 * SLICE + warp];
      for (int address = entry[63:32]; address < entry[63:32] + entry[31:0]; address++) begin
        if (op_kind(address) == OP_INSTRUCTION && program_memory[address][66] && left_clean[address] != 2'b11) begin
          fail($sformatf("slice %0d warp %0d program entry %0d: instruction never left whole without poison",
                         SLICE, warp, address));
        end
      end
    end
  endtask

  task automatic print_statistics();
    $display("slice %0d traffic: %0d instructions (%0d with a bank conflict on beat 0), %0d markers, %0d reserve markers, %0d markers before a full region, %0d configuration packets, %0d packets to be dropped",
             SLICE, accepted_instructions, count_bank_conflicts, count_markers, count_reserve_markers,
             count_full_markers, count_configs, count_dropped_packets);
    $display("slice %0d traffic: %0d beats (%0d poisoned), %0d alu and %0d load writebacks (%0d partial), %0d cycles with both ports valid, %0d same-register pairs in one cycle, %0d replays",
             SLICE, count_beats, count_poisoned_beats, count_writebacks[0], count_writebacks[1],
             count_partial_writebacks, count_both_valid, count_same_register_pairs, count_replays);
    $display("slice %0d checks: %0d first beats on an idle slice, %0d cycles of issue_ready checked with a checkpoint pending, %0d predicate writes taken after the alu port was full",
             SLICE, count_latency_checks, count_marker_checks, count_predicate_behind_full);
    $display("slice %0d checks: %0d markers dropped before a replay, %0d warps started after a fatal replay, %0d instructions issued to a sleeping slice, %0d configuration writes timed to a writeback",
             SLICE, count_dropped_markers, count_new_warps, count_sleeping_issues, count_timed_configs);
    $display("slice %0d checks: %0d address writes that take effect met on both ports in one cycle, ckpt_req up at most %0d cycles after a writeback that took the region below its reserve",
             SLICE, count_address_pairs, longest_edge_delay);
    $display("slice %0d checks: ckpt_req of a bounded warp high for at most %0d cycles at a time",
             SLICE, longest_ckpt_req);
  endtask

  task automatic update_outputs();
    logic all_sync;
    logic all_quiet;
    logic all_ended;
    all_sync = 1'b1;
    all_quiet = queue_count(0) == 0 && queue_count(1) == 0 && !present_valid;
    all_ended = 1'b1;
    for (int warp = 0; warp < WARPS; warp++) begin
      if (!ended[warp] && !waiting_sync[warp]) all_sync = 1'b0;
      if (fifo_count(warp) != 0 || marker_state[warp] != 0 || stale_pending[warp]) all_quiet = 1'b0;
      if (!ended[warp]) all_ended = 1'b0;
    end
    at_sync <= all_sync && init_done;
    quiet <= all_quiet && init_done;
    done <= all_ended && all_quiet && init_done;
    asleep <= asleep_cycles >= 16;
    signal_raised <= signal_value;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", case_name)) case_name = "workload";
    program_file = case_path(case_name, "program");
    operand_file = case_path(case_name, "operands");
    for (int address = 0; address < PROGRAM_DEPTH; address++) begin
      program_memory[address] = '0;
    end
    $readmemh(program_file, program_memory);
    $readmemh(operand_file, operand_memory);
    if (program_memory[0][191:176] != CASE_MAGIC) begin
      fail($sformatf("case file %s is missing or has no header", program_file));
    end
    cycle = 0;
    reset_seen = 1'b0;
    phase_seen = 1'b0;
    issue_valid = 1'b0;
    issue_packet = 64'd0;
    wb_alu_valid = 1'b0;
    wb_ld_valid = 1'b0;
    at_sync = 1'b0;
    quiet = 1'b0;
    done = 1'b0;
    asleep = 1'b0;
    signal_raised = 20'd0;
    config_group = 4'd0;
    counter_clear = 1'b0;
    silent_warps = 8'd0;
    hang = 1'b0;
    reported = 1'b0;
    held_known = 1'b0;
    for (int window = 0; window < WINDOWS; window++) begin
      cycles_per_100[window] = 0;
      operand_reads_per_100[window] = 0;
      old_row_reads_per_100[window] = 0;
      check_reads_per_100[window] = 0;
    end
    reset_state();
  end

  // clk falls from X at time zero, which is no clock cycle
  always @(posedge clk) clock_started <= 1'b1;

  always @(negedge clk) begin
    cycle++;
    config_group <= 4'd0;
    counter_clear <= 1'b0;
    if (!rst_n && (!reset_seen || phase != phase_seen)) begin
      if (reset_seen) print_statistics();
      reset_seen = 1'b1;
      phase_seen = phase;
      reset_state();
    end
    if (!rst_n) begin
      cycles_since_reset = 0;
      if (clock_started) cycles_in_reset++;
    end else begin
      cycles_since_reset++;
      cycles_in_reset = 0;
    end
    check_ready_rules();
    check_dispatch_hold();
    if (rst_n && init_done && !wb_alu_ready && !wb_ld_ready) begin
      asleep_cycles++;
    end else begin
      asleep_cycles = 0;
    end
    if (ckpt_req == 8'd0) begin
      ckpt_quiet_cycles++;
    end else begin
      ckpt_quiet_cycles = 0;
    end
    if (rst_n && init_done) begin
      if (core_quiet) begin
        quiet_core_cycles++;
      end else begin
        quiet_core_cycles = 0;
      end
      observe_dispatch();
      check_first_beats();
      observe_replay();
      observe_ckpt_req();
      check_ckpt_req_bound();
      check_reserve_edges();
      advance_warps();
    end else if ((disp_valid || replay_valid) && (rst_n || cycles_in_reset >= 3)) begin
      fail($sformatf("slice %0d: dispatch or replay during reset or initialisation", SLICE));
    end
    drive_issue();
    drive_writebacks();
    if (measure) measure_throughput();
    if (report && !reported) begin
      reported = 1'b1;
      print_statistics();
      check_kept_instructions();
    end
    update_outputs();
  end

endmodule
