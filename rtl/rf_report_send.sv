module rf_report_send (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        receiver_ready,

  input  logic        record_valid,
  input  logic [31:0] record,
  output logic        record_taken,

  output logic        request,
  output logic [31:0] held_record,
  input  logic        acknowledge,

  output logic        busy
);

  logic        acknowledge_sync;
  logic        held_valid;
  logic        request_q;
  logic [31:0] held_record_q;

  rf_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign record_taken = record_valid & ~held_valid;

  // four-phase handshake on held data
  // While the receiver is in reset the request is withdrawn and the record is
  // kept, so it is sent again once the receiver is back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      request_q  <= 1'b0;
    end else begin
      if (record_taken) begin
        held_valid <= 1'b1;
      end
      if (!receiver_ready) begin
        request_q <= 1'b0;
      end else if (request_q && acknowledge_sync) begin
        request_q  <= 1'b0;
        held_valid <= 1'b0;
      end else if (!request_q && !acknowledge_sync && held_valid) begin
        request_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_taken) begin
      held_record_q <= record;
    end
  end

  assign request     = request_q;
  assign held_record = held_record_q;
  assign busy        = held_valid | request_q | acknowledge_sync;

endmodule
