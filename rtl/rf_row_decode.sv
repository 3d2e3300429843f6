module rf_row_decode (
  input  logic [311:0] codeword,
  output logic [255:0] data,
  output logic [311:0] corrected_codeword,
  output logic [7:0]   lane_corrected,
  output logic [7:0]   lane_uncorrectable
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    rf_secded_decode u_decode (
      .codeword           (codeword[39*lane +: 39]),
      .data               (data[32*lane +: 32]),
      .corrected_codeword (corrected_codeword[39*lane +: 39]),
      .corrected          (lane_corrected[lane]),
      .uncorrectable      (lane_uncorrectable[lane])
    );
  end

endmodule
