module rf_inject (
  input  logic        clk,
  input  logic        reset,

  input  logic        inj_arm,
  input  logic [1:0]  inj_class,
  input  logic [2:0]  inj_warp,
  input  logic [3:0]  inj_reg,
  input  logic        inj_beat,
  input  logic [2:0]  inj_lane,
  input  logic [5:0]  inj_bit_a,
  input  logic [5:0]  inj_bit_b,
  input  logic        inj_double,
  input  logic        inj_disarm,

  input  logic        fire,

  output logic        armed,
  output logic [1:0]  armed_class,
  output logic [2:0]  armed_warp,
  output logic [3:0]  armed_reg,
  output logic        armed_beat,
  output logic [2:0]  armed_lane,
  output logic [38:0] flip,
  output logic        inj_done
);

  logic [5:0] bit_a;
  logic [5:0] bit_b;
  logic       double_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed    <= 1'b0;
      inj_done <= 1'b0;
    end else begin
      inj_done <= fire;
      if (inj_arm) begin
        armed <= 1'b1;
      end else if (inj_disarm || fire) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inj_arm) begin
      armed_class <= inj_class;
      armed_warp  <= inj_warp;
      armed_reg   <= inj_reg;
      armed_beat  <= inj_beat;
      armed_lane  <= inj_lane;
      bit_a       <= inj_bit_a;
      bit_b       <= inj_bit_b;
      double_bit  <= inj_double;
    end
  end

  // positions past the codeword flip nothing
  always_comb begin
    for (int i = 0; i < 39; i++) begin
      flip[i] = (bit_a == 6'(i)) || (double_bit && bit_b == 6'(i));
    end
  end

endmodule
