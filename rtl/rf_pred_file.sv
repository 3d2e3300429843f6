module rf_pred_file (
  input  logic         clk,
  input  logic         reset,

  input  logic         alu_valid,
  input  logic [1:0]   alu_class,
  input  logic [2:0]   alu_warp,
  input  logic         alu_beat,
  input  logic [7:0]   alu_mask,
  input  logic [255:0] alu_data,

  input  logic         ld_valid,
  input  logic [1:0]   ld_class,
  input  logic [2:0]   ld_warp,
  input  logic         ld_beat,
  input  logic [7:0]   ld_mask,
  input  logic [255:0] ld_data,

  input  logic         restore_valid,
  input  logic [1:0]   restore_class,
  input  logic [2:0]   restore_warp,
  input  logic         restore_beat,
  input  logic [7:0]   restore_mask,
  input  logic [39:0]  restore_data,

  input  logic         inj_armed,
  input  logic [1:0]   inj_class,
  input  logic [2:0]   inj_warp,
  input  logic         inj_beat,
  input  logic [2:0]   inj_lane,
  input  logic [32:0]  inj_flip,
  output logic         inj_fire,

  output logic         alu_log_valid,
  output logic [39:0]  alu_log_data,
  output logic         ld_log_valid,
  output logic [39:0]  ld_log_data,

  input  logic [2:0]   read_warp,
  input  logic         read_beat,
  output logic [39:0]  read_groups,
  output logic [31:0]  read_addr,

  output logic [7:0][1:0] pred_parity_error,
  output logic [7:0]      addr_parity_error
);

  localparam logic [1:0] CLASS_PRED = 2'd1;
  localparam logic [1:0] CLASS_ADDR = 2'd2;

  logic [15:0][39:0] pred;
  logic [7:0][32:0]      addr;

  // writes of this cycle
  logic        alu_pred_write;
  logic        alu_addr_write;
  logic        ld_pred_write;
  logic        ld_addr_write;
  logic        restore_pred_write;
  logic        restore_addr_write;
  logic        alu_pred_fire;
  logic        alu_addr_fire;
  logic        ld_pred_fire;
  logic        ld_addr_fire;
  logic [39:0] alu_old_groups;
  logic [39:0] alu_new_groups;
  logic [39:0] ld_old_groups;
  logic [39:0] ld_new_groups;
  logic [32:0] alu_old_addr;
  logic [32:0] alu_new_addr;
  logic [32:0] ld_old_addr;
  logic [32:0] ld_new_addr;
  logic [39:0] pred_flip;

  assign alu_pred_write     = alu_valid && alu_class == CLASS_PRED;
  assign alu_addr_write     = alu_valid && alu_class == CLASS_ADDR && !alu_beat && alu_mask[0];
  assign ld_pred_write      = ld_valid && ld_class == CLASS_PRED;
  assign ld_addr_write      = ld_valid && ld_class == CLASS_ADDR && !ld_beat && ld_mask[0];
  assign restore_pred_write = restore_valid && restore_class == CLASS_PRED;
  assign restore_addr_write = restore_valid && restore_class == CLASS_ADDR && !restore_beat && restore_mask[0];

  // injection on the first write
  assign alu_pred_fire = inj_armed && inj_class == CLASS_PRED && alu_pred_write
                      && alu_warp == inj_warp && alu_beat == inj_beat && alu_mask[inj_lane];
  assign alu_addr_fire = inj_armed && inj_class == CLASS_ADDR && alu_addr_write && alu_warp == inj_warp;
  assign ld_pred_fire  = inj_armed && inj_class == CLASS_PRED && ld_pred_write && !alu_pred_fire
                      && ld_warp == inj_warp && ld_beat == inj_beat && ld_mask[inj_lane];
  assign ld_addr_fire  = inj_armed && inj_class == CLASS_ADDR && ld_addr_write && !alu_addr_fire
                      && ld_warp == inj_warp;
  assign inj_fire      = alu_pred_fire || alu_addr_fire || ld_pred_fire || ld_addr_fire;

  always_comb begin
    pred_flip = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (inj_lane == 3'(lane)) begin
        pred_flip[5*lane +: 5] = inj_flip[4:0];
      end
    end
  end

  // alu write, then load write
  always_comb begin
    alu_old_groups = pred[{alu_warp, alu_beat}];
    alu_new_groups = alu_old_groups;
    for (int lane = 0; lane < 8; lane++) begin
      if (alu_mask[lane]) begin
        alu_new_groups[5*lane +: 5] = {^alu_data[32*lane +: 4], alu_data[32*lane +: 4]};
      end
    end
    if (alu_pred_fire) begin
      alu_new_groups = alu_new_groups ^ pred_flip;
    end

    if (alu_pred_write && alu_warp == ld_warp && alu_beat == ld_beat) begin
      ld_old_groups = alu_new_groups;
    end else begin
      ld_old_groups = pred[{ld_warp, ld_beat}];
    end
    ld_new_groups = ld_old_groups;
    for (int lane = 0; lane < 8; lane++) begin
      if (ld_mask[lane]) begin
        ld_new_groups[5*lane +: 5] = {^ld_data[32*lane +: 4], ld_data[32*lane +: 4]};
      end
    end
    if (ld_pred_fire) begin
      ld_new_groups = ld_new_groups ^ pred_flip;
    end
  end

  always_comb begin
    alu_old_addr = addr[alu_warp];
    alu_new_addr = {^alu_data[31:0], alu_data[31:0]};
    if (alu_addr_fire) begin
      alu_new_addr = alu_new_addr ^ inj_flip[32:0];
    end

    if (alu_addr_write && alu_warp == ld_warp) begin
      ld_old_addr = alu_new_addr;
    end else begin
      ld_old_addr = addr[ld_warp];
    end
    ld_new_addr = {^ld_data[31:0], ld_data[31:0]};
    if (ld_addr_fire) begin
      ld_new_addr = ld_new_addr ^ inj_flip[32:0];
    end
  end

  // state update
  always_ff @(posedge clk) begin
    if (reset) begin
      pred <= '0;
      addr <= '0;
    end else begin
      for (int group = 0; group < 16; group++) begin
        logic [39:0] groups;
        groups = pred[group];
        if (ld_pred_write && {ld_warp, ld_beat} == 4'(group)) begin
          groups = ld_new_groups;
        end else if (alu_pred_write && {alu_warp, alu_beat} == 4'(group)) begin
          groups = alu_new_groups;
        end else if (restore_pred_write && {restore_warp, restore_beat} == 4'(group)) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (restore_mask[lane]) begin
              groups[5*lane +: 5] = restore_data[5*lane +: 5];
            end
          end
        end
        pred[group] <= groups;
      end
      for (int w = 0; w < 8; w++) begin
        if (ld_addr_write && ld_warp == 3'(w)) begin
          addr[w] <= ld_new_addr;
        end else if (alu_addr_write && alu_warp == 3'(w)) begin
          addr[w] <= alu_new_addr;
        end else if (restore_addr_write && restore_warp == 3'(w)) begin
          addr[w] <= restore_data[32:0];
        end
      end
    end
  end

  // old values to the log
  assign alu_log_valid = alu_pred_write || alu_addr_write;
  assign alu_log_data  = alu_pred_write ? alu_old_groups : {7'd0, alu_old_addr};
  assign ld_log_valid  = ld_pred_write || ld_addr_write;
  assign ld_log_data   = ld_pred_write ? ld_old_groups : {7'd0, ld_old_addr};

  // dispatch read
  logic [32:0] read_word;

  assign read_groups = pred[{read_warp, read_beat}];
  assign read_word   = addr[read_warp];
  assign read_addr   = read_word[31:0];

  always_comb begin
    logic [15:0] group_error;
    for (int group = 0; group < 16; group++) begin
      logic [39:0] groups;
      logic        error;
      groups = pred[group];
      error  = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        error |= ^groups[5*lane +: 5];
      end
      group_error[group] = error;
    end
    pred_parity_error = group_error;
    for (int w = 0; w < 8; w++) begin
      addr_parity_error[w] = ^addr[w];
    end
  end

endmodule
