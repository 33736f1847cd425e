// Two buffers whose nets a dump names with identifier codes that start with '#' (see tests/vcd/read_case.tcl)
module vcd_hash_id (input a, output y, output z);
  sg13g2_buf_1 u_first (.A(a), .X(y));
  sg13g2_buf_1 u_second (.A(y), .X(z));
endmodule
