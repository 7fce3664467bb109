// One chain of two flops, and a divider off the chain whose scan input is tied low.
module scan_off_chain_free (clk, reset_n, scan_en, scan_in, scan_out, data, divided);
  input clk;
  input reset_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data;
  output divided;
  wire first;
  wire toggled;
  wire tie_low;
  sg13g2_tielo tie (.L_LO(tie_low));
  sg13g2_sdfrbpq_1 chain_first (.Q(first), .CLK(clk), .RESET_B(reset_n), .SCD(scan_in[0]), .D(data), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain_last (.Q(scan_out[0]), .CLK(clk), .RESET_B(reset_n), .SCD(first), .D(first), .SCE(scan_en));
  sg13g2_inv_1 toggle (.A(divided), .Y(toggled));
  sg13g2_sdfrbpq_1 divider (.Q(divided), .CLK(clk), .RESET_B(reset_n), .SCD(tie_low), .D(toggled), .SCE(scan_en));
endmodule
