module rf_issue_stage #(
  parameter int NUM_COLLECTORS = 2,
  parameter int NUM_PENDING    = 8
) (
  input  logic                                          clk,
  input  logic                                          reset,

  input  logic                                          issue_valid,
  input  logic [31:0]                                   issue_instruction,
  input  logic [7:0]                                    dropped,
  input  logic                                          issue_ready,

  input  logic [NUM_PENDING-1:0]                        pending_valid,
  input  logic [NUM_PENDING-1:0][7:0]                   pending_row,
  output logic [1:0]                                    request,
  output logic [1:0][3:0]                               request_reg,
  output logic [1:0][2:0]                               request_slots,
  output logic [1:0]                                    request_beat,
  input  logic [1:0]                                    grant,

  input  logic [NUM_COLLECTORS-1:0]                     collector_valid,
  input  logic [NUM_COLLECTORS-1:0]                     collector_valid_next,
  input  logic [NUM_COLLECTORS-1:0]                     collector_beat1_ready_next,
  input  logic [NUM_COLLECTORS-1:0]                     collector_beat0_done,
  input  logic [NUM_COLLECTORS-1:0][2:0]                collector_warp,

  output logic                                          held,
  output logic                                          loaded,
  output logic [31:0]                                   instruction,
  output logic [NUM_COLLECTORS-1:0]                     target,
  output logic [NUM_COLLECTORS-1:0]                     allocate,
  output logic [2:0][1:0]                               allocate_requested,
  output logic                                          discard,
  output logic [NUM_COLLECTORS-1:0]                     drop,
  output logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0] older,
  output logic                                          issue_credit
);

  logic            move;
  logic            accept;
  logic            held_next;
  logic [2:0][3:0] source;
  logic [2:0][1:0] unused_slots;

  // issue register
  assign source[0] = instruction[26:23];
  assign source[1] = instruction[22:19];
  assign source[2] = instruction[18:15];

  always_comb begin
    logic found;
    found  = 1'b0;
    target = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      if (!collector_valid[c] && !found) begin
        target[c] = 1'b1;
        found = 1'b1;
      end
    end
    discard  = held && dropped[instruction[31:29]];
    move     = held && found && !discard;
    allocate = {NUM_COLLECTORS{move}} & target;
    accept   = issue_valid && !dropped[issue_instruction[31:29]];
  end

  assign held_next = accept || (held && !move && !discard);

  always_ff @(posedge clk) begin
    if (reset) begin
      held   <= 1'b0;
      loaded <= 1'b0;
    end else begin
      held   <= held_next;
      loaded <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      instruction <= issue_instruction;
    end
  end

  // reads in the move cycle
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      unused_slots[k] = {2{k >= int'(instruction[28:27])}};
    end
  end

  rf_read_request #(
    .NUM_PENDING (NUM_PENDING)
  ) u_read_request (
    .enable        (move),
    .warp          (instruction[31:29]),
    .source        (source),
    .requested     (unused_slots),
    .pending_valid (pending_valid),
    .pending_row   (pending_row),
    .request       (request),
    .request_reg   (request_reg),
    .request_slots (request_slots),
    .request_beat  (request_beat)
  );

  for (genvar k = 0; k < 3; k++) begin : g_requested
    for (genvar b = 0; b < 2; b++) begin : g_beat
      assign allocate_requested[k][b] = unused_slots[k][b]
                                     || (grant[0] && request_slots[0][k] && request_beat[0] == b)
                                     || (grant[1] && request_slots[1][k] && request_beat[1] == b);
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      drop[c] = collector_valid[c] && dropped[collector_warp[c]] && !collector_beat0_done[c];
    end
  end

  // age order of the collectors
  for (genvar i = 0; i < NUM_COLLECTORS; i++) begin : g_older_row
    for (genvar j = 0; j < NUM_COLLECTORS; j++) begin : g_older
      always_ff @(posedge clk) begin
        if (reset || i == j) begin
          older[i][j] <= 1'b0;
        end else if (allocate[j]) begin
          older[i][j] <= 1'b1;
        end else if (allocate[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // A packet that the top accepts while issue_ready is high loads at the end
  // of the following cycle. Count the places free after this edge and a
  // collector that surely frees in the next cycle, less the packet the top
  // may accept now.
  always_comb begin
    int free_count;
    free_count = int'(!held_next) + int'(|collector_beat1_ready_next);
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      free_count += int'(!collector_valid_next[c]);
    end
    issue_credit = free_count > int'(issue_ready);
  end

endmodule
