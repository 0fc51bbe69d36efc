// Voting synchronizer for a triplicated pointer
module roc_sync_vote #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_a,
  input  logic [WIDTH-1:0] async_b,
  input  logic [WIDTH-1:0] async_c,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_a;
  logic [WIDTH-1:0] sync_b;
  logic [WIDTH-1:0] sync_c;

  // Synchronize each copy on its own. The instance names end in the copy number so that the
  // spacing check finds the three synchronizers.
  roc_sync #(
    .WIDTH (WIDTH)
  ) u_sync_copy0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (async_a),
    .sync_out (sync_a)
  );

  roc_sync #(
    .WIDTH (WIDTH)
  ) u_sync_copy1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (async_b),
    .sync_out (sync_b)
  );

  roc_sync #(
    .WIDTH (WIDTH)
  ) u_sync_copy2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (async_c),
    .sync_out (sync_c)
  );

  // Vote bitwise
  assign sync_out = (sync_a & sync_b) | (sync_a & sync_c) | (sync_b & sync_c);

endmodule
