`timescale 1ns/1ps

package shader_rf_tb_pkg;

  localparam int PROGRAM_DEPTH = 32768;
  localparam int OPERAND_DEPTH = 4096;
  localparam int RECORD_DEPTH = 512;
  localparam logic [15:0] CASE_MAGIC = 16'h5246;

  // program operations
  localparam logic [3:0] OP_INSTRUCTION = 4'd0;
  localparam logic [3:0] OP_MARKER = 4'd1;
  localparam logic [3:0] OP_CONFIG = 4'd2;
  localparam logic [3:0] OP_DELAY = 4'd3;
  localparam logic [3:0] OP_DRAIN = 4'd4;
  localparam logic [3:0] OP_SYNC = 4'd5;
  localparam logic [3:0] OP_RAW = 4'd6;
  localparam logic [3:0] OP_END = 4'd7;
  localparam logic [3:0] OP_WAIT_REPLAY = 4'd8;
  localparam logic [3:0] OP_EXPECT_CKPT_REQ = 4'd9;
  localparam logic [3:0] OP_DRAIN_ALL = 4'd10;
  localparam logic [3:0] OP_IDLE_BEGIN = 4'd11;
  localparam logic [3:0] OP_IDLE_END = 4'd12;
  localparam logic [3:0] OP_SIGNAL = 4'd13;
  localparam logic [3:0] OP_WAIT_SIGNAL = 4'd14;
  localparam logic [3:0] OP_EXPECT_ASLEEP = 4'd15;

  // warp flags
  localparam int FLAG_IGNORE_CKPT_REQ = 0;
  localparam int FLAG_EXPECT_FATAL = 1;
  localparam int FLAG_STALE_AFTER_REPLAY = 2;
  localparam int FLAG_RESTART_AFTER_FATAL = 3;
  localparam int FLAG_BOUNDED_CKPT_REQ = 4;
  localparam int FLAG_COUNT_ENTRIES = 5;

  // steady-state windows, from bits 181:180 of an instruction entry
  localparam int WINDOWS = 2;
  localparam logic [1:0] WINDOW_NONE = 2'd2;

  // case header
  localparam logic [3:0] RESET_NONE = 4'd0;
  localparam logic [3:0] RESET_CORE = 4'd1;
  localparam logic [3:0] RESET_SAFETY = 4'd2;
  localparam logic [3:0] RESET_CORE_IDLE = 4'd3;

  // register classes and record kinds
  localparam logic [1:0] CLASS_GENERAL = 2'd0;
  localparam logic [1:0] CLASS_PREDICATE = 2'd1;
  localparam logic [1:0] CLASS_ADDRESS = 2'd2;
  localparam logic [1:0] CLASS_NONE = 2'd3;

  localparam logic [2:0] KIND_CORRECTED = 3'd1;
  localparam logic [2:0] KIND_INJECTION_DONE = 3'd7;

  localparam int ISSUE_LATENCY = 5;
  localparam int REGION_ENTRIES = 32;

  int failures = 0;
  string run_name = "";

  // outcomes of an injection against the reference model, as the case files code them
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_CORRECTED = 1;
  localparam int OUTCOME_ROLLED_BACK = 2;
  localparam int OUTCOME_MASKED = 3;
  localparam int OUTCOME_SILENT = 4;
  localparam int OUTCOME_NOT_RECOVERABLE = 5;
  localparam int OUTCOME_HANG = 6;

  // case files come from tests/cases unless +cases names another directory
  function automatic string case_path(string case_name, string suffix);
    string directory;
    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases";
    return $sformatf("%s/%s_%s.hex", directory, case_name, suffix);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) begin
      $display("BENCH CHECK FAILED at %0d ns in run %s: %s", $time, run_name, message);
    end
  endfunction

  function automatic logic [31:0] rotate_left(logic [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // the execution lanes' fixed function, shared with the reference model
  function automatic logic [31:0] lane_result(logic [7:0] tag, logic beat, logic [2:0] lane,
                                              logic [31:0] first, logic [31:0] second,
                                              logic [31:0] third);
    logic [31:0] mixed;
    logic [31:0] salted;
    logic [31:0] product;
    product = {24'd0, tag} * 32'h9E3779B1;
    mixed = first + rotate_left(second, 7);
    salted = third ^ product;
    return rotate_left(mixed ^ salted, 3) + {28'd0, beat, 3'd0} + {29'd0, lane} + 32'd1;
  endfunction

  function automatic logic [31:0] beat_digest(logic [767:0] data, logic [31:0] predicates,
                                              logic [31:0] address);
    logic [31:0] digest;
    logic [31:0] word;
    digest = 32'h811C9DC5;
    for (int index = 0; index < 26; index++) begin
      if (index < 24) begin
        word = data[32*index +: 32];
      end else if (index == 24) begin
        word = predicates;
      end else begin
        word = address;
      end
      digest = rotate_left(digest, 5) ^ word;
      digest = digest * 32'h9E3779B1;
      digest = digest ^ (digest >> 15);
    end
    return digest;
  endfunction

endpackage
