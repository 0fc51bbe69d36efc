// Reset synchronizer with test bypass
module roc_reset_sync (
  input  logic clk,
  input  logic pad_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the pad drives the reset tree directly, so that scan shift
  // through these flops can never reset the domain.
  roc_test_mux u_bypass (
    .functional_in (stage2),
    .test_in       (pad_rst_n),
    .test_mode     (test_mode),
    .out           (rst_n)
  );

endmodule
