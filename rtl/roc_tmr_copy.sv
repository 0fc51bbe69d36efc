// One copy of a triplicated register
(* keep_hierarchy *)
module roc_tmr_copy #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             update,
  input  logic [WIDTH-1:0] next_value,
  input  logic [WIDTH-1:0] sibling_a,
  input  logic [WIDTH-1:0] sibling_b,
  output logic [WIDTH-1:0] copy_q,
  output logic [WIDTH-1:0] vote,
  output logic             disagree
);

  logic gated_clk;

  assign vote = (copy_q & sibling_a) | (copy_q & sibling_b) | (sibling_a & sibling_b);
  assign disagree = |((copy_q ^ sibling_a) | (copy_q ^ sibling_b));

  // Open the gate on a disagreement too, so that an upset copy is rewritten
  // from the vote in the next cycle even while the register is idle.
  roc_clock_gate u_gate (
    .clk         (clk),
    .enable      (update | disagree),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_q <= RESET_VALUE;
    end else if (update) begin
      copy_q <= next_value;
    end else begin
      copy_q <= vote;
    end
  end

endmodule
