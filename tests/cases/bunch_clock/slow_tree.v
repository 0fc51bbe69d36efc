// Bunch clock through a chain of delay cells
module roc_chip (bunch_clk, data, out);
  input bunch_clk;
  input data;
  output [2:0] out;
  wire [12:0] stage;

  sg13g2_IOPadIn u_pad_bunch_clk (.pad(bunch_clk), .p2c(stage[0]));
  sg13g2_dlygate4sd3_1 u_delay_0 (.A(stage[0]), .X(stage[1]));
  sg13g2_dlygate4sd3_1 u_delay_1 (.A(stage[1]), .X(stage[2]));
  sg13g2_dlygate4sd3_1 u_delay_2 (.A(stage[2]), .X(stage[3]));
  sg13g2_dlygate4sd3_1 u_delay_3 (.A(stage[3]), .X(stage[4]));
  sg13g2_dlygate4sd3_1 u_delay_4 (.A(stage[4]), .X(stage[5]));
  sg13g2_dlygate4sd3_1 u_delay_5 (.A(stage[5]), .X(stage[6]));
  sg13g2_dlygate4sd3_1 u_delay_6 (.A(stage[6]), .X(stage[7]));
  sg13g2_dlygate4sd3_1 u_delay_7 (.A(stage[7]), .X(stage[8]));
  sg13g2_dlygate4sd3_1 u_delay_8 (.A(stage[8]), .X(stage[9]));
  sg13g2_dlygate4sd3_1 u_delay_9 (.A(stage[9]), .X(stage[10]));
  sg13g2_dlygate4sd3_1 u_delay_10 (.A(stage[10]), .X(stage[11]));
  sg13g2_dlygate4sd3_1 u_delay_11 (.A(stage[11]), .X(stage[12]));

  sg13g2_dfrbpq_1 u_early (.CLK(stage[0]), .D(data), .RESET_B(1'b1), .Q(out[0]));
  sg13g2_dfrbpq_1 u_late_0 (.CLK(stage[12]), .D(out[0]), .RESET_B(1'b1), .Q(out[1]));
  sg13g2_dfrbpq_1 u_late_1 (.CLK(stage[12]), .D(out[1]), .RESET_B(1'b1), .Q(out[2]));
endmodule
