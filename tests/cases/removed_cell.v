module removed_cell (
  input  a,
  input  b,
  input  c,
  input  clk,
  output sum,
  output carry
);

  wire sum_n;
  wire carry_n;
  wire carry_next;

  FAx1_ASAP7_75t_R u_add (
    .A(a),
    .B(b),
    .CI(c),
    .CON(carry_n),
    .SN(sum_n)
  );

  INVx1_ASAP7_75t_L u_sum_inv (
    .A(sum_n),
    .Y(sum)
  );

  INVxp33_ASAP7_75t_SL u_carry_inv (
    .A(carry_n),
    .Y(carry_next)
  );

  DFFHQNx1_ASAP7_75t_L u_carry_reg (
    .CLK(clk),
    .D(carry_next),
    .QN(carry)
  );

endmodule
