module dpd_top (input clk, output q);
  assign q = clk;
endmodule
