`timescale 1ns/1ps

module shader_rf_tb_safety
  import shader_rf_tb_pkg::*;
(
  input  logic        safety_clk,
  input  logic        safety_rst_n,
  input  logic        rst_n,
  input  logic        phase,
  input  int          clear_events,
  input  logic        final_check,
  input  logic [31:0] silent_warps,
  input  logic        hang,
  output logic        records_quiet,

  input  logic        safety_valid,
  input  logic [31:0] safety_record,
  output logic        safety_ready
);

  logic [63:0] expectation [RECORD_DEPTH];
  int          tally [RECORD_DEPTH];
  int          expectation_count;
  logic [3:0]  ready_mode;

  int          last_count [8];
  int          seen_clear_events;
  logic        waiting;
  logic [31:0] waiting_record;
  logic [31:0] last_record;
  logic        last_record_valid;
  logic        allow_repeat;
  int          safety_cycles_in_reset;
  int          core_cycles_in_reset;
  int          cycles_since_safety_reset;
  logic        ready_now;
  int          cycles_without_valid;
  logic [15:0] pattern;
  int          received;
  logic        checked;
  int          current_event;

  string       case_name;

  function automatic logic entry_matches(int index, logic [31:0] record);
    logic [63:0] entry;
    entry = expectation[index + 1];
    if (entry[55:52] != {3'd0, phase}) return 1'b0;
    if (entry[51:49] != record[31:29] || entry[48:47] != record[28:27] || entry[46:44] != record[26:24]) return 1'b0;
    if (entry[36] && entry[43:40] != record[23:20]) return 1'b0;
    if (entry[35] && entry[39] != record[19]) return 1'b0;
    if (entry[34] && entry[38:37] != record[18:17]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic same_key(int first, int second);
    return expectation[first + 1][55:34] == expectation[second + 1][55:34];
  endfunction

  task automatic accept_record(logic [31:0] record);
    int match;
    int kind;
    int count;
    kind = int'(record[31:29]);
    count = int'(record[15:0]);
    received++;
    $display("safety record at %0d ns: kind %0d slice %0d warp %0d reg %0d beat %0d class %0d count %0d",
             $time, kind, record[28:27], record[26:24], record[23:20], record[19], record[18:17], count);
    if (allow_repeat && last_record_valid && record == last_record) begin
      $display("record sent again after the safety reset");
      allow_repeat = 1'b0;
      return;
    end
    allow_repeat = 1'b0;
    last_record = record;
    last_record_valid = 1'b1;
    if (kind == 0 || record[16]) begin
      fail($sformatf("malformed safety record %08h", record));
      return;
    end

    // counters run from the last clear, and only corrected details may be lost
    if (kind == int'(KIND_CORRECTED) ? count <= last_count[kind] : count != last_count[kind] + 1) begin
      fail($sformatf("record kind %0d carries count %0d after count %0d", kind, count, last_count[kind]));
    end
    last_count[kind] = count;

    // Injections run one at a time, so a record belongs to the last one fired where it can.
    match = -1;
    for (int index = 0; index < expectation_count; index++) begin
      if (match < 0 && entry_matches(index, record) && tally[index] < int'(expectation[index + 1][23:16])
          && int'(expectation[index + 1][63:56]) == current_event) begin
        match = index;
      end
    end
    for (int index = 0; index < expectation_count; index++) begin
      if (match < 0 && entry_matches(index, record) && tally[index] < int'(expectation[index + 1][23:16])) begin
        match = index;
      end
    end
    for (int index = 0; index < expectation_count; index++) begin
      if (match < 0 && entry_matches(index, record)) match = index;
    end
    if (match < 0) begin
      fail($sformatf("unexpected safety record %08h (kind %0d slice %0d warp %0d reg %0d beat %0d class %0d)",
                     record, kind, record[28:27], record[26:24], record[23:20], record[19], record[18:17]));
    end else begin
      tally[match]++;
      if (kind == int'(KIND_INJECTION_DONE)) current_event = int'(expectation[match + 1][63:56]);
    end
  endtask

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUTCOME_CORRECTED: return "corrected";
      OUTCOME_ROLLED_BACK: return "rolled back";
      OUTCOME_MASKED: return "masked";
      OUTCOME_SILENT: return "silent";
      OUTCOME_NOT_RECOVERABLE: return "not recoverable";
      OUTCOME_HANG: return "hang";
      default: return "found and not rolled back";
    endcase
  endfunction

  task automatic final_report();
    int total;
    int low;
    int high;
    int event_id;
    int slice_index;
    int warp;
    int kinds [8];
    string outcome;
    int expected;
    int observed;
    int register_class;
    int classified;
    int outcome_count [3][8];
    int silent_count;
    int hang_count;
    for (int index = 0; index < expectation_count; index++) begin
      total = 0;
      low = 0;
      high = 0;
      for (int other = 0; other < expectation_count; other++) begin
        if (same_key(index, other)) begin
          total += tally[other];
          low += int'(expectation[other + 1][31:24]);
          high += int'(expectation[other + 1][23:16]);
        end
      end
      if (total < low || total > high) begin
        fail($sformatf("records of kind %0d slice %0d warp %0d reg %0d beat %0d class %0d: %0d received, expected %0d to %0d",
                       expectation[index + 1][51:49], expectation[index + 1][48:47], expectation[index + 1][46:44],
                       expectation[index + 1][43:40], expectation[index + 1][39], expectation[index + 1][38:37],
                       total, low, high));
      end
    end

    // injection outcomes
    classified = 0;
    silent_count = 0;
    hang_count = 0;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 8; column++) outcome_count[row][column] = 0;
    end
    for (int index = 0; index < expectation_count; index++) begin
      if (expectation[index + 1][51:49] == KIND_INJECTION_DONE && expectation[index + 1][55:52] == {3'd0, phase}) begin
        event_id = int'(expectation[index + 1][63:56]);
        slice_index = int'(expectation[index + 1][48:47]);
        warp = int'(expectation[index + 1][46:44]);
        for (int kind = 0; kind < 8; kind++) kinds[kind] = 0;
        for (int other = 0; other < expectation_count; other++) begin
          if (int'(expectation[other + 1][63:56]) == event_id && expectation[other + 1][55:52] == {3'd0, phase}) begin
            kinds[expectation[other + 1][51:49]] += tally[other];
          end
        end
        if (hang) begin
          outcome = "hang";
        end else if (silent_warps[8 * slice_index + warp]) begin
          outcome = "silent";
        end else if (kinds[5] != 0) begin
          outcome = "masked, warp ended as not recoverable";
        end else if (kinds[4] != 0) begin
          outcome = "masked after rollback";
        end else if (kinds[1] != 0) begin
          outcome = "masked, corrected in place";
        end else begin
          outcome = "masked, no error reported";
        end
        $display("injection %0d in slice %0d warp %0d: fired %0d, corrected %0d, uncorrectable %0d, parity %0d, rolled back %0d, not recoverable %0d, outcome %s",
                 event_id, slice_index, warp, kinds[7], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5],
                 outcome);

        // A campaign's case gives each injection the outcome that the reference model finds, and
        // only a silent outcome that the model also finds is one of the known cases.
        expected = int'(expectation[index + 1][3:0]);
        if (expected != OUTCOME_NONE) begin
          if (hang) begin
            observed = OUTCOME_HANG;
          end else if (silent_warps[8 * slice_index + warp]) begin
            observed = OUTCOME_SILENT;
          end else if (kinds[5] != 0) begin
            observed = OUTCOME_NOT_RECOVERABLE;
          end else if (kinds[2] != 0 || kinds[3] != 0) begin
            observed = kinds[4] != 0 ? OUTCOME_ROLLED_BACK : OUTCOME_NONE;
          end else if (kinds[1] != 0) begin
            observed = OUTCOME_CORRECTED;
          end else begin
            observed = expected == OUTCOME_SILENT ? OUTCOME_SILENT : OUTCOME_MASKED;
          end
          if (observed != expected || silent_warps[8 * slice_index + warp]) begin
            fail($sformatf("injection %0d in slice %0d warp %0d: outcome %s, the reference model gives %s",
                           event_id, slice_index, warp, outcome_name(observed), outcome_name(expected)));
          end
          register_class = int'(expectation[index + 1][38:37]);
          if (register_class > 2) register_class = 0;
          outcome_count[register_class][observed]++;
          classified++;
          if (observed == OUTCOME_SILENT) silent_count++;
          if (observed == OUTCOME_HANG) hang_count++;
        end
      end
    end
    if (classified != 0) begin
      for (int row = 0; row < 3; row++) begin
        $display("CAMPAIGN %s: %0d injections, corrected %0d, rolled back %0d, masked %0d, silent %0d, not recoverable %0d, hang %0d",
                 row == 0 ? "data" : row == 1 ? "predicate" : "address",
                 outcome_count[row][OUTCOME_CORRECTED] + outcome_count[row][OUTCOME_ROLLED_BACK]
                 + outcome_count[row][OUTCOME_MASKED] + outcome_count[row][OUTCOME_SILENT]
                 + outcome_count[row][OUTCOME_NOT_RECOVERABLE] + outcome_count[row][OUTCOME_HANG]
                 + outcome_count[row][OUTCOME_NONE],
                 outcome_count[row][OUTCOME_CORRECTED], outcome_count[row][OUTCOME_ROLLED_BACK],
                 outcome_count[row][OUTCOME_MASKED], outcome_count[row][OUTCOME_SILENT],
                 outcome_count[row][OUTCOME_NOT_RECOVERABLE], outcome_count[row][OUTCOME_HANG]);
      end
      $display("FIGURE campaign_injections %0d", classified);
      $display("FIGURE campaign_silent_known %0d", silent_count);
      $display("FIGURE campaign_hang %0d", hang_count);
    end
    $display("%0d safety records received", received);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", case_name)) case_name = "workload";
    for (int index = 0; index < RECORD_DEPTH; index++) begin
      expectation[index] = '0;
      tally[index] = 0;
    end
    $readmemh(case_path(case_name, "records"), expectation);
    if (expectation[0][63:48] != CASE_MAGIC) fail("record expectations missing or without a header");
    expectation_count = int'(expectation[0][39:32]);
    ready_mode = expectation[0][43:40];
    for (int kind = 0; kind < 8; kind++) last_count[kind] = 0;
    seen_clear_events = 0;
    waiting = 1'b0;
    waiting_record = 32'd0;
    last_record = 32'd0;
    last_record_valid = 1'b0;
    allow_repeat = 1'b0;
    safety_cycles_in_reset = 0;
    core_cycles_in_reset = 0;
    cycles_since_safety_reset = 0;
    ready_now = 1'b1;
    cycles_without_valid = 0;
    records_quiet = 1'b0;
    pattern = 16'hACE1;
    received = 0;
    checked = 1'b0;
    current_event = -1;
    safety_ready = 1'b1;
  end

  always @(negedge safety_clk) begin
    pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};

    // resets
    if (!safety_rst_n) begin
      safety_cycles_in_reset++;
      cycles_since_safety_reset = 0;
      allow_repeat = 1'b1;
      waiting = 1'b0;
    end else begin
      safety_cycles_in_reset = 0;
      cycles_since_safety_reset++;
    end
    if (!rst_n) begin
      core_cycles_in_reset++;
      waiting = 1'b0;
      last_record_valid = 1'b0;
      for (int kind = 0; kind < 8; kind++) last_count[kind] = 0;
    end else begin
      core_cycles_in_reset = 0;
    end
    if (clear_events != seen_clear_events) begin
      seen_clear_events = clear_events;
      for (int kind = 0; kind < 8; kind++) last_count[kind] = 0;
    end
    if (safety_valid && (safety_cycles_in_reset >= 2 || core_cycles_in_reset >= 3)) begin
      fail("safety_valid high while a reset is active");
    end

    // ready for the coming edge, always high in the first cycles after a reset
    ready_now = !safety_rst_n || cycles_since_safety_reset <= 2 || ready_mode == 4'd0
             || pattern[0] || pattern[5];
    safety_ready <= ready_now;

    // handshake on held data
    if (waiting && safety_rst_n && rst_n && (!safety_valid || safety_record != waiting_record)) begin
      fail($sformatf("safety record %08h withdrawn or changed before it was taken", waiting_record));
    end
    if (safety_valid && ready_now && safety_rst_n && rst_n) begin
      accept_record(safety_record);
    end
    waiting = safety_valid && !ready_now && safety_rst_n && rst_n;
    waiting_record = safety_record;
    if (safety_valid) begin
      cycles_without_valid = 0;
    end else begin
      cycles_without_valid++;
    end
    records_quiet <= cycles_without_valid >= 100;

    if (final_check && !checked) begin
      checked = 1'b1;
      final_report();
    end
  end

endmodule
