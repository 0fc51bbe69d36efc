s/^  assign counting\[1\] = pop || head_aged || discard_current;$/  assign counting[1] = 1'b1;/
