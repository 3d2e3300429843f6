module rf_warp_status #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           accept,
  input  logic                           accept_dest_valid,
  input  logic [2:0]                     accept_warp,
  input  logic                           discard,
  input  logic                           discard_dest_valid,
  input  logic [2:0]                     discard_warp,
  input  logic [NUM_COLLECTORS-1:0]      drop,
  input  logic [NUM_COLLECTORS-1:0]      collector_dest_valid,
  input  logic [NUM_COLLECTORS-1:0][2:0] collector_warp,

  input  logic                           alu_port_valid,
  input  logic [2:0]                     alu_port_warp,
  input  logic                           ld_port_valid,
  input  logic [2:0]                     ld_port_warp,

  input  logic [7:0]                     pipeline_in_flight,
  input  logic [7:0]                     check_busy,

  output logic [7:0]                     writes_in_flight,
  output logic                           count_high,
  output logic [7:0]                     warp_busy,
  output logic                           active
);

  // outstanding writebacks
  logic [7:0][7:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        logic signed [9:0] count;
        count = signed'({2'b00, outstanding[w]});
        if (accept && accept_dest_valid && accept_warp == 3'(w)) begin
          count = count + 10'sd2;
        end
        if (discard && discard_dest_valid && discard_warp == 3'(w)) begin
          count = count - 10'sd2;
        end
        for (int c = 0; c < NUM_COLLECTORS; c++) begin
          if (drop[c] && collector_dest_valid[c] && collector_warp[c] == 3'(w)) begin
            count = count - 10'sd2;
          end
        end
        if (alu_port_valid && alu_port_warp == 3'(w)) begin
          count = count - 10'sd1;
        end
        if (ld_port_valid && ld_port_warp == 3'(w)) begin
          count = count - 10'sd1;
        end
        if (count < 0) begin
          count = '0;
        end
        outstanding[w] <= count[7:0];
      end
    end
  end

  always_comb begin
    count_high = 1'b0;
    for (int w = 0; w < 8; w++) begin
      logic [7:0] count;
      count = outstanding[w];
      writes_in_flight[w] = count != 8'd0 || pipeline_in_flight[w];
      count_high |= &count[7:3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      warp_busy <= '0;
    end else begin
      warp_busy <= writes_in_flight | check_busy;
    end
  end

  assign active = |writes_in_flight || |warp_busy;

endmodule
