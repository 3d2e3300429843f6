module rf_write_path (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 alu_accept,
  input  logic [2:0]           wb_alu_warp,
  input  logic [3:0]           wb_alu_reg,
  input  logic                 wb_alu_beat,
  input  logic [1:0]           wb_alu_class,
  input  logic [7:0]           wb_alu_mask,
  input  logic [255:0]         wb_alu_data,
  input  logic                 ld_accept,
  input  logic [2:0]           wb_ld_warp,
  input  logic [3:0]           wb_ld_reg,
  input  logic                 wb_ld_beat,
  input  logic [1:0]           wb_ld_class,
  input  logic [7:0]           wb_ld_mask,
  input  logic [255:0]         wb_ld_data,

  output logic                 alu_port_valid,
  output logic [2:0]           alu_port_warp,
  output logic                 alu_port_beat,
  output logic [1:0]           alu_port_class,
  output logic [7:0]           alu_port_mask,
  output logic [255:0]         alu_port_data,
  output logic                 ld_port_valid,
  output logic [2:0]           ld_port_warp,
  output logic                 ld_port_beat,
  output logic [1:0]           ld_port_class,
  output logic [7:0]           ld_port_mask,
  output logic [255:0]         ld_port_data,

  input  logic                 restore_valid,
  input  logic [311:0]         restore_data,
  input  logic [2:0]           restore_warp,
  input  logic [3:0]           restore_reg,
  input  logic                 restore_beat,
  input  logic [1:0]           restore_class,
  input  logic [7:0]           restore_mask,
  output logic                 restore_q_valid,
  output logic [1:0]           restore_q_class,
  output logic [2:0]           restore_q_warp,
  output logic                 restore_q_beat,
  output logic [7:0]           restore_q_mask,
  output logic [39:0]          restore_q_low_data,

  input  logic                 log_open,
  input  logic                 side_claim,

  input  logic [1:0]           stage_decoded,
  input  logic [1:0][6:0]      stage_row,
  input  logic [1:0][311:0]    stage_corrected_codeword,
  input  logic [1:0][7:0]      stage_lane_corrected,
  input  logic [1:0][7:0]      stage_lane_uncorrectable,
  output logic [1:0]           correction_captured,
  output logic [1:0]           correction_valid,
  output logic [1:0][6:0]      correction_row,

  input  logic                 inj_armed,
  input  logic [1:0]           inj_class,
  input  logic [2:0]           inj_warp,
  input  logic [3:0]           inj_reg,
  input  logic                 inj_beat,
  input  logic [2:0]           inj_lane,
  input  logic [38:0]          inj_flip,
  output logic                 inj_fire,

  output logic                 old_grant,
  output logic                 old_grant_bank,
  output logic [2:0]           old_grant_warp,
  output logic [3:0]           old_grant_reg,
  output logic                 old_grant_beat,
  output logic [7:0]           old_grant_mask,

  output logic [1:0]           write_enable,
  output logic [1:0][6:0]      write_row,
  output logic [1:0][319:0]    write_data,
  output logic [1:0][319:0]    write_mask,
  output logic [1:0]           flag_set,
  output logic                 init_active,

  output logic [8:0]           pending_valid,
  output logic [8:0][7:0]      pending_row,
  output logic [1:0]           alu_count_next,
  output logic [1:0]           ld_count_next,
  output logic [7:0]           warp_in_flight,
  output logic                 active
);

  localparam int ALU = 0;
  localparam int LD  = 1;

  // port registers and queues
  logic [1:0]           pop;
  logic [1:0]           push;
  logic [1:0][1:0]      entry_valid;
  logic [1:0][1:0][2:0] entry_warp;
  logic [1:0][1:0][3:0] entry_reg;
  logic [1:0][1:0]      entry_beat;
  logic [1:0][1:0][7:0] entry_mask;
  logic [1:0][255:0]    head_data;
  logic [3:0]           alu_port_reg;
  logic [3:0]           ld_port_reg;

  rf_write_queue u_alu_queue (
    .clk         (clk),
    .reset       (reset),
    .accept      (alu_accept),
    .in_warp     (wb_alu_warp),
    .in_reg      (wb_alu_reg),
    .in_beat     (wb_alu_beat),
    .in_class    (wb_alu_class),
    .in_mask     (wb_alu_mask),
    .in_data     (wb_alu_data),
    .port_valid  (alu_port_valid),
    .port_warp   (alu_port_warp),
    .port_reg    (alu_port_reg),
    .port_beat   (alu_port_beat),
    .port_class  (alu_port_class),
    .port_mask   (alu_port_mask),
    .port_data   (alu_port_data),
    .pop         (pop[ALU]),
    .push        (push[ALU]),
    .entry_valid (entry_valid[ALU]),
    .entry_warp  (entry_warp[ALU]),
    .entry_reg   (entry_reg[ALU]),
    .entry_beat  (entry_beat[ALU]),
    .entry_mask  (entry_mask[ALU]),
    .head_data   (head_data[ALU]),
    .count_next  (alu_count_next)
  );

  rf_write_queue u_ld_queue (
    .clk         (clk),
    .reset       (reset),
    .accept      (ld_accept),
    .in_warp     (wb_ld_warp),
    .in_reg      (wb_ld_reg),
    .in_beat     (wb_ld_beat),
    .in_class    (wb_ld_class),
    .in_mask     (wb_ld_mask),
    .in_data     (wb_ld_data),
    .port_valid  (ld_port_valid),
    .port_warp   (ld_port_warp),
    .port_reg    (ld_port_reg),
    .port_beat   (ld_port_beat),
    .port_class  (ld_port_class),
    .port_mask   (ld_port_mask),
    .port_data   (ld_port_data),
    .pop         (pop[LD]),
    .push        (push[LD]),
    .entry_valid (entry_valid[LD]),
    .entry_warp  (entry_warp[LD]),
    .entry_reg   (entry_reg[LD]),
    .entry_beat  (entry_beat[LD]),
    .entry_mask  (entry_mask[LD]),
    .head_data   (head_data[LD]),
    .count_next  (ld_count_next)
  );

  // acceptance order of queued writes
  logic [3:0] order_valid;
  logic [3:0] order_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_valid <= '0;
      order_port  <= '0;
    end else begin
      logic [3:0] kept_valid;
      logic [3:0] kept_port;
      logic       removed;
      int         count;
      kept_valid = '0;
      kept_port  = '0;
      removed    = 1'b0;
      count      = 0;
      for (int j = 0; j < 4; j++) begin
        if (order_valid[j]) begin
          if (old_grant && !removed && order_port[j] == pop[LD]) begin
            removed = 1'b1;
          end else begin
            kept_valid[count] = 1'b1;
            kept_port[count]  = order_port[j];
            count++;
          end
        end
      end
      if (push[ALU] && count < 4) begin
        kept_valid[count] = 1'b1;
        kept_port[count]  = 1'b0;
        count++;
      end
      if (push[LD] && count < 4) begin
        kept_valid[count] = 1'b1;
        kept_port[count]  = 1'b1;
      end
      order_valid <= kept_valid;
      order_port  <= kept_port;
    end
  end

  // restore register
  logic [311:0] restore_q_data;
  logic [3:0]   restore_q_reg;
  logic         restore_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_q_valid <= 1'b0;
    end else begin
      restore_q_valid <= restore_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (restore_valid) begin
      restore_q_data  <= restore_data;
      restore_q_warp  <= restore_warp;
      restore_q_reg   <= restore_reg;
      restore_q_beat  <= restore_beat;
      restore_q_class <= restore_class;
      restore_q_mask  <= restore_mask;
    end
  end

  assign restore_q_low_data = restore_q_data[39:0];
  assign restore_bank       = restore_q_reg[0] ^ restore_q_beat;

  // row initialisation after reset
  logic [6:0] init_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row    <= '0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
      end
    end
  end

  // write port priority
  logic [1:0]   restore_write;
  logic [1:0]   correction_write;
  logic [1:0]   general_write;
  logic [1:0]        bank_free;
  logic [1:0][7:0]   correction_mask;
  logic [1:0][311:0] correction_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_owner
    assign restore_write[bank]    = restore_q_valid && restore_q_class == 2'd0 && restore_bank == bank && !init_active;
    assign correction_write[bank] = correction_valid[bank] && !restore_write[bank] && !init_active;
    assign bank_free[bank]        = !restore_write[bank] && !correction_valid[bank];
  end

  // One old-row read per cycle. A younger head waits while the other queue
  // holds a write to the same row. The head is chosen from registers alone
  // and the log slot only enables the grant, so the late slot reaches the
  // banks' write enables but not their data, mask or row.
  logic [1:0] head_bank;
  logic [1:0] ready;
  logic [1:0] conflict;
  logic [1:0] choose;
  logic       oldest_is_ld;
  logic       slot_open;

  function automatic logic same_row(input logic [2:0] warp_a, input logic [3:0] reg_a, input logic beat_a,
                                    input logic [2:0] warp_b, input logic [3:0] reg_b, input logic beat_b);
    return warp_a == warp_b && reg_a == reg_b && beat_a == beat_b;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_head
    logic [1:0] same;

    for (genvar e = 0; e < 2; e++) begin : g_other
      assign same[e] = entry_valid[1-p][e]
                    && same_row(entry_warp[p][0], entry_reg[p][0], entry_beat[p][0],
                                entry_warp[1-p][e], entry_reg[1-p][e], entry_beat[1-p][e]);
    end

    assign head_bank[p] = entry_reg[p][0][0] ^ entry_beat[p][0];
    assign ready[p]     = entry_valid[p][0] && bank_free[head_bank[p]] && !init_active;
    assign conflict[p]  = |same;
  end

  assign oldest_is_ld = order_port[0];
  assign choose[ALU]  = ready[ALU] && (!oldest_is_ld || (!ready[LD] && !conflict[ALU]));
  assign choose[LD]   = ready[LD] && (oldest_is_ld || (!ready[ALU] && !conflict[LD]));
  assign slot_open    = log_open && !side_claim;
  assign pop          = choose & {2{slot_open}};

  assign old_grant      = pop[ALU] || pop[LD];
  assign old_grant_bank = choose[LD] ? head_bank[LD] : head_bank[ALU];
  assign old_grant_warp = choose[LD] ? entry_warp[LD][0] : entry_warp[ALU][0];
  assign old_grant_reg  = choose[LD] ? entry_reg[LD][0] : entry_reg[ALU][0];
  assign old_grant_beat = choose[LD] ? entry_beat[LD][0] : entry_beat[ALU][0];
  assign old_grant_mask = choose[LD] ? entry_mask[LD][0] : entry_mask[ALU][0];

  // encoded head and injection
  logic [255:0] general_data;
  logic [311:0] general_encoded;
  logic [1:0]   inj_match;
  logic         inj_chosen;
  logic [311:0] inj_pattern;
  logic [311:0] general_codeword;

  assign general_data = choose[LD] ? head_data[LD] : head_data[ALU];

  rf_row_encode u_encode (
    .data     (general_data),
    .codeword (general_encoded)
  );

  for (genvar p = 0; p < 2; p++) begin : g_inj_match
    assign inj_match[p] = inj_armed && inj_class == 2'd0 && entry_warp[p][0] == inj_warp
                       && entry_reg[p][0] == inj_reg && entry_beat[p][0] == inj_beat && entry_mask[p][0][inj_lane];
  end

  assign inj_chosen = (choose[ALU] && inj_match[ALU]) || (choose[LD] && inj_match[LD]);
  assign inj_fire   = inj_chosen && slot_open;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      inj_pattern[39*lane +: 39] = inj_flip & {39{inj_chosen && inj_lane == 3'(lane)}};
    end
  end

  assign general_codeword = general_encoded ^ inj_pattern;

  // bank write ports
  function automatic logic [311:0] lane_bits(input logic [7:0] mask);
    logic [311:0] bits;
    for (int lane = 0; lane < 8; lane++) begin
      bits[39*lane +: 39] = {39{mask[lane]}};
    end
    return bits;
  endfunction

  for (genvar bank = 0; bank < 2; bank++) begin : g_write_port
    logic general_select;

    assign general_select      = bank_free[bank] && !init_active;
    assign general_write[bank] = old_grant && old_grant_bank == bank;
    assign write_enable[bank]  = (init_active && !reset) || restore_write[bank] || correction_write[bank] || general_write[bank];
    assign flag_set[bank]      = restore_write[bank] || general_write[bank];

    always_comb begin
      if (init_active) begin
        write_row[bank]  = init_row;
        write_data[bank] = '0;
        write_mask[bank] = '1;
      end else begin
        write_row[bank]  = ({7{restore_write[bank]}} & {restore_q_warp, restore_q_reg})
                         | ({7{correction_write[bank]}} & correction_row[bank])
                         | ({7{general_select}} & {old_grant_warp, old_grant_reg});
        write_data[bank] = {8'd0, ({312{restore_write[bank]}} & restore_q_data)
                                | ({312{correction_write[bank]}} & correction_data[bank])
                                | ({312{general_select}} & general_codeword)};
        write_mask[bank] = {8'd0, lane_bits(({8{restore_write[bank]}} & restore_q_mask)
                                          | ({8{correction_write[bank]}} & correction_mask[bank])
                                          | ({8{general_select}} & old_grant_mask))};
      end
    end
  end

  // Correction in place, one register per bank. Lanes that a newer write
  // covers before the correction reaches the bank are taken out of its mask.
  for (genvar bank = 0; bank < 2; bank++) begin : g_correction
    logic [7:0] captured_lanes;
    logic [7:0] held_lanes;

    assign correction_captured[bank] = stage_decoded[bank] && |stage_lane_corrected[bank]
                                    && !(|stage_lane_uncorrectable[bank])
                                    && (!correction_valid[bank] || correction_write[bank]);

    always_comb begin
      captured_lanes = stage_lane_corrected[bank];
      held_lanes     = correction_mask[bank];
      if (general_write[bank] && {old_grant_warp, old_grant_reg} == stage_row[bank]) begin
        captured_lanes &= ~old_grant_mask;
      end
      if (restore_write[bank] && {restore_q_warp, restore_q_reg} == stage_row[bank]) begin
        captured_lanes &= ~restore_q_mask;
      end
      if (restore_write[bank] && {restore_q_warp, restore_q_reg} == correction_row[bank]) begin
        held_lanes &= ~restore_q_mask;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        correction_valid[bank] <= 1'b0;
      end else if (correction_captured[bank]) begin
        correction_valid[bank] <= 1'b1;
      end else if (correction_write[bank]) begin
        correction_valid[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (correction_captured[bank]) begin
        correction_row[bank]  <= stage_row[bank];
        correction_mask[bank] <= captured_lanes;
        correction_data[bank] <= stage_corrected_codeword[bank];
      end else if (correction_valid[bank] && !correction_write[bank]) begin
        correction_mask[bank] <= held_lanes;
      end
    end
  end

  // rows with a write not yet in the bank
  assign pending_valid[0] = alu_port_valid && alu_port_class == 2'd0;
  assign pending_row[0]   = {alu_port_warp, alu_port_reg, alu_port_beat};
  assign pending_valid[1] = ld_port_valid && ld_port_class == 2'd0;
  assign pending_row[1]   = {ld_port_warp, ld_port_reg, ld_port_beat};
  assign pending_valid[6] = restore_q_valid && restore_q_class == 2'd0;
  assign pending_row[6]   = {restore_q_warp, restore_q_reg, restore_q_beat};
  assign pending_valid[7] = correction_valid[0];
  assign pending_row[7]   = {correction_row[0], correction_row[0][0]};
  assign pending_valid[8] = correction_valid[1];
  assign pending_row[8]   = {correction_row[1], !correction_row[1][0]};

  for (genvar p = 0; p < 2; p++) begin : g_pending_port
    for (genvar e = 0; e < 2; e++) begin : g_pending_entry
      assign pending_valid[2 + 2*p + e] = entry_valid[p][e];
      assign pending_row[2 + 2*p + e]   = {entry_warp[p][e], entry_reg[p][e], entry_beat[p][e]};
    end
  end

  logic [3:0]      queued_valid;
  logic [3:0][2:0] queued_warp;

  for (genvar p = 0; p < 2; p++) begin : g_queued_port
    for (genvar e = 0; e < 2; e++) begin : g_queued_entry
      assign queued_valid[2*p + e] = entry_valid[p][e];
      assign queued_warp[2*p + e]  = entry_warp[p][e];
    end
  end

  always_comb begin
    warp_in_flight = '0;
    for (int e = 0; e < 4; e++) begin
      if (queued_valid[e]) begin
        warp_in_flight[queued_warp[e]] = 1'b1;
      end
    end
    if (alu_port_valid) begin
      warp_in_flight[alu_port_warp] = 1'b1;
    end
    if (ld_port_valid) begin
      warp_in_flight[ld_port_warp] = 1'b1;
    end
  end

  assign active = alu_port_valid || ld_port_valid || |entry_valid || restore_q_valid
               || |correction_valid || init_active;

endmodule
