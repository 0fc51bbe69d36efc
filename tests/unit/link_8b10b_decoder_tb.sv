// 8b/10b decoder exhaustive test
module link_8b10b_decoder_tb;

  import link_encoder_pkg::*;

  logic [9:0] code;
  logic       disparity_in;
  logic [7:0] data;
  logic       control;
  logic       code_error;
  logic       disparity_error;
  logic       disparity_out;

  roc_8b10b_decoder dut (
    .code            (code),
    .disparity_in    (disparity_in),
    .data            (data),
    .control         (control),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .disparity_out   (disparity_out)
  );


  logic        valid_pair [2][1024];
  logic [8:0]  meaning [2][1024];
  int          errors;
  int          checked;

  initial begin
    logic [10:0] encoded;
    logic [7:0]  controls [12];
    controls = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    errors = 0;
    checked = 0;
    $display("link_8b10b_decoder: building the code table");
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 1024; c++) valid_pair[rd][c] = 1'b0;
      for (int v = 0; v < 256; v++) begin
        encoded = encode(8'(v), 1'b0, rd[0]);
        valid_pair[rd][encoded[9:0]] = 1'b1;
        meaning[rd][encoded[9:0]] = {1'b0, 8'(v)};
      end
      for (int k = 0; k < 12; k++) begin
        encoded = encode(controls[k], 1'b1, rd[0]);
        if (valid_pair[rd][encoded[9:0]]) begin
          $display("link_8b10b_decoder: table clash at %b", encoded[9:0]);
          errors++;
        end
        valid_pair[rd][encoded[9:0]] = 1'b1;
        meaning[rd][encoded[9:0]] = {1'b1, controls[k]};
      end
    end

    // Check the table against well-known characters
    if (!valid_pair[0][10'b0011111010] || meaning[0][10'b0011111010] != 9'h1BC ||
        !valid_pair[1][10'b1100000101] || meaning[1][10'b1100000101] != 9'h1BC ||
        meaning[0][10'b1010101010] != 9'h0B5 || meaning[1][10'b1010101010] != 9'h0B5 ||
        meaning[0][10'b1001110100] != 9'h000 || meaning[0][10'b1000110111] != 9'h0F1 ||
        meaning[1][10'b1101001000] != 9'h0EB || meaning[0][10'b1110101000] != 9'h1F7 ||
        meaning[0][10'b1010110001] != 9'h0FF || valid_pair[0][10'b1010111110]) begin
      $display("link_8b10b_decoder: reference table disagrees with known characters");
      errors++;
    end

    $display("link_8b10b_decoder: checking 2048 code and disparity pairs");
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 1024; c++) begin
        code = 10'(c);
        disparity_in = rd[0];
        #1;
        checked++;
        if (valid_pair[rd][c]) begin
          encoded = encode(meaning[rd][c][7:0], meaning[rd][c][8], rd[0]);
          if (code_error || disparity_error || data != meaning[rd][c][7:0] || control != meaning[rd][c][8] ||
              disparity_out != encoded[10]) begin
            $display("link_8b10b_decoder: FAIL %b rd %0d decoded %h k %b errors %b%b rd out %b", code, rd, data,
                     control, code_error, disparity_error, disparity_out);
            errors++;
          end
        end else if (!(code_error || disparity_error)) begin
          $display("link_8b10b_decoder: FAIL %b rd %0d accepted as %h k %b", code, rd, data, control);
          errors++;
        end
      end
    end
    $display("link_8b10b_decoder: %0d pairs checked, %0d mismatches", checked, errors);
    if (errors == 0) $display("PASS link_8b10b_decoder");
    else $display("FAIL link_8b10b_decoder");
    $finish;
  end

endmodule
