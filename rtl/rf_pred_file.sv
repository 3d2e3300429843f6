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

  input  logic         ctl_release_valid,
  input  logic [2:0]   ctl_release_warp,
  input  logic         ctl_release_fatal,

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
  output logic [31:0]  read_pred,
  output logic [31:0]  read_addr,

  output logic [7:0][1:0] pred_parity_error,
  output logic [7:0]      addr_parity_error
);

  localparam logic [1:0] CLASS_PRED = 2'd1;
  localparam logic [1:0] CLASS_ADDR = 2'd2;

  logic [15:0][39:0] pred;
  logic [7:0][32:0]  addr;

  // writes of this cycle
  logic       alu_pred_write;
  logic       alu_addr_write;
  logic       ld_pred_write;
  logic       ld_addr_write;
  logic       restore_pred_write;
  logic       restore_addr_write;
  logic       alu_pred_fire;
  logic       alu_addr_fire;
  logic       ld_pred_fire;
  logic       ld_addr_fire;
  logic [3:0] alu_group;
  logic [3:0] ld_group;
  logic [3:0] restore_group;

  assign alu_pred_write     = alu_valid && alu_class == CLASS_PRED;
  assign alu_addr_write     = alu_valid && alu_class == CLASS_ADDR && !alu_beat && alu_mask[0];
  assign ld_pred_write      = ld_valid && ld_class == CLASS_PRED;
  assign ld_addr_write      = ld_valid && ld_class == CLASS_ADDR && !ld_beat && ld_mask[0];
  assign restore_pred_write = restore_valid && restore_class == CLASS_PRED;
  assign restore_addr_write = restore_valid && restore_class == CLASS_ADDR && !restore_beat && restore_mask[0];

  assign alu_group     = {alu_warp, alu_beat};
  assign ld_group      = {ld_warp, ld_beat};
  assign restore_group = {restore_warp, restore_beat};

  // injection on the first write
  assign alu_pred_fire = inj_armed && inj_class == CLASS_PRED && alu_pred_write
                      && alu_warp == inj_warp && alu_beat == inj_beat && alu_mask[inj_lane];
  assign alu_addr_fire = inj_armed && inj_class == CLASS_ADDR && alu_addr_write && alu_warp == inj_warp;
  assign ld_pred_fire  = inj_armed && inj_class == CLASS_PRED && ld_pred_write && !alu_pred_fire
                      && ld_warp == inj_warp && ld_beat == inj_beat && ld_mask[inj_lane];
  assign ld_addr_fire  = inj_armed && inj_class == CLASS_ADDR && ld_addr_write && !alu_addr_fire
                      && ld_warp == inj_warp;
  assign inj_fire      = alu_pred_fire || alu_addr_fire || ld_pred_fire || ld_addr_fire;

  // new thread groups
  logic [7:0][4:0] alu_lane_value;
  logic [7:0][4:0] ld_lane_value;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [4:0] flip;
      flip = inj_flip[4:0] & {5{inj_lane == 3'(lane)}};
      alu_lane_value[lane] = {^alu_data[32*lane +: 4], alu_data[32*lane +: 4]} ^ (flip & {5{alu_pred_fire}});
      ld_lane_value[lane]  = {^ld_data[32*lane +: 4], ld_data[32*lane +: 4]} ^ (flip & {5{ld_pred_fire}});
    end
  end

  // Lanes of one group written by both ports take the load value. A restore
  // is dropped on a group that a port writes in the same cycle.
  logic       alu_ld_same_group;
  logic       restore_blocked;
  logic [7:0] alu_lanes;
  logic [7:0] restore_lanes;

  assign alu_ld_same_group = ld_pred_write && ld_group == alu_group;
  assign restore_blocked   = (ld_pred_write && ld_group == restore_group)
                          || (alu_pred_write && alu_group == restore_group);
  assign alu_lanes         = alu_mask & ~(ld_mask & {8{alu_ld_same_group}});
  assign restore_lanes     = restore_mask & {8{!restore_blocked}};

  // A fatal release clears its warp's predicates and address register, as a
  // reset does, so that a parity error that ended the warp does not end the
  // next warp in the slot. The last restore of a walk can land at the same
  // edge, and the clear wins.
  logic [7:0] abandon;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      abandon[w] = reset || (ctl_release_valid && ctl_release_fatal && ctl_release_warp == 3'(w));
    end
  end

  // predicate state, one enable per thread group
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic alu_hit;
    logic ld_hit;
    logic restore_hit;

    assign alu_hit     = alu_pred_write && !abandon[group / 2] && alu_group == 4'(group);
    assign ld_hit      = ld_pred_write && !abandon[group / 2] && ld_group == 4'(group);
    assign restore_hit = restore_pred_write && !abandon[group / 2] && restore_group == 4'(group);

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic alu_select;
      logic ld_select;
      logic restore_select;

      assign ld_select      = ld_hit && ld_mask[lane];
      assign alu_select     = alu_hit && alu_lanes[lane];
      assign restore_select = restore_hit && restore_lanes[lane];

      always_ff @(posedge clk) begin
        if (abandon[group / 2] || ld_select || alu_select || restore_select) begin
          pred[group][5*lane +: 5] <= ({5{ld_select}} & ld_lane_value[lane])
                                    | ({5{alu_select}} & alu_lane_value[lane])
                                    | ({5{restore_select}} & restore_data[5*lane +: 5]);
        end
      end
    end
  end

  // address state
  logic [32:0] alu_new_addr;
  logic [32:0] ld_new_addr;
  logic        alu_addr_taken;
  logic        restore_addr_taken;

  assign alu_new_addr       = {^alu_data[31:0], alu_data[31:0]} ^ (inj_flip & {33{alu_addr_fire}});
  assign ld_new_addr        = {^ld_data[31:0], ld_data[31:0]} ^ (inj_flip & {33{ld_addr_fire}});
  assign alu_addr_taken     = alu_addr_write && !(ld_addr_write && ld_warp == alu_warp);
  assign restore_addr_taken = restore_addr_write && !(ld_addr_write && ld_warp == restore_warp)
                           && !(alu_addr_write && alu_warp == restore_warp);

  for (genvar w = 0; w < 8; w++) begin : g_addr
    logic alu_select;
    logic ld_select;
    logic restore_select;

    assign ld_select      = ld_addr_write && !abandon[w] && ld_warp == 3'(w);
    assign alu_select     = alu_addr_taken && !abandon[w] && alu_warp == 3'(w);
    assign restore_select = restore_addr_taken && !abandon[w] && restore_warp == 3'(w);

    always_ff @(posedge clk) begin
      if (abandon[w] || ld_select || alu_select || restore_select) begin
        addr[w] <= ({33{ld_select}} & ld_new_addr)
                 | ({33{alu_select}} & alu_new_addr)
                 | ({33{restore_select}} & restore_data[32:0]);
      end
    end
  end

  // reads
  logic [39:0] alu_old_groups;
  logic [39:0] ld_stored_groups;
  logic [39:0] ld_old_groups;
  logic [39:0] read_groups;
  logic [32:0] alu_old_addr;
  logic [32:0] ld_stored_addr;
  logic [32:0] ld_old_addr;
  logic [32:0] read_word;

  always_comb begin
    alu_old_groups   = '0;
    ld_stored_groups = '0;
    read_groups      = '0;
    for (int group = 0; group < 16; group++) begin
      alu_old_groups   |= pred[group] & {40{alu_group == 4'(group)}};
      ld_stored_groups |= pred[group] & {40{ld_group == 4'(group)}};
      read_groups      |= pred[group] & {40{{read_warp, read_beat} == 4'(group)}};
    end
    alu_old_addr   = '0;
    ld_stored_addr = '0;
    read_word      = '0;
    for (int w = 0; w < 8; w++) begin
      alu_old_addr   |= addr[w] & {33{alu_warp == 3'(w)}};
      ld_stored_addr |= addr[w] & {33{ld_warp == 3'(w)}};
      read_word      |= addr[w] & {33{read_warp == 3'(w)}};
    end
  end

  // the load port's old value includes an alu write of the same cycle
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (alu_pred_write && alu_group == ld_group && alu_mask[lane]) begin
        ld_old_groups[5*lane +: 5] = alu_lane_value[lane];
      end else begin
        ld_old_groups[5*lane +: 5] = ld_stored_groups[5*lane +: 5];
      end
      read_pred[4*lane +: 4] = read_groups[5*lane +: 4];
    end
    if (alu_addr_write && alu_warp == ld_warp) begin
      ld_old_addr = alu_new_addr;
    end else begin
      ld_old_addr = ld_stored_addr;
    end
  end

  assign read_addr = read_word[31:0];

  // old values to the log
  assign alu_log_valid = alu_pred_write || alu_addr_write;
  assign alu_log_data  = alu_pred_write ? alu_old_groups : {7'd0, alu_old_addr};
  assign ld_log_valid  = ld_pred_write || ld_addr_write;
  assign ld_log_data   = ld_pred_write ? ld_old_groups : {7'd0, ld_old_addr};

  // parity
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
