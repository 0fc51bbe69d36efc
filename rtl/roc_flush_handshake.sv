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

  // Each side's request, acknowledge and flush are triplicated, and each copy's request and
  // acknowledge cross on a synchronizer of its own, since one upset flop anywhere in the handshake
  // would otherwise flush the crossing or empty one side's pointer alone. The copies share their
  // side's reset, because a strike on that reset synchronizer also resets the side's untriplicated
  // logic, and the flush that it starts is then the right answer.
  logic [2:0] side_a_copy [3];
  logic [2:0] side_a_vote [3];
  logic [2:0] side_b_copy [3];
  logic [2:0] side_b_vote [3];
  logic       request_a;
  logic       acknowledge_a;
  logic       request_b;
  logic       acknowledge_b;
  logic       request_b_at_a;
  logic       acknowledge_b_at_a;
  logic       request_a_at_b;
  logic       acknowledge_a_at_b;

  assign {request_a, acknowledge_a, flush_a} = side_a_vote[0];
  assign {request_b, acknowledge_b, flush_b} = side_b_vote[0];

  // Synchronize the other side's copies and vote
  roc_sync_vote #(
    .WIDTH (2)
  ) u_sync_a (
    .clk      (clk_a),
    .rst_n    (rst_a_n),
    .async_a  (side_b_copy[0][2:1]),
    .async_b  (side_b_copy[1][2:1]),
    .async_c  (side_b_copy[2][2:1]),
    .sync_out ({request_b_at_a, acknowledge_b_at_a})
  );

  roc_sync_vote #(
    .WIDTH (2)
  ) u_sync_b (
    .clk      (clk_b),
    .rst_n    (rst_b_n),
    .async_a  (side_a_copy[0][2:1]),
    .async_b  (side_a_copy[1][2:1]),
    .async_c  (side_a_copy[2][2:1]),
    .sync_out ({request_a_at_b, acknowledge_a_at_b})
  );

  // Step each side only while a request, an acknowledge or the flush is up
  // Only the synchronizers watch the other side in every cycle. A reset raises the request, which
  // stays up until the other side acknowledges it.
  logic       busy_a;
  logic       busy_b;
  logic [2:0] side_a_next;
  logic [2:0] side_b_next;

  assign busy_a = request_a || acknowledge_a || flush_a || request_b_at_a || acknowledge_b_at_a;
  assign busy_b = request_b || acknowledge_b || flush_b || request_a_at_b || acknowledge_a_at_b;

  assign side_a_next = {request_a && !acknowledge_b_at_a, request_b_at_a,
                        request_a || acknowledge_a || request_b_at_a || acknowledge_b_at_a};
  assign side_b_next = {request_b && !acknowledge_a_at_b, request_a_at_b,
                        request_b || acknowledge_b || request_a_at_b || acknowledge_a_at_b};

  for (genvar copy = 0; copy < 3; copy++) begin : g_side_a
    roc_tmr_copy #(
      .WIDTH       (3),
      .RESET_VALUE (3'b101)
    ) u_copy (
      .clk         (clk_a),
      .rst_n       (rst_a_n),
      .test_enable (test_enable),
      .update      (busy_a),
      .next_value  (side_a_next),
      .sibling_a   (side_a_copy[(copy + 1) % 3]),
      .sibling_b   (side_a_copy[(copy + 2) % 3]),
      .copy_q      (side_a_copy[copy]),
      .vote        (side_a_vote[copy]),
      .disagree    ()
    );
  end

  // Side B mirrors side A
  for (genvar copy = 0; copy < 3; copy++) begin : g_side_b
    roc_tmr_copy #(
      .WIDTH       (3),
      .RESET_VALUE (3'b101)
    ) u_copy (
      .clk         (clk_b),
      .rst_n       (rst_b_n),
      .test_enable (test_enable),
      .update      (busy_b),
      .next_value  (side_b_next),
      .sibling_a   (side_b_copy[(copy + 1) % 3]),
      .sibling_b   (side_b_copy[(copy + 2) % 3]),
      .copy_q      (side_b_copy[copy]),
      .vote        (side_b_vote[copy]),
      .disagree    ()
    );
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
