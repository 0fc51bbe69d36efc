// Front-end link stream generator
module roc_tb_link #(
  parameter int LINK = 0
) (
  input  logic       bunch_clk,
  input  logic       running,
  output logic [1:0] pair
);

  import roc_tb_pkg::*;

  int         tick = 0;
  int         phase;
  int         item = 0;
  bit         negative = 1;
  bit         bits [$];
  logic [9:0] characters [$];
  logic [9:0] code;
  logic [71:0] entry;
  bit         started = 0;
  bit         drop = 0;

  initial begin
    pair = 2'b00;
    wait (running);
    phase = int'(config_words[2 + LINK][3:0]);
    if (config_words[2 + LINK][4]) begin
      bits.push_back(1'b0);
    end
    while (item < LINK_ITEMS && link_items[item][67:64] != 4'(LINK) && link_items[item][71:68] != 4'hF) begin
      item++;
    end
  end

  function automatic void push_code(logic [9:0] value);
    for (int i = 9; i >= 0; i--) begin
      bits.push_back(value[i]);
    end
  endfunction

  // Prepare the pair sampled at the next rising edge
  always @(negedge bunch_clk) begin
    if (running) begin
      tick++;

      // Start a character on this link's grid
      if (tick % 5 == phase && characters.size() == 0) begin
        entry = link_items[item];
        while (entry[67:64] == 4'(LINK) && entry[71:68] == 4'd3 && int'(entry[63:32]) <= tick) begin
          if (entry[0]) begin
            drop = 1;
          end else begin
            bits.push_back(1'b0);
          end
          item++;
          entry = link_items[item];
        end
        if (entry[67:64] == 4'(LINK) && entry[71:68] != 4'hF && int'(entry[63:32]) < tick) begin
          fail($sformatf("link %0d item at tick %0d is late", LINK, entry[63:32]));
          item++;
        end else if (entry[67:64] == 4'(LINK) && entry[71:68] != 4'hF && int'(entry[63:32]) == tick) begin
          case (entry[71:68])
            4'd0: begin
              for (int byte_index = 3; byte_index >= 0; byte_index--) begin
                characters.push_back(encode(entry[8 * byte_index +: 8], negative));
              end
            end
            4'd1: characters.push_back(entry[9:0]);
            4'd2: characters.push_back(encode(entry[7:0], negative));
            4'd4: characters.push_back(negative ? COMMA_POSITIVE : COMMA_NEGATIVE);
            default: begin
              // D0.1 flips the disparity and D3.1 keeps it, so K28.1 ends the word at the disparity asked for
              characters.push_back(encode(negative == entry[0] ? 8'h23 : 8'h20, negative));
              characters.push_back(encode(8'h23, negative));
              characters.push_back(encode(8'h23, negative));
              characters.push_back(negative ? K28_1_NEGATIVE : K28_1_POSITIVE);
              negative = !negative;
            end
          endcase
          item++;
        end
        if (characters.size() == 0) begin
          characters.push_back(comma(negative));
        end
      end
      if (tick % 5 == phase) begin
        push_code(characters.pop_front());
        started = 1;
        // Drop the last bit of this character for a slip back
        if (drop) begin
          void'(bits.pop_back());
          drop = 0;
        end
      end

      // Earlier bit on the odd wire
      if (started) begin
        pair[1] = bits.pop_front();
        pair[0] = bits.pop_front();
      end
    end
  end

endmodule
