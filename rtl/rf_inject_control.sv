module rf_inject_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inject_write,
  input  logic [31:3] inject_data,

  output logic [3:0]  inj_arm,
  output logic [3:0]  inj_disarm,
  output logic [1:0]  inj_class,
  output logic [2:0]  inj_warp,
  output logic [3:0]  inj_reg,
  output logic        inj_beat,
  output logic [2:0]  inj_lane,
  output logic [5:0]  inj_bit_a,
  output logic [5:0]  inj_bit_b,
  output logic        inj_double,
  output logic [7:0]  record_class,
  output logic [11:0] record_warp,
  output logic [15:0] record_reg,
  output logic [3:0]  record_beat,
  output logic        busy
);

  logic        arm;
  logic [1:0]  target_slice;
  logic [3:0]  arm_q;
  logic [3:0]  disarm_q;
  logic [1:0]  class_q;
  logic [2:0]  warp_q;
  logic [3:0]  reg_q;
  logic        beat_q;
  logic [2:0]  lane_q;
  logic [5:0]  bit_a_q;
  logic [5:0]  bit_b_q;
  logic        double_q;

  assign arm          = inject_data[31];
  assign target_slice = inject_data[28:27];

  // arm the named slice, disarm the others
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q    <= '0;
      disarm_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        arm_q[s]    <= inject_write & arm & (target_slice == 2'(s));
        disarm_q[s] <= inject_write & ~(arm & (target_slice == 2'(s)));
      end
    end
  end

  // target fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_q  <= '0;
      warp_q   <= '0;
      reg_q    <= '0;
      beat_q   <= 1'b0;
      lane_q   <= '0;
      bit_a_q  <= '0;
      bit_b_q  <= '0;
      double_q <= 1'b0;
    end else if (inject_write) begin
      class_q  <= inject_data[30:29];
      warp_q   <= inject_data[26:24];
      reg_q    <= inject_data[23:20];
      beat_q   <= inject_data[19];
      lane_q   <= inject_data[18:16];
      bit_a_q  <= inject_data[15:10];
      bit_b_q  <= inject_data[9:4];
      double_q <= inject_data[3];
    end
  end

  // Fields of each slice's fault, for its kind 7 record. A slice loads its
  // armed fields at the edge that ends its arm pulse, and its done flag comes
  // a cycle after the firing, when a new arm may already have reloaded them.
  // The record copy therefore lags the armed copy by one cycle.
  logic [3:0][1:0] armed_class;
  logic [3:0][2:0] armed_warp;
  logic [3:0][3:0] armed_reg;
  logic [3:0]      armed_beat;
  logic [3:0]      armed_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_last <= '0;
    end else begin
      armed_last <= arm_q;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice_fields
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        armed_class[s] <= '0;
        armed_warp[s]  <= '0;
        armed_reg[s]   <= '0;
        armed_beat[s]  <= 1'b0;
      end else if (arm_q[s]) begin
        armed_class[s] <= class_q;
        armed_warp[s]  <= warp_q;
        armed_reg[s]   <= reg_q;
        armed_beat[s]  <= beat_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_class[2*s +: 2] <= '0;
        record_warp[3*s +: 3]  <= '0;
        record_reg[4*s +: 4]   <= '0;
        record_beat[s]         <= 1'b0;
      end else if (armed_last[s]) begin
        record_class[2*s +: 2] <= armed_class[s];
        record_warp[3*s +: 3]  <= armed_warp[s];
        record_reg[4*s +: 4]   <= armed_reg[s];
        record_beat[s]         <= armed_beat[s];
      end
    end
  end

  assign inj_arm    = arm_q;
  assign inj_disarm = disarm_q;
  assign inj_class  = class_q;
  assign inj_warp   = warp_q;
  assign inj_reg    = reg_q;
  assign inj_beat   = beat_q;
  assign inj_lane   = lane_q;
  assign inj_bit_a  = bit_a_q;
  assign inj_bit_b  = bit_b_q;
  assign inj_double = double_q;
  assign busy       = (|arm_q) | (|disarm_q) | (|armed_last);

endmodule
