module rf_row_encode (
  input  logic [255:0] data,
  output logic [311:0] codeword
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    rf_secded_encode u_encode (
      .data     (data[32*lane +: 32]),
      .codeword (codeword[39*lane +: 39])
    );
  end

endmodule
