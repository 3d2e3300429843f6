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

  logic [255:0] second_data;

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

  // general write queue
  logic head_valid_after_pop;
  logic load_head;
  logic load_head_from_port;
  logic load_second;

  assign push                 = port_valid && port_class == 2'd0;
  assign head_valid_after_pop = pop ? entry_valid[1] : entry_valid[0];
  assign load_head_from_port  = push && !head_valid_after_pop;
  assign load_head            = pop || load_head_from_port;
  assign load_second          = push && head_valid_after_pop;
  assign count_next           = 2'(head_valid_after_pop) + 2'(push) + 2'(entry_valid[1] && !pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= head_valid_after_pop || push;
      entry_valid[1] <= (entry_valid[1] && !pop) || load_second;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      if (load_head_from_port) begin
        entry_warp[0] <= port_warp;
        entry_reg[0]  <= port_reg;
        entry_beat[0] <= port_beat;
        entry_mask[0] <= port_mask;
        head_data     <= port_data;
      end else begin
        entry_warp[0] <= entry_warp[1];
        entry_reg[0]  <= entry_reg[1];
        entry_beat[0] <= entry_beat[1];
        entry_mask[0] <= entry_mask[1];
        head_data     <= second_data;
      end
    end
    if (load_second) begin
      entry_warp[1] <= port_warp;
      entry_reg[1]  <= port_reg;
      entry_beat[1] <= port_beat;
      entry_mask[1] <= port_mask;
      second_data   <= port_data;
    end
  end

endmodule
