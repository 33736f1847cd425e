module ihp_mux2_2s (output z, input a, b, s);
  assign z = s ? b : a;
endmodule
module ihp_mux4_2s (output z, input a, b, c, d, s0, s1);
  assign z = s1 ? (s0 ? d : c) : (s0 ? b : a);
endmodule
module ihp_dff_r_2s (output reg q, input v, clk, d, r, xcr);
  always @(posedge clk or posedge r) q <= r ? 1'b0 : d;
endmodule
module ihp_dff_sr_1_2s (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r) q <= s ? 1'b1 : r ? 1'b0 : d;
endmodule
module ihp_latch_2s (output reg q, input v, clk, d);
  always_latch if (clk) q = d;
endmodule
module ihp_latch_r_2s (output reg q, input v, clk, d, r);
  always_latch if (r) q = 1'b0; else if (clk) q = d;
endmodule
