module rf_report_receive (
  input  logic        clk,
  input  logic        sync_rst_n,
  input  logic        rst_n,

  input  logic        request,
  input  logic [31:0] held_record,
  output logic        acknowledge,

  output logic        safety_valid,
  output logic [31:0] safety_record,
  input  logic        safety_ready
);

  logic        request_sync;
  logic        valid_q;
  logic        acknowledge_q;
  logic [31:0] record_q;

  rf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (sync_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The held record is stable while the request is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q       <= 1'b0;
      acknowledge_q <= 1'b0;
      record_q      <= '0;
    end else begin
      if (!valid_q && !acknowledge_q && request_sync) begin
        valid_q  <= 1'b1;
        record_q <= held_record;
      end
      if (valid_q && safety_ready) begin
        valid_q       <= 1'b0;
        acknowledge_q <= 1'b1;
      end
      if (acknowledge_q && !request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign acknowledge   = acknowledge_q;
  assign safety_valid  = valid_q;
  assign safety_record = record_q;

endmodule
