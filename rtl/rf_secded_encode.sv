module rf_secded_encode (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  localparam logic [223:0] COLUMNS = {
    7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
    7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
    7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
    7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
  };

  logic [6:0] check;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      logic [31:0] covered;
      for (int i = 0; i < 32; i++) begin
        covered[i] = data[i] & COLUMNS[7*i+j];
      end
      check[j] = ^covered;
    end
  end

  assign codeword = {check, data};

endmodule
