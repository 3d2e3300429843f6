module rf_secded_decode (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic [38:0] corrected_codeword,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [223:0] COLUMNS = {
    7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
    7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
    7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
    7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
  };

  logic [6:0]  syndrome;
  logic [31:0] flip_data;
  logic [6:0]  flip_check;

  // syndrome
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      logic [31:0] covered;
      for (int i = 0; i < 32; i++) begin
        covered[i] = codeword[i] & COLUMNS[7*i+j];
      end
      syndrome[j] = (^covered) ^ codeword[32+j];
    end
  end

  // error position
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip_data[i] = (syndrome == COLUMNS[7*i +: 7]);
    end
    for (int j = 0; j < 7; j++) begin
      flip_check[j] = (syndrome == 7'(1 << j));
    end
  end

  assign data               = codeword[31:0] ^ flip_data;
  assign corrected_codeword = codeword ^ {flip_check, flip_data};
  assign corrected          = |{flip_check, flip_data};
  assign uncorrectable      = (syndrome != 7'd0) && !corrected;

endmodule
