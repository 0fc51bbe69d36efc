// Command line monitor
module roc_tb_command (
  input logic       bunch_clk,
  input logic [1:0] cmd_out,
  input logic       running,
  input logic       tolerant
);

  import roc_tb_pkg::*;

  int          tick = 0;
  int          command_count = 0;
  bit          taken [COMMAND_ITEMS];
  logic [15:0] frame [2];
  int          bits [2];
  int          low_run [2];
  int          start_tick [2];
  int          frames_seen [2];
  int          unexpected [2];

  initial begin
    for (int line = 0; line < 2; line++) begin
      frame[line] = '0;
      bits[line] = 0;
      low_run[line] = 2;
      start_tick[line] = 0;
      frames_seen[line] = 0;
      unexpected[line] = 0;
    end
    for (int index = 0; index < COMMAND_ITEMS; index++) begin
      taken[index] = 0;
    end
  end

  function automatic bit fits(int index, int line, logic [2:0] opcode, logic [11:0] payload, int start);
    logic [63:0] entry;
    int delay;
    entry = command_items[index];
    if (int'(entry[55:52]) != line || entry[51:48] != {1'b0, opcode}) begin
      return 0;
    end
    if (!entry[56]) begin
      return entry[43:32] == payload;
    end
    delay = start - int'(entry[31:0]);
    return int'(payload) >= delay - 3 && int'(payload) <= delay + 1;
  endfunction

  function automatic int next_for(int line, int from);
    int index;
    index = from;
    while (index < command_count && (taken[index] || int'(command_items[index][55:52]) != line)) begin
      index++;
    end
    return index;
  endfunction

  function automatic void received(int line);
    logic [2:0]  opcode;
    logic [11:0] payload;
    int index;
    int other;
    opcode = frame[line][14:12];
    payload = frame[line][11:0];
    frames_seen[line]++;
    index = next_for(line, 0);
    if (index < command_count && fits(index, line, opcode, payload, start_tick[line])) begin
      taken[index] = 1;
      return;
    end
    if (index < command_count && command_items[index][57]) begin
      other = next_for(line, index + 1);
      if (other < command_count && fits(other, line, opcode, payload, start_tick[line])) begin
        taken[other] = 1;
        return;
      end
    end
    if (index < command_count) begin
      fail($sformatf("cmd_out[%0d] frame opcode %03b payload %03h at tick %0d, expected opcode %03b payload %03h",
                     line, opcode, payload, start_tick[line], command_items[index][50:48],
                     command_items[index][56] ? 12'(start_tick[line] - int'(command_items[index][31:0]))
                                              : command_items[index][43:32]));
      taken[index] = 1;
    end else begin
      // Report the first unexpected frame of each line at once and the rest at the end, so that a stream
      // of them does not use up the errors before the records are judged
      unexpected[line]++;
      if (unexpected[line] == 1) begin
        fail($sformatf("cmd_out[%0d] unexpected frame opcode %03b payload %03h at tick %0d", line, opcode, payload,
                       start_tick[line]));
      end
    end
  endfunction

  function automatic int missing();
    int count;
    count = 0;
    for (int line = 0; line < 2; line++) begin
      if (unexpected[line] > 1) begin
        fail($sformatf("cmd_out[%0d] sent %0d unexpected frames in all", line, unexpected[line]));
      end
    end
    for (int index = 0; index < command_count; index++) begin
      if (!taken[index]) begin
        count++;
        fail($sformatf("cmd_out[%0d] frame opcode %03b never sent", command_items[index][55:52],
                       command_items[index][50:48]));
      end
    end
    return count;
  endfunction

  // Sample each bit half a period after the rising edge that launched it
  always @(negedge bunch_clk) begin
    tick++;
    for (int line = 0; line < 2; line++) begin
      if (!running || tolerant) begin
        bits[line] = 0;
        low_run[line] = 2;
      end else if (bits[line] == 0) begin
        if (cmd_out[line]) begin
          if (low_run[line] < 2) begin
            fail($sformatf("cmd_out[%0d] frames %0d crossings apart", line, low_run[line]));
          end
          frame[line] = 16'd1;
          bits[line] = 1;
          start_tick[line] = tick - 1;
        end else begin
          low_run[line]++;
        end
      end else begin
        frame[line] = {frame[line][14:0], cmd_out[line]};
        bits[line]++;
        if (bits[line] == 16) begin
          received(line);
          bits[line] = 0;
          low_run[line] = 0;
        end
      end
    end
  end

endmodule
