// Holds one four-input NAND, which the approved list removes
module off_list_netlist (
  input  wire clk,
  input  wire rst_n,
  input  wire [3:0] a,
  output wire q
);

  wire all_high_n;

  sg13g2_nand4_1 u_all_high (
    .A(a[0]),
    .B(a[1]),
    .C(a[2]),
    .D(a[3]),
    .Y(all_high_n)
  );

  sg13g2_dfrbpq_1 u_flag_reg (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(all_high_n),
    .Q(q)
  );

endmodule
