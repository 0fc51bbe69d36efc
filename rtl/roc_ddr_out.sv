// DDR output stage
module roc_ddr_out (
  input  logic clk,
  input  logic rst_n,
  input  logic rise_data,
  input  logic fall_data,
  output logic data_out
);

  logic rise_phase;
  logic fall_phase;

  // Load each phase value while the mux selects the other one, so that the
  // output only changes through the clock edge at the select pin.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_phase <= 1'b0;
    end else begin
      rise_phase <= rise_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_phase <= 1'b0;
    end else begin
      fall_phase <= fall_data;
    end
  end

  // Select the high-phase value while the clock is high
  roc_clock_mux u_select (
    .functional_clk (fall_phase),
    .test_clk       (rise_phase),
    .test_mode      (clk),
    .clk            (data_out)
  );

endmodule
