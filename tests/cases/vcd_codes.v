// Netlist of the VCD code case (tests/cases/vcd_codes.vcd, make check-vcd-codes)

module vcd_case (clk, a, y);
  input clk;
  input [1:0] a;
  output y;

  sg13g2_and2_1 u_and (.A(a[0]), .B(a[1]), .X(y));
endmodule
