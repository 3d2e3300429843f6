module rf_collector #(
  parameter int NUM_PENDING = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        allocate,
  input  logic [31:0]                 instruction,
  input  logic [2:0][1:0]             allocate_requested,
  input  logic                        drop,
  input  logic                        dispatch,

  input  logic [NUM_PENDING-1:0]      pending_valid,
  input  logic [NUM_PENDING-1:0][7:0] pending_row,

  output logic [1:0]                  request,
  output logic [1:0][3:0]             request_reg,
  output logic [1:0][2:0]             request_slots,
  output logic [1:0]                  request_beat,
  input  logic [1:0]                  grant,

  input  logic [1:0]                  load,
  input  logic [1:0][2:0]             load_slots,
  input  logic [1:0]                  load_beat,
  input  logic [255:0]                bank_a_data,
  input  logic [255:0]                bank_b_data,
  input  logic [1:0]                  bank_uncorrectable,

  output logic                        valid,
  output logic                        valid_next,
  output logic                        beat1_ready_next,
  output logic [2:0]                  warp,
  output logic [1:0]                  nsrc,
  output logic                        dest_valid,
  output logic [1:0]                  dest_class,
  output logic [3:0]                  dest_reg,
  output logic [7:0]                  tag,
  output logic                        beat0_done,
  output logic                        beat_ready,
  output logic [1:0]                  poison,
  output logic [2:0][255:0]           slot_data
);

  logic [2:0][3:0] source;
  logic [2:0][1:0] present;
  logic [2:0][1:0] requested;
  logic            aged;

  logic [1:0]      instruction_nsrc;
  logic [2:0][1:0] present_next;
  logic [2:0][1:0] requested_next;
  logic [2:0][1:0] load_hit;
  logic [2:0][1:0] grant_hit;
  logic [1:0]      poison_next;
  logic            beat0_done_next;

  assign instruction_nsrc = instruction[28:27];

  // instruction register
  always_ff @(posedge clk) begin
    if (allocate) begin
      warp       <= instruction[31:29];
      nsrc       <= instruction_nsrc;
      source[0]  <= instruction[26:23];
      source[1]  <= instruction[22:19];
      source[2]  <= instruction[18:15];
      dest_valid <= instruction[14];
      dest_class <= instruction[13:12];
      dest_reg   <= instruction[11:8];
      tag        <= instruction[7:0];
    end
  end

  rf_read_request #(
    .NUM_PENDING (NUM_PENDING)
  ) u_read_request (
    .enable        (valid && !drop),
    .warp          (warp),
    .source        (source),
    .requested     (requested),
    .pending_valid (pending_valid),
    .pending_row   (pending_row),
    .request       (request),
    .request_reg   (request_reg),
    .request_slots (request_slots),
    .request_beat  (request_beat)
  );

  // slot state
  for (genvar k = 0; k < 3; k++) begin : g_slot_state
    for (genvar b = 0; b < 2; b++) begin : g_beat_state
      assign load_hit[k][b]  = (load[0] && load_slots[0][k] && load_beat[0] == b)
                            || (load[1] && load_slots[1][k] && load_beat[1] == b);
      assign grant_hit[k][b] = (grant[0] && request_slots[0][k] && request_beat[0] == b)
                            || (grant[1] && request_slots[1][k] && request_beat[1] == b);
      assign present_next[k][b]   = allocate ? (k >= instruction_nsrc) : (present[k][b] || load_hit[k][b]);
      assign requested_next[k][b] = allocate ? allocate_requested[k][b] : (requested[k][b] || grant_hit[k][b]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_poison
    assign poison_next[b] = !allocate && (poison[b]
                         || (load[0] && load_beat[0] == b && bank_uncorrectable[0])
                         || (load[1] && load_beat[1] == b && bank_uncorrectable[1]));
  end

  assign beat0_done_next  = !allocate && (beat0_done || dispatch);
  assign valid_next       = allocate || (valid && !drop && !(dispatch && beat0_done));
  assign beat1_ready_next = valid_next && !allocate && beat0_done_next
                         && present_next[0][1] && present_next[1][1] && present_next[2][1];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid      <= 1'b0;
      present    <= '0;
      requested  <= '0;
      poison     <= '0;
      beat0_done <= 1'b0;
      aged       <= 1'b0;
    end else begin
      valid      <= valid_next;
      present    <= present_next;
      requested  <= requested_next;
      poison     <= poison_next;
      beat0_done <= beat0_done_next;
      aged       <= !allocate;
    end
  end

  // Hold beat 0 until the second cycle after allocation, so that an
  // instruction without sources still takes five cycles from issue.
  always_comb begin
    if (beat0_done) begin
      beat_ready = valid && present[0][1] && present[1][1] && present[2][1];
    end else begin
      beat_ready = valid && present[0][0] && present[1][0] && present[2][0] && aged;
    end
  end

  // Operand slots. A slot register holds the beat that leaves next, so
  // dispatch reads one register per slot. A beat 1 operand that arrives
  // before beat 0 has left waits in back_data and moves up when beat 0 leaves.
  logic [2:0][255:0] back_data;
  logic              next_beat;
  logic              promote;

  assign next_beat = beat0_done || dispatch;
  assign promote   = dispatch && !beat0_done;

  for (genvar k = 0; k < 3; k++) begin : g_slot
    logic [1:0] load_next;
    logic [1:0] load_back;
    logic       take_back;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign load_next[bank] = load[bank] && load_slots[bank][k] && load_beat[bank] == next_beat;
      assign load_back[bank] = load[bank] && load_slots[bank][k] && load_beat[bank] != next_beat;
    end

    assign take_back = promote && !(|load_next);

    always_ff @(posedge clk) begin
      if (|load_next || promote) begin
        slot_data[k] <= ({256{load_next[0]}} & bank_a_data)
                      | ({256{load_next[1]}} & bank_b_data)
                      | ({256{take_back}} & back_data[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (|load_back) begin
        back_data[k] <= ({256{load_back[0]}} & bank_a_data) | ({256{load_back[1]}} & bank_b_data);
      end
    end
  end

endmodule
