module rf_issue_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_valid,
  input  logic [63:0] issue_packet,
  input  logic        issue_ready,

  input  logic [7:0]  err_ue,
  input  logic        ckpt_done_valid,
  input  logic [2:0]  ckpt_done_warp,
  input  logic [7:0]  low_space,
  input  logic        replay_update,
  input  logic [2:0]  replay_warp,

  output logic        slice_issue_valid,
  output logic [63:0] slice_issue_packet,
  output logic        slice_wake,
  output logic        ckpt_valid,
  output logic [2:0]  ckpt_warp,
  output logic [7:0]  ckpt_tag,
  output logic        config_valid,
  output logic [7:0]  config_address,
  output logic [31:0] config_data,
  output logic [7:0]  ckpt_req,
  output logic [7:0]  ckpt_pending,
  output logic [7:0]  rollback_flag,
  output logic [7:0]  epoch
);

  localparam logic [1:0] TypeInstruction = 2'd0;
  localparam logic [1:0] TypeMarker      = 2'd1;
  localparam logic [1:0] TypeConfig      = 2'd2;

  logic        accept;
  logic [1:0]  packet_type;
  logic [2:0]  packet_warp;
  logic        packet_epoch;
  logic        blocked;
  logic        instruction_next;
  logic        marker_next;
  logic        config_next;

  logic        north_instruction;
  logic        north_wake;
  logic        north_marker;
  logic        north_config;
  logic [63:0] north_packet;

  logic [7:0]  pending;
  logic [7:0]  pending_next;
  logic [7:0]  marker_set;
  logic [7:0]  marker_newer;
  logic [7:0]  pending_clear;
  logic [7:0]  ckpt_req_q;
  logic [7:0]  flag_q;
  logic [7:0]  epoch_q;

  // classification and drop rule
  assign accept       = issue_valid & issue_ready;
  assign packet_type  = issue_packet[63:62];
  assign packet_epoch = issue_packet[61];
  assign packet_warp  = issue_packet[60:58];

  // An error reported in this cycle already blocks the warp's packets.
  assign blocked = flag_q[packet_warp] | err_ue[packet_warp] | (epoch_q[packet_warp] != packet_epoch);

  assign instruction_next = accept & (packet_type == TypeInstruction) & ~blocked;
  assign marker_next      = accept & (packet_type == TypeMarker) & ~blocked;
  assign config_next      = accept & (packet_type == TypeConfig);

  // north issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_instruction <= 1'b0;
      north_wake        <= 1'b0;
      north_marker      <= 1'b0;
      north_config      <= 1'b0;
    end else begin
      north_instruction <= instruction_next;
      north_wake        <= instruction_next;
      north_marker      <= marker_next;
      north_config      <= config_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_packet <= '0;
    end else if (accept) begin
      north_packet <= issue_packet;
    end
  end

  assign slice_issue_valid  = north_instruction;
  assign slice_issue_packet = north_packet;
  assign slice_wake         = north_wake;

  assign ckpt_valid = north_marker;
  assign ckpt_warp  = north_packet[60:58];
  assign ckpt_tag   = north_packet[57:50];

  assign config_valid   = north_config;
  assign config_address = north_packet[57:50];
  assign config_data    = north_packet[31:0];

  // pending checkpoints
  // A done report in the cycle that a newer marker reaches the slice belongs
  // to the older marker, so the newer one stays pending.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      marker_set[w]   = marker_next & (packet_warp == 3'(w));
      marker_newer[w] = north_marker & (ckpt_warp == 3'(w));
      pending_clear[w] = err_ue[w] | (ckpt_done_valid & (ckpt_done_warp == 3'(w)) & ~marker_newer[w]);
    end
  end

  assign pending_next = marker_set | (pending & ~pending_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= '0;
      ckpt_req_q <= '0;
    end else begin
      pending    <= pending_next;
      ckpt_req_q <= pending_next | low_space;
    end
  end

  assign ckpt_req     = ckpt_req_q;
  assign ckpt_pending = pending;

  // rollback flag and epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_q  <= '0;
      epoch_q <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (replay_update && replay_warp == 3'(w)) begin
          flag_q[w]  <= 1'b0;
          epoch_q[w] <= ~epoch_q[w];
        end else if (err_ue[w]) begin
          flag_q[w] <= 1'b1;
        end
      end
    end
  end

  assign rollback_flag = flag_q;
  assign epoch         = epoch_q;

endmodule
