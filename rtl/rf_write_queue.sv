module rf_write_queue (
  input  logic           clk,
  input  logic           reset,

  input  logic           accept,
  input  logic [2:0]     in_warp,
  input  logic [3:0]     in_reg,
  input  logic           in_beat,
  input  logic [1:0]     in_class,
  input  logic [7:0]     in_mask,
  input  logic [255:0]   in_data,

  output logic           port_valid,
  output logic [2:0]     port_warp,
  output logic [3:0]     port_reg,
  output logic           port_beat,
  output logic [1:0]     port_class,
  output logic [7:0]     port_mask,
  output logic [255:0]   port_data,

  input  logic           pop,
  output logic           push,
  output logic [1:0]     entry_valid,
  output logic [1:0][2:0] entry_warp,
  output logic [1:0][3:0] entry_reg,
  output logic [1:0]     entry_beat,
  output logic [1:0][7:0] entry_mask,
  output logic [255:0]   head_data,
  output logic [1:0]     count_next
);

  // port register
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_warp  <= in_warp;
      port_reg   <= in_reg;
      port_beat  <= in_beat;
      port_class <= in_class;
      port_mask  <= in_mask;
      port_data  <= in_data;
    end
  end

  // General write queue of two slots. The head moves between the slots
  // instead of shifting the data, so neither slot needs a data multiplexer.
  logic              head_valid_after_pop;
  logic              head_slot;
  logic              head_slot_next;
  logic              push_slot;
  logic [1:0]        slot_load;
  logic [1:0][2:0]   slot_warp;
  logic [1:0][3:0]   slot_reg;
  logic [1:0]        slot_beat;
  logic [1:0][7:0]   slot_mask;
  logic [1:0][255:0] slot_data;

  assign push                 = port_valid && port_class == 2'd0;
  assign head_valid_after_pop = pop ? entry_valid[1] : entry_valid[0];
  assign head_slot_next       = head_slot ^ pop;
  assign push_slot            = head_slot_next ^ head_valid_after_pop;
  assign count_next           = 2'(head_valid_after_pop) + 2'(push) + 2'(entry_valid[1] && !pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head_slot   <= 1'b0;
    end else begin
      entry_valid[0] <= head_valid_after_pop || push;
      entry_valid[1] <= (entry_valid[1] && !pop) || (push && head_valid_after_pop);
      head_slot      <= head_slot_next;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_load[slot] = push && push_slot == slot;

    always_ff @(posedge clk) begin
      if (slot_load[slot]) begin
        slot_warp[slot] <= port_warp;
        slot_reg[slot]  <= port_reg;
        slot_beat[slot] <= port_beat;
        slot_mask[slot] <= port_mask;
        slot_data[slot] <= port_data;
      end
    end
  end

  assign entry_warp[0] = head_slot ? slot_warp[1] : slot_warp[0];
  assign entry_reg[0]  = head_slot ? slot_reg[1] : slot_reg[0];
  assign entry_beat[0] = head_slot ? slot_beat[1] : slot_beat[0];
  assign entry_mask[0] = head_slot ? slot_mask[1] : slot_mask[0];
  assign entry_warp[1] = head_slot ? slot_warp[0] : slot_warp[1];
  assign entry_reg[1]  = head_slot ? slot_reg[0] : slot_reg[1];
  assign entry_beat[1] = head_slot ? slot_beat[0] : slot_beat[1];
  assign entry_mask[1] = head_slot ? slot_mask[0] : slot_mask[1];
  assign head_data     = head_slot ? slot_data[1] : slot_data[0];

endmodule
