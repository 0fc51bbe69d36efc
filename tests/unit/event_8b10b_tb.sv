// 8b/10b encoder test against the link decoder
`timescale 1ns / 1ps

module event_8b10b_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  logic [7:0] data;
  logic       control;
  logic       disparity;
  logic [9:0] code;
  logic       disparity_next;
  logic [7:0] decoded;
  logic       decoded_control;
  logic       code_error;
  logic       disparity_error;
  logic       decoded_disparity;

  roc_8b10b_encoder u_encoder (
    .data           (data),
    .control        (control),
    .disparity      (disparity),
    .code           (code),
    .disparity_next (disparity_next)
  );

  roc_8b10b_decoder u_decoder (
    .code            (code),
    .disparity_in    (disparity),
    .data            (decoded),
    .control         (decoded_control),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .disparity_out   (decoded_disparity)
  );

  // Count the ones of a code
  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int index = 0; index < 10; index++) begin
      count += int'(value[index]);
    end
    return count;
  endfunction

  initial begin
    $display("reference codes");
    data = 8'h00;
    control = 1'b0;
    disparity = 1'b0;
    #1;
    check(code == 10'b1001110100, "D.00.0 at negative disparity");
    disparity = 1'b1;
    #1;
    check(code == 10'b0110001011, "D.00.0 at positive disparity");
    data = 8'hBC;
    control = 1'b1;
    disparity = 1'b0;
    #1;
    check(code == 10'b0011111010 && disparity_next, "K28.5 at negative disparity");
    disparity = 1'b1;
    #1;
    check(code == 10'b1100000101 && !disparity_next, "K28.5 at positive disparity");
    data = 8'hF1;
    control = 1'b0;
    disparity = 1'b0;
    #1;
    check(code == 10'b1000110111, "D.17.7 uses the alternate code at negative disparity");
    data = 8'hEB;
    disparity = 1'b1;
    #1;
    check(code == 10'b1101001000, "D.11.7 uses the alternate code at positive disparity");
    data = 8'h07;
    disparity = 1'b1;
    #1;
    check(code == 10'b0001110100, "D.07.0 at positive disparity");

    $display("every data byte at both disparities");
    control = 1'b0;
    for (int value = 0; value < 256; value++) begin
      for (int start = 0; start < 2; start++) begin
        data = 8'(value);
        disparity = 1'(start);
        #1;
        check(decoded == data && !decoded_control && !code_error && !disparity_error,
              $sformatf("byte %h at disparity %0d decodes back, code %b", data, start, code));
        check(decoded_disparity == disparity_next, $sformatf("byte %h disparity agrees", data));
        check(ones(code) == 5 || (ones(code) == 6 && !disparity) || (ones(code) == 4 && disparity),
              $sformatf("byte %h code balance", data));
        check(disparity_next == (ones(code) == 5 ? disparity : !disparity),
              $sformatf("byte %h running disparity", data));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
