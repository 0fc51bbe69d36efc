// Triplicated register with three voters
module roc_tmr_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic [2:0]       rst_n,
  input  logic             test_enable,
  input  logic             update,
  input  logic [WIDTH-1:0] next_value,
  output logic [WIDTH-1:0] value,
  output logic             disagree
);

  logic [WIDTH-1:0] copy_q [3];
  logic [WIDTH-1:0] vote [3];
  logic [2:0]       copy_disagree;

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    roc_tmr_copy #(
      .WIDTH       (WIDTH),
      .RESET_VALUE (RESET_VALUE)
    ) u_copy (
      .clk         (clk),
      .rst_n       (rst_n[copy]),
      .test_enable (test_enable),
      .update      (update),
      .next_value  (next_value),
      .sibling_a   (copy_q[(copy + 1) % 3]),
      .sibling_b   (copy_q[(copy + 2) % 3]),
      .copy_q      (copy_q[copy]),
      .vote        (vote[copy]),
      .disagree    (copy_disagree[copy])
    );
  end

  assign value = vote[0];
  assign disagree = |copy_disagree;

endmodule
