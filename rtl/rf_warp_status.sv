module rf_warp_status #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           loaded,
  input  logic                           loaded_dest_valid,
  input  logic [2:0]                     loaded_warp,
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
  input  logic [7:0]                     undispatched,

  output logic [7:0]                     writes_in_flight,
  output logic                           count_high,
  output logic [7:0]                     warp_busy,
  output logic                           active
);

  // Outstanding writebacks. An instruction is counted once it sits in the
  // issue register, which keeps the slice's issue inputs off the counters.
  // Until the count includes it, the loaded term covers it, so warp_busy
  // rises two cycles after issue_valid as before.
  logic [7:0][7:0] outstanding;
  logic [7:0]      loaded_writes;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      loaded_writes[w] = loaded && loaded_dest_valid && loaded_warp == 3'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        logic [8:0] total;
        logic [3:0] decrement;
        total     = {1'b0, outstanding[w]} + {7'd0, loaded_writes[w], 1'b0};
        decrement = 4'(alu_port_valid && alu_port_warp == 3'(w)) + 4'(ld_port_valid && ld_port_warp == 3'(w));
        if (discard && discard_dest_valid && discard_warp == 3'(w)) begin
          decrement = decrement + 4'd2;
        end
        for (int c = 0; c < NUM_COLLECTORS; c++) begin
          if (drop[c] && collector_dest_valid[c] && collector_warp[c] == 3'(w)) begin
            decrement = decrement + 4'd2;
          end
        end
        if (total >= 9'(decrement)) begin
          outstanding[w] <= 8'(total - 9'(decrement));
        end else begin
          outstanding[w] <= '0;
        end
      end
    end
  end

  always_comb begin
    count_high = 1'b0;
    for (int w = 0; w < 8; w++) begin
      logic [7:0] count;
      count = outstanding[w];
      writes_in_flight[w] = count != 8'd0 || loaded_writes[w] || pipeline_in_flight[w] || undispatched[w];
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
