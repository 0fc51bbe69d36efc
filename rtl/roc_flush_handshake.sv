// Crossing flush handshake
module roc_flush_handshake (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic clk_b,
  input  logic rst_b_n,
  input  logic test_enable,
  output logic flush_a,
  output logic open_a,
  output logic flush_b,
  output logic open_b,
  output logic clear_a,
  output logic clear_b
);

  logic request_a;
  logic acknowledge_a;
  logic request_b;
  logic acknowledge_b;
  logic request_b_at_a;
  logic acknowledge_b_at_a;
  logic request_a_at_b;
  logic acknowledge_a_at_b;

  // Synchronize the other side
  roc_sync #(
    .WIDTH (2)
  ) u_sync_a (
    .clk      (clk_a),
    .rst_n    (rst_a_n),
    .async_in ({request_b, acknowledge_b}),
    .sync_out ({request_b_at_a, acknowledge_b_at_a})
  );

  roc_sync #(
    .WIDTH (2)
  ) u_sync_b (
    .clk      (clk_b),
    .rst_n    (rst_b_n),
    .async_in ({request_a, acknowledge_a}),
    .sync_out ({request_a_at_b, acknowledge_a_at_b})
  );

  // Clock the handshake flops of each side only while a request or acknowledge is up
  // Only the synchronizers watch the other side in every cycle. Once all these are low, the
  // flops below would keep their low values anyway.
  logic busy_a;
  logic busy_b;
  logic clk_handshake_a;
  logic clk_handshake_b;

  assign busy_a = request_a || acknowledge_a || flush_a || request_b_at_a || acknowledge_b_at_a;
  assign busy_b = request_b || acknowledge_b || flush_b || request_a_at_b || acknowledge_a_at_b;

  roc_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (busy_a),
    .test_enable (test_enable),
    .gated_clk   (clk_handshake_a)
  );

  roc_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (busy_b),
    .test_enable (test_enable),
    .gated_clk   (clk_handshake_b)
  );

  // A reset raises the request, which stays up until the other side acknowledges it
  always_ff @(posedge clk_handshake_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      request_a     <= 1'b1;
      acknowledge_a <= 1'b0;
      flush_a       <= 1'b1;
    end else begin
      if (acknowledge_b_at_a) begin
        request_a <= 1'b0;
      end
      acknowledge_a <= request_b_at_a;
      flush_a       <= request_a || acknowledge_a || request_b_at_a || acknowledge_b_at_a;
    end
  end

  // Side B mirrors side A
  always_ff @(posedge clk_handshake_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      request_b     <= 1'b1;
      acknowledge_b <= 1'b0;
      flush_b       <= 1'b1;
    end else begin
      if (acknowledge_a_at_b) begin
        request_b <= 1'b0;
      end
      acknowledge_b <= request_a_at_b;
      flush_b       <= request_b || acknowledge_b || request_a_at_b || acknowledge_a_at_b;
    end
  end

  assign open_a = !flush_a;
  assign open_b = !flush_b;

  // Allow each side to empty what the other side reads
  // A side's reset leaves its pointers and entries as they were, because the other side keeps reading
  // them until it takes the flush. The other side has taken it once its request or acknowledge is
  // seen here, and it stays flushed until it has seen this side's request fall, so a pointer cleared
  // now settles in its synchronizers before it opens again.
  assign clear_a = flush_a && (request_b_at_a || acknowledge_b_at_a);
  assign clear_b = flush_b && (request_a_at_b || acknowledge_a_at_b);

endmodule
