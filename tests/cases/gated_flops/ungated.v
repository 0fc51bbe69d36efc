// Three of four flops clocked straight from the clock pad
module roc_chip (bunch_clk, enable, data, out);
  input bunch_clk;
  input enable;
  input data;
  output [3:0] out;
  wire clk_core;
  wire clk_buffered;
  wire clk_gated;

  sg13g2_IOPadIn u_pad_bunch_clk (.pad(bunch_clk), .p2c(clk_core));
  sg13g2_buf_8 u_root_buffer (.A(clk_core), .X(clk_buffered));
  sg13g2_slgcp_1 u_gate (.CLK(clk_buffered), .GATE(enable), .SCE(1'b0), .GCLK(clk_gated));

  sg13g2_dfrbpq_1 u_gated (.CLK(clk_gated), .D(data), .RESET_B(1'b1), .Q(out[0]));
  sg13g2_dfrbpq_1 u_plain_0 (.CLK(clk_buffered), .D(data), .RESET_B(1'b1), .Q(out[1]));
  sg13g2_dfrbpq_1 u_plain_1 (.CLK(clk_buffered), .D(out[1]), .RESET_B(1'b1), .Q(out[2]));
  sg13g2_dfrbpq_1 u_plain_2 (.CLK(clk_core), .D(out[2]), .RESET_B(1'b1), .Q(out[3]));
endmodule
