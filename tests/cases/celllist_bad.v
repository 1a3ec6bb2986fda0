module celllist_bad (a, b, clk, sum, carry, y, q);
  input a;
  input b;
  input clk;
  output sum;
  output carry;
  output y;
  output q;
  wire carry_n;
  wire sum_n;
  wire d;

  HAxp5_ASAP7_75t_R u_half_adder (.A(a), .B(b), .CON(carry_n), .SN(sum_n));
  NAND2x1p5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(y));
  INVx2_ASAP7_75t_R u_carry (.A(carry_n), .Y(carry));
  INVx2_ASAP7_75t_R u_sum (.A(sum_n), .Y(sum));
  XOR2x1_ASAP7_75t_SL u_data (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));
endmodule
