s/^  assign counting\[0\] = pop || head_aged;$/  assign counting[0] = 1'b1;/
