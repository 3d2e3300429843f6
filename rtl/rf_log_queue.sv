module rf_log_queue (
  input  logic           clk,
  input  logic           reset,
  input  logic           ctl_walk,

  input  logic           old_grant,
  input  logic           old_grant_bank,
  input  logic [2:0]     old_grant_warp,
  input  logic [3:0]     old_grant_reg,
  input  logic           old_grant_beat,
  input  logic [7:0]     old_grant_mask,
  input  logic [311:0]   bank_a_raw,
  input  logic [311:0]   bank_b_raw,

  input  logic           alu_push,
  input  logic [39:0]    alu_push_data,
  input  logic [2:0]     alu_push_warp,
  input  logic           alu_push_beat,
  input  logic [1:0]     alu_push_class,
  input  logic [7:0]     alu_push_mask,
  input  logic           ld_push,
  input  logic [39:0]    ld_push_data,
  input  logic [2:0]     ld_push_warp,
  input  logic           ld_push_beat,
  input  logic [1:0]     ld_push_class,
  input  logic [7:0]     ld_push_mask,

  output logic           log_open,
  output logic           side_claim,
  output logic [2:0]     side_count_next,
  output logic [7:0]     warp_in_flight,
  output logic           active,

  output logic           log_valid,
  output logic [311:0]   log_data,
  output logic [2:0]     log_warp,
  output logic [3:0]     log_reg,
  output logic           log_beat,
  output logic [1:0]     log_class,
  output logic [7:0]     log_mask
);

  localparam int SIDE_DEPTH = 4;

  typedef struct packed {
    logic [39:0] data;
    logic [2:0]  warp;
    logic        beat;
    logic [1:0]  class_code;
    logic [7:0]  mask;
  } side_entry_t;

  // old-row tag
  logic       slot_general;
  logic       slot_side;
  logic       side_turn;
  logic       old_bank;
  logic [2:0] old_warp;
  logic [3:0] old_reg;
  logic       old_beat;
  logic [7:0] old_mask;

  always_ff @(posedge clk) begin
    if (old_grant) begin
      old_bank <= old_grant_bank;
      old_warp <= old_grant_warp;
      old_reg  <= old_grant_reg;
      old_beat <= old_grant_beat;
      old_mask <= old_grant_mask;
    end
  end

  // predicate and address entries
  side_entry_t [SIDE_DEPTH-1:0] side;
  logic [2:0]                   side_count;
  logic [2:0]                   count_after_pop;
  logic                         side_available;
  side_entry_t                  alu_entry;
  side_entry_t                  ld_entry;

  assign alu_entry = {alu_push_data, alu_push_warp, alu_push_beat, alu_push_class, alu_push_mask};
  assign ld_entry  = {ld_push_data, ld_push_warp, ld_push_beat, ld_push_class, ld_push_mask};

  assign count_after_pop = side_count - 3'(slot_side);
  assign side_available  = count_after_pop != 3'd0;
  assign side_count_next = count_after_pop + 3'(alu_push) + 3'(ld_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      side_count <= '0;
    end else begin
      side_count <= side_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      if (alu_push && 3'(i) == count_after_pop) begin
        side[i] <= alu_entry;
      end else if (ld_push && 3'(i) == count_after_pop + 3'(alu_push)) begin
        side[i] <= ld_entry;
      end else if (slot_side) begin
        if (i < SIDE_DEPTH - 1) begin
          side[i] <= side[i+1];
        end
      end
    end
  end

  // Log slot of the next cycle. While a walk is pending, no two log entries
  // leave in consecutive cycles, so the top's log macro is free for the walk.
  logic slot_side_next;

  assign log_open       = !(ctl_walk && (slot_general || slot_side));
  assign side_claim     = side_available && side_turn;
  assign slot_side_next = !old_grant && side_available && log_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_general <= 1'b0;
      slot_side    <= 1'b0;
      side_turn    <= 1'b0;
    end else begin
      slot_general <= old_grant;
      slot_side    <= slot_side_next;
      if (slot_side_next) begin
        side_turn <= 1'b0;
      end else if (old_grant && side_available) begin
        side_turn <= 1'b1;
      end
    end
  end

  // log register
  always_ff @(posedge clk) begin
    if (reset) begin
      log_valid <= 1'b0;
      log_warp  <= '0;
      log_reg   <= '0;
      log_beat  <= 1'b0;
      log_class <= '0;
      log_mask  <= '0;
    end else begin
      log_valid <= slot_general || slot_side;
      if (slot_general) begin
        log_warp  <= old_warp;
        log_reg   <= old_reg;
        log_beat  <= old_beat;
        log_class <= 2'd0;
        log_mask  <= old_mask;
      end else if (slot_side) begin
        log_warp  <= side[0].warp;
        log_reg   <= 4'd0;
        log_beat  <= side[0].beat;
        log_class <= side[0].class_code;
        log_mask  <= side[0].mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_general) begin
      log_data <= old_bank ? bank_b_raw : bank_a_raw;
    end else if (slot_side) begin
      log_data <= {272'd0, side[0].data};
    end
  end

  always_comb begin
    warp_in_flight = '0;
    if (slot_general) begin
      warp_in_flight[old_warp] = 1'b1;
    end
    if (log_valid) begin
      warp_in_flight[log_warp] = 1'b1;
    end
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      if (3'(i) < side_count) begin
        warp_in_flight[side[i].warp] = 1'b1;
      end
    end
  end

  assign active = slot_general || slot_side || log_valid || side_count != 3'd0;

endmodule
