// The two sound copies of a pointer agree

module proof_good_copies_agree #(
  parameter int WIDTH  = 1,
  parameter int FAULTY = 0
) (
  input  logic [WIDTH-1:0] copy0,
  input  logic [WIDTH-1:0] copy1,
  input  logic [WIDTH-1:0] copy2
);

  always_comb begin
    case (FAULTY)
      0: assert (copy1 == copy2);
      1: assert (copy0 == copy2);
      default: assert (copy0 == copy1);
    endcase
  end

endmodule

bind roc_output_crossing proof_good_copies_agree #(
  .WIDTH  (3),
  .FAULTY (`FAULTY_COPY)
) u_write_copies_agree (
  .copy0 (write_copy[0]),
  .copy1 (write_copy[1]),
  .copy2 (write_copy[2])
);

bind roc_event_queue proof_good_copies_agree #(
  .WIDTH  (5),
  .FAULTY (`FAULTY_COPY)
) u_read_copies_agree (
  .copy0 (read_copy[0]),
  .copy1 (read_copy[1]),
  .copy2 (read_copy[2])
);

bind roc_link_read proof_good_copies_agree #(
  .WIDTH  (10),
  .FAULTY (`FAULTY_COPY)
) u_read_copies_agree (
  .copy0 (read_gray_copy[0]),
  .copy1 (read_gray_copy[1]),
  .copy2 (read_gray_copy[2])
);

// Drive the read side as its channel does
// The flush handshake raises clear only during a flush, and the group select
// takes only a head word that matches the current event.
module proof_link_read_inputs (
  input  logic flush,
  input  logic clear,
  input  logic take,
  input  logic head_match
);

  always_comb begin
    assume (flush || !clear);
    assume (head_match || !take);
  end

endmodule

bind roc_link_read proof_link_read_inputs u_inputs (
  .flush      (flush),
  .clear      (clear),
  .take       (take),
  .head_match (head_match)
);
